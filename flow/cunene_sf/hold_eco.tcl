# Hold ECO on the routed top
#
# The repair after the global route leaves a 10 ps hold margin on estimated
# wires, and a few short paths read less on the extracted ones (top_route_16:
# axi_wdata[10] into its AXI register at -3.1 ps, fast). Each endpoint under
# ECO_HOLD_TARGET ps at the fast corner gets a delay buffer ahead of its pin,
# beside the register, if its setup slack at the slow corner can pay for it.
# Only the new buffers are placed, and only the changed nets are routed again.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] .. extract_wires.tcl]
extract_wires $::env(ECO_REPORT).spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target $::env(ECO_HOLD_TARGET)
set setup_floor $::env(ECO_SETUP_FLOOR)
set buffer_cell $::env(ECO_HOLD_BUFFER)
set report [open $::env(ECO_REPORT) w]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Layer ranges of the long runs for the nets routed again
source [file join [file dirname [info script]] long_nets.tcl]
range_long_nets hold

# Data pins under the target at the fast corner
proc hold_endpoints {target} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    lappend pins [list [get_full_name $pin] [get_property $path slack]]
  }
  return $pins
}

set index 0
for {set round 1} {$round <= 3} {incr round} {
  set before [hold_endpoints $target]
  puts $report [format "round %d: %d endpoints under %s ps" $round [llength $before] $target]
  if {![llength $before]} {
    break
  }

  set chosen {}
  foreach entry $before {
    lassign $entry pin_name slack
    set setup [get_property [get_pins $pin_name] slack_max]
    if {$setup < $setup_floor} {
      puts $report [format "  %-48s hold %.1f ps, left: setup %.1f ps" $pin_name $slack $setup]
      continue
    }
    puts $report [format "  %-48s hold %.1f ps, setup %.1f ps" $pin_name $slack $setup]
    lappend chosen $pin_name
  }
  if {![llength $chosen]} {
    break
  }

  # Unchanged cells stay where they are while the new ones are legalized
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend statuses $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental

  foreach pin_name $chosen {
    set iterm [$block findITerm $pin_name]
    set net [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set base [format "eco_hold_%d" $index]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] -location [list $x $y] \
      -buffer_name $base -net_name ${base}_net
    puts $report [format "buffer %s (%s) ahead of %s at (%.2f, %.2f)" $base $buffer_cell $pin_name $x $y]
    incr index
  }

  detailed_placement
  foreach inst $statuses {
    $inst setPlacementStatus PLACED
  }
  check_placement

  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORT).drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "hold_eco: nets are left unrouted"
  }
  extract_wires $::env(ECO_REPORT).spef
}

set after [hold_endpoints 0]
puts $report [format "after: %d endpoints under 0 ps, %d buffers added" [llength $after] $index]
foreach entry $after {
  puts $report [format "  %-48s %.1f ps" {*}$entry]
}
puts $report [format "setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $report
if {[llength $after]} {
  error "hold_eco: still under 0 ps: [join [lmap entry $after {lindex $entry 0}] {, }]"
}
write_db $::env(ODB_OUT)
