# Ranged nets of a routed stage with wire under their range beyond pin access
#
# A wire shape under the net's lowest layer counts where it lies more than
# ACCESS_UM from every pin of the net. The list is the stage's own.
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set access [expr {round($::env(ACCESS_UM) * $dbu)}]

set channel [open $::env(LONG_NETS)]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $lines 0] ne [join {net bus kind reach_um layers} \t]} {
  error "layer_check: $::env(LONG_NETS) has no header"
}

# Length of a span outside the given intervals
proc outside {low high intervals} {
  set free 0
  set at $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {$b <= $at} continue
    if {$a >= $high} break
    if {$a > $at} {
      incr free [expr {$a - $at}]
    }
    set at [expr {max($at, $b)}]
  }
  if {$high > $at} {
    incr free [expr {$high - $at}]
  }
  return $free
}

set checked 0
set below_total 0
set listed {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    error "layer_check: unparsed line: $line"
  }
  lassign $fields name bus kind reach range
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "layer_check: $name is not in $::env(ODB_IN)"
  }
  set lowest [[$tech findLayer [lindex [split $range -] 0]] getRoutingLevel]
  incr checked

  # Pin boxes, grown by the access allowance
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "layer_check: $name has no routed wire"
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set beyond 0
  set layers {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] >= $lowest} continue
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set covered {}
    foreach pin $pins {
      lassign $pin a0 b0 a1 b1
      if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} continue
      lappend covered [expr {$horizontal ? [list $a0 $a1] : [list $b0 $b1]}]
    }
    set free [expr {$horizontal ? [outside $x0 $x1 $covered] : [outside $y0 $y1 $covered]}]
    if {$free > 0} {
      incr beyond $free
      dict incr layers [$layer getName] $free
    }
  }
  if {$beyond > 0} {
    set by_layer [join [lmap {layer length} $layers {format "%s %.1f" $layer [expr {double($length) / $dbu}]}] ", "]
    lappend listed [list $name $bus $kind $reach [expr {double($beyond) / $dbu}] $by_layer]
    incr below_total $beyond
  }
}

set report [open $::env(REPORT_OUT) w]
puts $report [format "layer_check: %d ranged nets of %s checked on %s, %.1f um access allowance" \
  $checked $::env(LONG_NETS) $::env(ODB_IN) $::env(ACCESS_UM)]
puts $report [format "layer_check: %d nets with %.1f um under their range beyond pin access" \
  [llength $listed] [expr {double($below_total) / $dbu}]]
foreach entry [lsort -real -decreasing -index 4 $listed] {
  lassign $entry name bus kind reach beyond by_layer
  puts $report [format "  %-48s %-12s %-5s reach %6.1f um, %6.1f um under range (%s)" \
    $name $bus $kind $reach $beyond $by_layer]
}
close $report
