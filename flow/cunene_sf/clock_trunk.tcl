# Clock trunk from the clk port to the spine's midpoint, and a balanced split to the pair taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The head's and the foot's regions have served the placer. Left in place they
# would keep the clock and repair buffers away from the registers they drive.
foreach name {head foot} {
  set group [$block findGroup $name]
  if {$group ne "NULL"} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

set buffer_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set step $::env(TOP_TRUNK_STEP)

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc new_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master clkbuf_$name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # Verilog keeps nets and instances in one name space, so the net is named apart.
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Spine and pairs, from the banks' places
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set pair_centres {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "sf_bank"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
    lappend pair_centres [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set pair_centres [lsort -real $pair_centres]
set pairs [llength $pair_centres]
if {$pairs == 0 || ($pairs & ($pairs - 1))} {
  error "clock_trunk: $pairs bank pairs, a balanced split needs a power of two"
}
set spine_x [microns [expr {($west_edge + $east_edge) / 2}]]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set split_y [mean $pair_centres]

# Trunk, in equal steps of at most TOP_TRUNK_STEP along the L from the port
set clk_port [$block findBTerm $::env(TOP_CLOCK_PORT)]
set clk_net [$clk_port getNet]
set port_box [$clk_port getBBox]
set port_x [microns [$port_box xMin]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set run_east [expr {$spine_x - $port_x}]
set length [expr {$run_east + $split_y - $port_y}]
set segments [expr {int(ceil($length / $step))}]

set sinks {}
foreach iterm [$clk_net getITerms] {
  lappend sinks $iterm
}

set trunk {}
set driver_net $clk_net
for {set index 0} {$index <= $segments} {incr index} {
  set along [expr {$length * $index / $segments}]
  if {$along <= $run_east} {
    set x [expr {$port_x + $along}]
    set y $port_y
  } else {
    set x $spine_x
    set y [expr {$port_y + $along - $run_east}]
  }
  set inst [new_clock_buffer $buffer_master trunk_$index $x $y]
  [$inst findITerm A] connect $driver_net
  set driver_net [[$inst findITerm Y] getNet]
  lappend trunk $inst
}

# Split: each node drives the nodes at the centres of its two halves
proc split_node {master net centres name taps_name} {
  upvar $taps_name taps
  if {[llength $centres] == 1} {
    set inst [new_clock_buffer $master tap_[llength $taps] $::clock_spine_x [lindex $centres 0]]
    [$inst findITerm A] connect $net
    lappend taps [list $inst [lindex $centres 0]]
    return [list $inst]
  }
  set half [expr {[llength $centres] / 2}]
  set made {}
  foreach part [list [lrange $centres 0 [expr {$half - 1}]] [lrange $centres $half end]] side {south north} {
    if {[llength $part] == 1} {
      lappend made {*}[split_node $master $net $part $name$side taps]
      continue
    }
    set inst [new_clock_buffer $master split_$name$side $::clock_spine_x [mean $part]]
    [$inst findITerm A] connect $net
    lappend made $inst {*}[split_node $master [[$inst findITerm Y] getNet] $part $name$side taps]
  }
  return $made
}
set ::clock_spine_x $spine_x
set taps {}
set split [split_node $buffer_master $driver_net $pair_centres "" taps]

# Sinks to the nearest tap. All taps stand on the spine, so the nearest is the one nearest in y.
set counts [lrepeat $pairs 0]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set best 0
  for {set index 1} {$index < $pairs} {incr index} {
    if {abs($y - [lindex $taps $index 1]) < abs($y - [lindex $taps $best 1])} {
      set best $index
    }
  }
  $iterm disconnect
  $iterm connect [[[lindex $taps $best 0] findITerm Y] getNet]
  lset counts $best [expr {[lindex $counts $best] + 1}]
}

detailed_placement

# The trunk and split keep their cells and wires. The tap nets stay free for
# the tree builder.
set tap_nets {}
foreach inst [concat $trunk $split] {
  set_dont_touch [get_cells [$inst getName]]
  set net [[$inst findITerm Y] getNet]
  if {[string match clknet_tap_* [$net getName]]} {
    lappend tap_nets [$net getName]
  } else {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Gated clocks behind the taps get trees of their own.
set gated_nets {}
foreach net_name $tap_nets {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend gated_nets [[$output getNet] getName]
      }
    }
  }
}

# The tree builder builds only below the taps and the gated clocks behind
# them, balancing the top's registers against the bank clock pins plus the
# insertion that the bank's Liberty view gives them. The flow's tree step
# reads CTS_ARGS after this hook, so the nets are passed there.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(TOP_CLOCK_MAX_SKEW) \
  -clk_nets [concat $tap_nets $gated_nets]]

foreach inst $trunk {
  set box [$inst getBBox]
  puts [format "clock_trunk: %-18s at (%.2f, %.2f)" [$inst getName] [microns [$box xMin]] [microns [$box yMin]]]
}
foreach inst $split {
  set box [$inst getBBox]
  puts [format "clock_trunk: %-18s at (%.2f, %.2f)" [$inst getName] [microns [$box xMin]] [microns [$box yMin]]]
}
puts [format "clock_trunk: %.1f um from the port to the split at (%.2f, %.2f) in %d steps" $length $spine_x $split_y $segments]
puts "clock_trunk: sinks per tap [join $counts {, }], gated nets [join $gated_nets {, }]"
