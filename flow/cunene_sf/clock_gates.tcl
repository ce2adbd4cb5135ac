# Clock gates hung on the tree net that balances their registers with the rest
#
# The tree builder takes a gate's clock pin for a register of its tap's tree,
# so the registers behind the gate come late by the gate and their own tree.
# Each gate is moved to the net of the tap trees that brings the mean of its
# registers closest to the mean of the other registers at the slow corner, and
# a register file's gate to the net that brings its pin TOP_REGFILE_LEAD ps
# ahead of that mean.
set gate_reach $::env(TOP_GATE_REACH)

proc gate_arrival {pin} {
  set arrival [clock_rise_arrival $pin slow]
  if {$arrival eq ""} {
    error "clock_gates: no rising clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc gate_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [gate_arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

# Register and register-file clock pins below a net, through the tree's buffers
proc gate_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend pins {*}[gate_sinks [[$inst findITerm Y] getNet]]
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Outputs of the tap trees' buffers, with their places
proc gate_candidates {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] ok x y
    lappend found [list [[$output getNet] getName] $x $y [get_pins [$inst getName]/Y] tree]
    lappend found {*}[gate_candidates [$output getNet]]
  }
  return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# The tap nets themselves are candidates for the register files' gates, timed
# at their drivers, since those gates must start earlier than any register's.
# A register gate never takes one: ranked by the driver's arrival, the tap
# nets took the places of the nearer tree nets and left the clk_axi gate 110 ps
# late.
set candidates {}
foreach net [$block getNets] {
  if {[string match clknet_tap_* [$net getName]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne ""} {
      lassign [$driver getAvgXY] ok x y
      lappend candidates [list [$net getName] $x $y [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] tap]
    }
    lappend candidates {*}[gate_candidates $net]
  }
}

foreach gate $gates {
  set clock_iterm [$gate findITerm CLK]
  set gated_net ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set gated_net [$iterm getNet]
    }
  }
  set gated [gate_sinks $gated_net]
  if {![llength $gated]} {
    error "clock_gates: [$gate getName] has no register or register file behind it"
  }
  set gated_names [lmap pin $gated {get_full_name $pin}]
  # A gate of register-file pins only aims TOP_REGFILE_LEAD ps ahead of the
  # registers, where the register files' read path and write hold need them.
  set lead 0.0
  set blocks_only 1
  foreach pin $gated {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      set blocks_only 0
    }
  }
  if {$blocks_only} {
    set lead $::env(TOP_REGFILE_LEAD)
  }
  set others {}
  foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[get_full_name $pin] in $gated_names} continue
    lappend others $pin
  }
  lassign [$clock_iterm getAvgXY] ok gate_x gate_y
  set gate_pin [get_pins [$gate getName]/CLK]

  # The gate's own delay and tree stay as they are, so the aim is an arrival at
  # the gate's clock pin. Nets within reach are tried in order of their
  # arrival's distance from that aim, and the best of the tried is kept. Where
  # the best stays over TOP_GATE_TOLERANCE ps off, the next round reaches twice
  # as far: the clk_axi gate found only leaf nets within 60 um and stayed 74 ps
  # late with 120 um.
  set before [expr {[gate_mean $gated] - [gate_mean $others] + $lead}]
  set best [list [[$clock_iterm getNet] getName] $before]
  set reach $gate_reach
  for {set round 0} {$round < 3} {incr round} {
    set others_mean [gate_mean $others]
    set behind [expr {[gate_mean $gated] - [gate_arrival $gate_pin]}]
    set aim [expr {$others_mean - $lead - $behind}]
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net_name x y pin kind
      set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
      if {$distance > $reach} continue
      lappend ranked [list $net_name [expr {abs([gate_arrival $pin] - $aim)}]]
    }
    foreach choice [lrange [lsort -real -index 1 $ranked] 0 4] {
      $clock_iterm disconnect
      $clock_iterm connect [$block findNet [lindex $choice 0]]
      estimate_parasitics -placement
      set lag [expr {[gate_mean $gated] - $others_mean + $lead}]
      if {abs($lag) < abs([lindex $best 1])} {
        set best [list [lindex $choice 0] $lag]
      }
    }
    $clock_iterm disconnect
    $clock_iterm connect [$block findNet [lindex $best 0]]
    estimate_parasitics -placement
    if {abs([lindex $best 1]) > $::env(TOP_GATE_TOLERANCE)} {
      set reach [expr {2 * $reach}]
    }
  }
  if {$blocks_only} {
    set_dont_touch [get_cells [$gate getName]]
    set_dont_touch [get_nets [$gated_net getName]]
  }
  puts [format "clock_gates: %s on %s, its %d sinks %.1f ps after the aim of %.1f ps before the others' mean, %.1f ps before the move" \
    [$gate getName] [lindex $best 0] [llength $gated] [lindex $best 1] $lead $before]
}
