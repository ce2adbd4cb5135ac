# Bump feed points for the drop analysis, written into the [power] table of the sign-off configuration
#
# Each rail's bumps stand on a square array of BUMP_PITCH, and the two arrays
# are offset by half a pitch in both directions. A bump is moved onto the
# nearest M9 strap of its own net, and feeds that strap at three points under
# its pad, at its centre and 6 um to either side.
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pitch $::env(BUMP_PITCH)
set pad 16.0
set reach 6.0

# M9 strap centres of each net
proc strap_centres {block net_name} {
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength $centres]} {
    error "bumps: net $net_name has no M9 strap"
  }
  return [lsort -real -unique $centres]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set table {}
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2}]] {
  set straps [strap_centres $block $net]
  set points {}
  set bumps 0
  for {set y [expr {$pitch / 4 + $offset}]} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$pitch / 4 + $offset}]} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
      set strap [nearest $straps $x]
      foreach dy [list [expr {-$reach}] 0.0 $reach] {
        lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
      }
      incr bumps
    }
  }
  puts "bumps: $bumps bumps on $net, [llength $points] feed points"
  lappend table "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

# Replace the table between its markers
set begin "# Bumps: written by flow/cunene_sf/bumps.tcl, do not edit"
set end "# End of bumps"
set file $::env(TOML)
set stream [open $file r]
set text [read $stream]
close $stream
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  error "bumps: no bump markers in $file"
}
set block_text "$begin\n[join $table \n]\n"
set text "[string range $text 0 [expr {$first - 1}]]$block_text[string range $text $last end]"
set stream [open $file w]
puts -nonewline $stream $text
close $stream
