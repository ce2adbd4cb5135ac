# Threshold swap on a routed level: the last setup misses of the stage report
# are closed by moving cells of the failing paths from RVT to LVT, and where
# ECO_VT_STEPS allows it from LVT to SLVT. The flavours share one footprint and
# one pin layout, so placement and wires stay as they are, and only the final
# stage and the GDS are made again.
#
# The session is the stage report's: both corners, extracted wires, the tree
# built. Each failing path gives up its slowest RVT logic cell first, until it
# meets ECO_SETUP_MARGIN ps. A cell whose pins hold less than ECO_HOLD_MARGIN ps
# of hold slack, a register or a clock cell is never swapped.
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
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] extract_wires.tcl]
extract_wires $::env(ECO_REPORT).spef

set margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts $report [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# The faster twin of a cell, if it has the same footprint. ECO_VT_STEPS lists
# the flavour suffixes in pairs, from and to.
set vt_steps {R L}
if {[info exists ::env(ECO_VT_STEPS)]} {
  set vt_steps $::env(ECO_VT_STEPS)
}

proc twin {master} {
  set name [$master getName]
  set other ""
  foreach {from to} $::vt_steps {
    if {[regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" other]} {
      break
    }
    set other ""
  }
  if {$other eq ""} {
    return ""
  }
  set faster [$::db findMaster $other]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

proc hold_room {inst_name} {
  set room 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $room} {
      set room $slack
    }
  }
  return $room
}

set swaps 0
set tried {}
for {set round 1} {$round <= 50} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    # The path's logic cells by their delay, slowest first
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      # A path that ends at an output port ends on the port's own pin, which has no cell.
      if {[get_property $pin direction] eq "output" && $previous ne "" && ![get_property $pin is_port]} {
        set inst [get_cells -of_objects $pin]
        lappend cells [list [expr {$arrival - $previous}] [get_full_name $inst]]
      }
      set previous $arrival
    }
    foreach entry [lsort -real -decreasing -index 0 $cells] {
      set name [lindex $entry 1]
      if {$name in $tried} continue
      lappend tried $name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "vt_swap: no instance $name in the database"
      }
      set master [$inst getMaster]
      # A cell marked dont_touch, such as a planned repeater of the top's
      # buses, keeps the cell that its plan names
      if {[$master isSequential] || [string match "clk*" $name] || [string match "*ICG*" [$master getName]]
          || [$inst isDoNotTouch]} continue
      set faster [twin $master]
      if {$faster eq ""} continue
      if {[hold_room $name] < $hold_margin} continue
      replace_cell [get_cells $name] [get_lib_cells */$faster]
      puts $report [format "swap %s %s -> %s" $name [$master getName] $faster]
      incr swaps
      set changed 1
      break
    }
  }
  if {!$changed} {
    break
  }
}

set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts $report [format "after: setup %.1f ps, hold %.1f ps, %d cells swapped" $setup_after $hold_after $swaps]
close $report
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "vt_swap: hold fell to $hold_after ps"
}
write_db $::env(ODB_OUT)
