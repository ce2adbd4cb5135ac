# laypnr settings of the top's later stages, for flow/cunene_sf/rules.mk
export REPAIR_OPTIONS_TCL = $(abspath tools/repair_options.tcl)
