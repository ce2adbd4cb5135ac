# Extracted wires for timing in the present session: OpenRCX with the kit's
# rules, written as SPEF beside the stage's other outputs and read back, so
# that every corner of the session times the extracted wires.
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
}
