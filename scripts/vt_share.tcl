# SLVT share of the standard cells and hold-buffer share of cell area of one saved level
read_db $::env(VT_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level "$::env(VT_LEVEL) ([file tail $::env(VT_ODB)])"

# Taps, fillers and decaps carry no logic and are left out. A hold buffer is an
# instance that the repair named holdN, or any delay cell (HB*), which the flow
# bars but would count here if one came in.
set cells 0
set cell_area 0.0
set slvt 0
set slvt_area 0.0
set hold_named 0
set delay_cells 0
set hold_area 0.0
set flavours [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
  if {[string match *_SL $name]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
  set named [regexp {^hold[0-9]+$} [$inst getName]]
  set delay [string match HB* $name]
  if {$named} {
    incr hold_named
  }
  if {$delay} {
    incr delay_cells
  }
  if {$named || $delay} {
    set hold_area [expr {$hold_area + $area}]
  }
}
if {!$cells} {
  error "vt_share: no standard cells in $::env(VT_ODB)"
}

set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set out [open $::env(VT_REPORT) w]
puts $out "level $::env(VT_LEVEL), $::env(VT_ODB)"
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.1f" $cell_area]
dict for {flavour count} $flavours {
  puts $out [format "cells_%s %d" $flavour $count]
}
puts $out [format "slvt_cells %d" $slvt]
puts $out [format "slvt_pct %.2f" $slvt_pct]
puts $out [format "slvt_area_pct %.2f" [expr {100.0 * $slvt_area / $cell_area}]]
puts $out [format "hold_buffers_named %d" $hold_named]
puts $out [format "delay_cells %d" $delay_cells]
puts $out [format "hold_area_um2 %.1f" $hold_area]
puts $out [format "hold_area_pct %.2f" $hold_pct]

set failures 0
set ok [expr {$slvt_pct <= $::env(VT_SLVT_LIMIT)}]
incr failures [expr {!$ok}]
puts $out [format "%s %s SLVT %.2f%% of standard cells, at most %s%%" [expr {$ok ? "PASS" : "FAIL"}] $level $slvt_pct $::env(VT_SLVT_LIMIT)]
set ok [expr {$hold_pct < $::env(VT_HOLD_LIMIT)}]
incr failures [expr {!$ok}]
puts $out [format "%s %s hold buffers %.2f%% of cell area, under %s%%" [expr {$ok ? "PASS" : "FAIL"}] $level $hold_pct $::env(VT_HOLD_LIMIT)]
close $out
if {$failures} {
  exit 1
}
