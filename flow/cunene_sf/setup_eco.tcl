# Setup ECO on the routed top
#
# Paths under ECO_SETUP_MARGIN after the threshold step first give up hold
# buffers that their fast hold slack does not need, and then get their cells
# sized up by the repair, which changes footprints. A register that an input
# port's path still reaches too late gets its clock a buffer later. Only the
# changed cells are placed again, and only the changed nets are routed again.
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
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set margin $::env(ECO_SETUP_MARGIN)
set report [open $::env(ECO_REPORT) w]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts $report [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Layer ranges of the long runs for the nets routed again
source [file join [file dirname [info script]] long_nets.tcl]
range_long_nets setup

# Hold buffers on paths under the margin whose fast hold slack leaves room for
# them to go. The repairs before routing saw the port budgets against another
# reference pin than the routed top does, and left up to nine of them ahead of
# each acknowledge register. A buffer goes only while the endpoint keeps
# ECO_HOLD_FLOOR ps of hold at the fast corner, counted with the buffer's own
# fast delay on the shortest path.
set hold_floor $::env(ECO_HOLD_FLOOR)
set removed {}
set drc_reports {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set shortest [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0]
  if {$shortest eq ""} continue
  set room [expr {[get_property $shortest slack] - $hold_floor}]
  set previous ""
  set candidates {}
  foreach point [get_property $shortest points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && $previous ne ""} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {^hold[0-9]+$} $name]} {
        lappend candidates [list $name [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  foreach entry [lreverse $candidates] {
    lassign $entry name delay
    if {$name in $removed || $delay > $room} continue
    set room [expr {$room - $delay}]
    lappend removed $name
    puts $report [format "remove %s (%.1f ps at fast) on the path to %s" $name $delay [get_full_name $endpoint]]
  }
}

if {[llength $removed]} {
  global_route -start_incremental
  set nets {}
  foreach name $removed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  remove_buffers {*}$removed
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORT).trim.drc.rpt -droute_end_iter 64 -verbose 1
  lappend drc_reports $::env(ECO_REPORT).trim.drc.rpt
  if {![design_is_routed]} {
    error "setup_eco: nets are left unrouted after removing hold buffers"
  }
  extract_wires $::env(ECO_REPORT).spef
  puts $report [format "removed %d hold buffers: setup %.1f ps, hold %.1f ps" [llength $removed] [worst_slack -max] [worst_slack -min]]
}

set resized {}
if {[worst_slack -max] < $margin} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $margin -sequence sizeup -skip_pin_swap
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend resized $inst
      puts $report [format "added %s %s" $name [[$inst getMaster] getName]]
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      puts $report [format "resize %s %s -> %s" $name [dict get $masters $name] [[$inst getMaster] getName]]
    }
  }
}

if {[llength $resized]} {
  # Unchanged cells stay where they are while the resized ones are legalized
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      lappend statuses $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $statuses {
    $inst setPlacementStatus PLACED
  }
  check_placement

  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORT).size.drc.rpt -droute_end_iter 64 -verbose 1
  lappend drc_reports $::env(ECO_REPORT).size.drc.rpt
  if {![design_is_routed]} {
    error "setup_eco: nets are left unrouted"
  }
  extract_wires $::env(ECO_REPORT).spef
}

# Registers still under the margin, their data from an input port, whose fast
# hold and whose own launched paths leave room for it, get a later clock: a
# delay buffer ahead of the clock pin. Their clock leaf reaches them well before
# the port budgets' reference pin, which such an input path pays for.
set skew_buffer $::env(ECO_SKEW_BUFFER)
set skew_room $::env(ECO_SKEW_ROOM)
set skewed {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
  if {![get_property [get_property $path startpoint] is_port]} continue
  # Port registers keep their clock, since the port budgets' skew is taken there:
  # the path must pass logic, not only buffers.
  set logic 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]
        && ![string match "BUF*" [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]
        && ![string match "INV*" [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      incr logic
    }
  }
  if {$logic < 3} continue
  set endpoint [get_property $path endpoint]
  set inst [get_cells -of_objects $endpoint]
  set name [get_full_name $inst]
  if {$name in $skewed || ![get_property [get_lib_cells -of_objects $inst] is_sequential]} continue
  set shortest [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0]
  set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
  set launched [lindex [find_timing_paths -from $clock_pin -path_delay max -corner slow] 0]
  if {$shortest eq "" || [get_property $shortest slack] < $hold_floor + $skew_room
      || ($launched ne "" && [get_property $launched slack] < $margin + $skew_room)} continue
  lappend skewed $name
}

if {[llength $skewed]} {
  set dbu [$block getDbUnitsPerMicron]
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend statuses $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set index 0
  foreach name $skewed {
    set inst [$block findInst $name]
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isClocked]} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      error "setup_eco: no clock pin on $name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set box [$inst getBBox]
    set base [format "eco_skew_%d" $index]
    insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name $base -net_name ${base}_net
    puts $report [format "clock delay %s (%s) ahead of %s" $base $skew_buffer $name]
    incr index
  }
  detailed_placement
  foreach inst $statuses {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORT).skew.drc.rpt -droute_end_iter 64 -verbose 1
  lappend drc_reports $::env(ECO_REPORT).skew.drc.rpt
  if {![design_is_routed]} {
    error "setup_eco: nets are left unrouted after the clock delays"
  }
  extract_wires $::env(ECO_REPORT).spef
}

# The router's markers of both routings, in one report
if {[llength $drc_reports]} {
  set markers [open $::env(ECO_REPORT).drc.rpt w]
  foreach name $drc_reports {
    set part [open $name]
    puts -nonewline $markers [read $part]
    close $part
  }
  close $markers
}

set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts $report [format "after: setup %.1f ps, hold %.1f ps, %d cells changed" $setup_after $hold_after [expr {[llength $resized] + [llength $removed] + [llength $skewed]}]]
close $report
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "setup_eco: hold fell to $hold_after ps"
}
write_db $::env(ODB_OUT)
