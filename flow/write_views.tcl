# Abstract or one corner's timing view of a routed block, for the level above
#
# Each corner's Liberty is written in a session of its own with only that
# corner's libraries loaded. With two loaded, every view took the slow
# corner's clock-to-output. The SDC comes without set_driving_cell, whose
# driver would otherwise be counted into every arc of the model.
if {[info exists ::env(LIBS)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ODB_IN)

if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}

if {[info exists ::env(LIB_OUT)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_IN)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source [file join [file dirname [info script]] extract_wires.tcl]
  extract_wires $::env(LIB_OUT).spef
  set_propagated_clock [all_clocks]

  # The model takes in any source latency, and the level above gives its own.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(CELL_NAME) $::env(LIB_OUT)
  report_checks -path_delay min_max -format end -group_path_count 3
}
