# Bank pins: every port on the east edge beside the band, on M4 and M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The band ends at the lowest macro that meets the east edge, which covers M1 to M4 above it.
set band_top [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] == [$die xMax]} {
    set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
  }
}
set edge_clearance 0.3
set band_top [expr {$band_top - $edge_clearance}]

# The clock pin goes to the middle of the band, so its tree starts at the centre of the spine end.
set middle [expr {$band_top / 2}]
set_io_pin_constraint -pin_names clk -region [format "right:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

set others {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ne "clk"} {
    lappend others [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $others -region [format "right:%.3f-%.3f" $edge_clearance $band_top]
puts [format "pins: %d ports on the east edge from %.2f to %.2f um" [expr {[llength $others] + 1}] $edge_clearance $band_top]
