# Mean clock arrival that the top's port budgets count from, at one corner
#
# The top is read as the sign-off reads it: its final netlist and extracted
# wires, with each bank as its timing view of this corner alone, and the
# constraints sourced with the tree built. The constraints' own procedure gives
# the mean arrival over the registers of each clock and names the register
# nearest it. The integration notes hand these figures to the home node, whose
# registers at these ports must be clocked at the same arrival.

set corner $::env(PORT_CORNER)
foreach input [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC)] {
  if {![file readable $input]} {
    error "port_clock: $input is missing"
  }
}
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design cunene_sf
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "port_clock: unparsed parasitic annotation report"
}
set nets [llength [get_nets *]]
if {$unannotated > 0.01 * $nets} {
  error "port_clock: $unannotated of $nets drivers have no parasitics"
}

set report [open $::env(REPORT_OUT) w]
puts $report "port clock arrival, corner $corner"
puts $report "top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF), constraints $::env(TOP_SDC)"
foreach clock {clk clk_axi} {
  set mean [mean_clock_arrival $clock]
  set words [at_mean_arrival $clock]
  set index [lsearch $words -reference_pin]
  if {$mean <= 0 || $index < 0} {
    error "port_clock: no clock arrival for $clock at $corner"
  }
  set pin [get_full_name [lindex $words [expr {$index + 1}]]]
  puts $report [format "mean_arrival_%s_%s_ps %.1f" $clock $corner $mean]
  puts $report [format "reference_%s_%s %s" $clock $corner $pin]
}
close $report
