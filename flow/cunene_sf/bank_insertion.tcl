# Clock insertion inside the routed bank, from its clk pin to its registers, at one corner
#
# The arrivals are taken midway between early and late, on extracted wires, as
# the port budgets take them. The macros and clock gates are left out, because
# the top balances its registers against the bank's registers.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
set sdc_mode func
read_sdc $::env(SDC_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] .. extract_wires.tcl]
extract_wires $::env(REPORT_OUT).$::env(CORNER).spef

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "bank_insertion: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set block [ord::get_db_block]
set source [rise_arrival [get_ports clk]]
set delays {}
foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
  set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lappend delays [expr {[rise_arrival $pin] - $source}]
}
if {![llength $delays]} {
  error "bank_insertion: no registers on the clock"
}

set out [open $::env(REPORT_OUT) a]
puts $out [format "%s %d %.1f %.1f %.1f" $::env(CORNER) [llength $delays] \
  [tcl::mathfunc::min {*}$delays] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
  [tcl::mathfunc::max {*}$delays]]
close $out
