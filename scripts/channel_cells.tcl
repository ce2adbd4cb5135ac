# Where the bank's first-level reduce was placed: for each channel, the logic
# cells in the fan-in of its kept outputs (u_reduce.ch_*), back to registers,
# and the share of their area within the channel's pair of macros (the channel
# between them and the band below them), which must reach CHANNEL_SHARE_MIN %.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set widths {ch_tag_error 1 ch_row_error 1 ch_hit 1 ch_invalid 1 ch_index 2 ch_key 6 ch_tag 26
  ch_unique 1 ch_sharers 32 ch_hit_state 2 ch_hit_sharers 32}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [list [$inst getName] [$inst getBBox]]
  }
}
set macros [lsort -dictionary -index 0 $macros]
set channels [expr {[llength $macros] / 2}]
if {$channels == 0} {
  error "channel_cells: no fakeram_256x128 in $::env(DEF_IN)"
}

# Seed nets by channel
set seeds [dict create]
set kept 0
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {![regexp {^u_reduce\.(ch_[a-z_]+)\[(\d+)\]$} $name -> field bit]} continue
  if {![dict exists $widths $field]} {
    error "channel_cells: unknown channel output $name"
  }
  dict lappend seeds [expr {$bit / [dict get $widths $field]}] $net
  incr kept
}
if {[dict size $seeds] != $channels} {
  error "channel_cells: kept outputs for [dict size $seeds] channels, expected $channels"
}

set failed 0
set total_inside 0.0
set total_area 0.0
for {set c 0} {$c < $channels} {incr c} {
  set west [lindex $macros [expr {2 * $c}] 1]
  set east [lindex $macros [expr {2 * $c + 1}] 1]
  set x_low [$west xMin]
  set x_high [$east xMax]
  set seen [dict create]
  set queue [dict get $seeds $c]
  set area 0.0
  set inside 0.0
  set cells 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $seen [$inst getName]] || [$master isSequential] || [$master isBlock]} continue
      dict set seen [$inst getName] 1
      set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set area [expr {$area + $cell_area}]
      incr cells
      set box [$inst getBBox]
      if {[$box xMin] >= $x_low && [$box xMax] <= $x_high} {
        set inside [expr {$inside + $cell_area}]
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  if {$cells == 0} {
    puts "FAIL channel $c: no logic behind its kept outputs"
    incr failed
    continue
  }
  set total_area [expr {$total_area + $area}]
  set total_inside [expr {$total_inside + $inside}]
  puts [format "channel %d: %d cells, %.1f um2, %.1f%% of it between x = %.2f and %.2f um" \
    $c $cells $area [expr {100.0 * $inside / $area}] [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}]]
}
set share [expr {$total_area > 0 ? 100.0 * $total_inside / $total_area : 0.0}]
puts [format "channels: %d kept outputs, %.1f um2 of first-level logic, %.1f%% within its own pair" \
  $kept $total_area $share]
set least $::env(CHANNEL_SHARE_MIN)
if {$share < $least} {
  puts [format "FAIL first-level logic %.1f%% within its own pair, at least %s%%" $share $least]
  incr failed
}
if {$failed} {
  exit 1
}
puts "channel_cells: PASS"
