# Top scan chains by location, after the first global placement
#
# Chain n runs from scan_in[n] through the two chains of bank n, which the RTL
# joins, and then through a share of the top's flops to scan_out[n], those on
# clk ahead of those on clk_axi. Every chain ends on a clk_axi register that
# drives an AXI output, because those stand in their region at the west edge,
# where the scan outputs are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A flop is on clk_axi when its clock net comes from a clock gate.
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc centre {dbu box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Distance from the west edge beside the foot band, where the scan outputs lie
proc to_pins {x y} {
  return [expr {$x + max(0.0, $y - $::env(TOP_FOOT_HEIGHT))}]
}

# Flops by decreasing distance to the pins, in bands 4 um deep, each band
# walked across in turn. Across a band of the spine x - y follows x, and across
# one of the foot band it follows y.
proc serpentine {flops} {
  set band_depth 4.0
  set bands {}
  foreach flop $flops {
    lassign $flop x y
    dict lappend bands [expr {int(floor([to_pins $x $y] / $band_depth))}] $flop
  }
  set path {}
  set forward 1
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set members {}
    foreach flop [dict get $bands $band] {
      lassign $flop x y
      lappend members [list [expr {$x - $y}] $flop]
    }
    set members [lsort -real -index 0 $members]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend path [lindex $member 1]
    }
    set forward [expr {!$forward}]
  }
  return $path
}

proc by_distance {flops} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    lappend keyed [list [to_pins $x $y] $flop]
  }
  set ordered {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Scan flops that still wait for a chain, by clock
set axi_flops {}
set main_flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] ne "NULL"} continue
  set flop [concat [centre $dbu [$inst getBBox]] $inst]
  if {[gated $inst]} {
    lappend axi_flops $flop
  } else {
    lappend main_flops $flop
  }
}

# clk_axi registers that drive an AXI output, straight or through buffers and inverters
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {![string match axi_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[$driver findITerm SI] ne "NULL"} {
      if {[gated $driver]} {
        dict set port_registers [$driver getName] 1
      }
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} break
    set net [lindex $inputs 0]
  }
}

# Chain ends: the bank output that the RTL ties to each scan_out port
set chains {}
for {set chain 0} {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
  set bank_output NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sf_bank"} {
      set bank_output $iterm
    }
  }
  if {$bank_output eq "NULL"} {
    error "scan_stitch: scan_out\[$chain\] is not driven by a bank"
  }
  lassign [centre $dbu [$bank_output getBBox]] x y
  lappend chains [list [to_pins $x $y] $chain $port $bank_output]
}
set count [llength $chains]
if {$count == 0 || [llength $main_flops] < $count} {
  error "scan_stitch: $count scan outputs and [llength $main_flops] clk scan flops"
}

# One AXI output register ends each chain, the nearest to the pins first.
set ends {}
set axi_rest {}
foreach flop [lreverse [by_distance $axi_flops]] {
  if {[llength $ends] < $count && [dict exists $port_registers [[lindex $flop 2] getName]]} {
    lappend ends $flop
  } else {
    lappend axi_rest $flop
  }
}
if {[llength $ends] < $count} {
  error "scan_stitch: [llength $ends] clk_axi registers drive AXI outputs, $count chains need one each"
}

# Each last flop is fixed against the west edge, in a free row near its own
# place, and pins.tcl puts the scan output level with it. Left free, the flops
# drifted up to 9 um along the edge from their pins in the second placement.
set edge_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getBBox] xMin] < 10 * $dbu} {
    lappend edge_cells [$inst getBBox]
  }
}
set used_rows {}
foreach flop $ends {
  lassign $flop x y inst
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > 10 * $dbu || [$row_box yMax] > $::env(TOP_FOOT_HEIGHT) * $dbu} continue
    if {[lsearch -exact $used_rows [$row getName]] >= 0} continue
    set left [$row_box xMin]
    foreach box $edge_cells {
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMin] <= $left} {
        set left [expr {max($left, [$box xMax])}]
      }
    }
    set free 1
    foreach box $edge_cells {
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMin] < $left + $width && [$box xMax] > $left} {
        set free 0
      }
    }
    set offset [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2.0 / $dbu - $y)}]
    if {$free && ($best eq {} || $offset < [lindex $best 0])} {
      set best [list $offset $row $left]
    }
  }
  if {$best eq {}} {
    error "scan_stitch: no free row at the west edge for [$inst getName]"
  }
  lassign $best offset row left
  lappend used_rows [$row getName]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}
set ends [lmap flop $ends {concat [centre $dbu [[lindex $flop 2] getBBox]] [lindex $flop 2]}]

# Shares of equal size. The chains whose banks lie farthest from the pins take
# the farthest flops, so each chain runs from its bank towards the pins.
set main_order [by_distance $main_flops]
set axi_order [by_distance $axi_rest]
set total [expr {[llength $main_order] + [llength $axi_order] + $count}]
set main_taken 0
set axi_taken 0
set rank 0
foreach entry [lsort -real -decreasing -index 0 $chains] {
  lassign $entry distance chain port bank_output
  set axi_share [expr {($rank + 1) * [llength $axi_order] / $count - $rank * [llength $axi_order] / $count}]
  set size [expr {($rank + 1) * $total / $count - $rank * $total / $count}]
  set main_share [expr {$size - $axi_share - 1}]
  if {$rank == $count - 1} {
    set main_share [expr {[llength $main_order] - $main_taken}]
  }
  set path [serpentine [lrange $main_order $main_taken [expr {$main_taken + $main_share - 1}]]]
  lappend path {*}[by_distance [lrange $axi_order $axi_taken [expr {$axi_taken + $axi_share - 1}]]]
  lappend path [lindex $ends $rank]
  incr main_taken $main_share
  incr axi_taken $axi_share
  incr rank

  # Bank output to the first flop, each QN to the next SI, the last QN to the port
  set port_net [$port getNet]
  $bank_output disconnect
  set previous [odb::dbNet_create $block "scan_chain${chain}_bank"]
  $bank_output connect $previous
  set length 0.0
  set last_place [centre $dbu [$bank_output getBBox]]
  foreach flop $path {
    lassign $flop x y inst
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
    set length [expr {$length + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
    set last_place [list $x $y]
  }
  $port disconnect
  $port connect $previous
  odb::dbNet_destroy $port_net

  set last [lindex $path end 2]
  puts [format "scan_stitch: chain %d from %s through %d top flops and %.0f um, ending on %s at (%.1f, %.1f)" \
    $chain [[$bank_output getInst] getName] [llength $path] $length [$last getName] {*}[lrange $last_place 0 1]]
}
if {$main_taken != [llength $main_order] || $axi_taken != [llength $axi_order]} {
  error "scan_stitch: $main_taken of [llength $main_order] clk flops and $axi_taken of [llength $axi_order] clk_axi flops stitched"
}
