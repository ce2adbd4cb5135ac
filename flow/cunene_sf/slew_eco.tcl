# Slew ECO on the routed top
#
# A bank pin that drives a long wire into a planned repeater can come out of
# detailed routing a fraction over the 320 ps slew limit, since the repair
# after the global route reads estimated wires (top_route_14: 320.5 ps at
# spine_return_180_18318/A). Each net whose loads see more than
# ECO_SLEW_TARGET ps at the slow corner, with a bank pin as its driver, gets a
# small buffer beside that pin, which then drives the long wire. Only the new
# buffers are placed, and only the changed nets are routed again.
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
set target $::env(ECO_SLEW_TARGET)
set buffer_cell $::env(ECO_BUFFER)
set report [open $::env(ECO_REPORT) w]

# Load pins over the target, from the slew check against a tighter limit
proc slew_violators {target} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

proc bank_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return NULL
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Layer ranges of the long runs for the nets routed again
source [file join [file dirname [info script]] long_nets.tcl]
range_long_nets slew

# Rerouting moves neighbouring wires too, so the check is repeated on the new
# wires, for at most three rounds
set index 0
for {set round 1} {$round <= 3} {incr round} {
  set before [slew_violators $target]
  puts $report [format "round %d: %d pins over %s ps" $round [llength $before] $target]
  foreach entry $before {
    puts $report [format "  %-40s %.1f ps" {*}$entry]
  }

  # Nets to buffer, each once, by its bank driver
  set nets [dict create]
  foreach entry $before {
    set iterm [$block findITerm [lindex $entry 0]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [bank_driver $net] eq "NULL"} continue
    dict set nets [$net getName] $net
  }
  if {![dict size $nets]} {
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

  dict for {net_name net} $nets {
    set driver [bank_driver $net]
    set pin_box [$driver getBBox]
    set bank_box [[$driver getInst] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    # Into the spine, clear of the row's end cap and the bank's halo
    if {abs($pin_x - double([$bank_box xMax]) / $dbu) < abs($pin_x - double([$bank_box xMin]) / $dbu)} {
      set x [expr {$pin_x + 3.0}]
    } else {
      set x [expr {$pin_x - 3.0}]
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    set base [format "eco_slew_%d" $index]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # The planned repeaters and their nets are dont_touch through every
    # repair; the new buffer goes ahead of them, and they keep the mark.
    set kept {}
    set net_kept [$net isDoNotTouch]
    if {$net_kept} {
      unset_dont_touch [get_nets $net_name]
    }
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      if {[[$block findInst [get_full_name $cell]] isDoNotTouch]} {
        unset_dont_touch $cell
        lappend kept $cell
      }
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $pin_y] \
      -buffer_name $base -net_name ${base}_net
    foreach cell $kept {
      set_dont_touch $cell
    }
    if {$net_kept} {
      set_dont_touch [get_nets [list $net_name ${base}_net]]
    }
    puts $report [format "buffer %s (%s) on %s, driven by %s, at (%.2f, %.2f)" $base $buffer_cell $net_name \
      [$driver getName] $x $pin_y]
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
    error "slew_eco: nets are left unrouted"
  }
  extract_wires $::env(ECO_REPORT).spef
}

set after [slew_violators $target]
puts $report [format "after: %d pins over %s ps, %d buffers added" [llength $after] $target $index]
foreach entry $after {
  puts $report [format "  %-40s %.1f ps" {*}$entry]
}
set over {}
foreach entry $after {
  if {[lindex $entry 1] > $::env(ECO_SLEW_LIMIT)} {
    lappend over [lindex $entry 0]
  }
}
puts $report [format "setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $report
if {[llength $over]} {
  error "slew_eco: still over the $::env(ECO_SLEW_LIMIT) ps limit: [join $over {, }]"
}
write_db $::env(ODB_OUT)
