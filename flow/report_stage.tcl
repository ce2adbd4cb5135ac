# Timing of a saved stage at the slow and fast corners, utilization and Vt share
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(SDC_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  source [file join [file dirname [info script]] extract_wires.tcl]
  extract_wires $::env(REPORT_OUT).spef
} else {
  estimate_parasitics -placement
}

set report $::env(REPORT_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area, macros and Vt share, without taps and fill
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    # The repair names the buffers that it adds for hold hold1, hold2 and so on.
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
# Clock arrivals midway between early and late, registers and macros apart
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set clock_lines {}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach scene {slow fast} {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
      set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
      if {[string match ICG* [$master getName]]} continue
      set arrival [rise_arrival $pin $scene]
      if {$arrival eq ""} continue
      if {[$master isBlock]} {
        lappend macros $arrival
      } else {
        lappend registers $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    lappend clock_lines [format "clock_registers_%s_ps %.1f %.1f %.1f" $scene \
      [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers]]
    if {[llength $macros]} {
      set macro_mean [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]
      lappend clock_lines [format "clock_macros_%s_ps %.1f %.1f %.1f" $scene \
        [tcl::mathfunc::min {*}$macros] $macro_mean [tcl::mathfunc::max {*}$macros]]
      lappend clock_lines [format "macro_lead_%s_ps %.1f" $scene [expr {$mean - $macro_mean}]]
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $report w]
puts $out "summary"
puts $out [format "setup_wns_slow_ps %.1f" [worst_slack -max -scene slow]]
puts $out [format "setup_tns_slow_ps %.1f" [total_negative_slack -max -scene slow]]
puts $out [format "hold_wns_fast_ps %.1f" [worst_slack -min -scene fast]]
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $out [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
foreach line $clock_lines {
  puts $out $line
}
puts $out "end summary"
close $out

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report

# Failing paths by register, where the layout tool has a report for them
if {[info exists ::env(FAILING_PATHS_TCL)] && $::env(FAILING_PATHS_TCL) ne ""} {
  source $::env(FAILING_PATHS_TCL)
}
