# Top scan chains by location, after the first global placement
#
# Each scan_in port reaches one bank's chains in the RTL. The top's own scan
# flops are put in front of them: chain c runs from scan_in[c] through a share
# of the top's flops into bank c, whose chains end at scan_out[c]. The flops
# on clk_axi go first, because clk_axi lags clk by its gate in shift, and a
# chain may pass from a later clock to an earlier one but not back.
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

# Columns west to east, walked up and down in turn
proc serpentine {flops} {
  set column_width 4.0
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int(floor([lindex $flop 0] / $column_width))}] $flop
  }
  set path {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend path {*}$members
    set upward [expr {!$upward}]
  }
  return $path
}

# Scan flops that still wait for a chain, by clock
set axi_flops {}
set main_flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] ne "NULL"} continue
  set box [$inst getBBox]
  set flop [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
  if {[gated $inst]} {
    lappend axi_flops $flop
  } else {
    lappend main_flops $flop
  }
}

# Bank chain inputs, one to each scan_in port
set chains 0
set bank_inputs {}
while {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
  set found {}
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sf_bank"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "scan_stitch: scan_in\[$chains\] reaches [llength $found] bank inputs, not one"
  }
  lappend bank_inputs [lindex $found 0]
  incr chains
}
if {$chains == 0 || [llength $main_flops] < $chains} {
  error "scan_stitch: $chains scan inputs and [llength $main_flops] scan flops"
}

# The clk_axi flops lead chain 0. The clk flops are cut into slices by height,
# so that chain c ends at the lowest slices for the south banks and the highest
# for the north ones.
set order [serpentine $axi_flops]
set main_flops [lsort -real -index 1 $main_flops]
set total [expr {[llength $order] + [llength $main_flops]}]
set taken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
  set path {}
  if {$chain == 0} {
    set path $order
  }
  set share [expr {$size - [llength $path]}]
  lappend path {*}[serpentine [lrange $main_flops $taken [expr {$taken + $share - 1}]]]
  incr taken $share

  # Scan input to the first flop, each QN to the next SI, the last into the bank
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set bank_input [lindex $bank_inputs $chain]
  $bank_input disconnect
  set previous $port_net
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
  $bank_input connect $previous

  puts [format "scan_stitch: chain %d has %d top flops and %.0f um between them, then %s" \
    $chain [llength $path] $length [[$bank_input getInst] getName]]
}
if {$taken != [llength $main_flops]} {
  error "scan_stitch: $taken of [llength $main_flops] clk flops stitched"
}
