# Planned repeaters of the long buses, on the placed top
#
# The flow sources this script inside a procedure, so the names that the
# procedures below share are declared global.
global plan block dbu margin buffer_masters rows row_height taken region_boxes
source [file join [file dirname [info script]] bus_plan.tcl]
set block [ord::get_db_block]
set plan [derive_bus_plan [read_bus_plan $::env(BUS_PLAN)] $block]
dict for {name trunk} [dict get $plan trunks] {
  puts [format "repeaters: %s trunk %s at %.3f um, %.1f um wide" $name [dict get $trunk direction] \
    [dict get $trunk at_um] [dict get $trunk width_um]]
}

set dbu [$block getDbUnitsPerMicron]
set margin [dict get $plan legal_margin_um]

# A net with its buffer tree: the driver, the buffers and the loads beyond them
proc buffer_tree {net} {
  set buffers {}
  set loads {}
  set ports 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    incr ports [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [is_signal [$pin getNet]]} {
            lappend queue [$pin getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads $ports]
}


# Rows and the fixed cells in them, for legal places
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] $site [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set taken [dict create]
proc take {y x0 x1} {
  global taken
  dict lappend taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# A place that crosses the edge of a region is not legal for any cell
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc straddles {x y width} {
  global region_boxes row_height
  foreach box $region_boxes {
    lassign $box x0 y0 x1 y1
    set overlaps [expr {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $row_height > $y0}]
    set inside [expr {$x >= $x0 && $x + $width <= $x1 && $y >= $y0 && $y + $row_height <= $y1}]
    if {$overlaps && !$inside} {
      return 1
    }
  }
  return 0
}

# Nearest free sites in the rows, within 80 rows of the planned place
proc legal_place {x y width} {
  global rows row_height taken dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 site orient
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > 80 * $row_height || ($best ne {} && $dy >= [lindex $best 0])} continue
    set start [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
    set start [expr {max($row_x0, min($start, $row_x0 + ($row_x1 - $row_x0 - $width) / $site * $site))}]
    set used [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    foreach direction {1 -1} {
      set left $start
      set moved 1
      while {$moved} {
        set moved 0
        if {$left < $row_x0 || $left + $width > $row_x1} break
        foreach interval $used {
          lassign $interval a b
          if {$left < $b && $left + $width > $a} {
            if {$direction > 0} {
              set left [expr {$row_x0 + int(ceil(double($b - $row_x0) / $site)) * $site}]
            } else {
              set left [expr {$row_x0 + int(floor(double($a - $width - $row_x0) / $site)) * $site}]
            }
            set moved 1
            break
          }
        }
        if {!$moved && [straddles $left $row_y $width]} {
          set left [expr {$left + $direction * $site}]
          set moved 1
        }
      }
      if {$left < $row_x0 || $left + $width > $row_x1 || [straddles $left $row_y $width]} continue
      set cost [expr {$dy + abs($left + $width / 2 - $x)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $left $row_y $orient]
      }
    }
  }
  if {$best eq {}} {
    error [format "repeaters: no free site near (%.1f, %.1f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  lassign $best cost left row_y orient
  take $row_y $left [expr {$left + $width}]
  return [list $left $row_y $orient]
}

# Region of a place, if any, so that a repeater inside a fence joins it
proc region_group {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

# Places along a trunk: t runs along it, offset across it
proc along {trunk point} {
  lassign $point x y
  if {[dict get $trunk direction] eq "vertical"} {
    return [list $y [expr {abs($x - [dict get $trunk at_um])}]]
  }
  return [list $x [expr {abs($y - [dict get $trunk at_um])}]]
}

# One step from a point towards place t on the trunk: first onto the trunk,
# then along it
proc step {trunk from t length} {
  lassign [along $trunk $from] from_t offset
  lassign $from x y
  set across [expr {min($offset, $length)}]
  set rest [expr {min($length - $across, abs($t - $from_t))}]
  set sign [expr {$t >= $from_t ? 1 : -1}]
  if {[dict get $trunk direction] eq "vertical"} {
    set toward [expr {$x < [dict get $trunk at_um] ? 1 : -1}]
    return [list [expr {$x + $toward * $across}] [expr {$y + $sign * $rest}]]
  }
  set toward [expr {$y < [dict get $trunk at_um] ? 1 : -1}]
  return [list [expr {$x + $sign * $rest}] [expr {$y + $toward * $across}]]
}

# One step straight towards a load, once the trunk is left behind
proc toward {from to length} {
  lassign $from x y
  lassign $to to_x to_y
  set dx [expr {max(-$length, min($length, $to_x - $x))}]
  set rest [expr {$length - abs($dx)}]
  set dy [expr {max(-$rest, min($rest, $to_y - $y))}]
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

proc farthest {place members} {
  set far 0.0
  foreach member $members {
    set far [expr {max($far, [distance $place [lindex $member 1]])}]
  }
  return $far
}

# Repeater tree of one net. The driver serves the loads within the spacing
# less the margin, which leaves the later repairs and legalization room to
# move a stage's ends. The others are grouped by place, and each group is
# reached from the nearest element so far, first onto the trunk and along
# it, then straight across. Returns the elements as {place parent loads},
# the driver first.
proc plan_tree {trunk driver loads spacing} {
  global margin
  set reach [expr {$spacing - 1.5 * $margin}]
  set serve [expr {$spacing - $margin}]
  set source [lindex $driver 1]
  set elements [list [list $source -1 {}]]
  set groups {}
  foreach load [lsort -real -index 0 [lmap load $loads {list [distance $source [lindex $load 1]] {*}$load}]] {
    lassign $load far iterm place
    if {$far <= $serve} {
      lset elements 0 2 [concat [lindex $elements 0 2] [list $iterm]]
      continue
    }
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[distance [lindex $groups $index 0] $place] <= $spacing / 2} {
        lset groups $index 1 [concat [lindex $groups $index 1] [list [list $iterm $place]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $place [list [list $iterm $place]]]
    }
  }

  foreach group $groups {
    lassign $group seed members
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1 1]}]
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lassign [along $trunk $centre] centre_t
    set parent 0
    for {set index 1} {$index < [llength $elements]} {incr index} {
      if {[distance [lindex $elements $index 0] $centre] < [distance [lindex $elements $parent 0] $centre]} {
        set parent $index
      }
    }
    set place [lindex $elements $parent 0]
    set far [farthest $place $members]
    while {$far > $serve} {
      set next [step $trunk $place $centre_t $reach]
      if {[distance $next $place] < 1.0 || [farthest $next $members] > $far - 1.0} {
        set next [toward $place $centre $reach]
      }
      if {[distance $next $place] < 1.0 || [farthest $next $members] > $far - 1.0} break
      lappend elements [list $next $parent {}]
      set parent [expr {[llength $elements] - 1}]
      set place $next
      set far [farthest $place $members]
    }
    lset elements $parent 2 [concat [lindex $elements $parent 2] [lmap member $members {lindex $member 0}]]
  }
  return $elements
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Repeaters of each bus. A pipeline station would take a cycle off the
# latency bounds, so the plan holds none yet and the script adds none.
set placed_list {}
set report_lines {}
set chained_nets [dict create]
foreach bus [dict get $plan buses] {
  set name [dict get $bus name]
  set prefix [dict get $bus prefix]
  set cell [dict get $bus cell]
  set spacing [dict get $bus spacing_um]
  set trunk [dict get $plan trunks [dict get $bus trunk]]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "repeaters: no master $cell for the $name bus"
  }
  set width [$master getWidth]

  if {[llength [dict get $bus stations]]} {
    error "repeaters: the $name bus plans stations, which this script does not build"
  }
  set seeds [bus_pins $block [dict get $bus pins]]
  if {![llength $seeds]} {
    error "repeaters: the $name bus matches no net ([dict get $bus pins])"
  }

  # Synthesis and placement buffers off the long nets
  set drivers {}
  set removed {}
  set max_loads [dict get $bus max_loads]
  foreach net [bus_nets $seeds [dict get $bus walk] [dict get $bus gates]] {
    set driver [driver_of $net]
    if {$driver eq "" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    if {[dict exists $chained_nets [$net getName]]} continue
    if {[is_buffer [[$driver getInst] getMaster]] && ![[$driver getInst] isDoNotTouch]} continue
    lassign [buffer_tree $net] buffers loads ports
    if {$ports || [llength $loads] > $max_loads} continue
    set source [position $driver]
    set far 0.0
    foreach load $loads {
      set far [expr {max($far, [distance $source [position $load]])}]
    }
    if {$far <= $spacing - $margin} continue
    lappend drivers $driver
    lappend removed {*}$buffers
  }
  if {[llength $removed]} {
    remove_buffers [get_cells [lmap inst $removed {$inst getName}]]
  }

  set count 0
  set chained 0
  set longest 0.0
  foreach driver_iterm $drivers {
    set net [$driver_iterm getNet]
    set driver [list $driver_iterm [position $driver_iterm]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm [position $iterm]]
      }
    }
    if {[llength [$net getBTerms]]} {
      error "repeaters: [$net getName] of the $name bus reaches a port"
    }

    # From the leaves back to the driver. Each net takes the next lane of
    # the trunk, so that the repeaters and their wires spread over its width.
    set lane [expr {[dict get $trunk at_um] + [dict get $trunk width_um] * (($chained * 7) % 16 / 15.0 - 0.5)}]
    incr chained
    set kept {}
    set elements [plan_tree [dict replace $trunk at_um $lane] $driver $loads $spacing]
    set inputs [dict create]
    for {set index [expr {[llength $elements] - 1}]} {$index >= 1} {incr index -1} {
      lassign [lindex $elements $index] place parent served
      set pins [lmap iterm $served {pin_of $iterm}]
      if {[dict exists $inputs $index]} {
        lappend pins {*}[dict get $inputs $index]
      }
      set base [format "%s%d_%d" $prefix $chained $index]
      set sta_inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $place \
        -buffer_name $base -net_name ${base}_net]
      set inst [$block findInst [get_full_name $sta_inst]]
      lassign [legal_place {*}$place $width] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend kept $sta_inst
      set group [region_group $block $x $y]
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      lappend placed_list [list $name [$inst getName] $cell {*}$place \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      dict lappend inputs $parent [get_pins [get_full_name $sta_inst]/A]
      incr count
    }

    # The repeaters are kept as built, and their nets stay open to the
    # repairs, so that hold buffers can still stand at the tree's loads. A
    # repeater can't be marked before the last one is inserted, because
    # insert_buffer refuses to drive a pin of a marked cell.
    if {[llength $kept]} {
      set_dont_touch $kept
    }
    set driver_net [[lindex $driver 0] getNet]
    set chain_nets [list $driver_net]
    for {set walk 0} {$walk < [llength $chain_nets]} {incr walk} {
      foreach iterm [[lindex $chain_nets $walk] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match $prefix* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend chain_nets $output
      }
    }
    foreach chain_net $chain_nets {
      dict set chained_nets [$chain_net getName] 1
      set source ""
      set reach 0.0
      foreach iterm [$chain_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [position $iterm]
        }
      }
      foreach iterm [$chain_net getITerms] {
        if {[$iterm isInputSignal]} {
          set reach [expr {max($reach, [distance $source [position $iterm]])}]
        }
      }
      set longest [expr {max($longest, $reach)}]
      if {$reach > $spacing} {
        puts [format "repeaters: %s stage of %.1f um on %s" $name $reach [$chain_net getName]]
      }
    }
  }
  set removed [llength $removed]
  lappend report_lines [format "repeaters: %-12s %4d buffers removed, %4d nets chained, %4d repeaters, longest stage %.1f um" \
    $name $removed $chained $count $longest]
}

foreach line $report_lines {
  puts $line
}

# Planned places, for the check after the repairs
set table [open $::env(REPEATER_TABLE) w]
puts $table [join {bus instance cell planned_x planned_y x y} "\t"]
foreach entry $placed_list {
  lassign $entry bus inst cell planned_x planned_y x y
  puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $bus $inst $cell $planned_x $planned_y $x $y]
}
close $table
