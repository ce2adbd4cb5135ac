# Bank floorplan: the macros in one row along the north edge, as facing pairs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Macros by master, in the order of their slices
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
set count [llength $macros]
if {$count == 0 || $count % 2} {
  error "floorplan: expected an even number of fakeram_256x128, found $count"
}

set master [[lindex $macros 0 1] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pairs [expr {$count / 2}]
set channel [expr {($die_width - $count * $macro_width) / $pairs}]
set pair_pitch [expr {2 * $macro_width + $channel}]
set row_y [expr {$die_height - $macro_height}]

# The macros' pins sit on M4 tracks only if their lower edge does.
set m4_pitch 0.048
if {abs($row_y / $m4_pitch - round($row_y / $m4_pitch)) > 1e-6} {
  error "floorplan: macro row at y = $row_y um is off the M4 track grid"
}

# Pairs: the west macro mirrored (pins east), the east one upright (pins west), so
# each pair's pins face the channel between them, where its slices are placed.
# Pairs abut back to back, and the outer macros are flush with the die's edges.
set index 0
foreach entry $macros {
  lassign $entry name inst
  set pair [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x [expr {$pair * $pair_pitch}]
    set orientation MY
  } else {
    set x [expr {$pair * $pair_pitch + $macro_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %s at (%.3f, %.3f)" $name $orientation $x $row_y]
  incr index
}

puts [format "floorplan: %d pairs, channels %.2f um, band %.2f um, die %.2f x %.2f um" \
  $pairs $channel $row_y $die_width $die_height]

# Rows narrower than this beside a macro get no tap of their own.
lassign $::env(MACRO_ROWS_HALO_X) halo_x
if {$channel - 2 * $halo_x < 14.0} {
  error "floorplan: rows in the channels would be under 14 um wide"
}
