# Planned repeaters of a saved stage against the places that the placement gave them
source [file join [file dirname [info script]] bus_plan.tcl]
set plan [read_bus_plan $::env(BUS_PLAN)]

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set channel [open $::env(REPEATER_TABLE)]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $lines 0] ne [join {bus instance cell planned_x planned_y x y} "\t"]} {
  error "repeater_check: $::env(REPEATER_TABLE) has no header"
}

set failures {}
set planned [dict create]

# Trunks and corridors still on the routed floorplan
if {[catch {derive_bus_plan $plan $block} message]} {
  foreach line [split $message \n] {
    lappend failures [string map {"bus_plan: " ""} $line]
  }
}

foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    error "repeater_check: unparsed line: $line"
  }
  lassign $fields bus name cell planned_x planned_y x y
  dict set planned $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name is gone"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    lappend failures "$name is $master, planned $cell"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "$name is [$inst getPlacementStatus], planned FIRM"
  }
  if {![$inst isDoNotTouch]} {
    lappend failures "$name is not dont_touch"
  }
  lassign [$inst getLocation] at_x at_y
  if {abs($at_x - round($x * $dbu)) > 0 || abs($at_y - round($y * $dbu)) > 0} {
    lappend failures [format "%s moved from (%.3f, %.3f) to (%.3f, %.3f)" $name $x $y \
      [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}]]
  }
}

# Stages of each bus: the nets into and out of its repeaters, from the
# driver's lower left corner to the farthest load's, or to a bank pin
proc corner {iterm} {
  global dbu
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
  } else {
    lassign [$inst getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set long_stages {}
set report [open $::env(REPORT_OUT) w]
puts $report [join {bus repeaters cells nets longest_um over_spacing} "\t"]
foreach bus [dict get $plan buses] {
  set prefix [dict get $bus prefix]
  set spacing [dict get $bus spacing_um]
  set count 0
  set cells [dict create]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    incr count
    dict incr cells [[$inst getMaster] getName]
    if {![dict exists $planned [$inst getName]]} {
      lappend failures "[$inst getName] is not in the plan's table"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set longest 0.0
  set over 0
  dict for {net_name net} $nets {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [corner $iterm]
        set driver [[$iterm getInst] getName]
      }
    }
    if {$source eq ""} continue
    set reach 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [corner $iterm] x y
        set here [expr {abs($x - [lindex $source 0]) + abs($y - [lindex $source 1])}]
        if {$here > $reach} {
          set reach $here
          set farthest "[[$iterm getInst] getName] at ([format %.1f $x], [format %.1f $y])"
        }
      }
    }
    set longest [expr {max($longest, $reach)}]
    if {$reach > $spacing} {
      incr over
      lappend long_stages [format "%s: %.1f um from %s at (%.1f, %.1f) to %s" [dict get $bus name] $reach \
        $driver {*}$source $farthest]
    }
  }
  set names [join [lmap {cell number} $cells {format "%d %s" $number $cell}] ", "]
  puts $report [format "%s\t%d\t%s\t%d\t%.1f\t%d" [dict get $bus name] $count $names [dict size $nets] $longest $over]
}
foreach stage $long_stages {
  puts $report "stage over the spacing, $stage"
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "failures [llength $failures]"
close $report
if {[llength $failures]} {
  puts "repeater_check: [llength $failures] failures, first: [lindex $failures 0]"
  exit 1
}
puts "repeater_check: [dict size $planned] planned repeaters in place"
