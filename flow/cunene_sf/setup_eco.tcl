# Setup ECO on the routed top
#
# A path that the threshold step could not close, every cell of it already
# SLVT, gets its cells sized up by the repair, which changes footprints. Only
# the resized cells, and any buffer that the repair adds for hold, are placed
# again, and only their nets are routed again.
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

set resized {}
if {$setup_before < $margin} {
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
  detailed_route -output_drc $::env(ECO_REPORT).drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "setup_eco: nets are left unrouted"
  }
  extract_wires $::env(ECO_REPORT).spef
}

set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts $report [format "after: setup %.1f ps, hold %.1f ps, %d cells changed" $setup_after $hold_after [llength $resized]]
close $report
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "setup_eco: hold fell to $hold_after ps"
}
write_db $::env(ODB_OUT)
