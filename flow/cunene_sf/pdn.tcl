# Top power grid: M1 and M2 rails, M5 and M6 straps, M7 straps over everything, then M8 and M9 under the bumps

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid. The M6 straps stop short of the banks, and the grid
# reaches the banks' M6 stripes only through M7.
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 offset puts a VDD and VSS pair over each register file (x 220.4 and
# 242.0 um), so that their own grid below reaches M7 within the macro.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.0 -extend_to_boundary
# M8 and M9 carry the banks' 420 mW from the bumps. At a 10.8 um pitch the
# drop at the banks' terminals alone was 2.1% (top_route_3); the kit allows
# these layers no wider than 2 um, so the pitch is halved instead.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays from M6 up break the cut spacing of V6 and V8, so
# those cuts are spread to the pitches that the rule deck passes.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks: their supply pins are M6 stripes across the full width, which the M7 straps cross.
define_pdn_grid -name banks -macro -cells sf_bank -halo {1 1 1 1}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

# Register files: their M4 supply bars, 8.2 um long, met only one or two core
# M5 straps, and the macro's own terminal dropped 5.8% (top_route_2). Their own
# grid crosses every bar with M5 straps at 0.72 um and ties them by M6 straps
# at 1.35 um to the M7 pair above the macro. Straps of a macro grid end at the
# macro's edge, so the M7 pair must lie over the macro (see the M7 offset).
define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -halo {2 2 2 2}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 0.72 -offset 0.5
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.078 0.078}
