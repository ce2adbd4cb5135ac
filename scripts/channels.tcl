# Channels of the top between partitions, macros and the die edge, from its DEF
foreach lef $::env(CHANNEL_LEFS) {
  read_lef $lef
}
read_def $::env(CHANNEL_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set limit $::env(CHANNEL_LIMIT)

# Hard objects as {name x0 y0 x1 y1}
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocks [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

set banks [lsearch -all -inline -regexp $blocks {^u_bank[0-7] }]
if {[llength $banks] != 8} {
  error "channels: found [llength $banks] bank instances, expected 8"
}

# The spine runs between the two bank columns up to the top of the north pair,
# and the foot band lies below the lowest pair. Both hold logic, so their gaps
# are reported but judged as no plain channels.
proc bank_box {number} {
  global banks
  return [lrange [lsearch -inline -regexp $banks "^u_bank$number "] 1 end]
}
set spine_x0 [lindex [bank_box 0] 2]
set spine_x1 [lindex [bank_box 1] 0]
set foot_y1 [lindex [bank_box 0] 1]
set north_y0 [lindex [bank_box 6] 3]

proc overlap {a0 a1 b0 b1} {
  return [expr {min($a1, $b1) - max($a0, $b0)}]
}

# Each block side faces the nearest object whose span overlaps it, or the die edge.
set channels {}
foreach object $blocks {
  lassign $object name x0 y0 x1 y1
  foreach side {north south east west} {
    switch $side {
      north {set gap [expr {$die_y1 - $y1}]; set facing "north edge"}
      south {set gap [expr {$y0 - $die_y0}]; set facing "south edge"}
      east {set gap [expr {$die_x1 - $x1}]; set facing "east edge"}
      west {set gap [expr {$x0 - $die_x0}]; set facing "west edge"}
    }
    foreach other $blocks {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$other_name eq $name} continue
      if {$side in {north south}} {
        if {[overlap $x0 $x1 $ox0 $ox1] <= 0} continue
        set distance [expr {$side eq "north" ? $oy0 - $y1 : $y0 - $oy1}]
      } else {
        if {[overlap $y0 $y1 $oy0 $oy1] <= 0} continue
        set distance [expr {$side eq "east" ? $ox0 - $x1 : $x0 - $ox1}]
      }
      if {$distance >= -0.001 && $distance < $gap} {
        set gap $distance
        set facing $other_name
      }
    }
    if {$gap < 0.001} continue
    switch $side {
      north {set box [list $x0 $y1 $x1 [expr {$y1 + $gap}]]}
      south {set box [list $x0 [expr {$y0 - $gap}] $x1 $y0]}
      east {set box [list $x1 $y0 [expr {$x1 + $gap}] $y1]}
      west {set box [list [expr {$x0 - $gap}] $y0 $x0 $y1]}
    }
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $spine_x0 - 0.001 && $bx1 <= $spine_x1 + 0.001 && $by1 <= $north_y0 + 0.001} {
      set kind spine
    } elseif {$by1 <= $foot_y1 + 0.001} {
      set kind "foot band"
    } else {
      set kind plain
    }
    set key [lsort [list $name $facing]]
    if {[dict exists $channels $key] && [lindex [dict get $channels $key] 0] <= $gap} continue
    dict set channels $key [list $gap $kind $name $facing $box]
  }
}

set out [open $::env(CHANNEL_REPORT) w]
puts $out "top channels from $::env(CHANNEL_DEF)"
puts $out [format "die %.3f x %.3f um, spine %.3f to %.3f um, foot band up to %.3f um" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $spine_x0 $spine_x1 $foot_y1]
puts $out ""
puts $out [format "%-10s %10s  %-44s %s" kind width_um between box_um]
set failures 0
set plain 0
set widest 0.0
foreach {key channel} $channels {
  lassign $channel gap kind name facing box
  puts $out [format "%-10s %10.3f  %-44s %s" $kind $gap "$name, $facing" [lmap value $box {format %.3f $value}]]
  if {$kind eq "plain"} {
    incr plain
    set widest [expr {max($widest, $gap)}]
    if {$gap > $limit} {
      incr failures
    }
  }
}
puts $out ""
puts $out [format "plain_channels %d" $plain]
puts $out [format "widest_plain_channel_um %.3f" $widest]
if {!$plain} {
  incr failures
  puts $out "FAIL no plain channel found"
}
puts $out [format "%s widest plain channel %.3f um, limit %s um" [expr {$failures ? "FAIL" : "PASS"}] $widest $limit]
close $out
if {$failures} {
  exit 1
}
