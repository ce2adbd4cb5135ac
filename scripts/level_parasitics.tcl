# Netlist and parasitics of one saved level, for flat timing
if {[info exists ::env(LIBS)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ODB_IN)

if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_OUT)
} elseif {$::env(PARASITICS) eq "estimated"} {
  source $::env(SET_RC)
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
} else {
  error "level_parasitics: PARASITICS is $::env(PARASITICS), expected extracted or estimated"
}

if {[info exists ::env(NETLIST_OUT)] && $::env(NETLIST_OUT) ne ""} {
  write_verilog $::env(NETLIST_OUT)
}
