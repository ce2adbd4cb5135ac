# Slice top after placement: clock tree, global route and GDS

# Clock tree: a trunk from the port along the foot band and up the spine to
# its midpoint, a split of equal arms to a tap at each pair's centre, and the
# tree builder below the taps. Longer trunk steps than 130 um gained no more
# than 3 ps at the taps, and the larger buffers were slower. Each tap's tree
# balances its registers against the bank clock pins plus the insertion that
# the bank's Liberty view gives them, and the measured insertion of the routed
# bank (bank_insertion.txt) checks the result.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SF_ROOT)/flow/cunene_sf/clock_trunk.tcl
export POST_CTS_TCL = $(SF_ROOT)/flow/cunene_sf/post_cts.tcl
export SF_SDC_FILE = $(TOP_SDC)
export TOP_CLOCK_PORT = clk
export TOP_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_STEP = 130
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export TOP_CLOCK_MAX_SKEW = 40
export TOP_GATE_REACH = 60
export TOP_GATE_TOLERANCE = 20
# The register files' clock pins lead the registers as they did ungated, since
# their read path into the snoop count and their write pins' hold need it
export TOP_REGFILE_LEAD = 12
export TOP_BANK_INSERTION = $(SF_ROOT)/build/cunene_sf/bank_insertion.txt

# Global route: the repair takes the layout tool's settings, the bus corridors
# keep the long buses off the lowest layers, and the stage's report is written
# in the routing session
export PRE_GLOBAL_ROUTE_TCL = $(SF_ROOT)/flow/cunene_sf/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SF_ROOT)/flow/cunene_sf/grt_report.tcl

# GDS: the banks' layout is merged in, the register files stay empty
export ADDITIONAL_GDS = $(TOP_BANK_GDS)
