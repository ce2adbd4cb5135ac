# Scan chains by location, after the first global placement
#
# The flops are cut into as many slices by height as there are scan_in bits,
# one chain to a slice. Each chain leaves the east edge along the lower half of
# its slice and comes back along the upper half, in columns that alternate
# upwards and downwards, so both of its ends lie at the pins. SDFH has QN
# alone, so the data inverts at every stage of a chain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Columns from east to west (or back), each walked in the other direction from the last.
proc serpentine {flops westward} {
  set column_width 4.0
  set columns {}
  foreach flop $flops {
    lassign $flop x y inst
    dict lappend columns [expr {int(floor($x / $column_width))}] $flop
  }
  set order [lsort -integer [dict keys $columns]]
  if {$westward} {
    set order [lreverse $order]
  }
  set path {}
  set upward 1
  foreach column $order {
    set members [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend path {*}$members
    set upward [expr {!$upward}]
  }
  return $path
}

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $x $y $inst]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] < 2 * $chains} {
  error "scan_stitch: $chains scan inputs and [llength $flops] scan flops"
}

# Slices by height, then out along the lower half and back along the upper
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set slice [lrange $flops $first $last]
  set half [expr {[llength $slice] / 2}]
  set path [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] 1] \
                   [serpentine [lrange $slice $half end] 0]]

  # Scan input to the first flop, each QN to the next SI
  set previous [port_net $block "scan_in\[$chain\]"]
  set length 0.0
  set last_place {}
  foreach flop $path {
    lassign $flop x y inst
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
    if {[llength $last_place]} {
      set length [expr {$length + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
    }
    set last_place [list $x $y]
  }

  # The RTL ties the port low, through a port buffer or straight from a tie cell.
  # The tie goes, and the buffer (or a new one) drives the port from the chain.
  set out_name "scan_out\[$chain\]"
  set out_net [port_net $block $out_name]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    set driver_master [[$driver getMaster] getName]
    if {[string match TIE* $driver_master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match BUF* $driver_master] && $buffer eq ""} {
      set buffer $driver
      set tie_net [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
      }
    } else {
      error "scan_stitch: $out_name is also connected to [$driver getName]"
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $previous
  lassign $last_place x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED

  puts [format "scan_stitch: chain %d has %d flops and %.0f um between them" $chain [llength $path] $length]
}
