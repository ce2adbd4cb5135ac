# Delay of a repeated spine wire at the slow corner, for the port budgets
#
# A flop drives LENGTH um of wire through REPEATERS equally spaced buffers into
# a second flop. The arrival at the second flop's D pin (clock to Q, buffers and
# wire, 5% late derate) is printed for each layer in LAYERS.
set platform $::env(FLOW_HOME)/platforms/asap7
set length [expr {[info exists ::env(LENGTH)] ? $::env(LENGTH) : 500.0}]
set repeaters [expr {[info exists ::env(REPEATERS)] ? $::env(REPEATERS) : 4}]
set vt [expr {[info exists ::env(VT)] ? $::env(VT) : "L"}]
set buffer [expr {[info exists ::env(BUFFER)] ? $::env(BUFFER) : "BUFx12f"}]
set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : "M5 M7"}]
set work build/flow/spine_wire
file mkdir $work

# Netlist
set netlist [open $work/chain.v w]
puts $netlist "module chain (input clk, input d, output q);"
puts $netlist "  wire n0;"
puts $netlist "  DFFHQNx1_ASAP7_75t_$vt launch (.CLK(clk), .D(d), .QN(n0));"
for {set i 0} {$i < $repeaters} {incr i} {
  puts $netlist "  wire n[expr {$i + 1}];"
  puts $netlist "  ${buffer}_ASAP7_75t_$vt repeater$i (.A(n$i), .Y(n[expr {$i + 1}]));"
}
puts $netlist "  DFFHQNx1_ASAP7_75t_$vt capture (.CLK(clk), .D(n$repeaters), .QN(q));"
puts $netlist "endmodule"
close $netlist

# Design at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_verilog $work/chain.v
link_design chain
initialize_floorplan -die_area [list 0 0 [expr {$length + 20}] 20] -core_area [list 0 0 [expr {$length + 20}] 20] -site asap7sc7p5t

# Flops at the ends, repeaters between them on one row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names [list launch]
for {set i 0} {$i < $repeaters} {incr i} {
  lappend names repeater$i
}
lappend names capture
set step [expr {$length / ($repeaters + 1)}]
set index 0
foreach name $names {
  set inst [$block findInst $name]
  $inst setLocation [expr {round((1.0 + $index * $step) * $dbu)}] [expr {round(8.1 * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}

# Timing
source $platform/setRC.tcl
create_clock -name clk -period 833.33 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
foreach layer $layers {
  set_wire_rc -signal -layer $layer
  estimate_parasitics -placement
  set pin [get_pins capture/D]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  puts [format "spine_wire: %.0f um on %s, %d %s_%s repeaters: %.0f ps from the launching clock edge" \
    $length $layer $repeaters $buffer $vt $arrival]
}
