# laypnr settings of the top's later stages, for flow/cunene_sf/rules.mk
export REPAIR_OPTIONS_TCL = $(abspath tools/repair_options.tcl)
# laypnr's layer range for each long-run net, applied by the top's stages
# from placement to the ECO. Left empty, the top falls back on capacity cuts.
export NET_LAYERS_TCL = $(abspath tools/net_layers.tcl)
