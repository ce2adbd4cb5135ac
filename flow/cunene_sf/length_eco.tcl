# Stage-length ECO on the routed top
#
# The planned trees keep their stages within the spacing, but the timing
# repairs buffer the long control nets that the plan leaves to them (more
# than 24 loads) and the nets beyond the plan's gates with small buffers,
# and some of those stages reach 150 to 200 um (top_route_16: net3581 of the
# snoop, 184.5 um). Each net of the seven buses' stage list (stage_nets.tcl,
# the nets that make bus-plan measures and the rest of the buses' logic)
# whose driver reaches a load more than ECO_STAGE_LIMIT um away gets a
# repeater on the way to those loads, halfway or at most ECO_STAGE_STEP um
# from its driver, for up to four rounds. Only the new repeaters are placed,
# and only the changed nets are routed again.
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(ECO_STAGE_LIMIT)
set step $::env(ECO_STAGE_STEP)
set buffer_cell $::env(ECO_STAGE_BUFFER)
set report [open $::env(ECO_REPORT) w]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] stage_nets.tcl]

# Nets of the planned buses over the limit, from the stage list. Each round
# also lists the long-run nets, whose layer ranges the router takes.
proc long_stages {stage limit} {
  range_long_nets $stage
  set nets [write_stage_nets [ord::get_db_block] $::env(BUS_PLAN) \
    [file join $::env(LONG_NETS_DIR) stage_nets_$stage.tsv]]
  return [stages_over $nets $limit]
}

set index 0
for {set round 1} {$round <= 4} {incr round} {
  set stages [long_stages length_$round $limit]
  puts $report [format "round %d: %d nets over %s um" $round [llength $stages] $limit]
  if {![llength $stages]} {
    break
  }

  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend statuses $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental

  foreach entry $stages {
    lassign $entry name bus reach
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver ne ""} {
      set source [position $driver]
    } else {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set source [port_position $bterm]
        }
      }
    }

    # The loads beyond the limit, and a place towards them
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set place [position $iterm]
      if {[distance $source $place] > $limit} {
        lappend far [get_pins [$iterm getName]]
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} continue
      set place [port_position $bterm]
      if {[distance $source $place] > $limit} {
        lappend far [get_ports [$bterm getName]]
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
      }
    }
    set centre [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    set span [distance $source $centre]
    # Halfway where that is within the step, so that both halves keep room
    set share [expr {min(0.5, $step / $span)}]
    set x [expr {[lindex $source 0] + $share * ([lindex $centre 0] - [lindex $source 0])}]
    set y [expr {[lindex $source 1] + $share * ([lindex $centre 1] - [lindex $source 1])}]

    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # A planned repeater among the loads keeps its mark, which insert_buffer
    # refuses to work around
    set kept {}
    foreach pin $far {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[[$block findInst [get_full_name $cell]] isDoNotTouch]} {
        unset_dont_touch $cell
        lappend kept $cell
      }
    }
    set base [format "eco_stage_%d" $index]
    insert_buffer -buffer_cell $buffer_cell -load_pins $far -location [list $x $y] \
      -buffer_name $base -net_name ${base}_net
    foreach cell $kept {
      set_dont_touch $cell
    }

    # Inside a fence, the repeater joins the fence's group
    set inst [$block findInst $base]
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
          [$block findGroup [$region getName]] addInst $inst
        }
      }
    }
    puts $report [format "  %-40s %-11s %6.1f um, %s at (%.2f, %.2f) for %d loads" \
      $name $bus $reach $base $x $y [llength $far]]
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
    error "length_eco: nets are left unrouted"
  }
}

set left [long_stages length $limit]
puts $report [format "after: %d nets over %s um, %d repeaters added" [llength $left] $limit $index]
foreach entry $left {
  puts $report [format "  %-40s %-11s %6.1f um" {*}$entry]
}
extract_wires $::env(ECO_REPORT).spef
puts $report [format "setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $report
write_db $::env(ODB_OUT)
if {[llength $left]} {
  file delete $::env(ODB_OUT)
  error "length_eco: still over $limit um: [join [lmap entry $left {lindex $entry 0}] {, }]"
}
