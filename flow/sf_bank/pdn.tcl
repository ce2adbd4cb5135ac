# Bank power grid: M1 and M2 rails, M5 straps over everything, M6 stripes as the supply pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name bank -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2 -extend_to_boundary
# The banks of a pair column abut north edge to south edge, so the north row's
# rail and the next bank's south rail lie on one line, each with its own row
# of V1 cuts. At the default cut pitch (36 nm) an array's phase follows its
# row segment's start, and the channel rows' arrays stood half a cut off the
# full-width one (V1.S.1 in the top's GDS). At a pitch of one site (54 nm),
# every row segment starts and ends on the site grid, so the centred arrays
# of both banks put their cuts on the same places.
add_pdn_connect -grid bank -layers {M1 M2} -cut_pitch {0.054 0.054}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Macros: their supply pins are M4 bars, which the M5 straps cross.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}
