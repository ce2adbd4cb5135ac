# Port buffers into the regions of the registers they serve
#
# The port buffers are added just ahead of global placement and join no group,
# so the detailed placer keeps them out of every region, and the request and
# result buffers stood 90 um from their pins at the foot region's edge. Each
# buffer whose other side reaches a region's member joins that group and starts
# at its pin, and the detailed placer then puts it at the nearest free place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set joined [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set pin_box [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    set master [$buffer getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential] || [$buffer getGroup] ne "NULL"} continue
    if {![regexp {^(input|output)\d+$} [$buffer getName]]} continue

    # The group of a cell on the buffer's other net
    set group NULL
    foreach other [$buffer getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || $other_net eq $net || [$other_net getSigType] ne "SIGNAL"} continue
      foreach neighbour [$other_net getITerms] {
        set candidate [[$neighbour getInst] getGroup]
        if {$candidate ne "NULL"} {
          set group $candidate
        }
      }
    }
    if {$group eq "NULL"} continue

    $group addInst $buffer
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach box [[$group getRegion] getBoundaries] {
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inside_x $inside_y]
      }
    }
    $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
    dict incr joined [$group getName]
  }
}
dict for {name count} $joined {
  puts "port_buffers: $count port buffers join the $name region at their pins"
}
