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

# Macro clock gates. Each macro's gate is fixed in the channel beside the
# macro's clock pin, where the early clock branch ends, and takes the stronger
# gate of MACRO_CLOCK_GATE: the RTL's ICGx1 would need about 180 ps and give a
# 357 ps edge into the macro's 25 fF pin at the slow corner. The rows are cut
# around the macros first, as the tap insertion would cut them, because it
# leaves whole any row that holds a placed cell.
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  error "floorplan: no master $::env(MACRO_CLOCK_GATE)"
}
set row_margin [expr {$halo_x + 1.0}]
set gate_width [expr {double([$gate_master getWidth]) / $dbu}]
set gates 0
foreach entry $macros {
  lassign $entry name inst
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set gate ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq ""} {
    error "floorplan: $name has no clock gate on its clock pin"
  }
  $gate swapMaster $gate_master
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {double([$box xMax]) / $dbu + $row_margin}]
  } else {
    set x [expr {double([$box xMin]) / $dbu - $row_margin - $gate_width}]
  }
  set y [expr {double($pin_y) / $dbu - 0.5}]
  set placed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    if {$y_dbu < [$row_box yMin] || $y_dbu >= [$row_box yMax] || $x_dbu < [$row_box xMin] || $x_dbu >= [$row_box xMax]} continue
    set site [$row getSpacing]
    set row_x [lindex [$row getOrigin] 0]
    $gate setOrient [$row getOrient]
    $gate setLocation [expr {$row_x + (($x_dbu - $row_x) / $site) * $site}] [$row_box yMin]
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1
    [[$gate findITerm GCLK] getNet] setDoNotTouch 1
    set placed 1
    break
  }
  if {!$placed} {
    error [format "floorplan: no row at (%.3f, %.3f) for the clock gate of %s" $x $y $name]
  }
  puts [format "floorplan: %-40s %s fixed at (%.3f, %.3f) beside %s" [$gate getName] \
    [$gate_master getName] [expr {double([lindex [$gate getLocation] 0]) / $dbu}] \
    [expr {double([lindex [$gate getLocation] 1]) / $dbu}] $name]
  incr gates
}
puts "floorplan: $gates macro clock gates fixed"
