# Bus plan of the top, read from its JSON file
#
# The layout tool's interpreter has no package path of its own, so the
# system's tclsh names the JSON package's script. The flow sources its hooks
# inside a procedure, so the script is run at the global level.
if {[catch {package require json}]} {
  uplevel #0 [exec tclsh << {puts [package ifneeded json [package require json]]}]
}

proc read_bus_plan {path} {
  set channel [open $path]
  set plan [::json::json2dict [read $channel]]
  close $channel
  return $plan
}

# Trunks and corridors placed on the block's floorplan. One that names a
# feature (along) is placed on it unless a typed at_um or box_um pins it. The
# error lists every one that leaves the die or its feature or crosses a bank.
proc derive_bus_plan {plan block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  lassign $die_box die_x0 die_y0 die_x1 die_y1

  # Banks and the spine between their columns
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sf_bank"} continue
    set box [$inst getBBox]
    lappend banks [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {double($value) / $dbu}}]]
  }
  if {![llength $banks]} {
    error "bus_plan: no sf_bank instance in the block, so the spine can't be found"
  }
  set middle [expr {($die_x0 + $die_x1) / 2}]
  set spine_west ""
  set spine_east ""
  foreach bank $banks {
    lassign $bank name x0 y0 x1 y1
    if {($x0 + $x1) / 2 < $middle} {
      set spine_west [expr {$spine_west eq "" ? $x1 : max($spine_west, $x1)}]
    } else {
      set spine_east [expr {$spine_east eq "" ? $x0 : min($spine_east, $x0)}]
    }
  }
  if {$spine_west eq "" || $spine_east eq "" || $spine_east <= $spine_west} {
    error "bus_plan: the banks stand in no two columns, so the spine can't be found"
  }
  set banks_south [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 2}]]
  set banks_north [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 4}]]

  # The north channel's rows, which start a macro halo above the north pair
  set rows_south ""
  foreach row [$block getRows] {
    set y [expr {double([[$row getBBox] yMin]) / $dbu}]
    if {$y >= $banks_north && ($rows_south eq "" || $y < $rows_south)} {
      set rows_south $y
    }
  }

  # The channel corridor stops 2 um short of the mesh fence. A cut that
  # reached into the fence also took M2 from the port registers' own wiring.
  set mesh_west ""
  set mesh [$block findRegion mesh]
  if {$mesh ne "NULL"} {
    foreach box [$mesh getBoundaries] {
      set x [expr {double([$box xMin]) / $dbu}]
      set mesh_west [expr {$mesh_west eq "" ? $x : min($mesh_west, $x)}]
    }
  }

  set features [dict create \
    spine [dict create direction vertical across [list $spine_west $spine_east] \
      box [list $spine_west $banks_south $spine_east $banks_north]] \
    north_channel [dict create direction horizontal]]
  if {$rows_south ne ""} {
    dict set features north_channel across [list $rows_south $die_y1]
  }
  if {$mesh_west ne ""} {
    dict set features north_channel box [list $spine_east $banks_north [expr {$mesh_west - 2.0}] $die_y1]
  }
  set missing [dict create across "the block has no row above the north pair" box "the block has no mesh region"]

  set failures {}

  # Trunks
  dict for {name trunk} [dict get $plan trunks] {
    set label "$name trunk"
    set width [expr {double([dict get $trunk width_um])}]
    if {[dict exists $trunk along]} {
      set along [dict get $trunk along]
      if {![dict exists $features $along]} {
        lappend failures "bus_plan: $label runs along $along, which is no feature of the floorplan"
        continue
      }
      set feature [dict get $features $along]
      dict set trunk direction [dict get $feature direction]
      if {![dict exists $feature across]} {
        lappend failures "bus_plan: $label can't be placed along the [string map {_ " "} $along], [dict get $missing across]"
        continue
      }
      lassign [dict get $feature across] low high
      if {![dict exists $trunk at_um]} {
        dict set trunk at_um [expr {($low + $high) / 2}]
      }
    } elseif {![dict exists $trunk at_um] || ![dict exists $trunk direction]} {
      lappend failures "bus_plan: $label runs along no feature and has no at_um and direction"
      continue
    }
    set at [dict get $trunk at_um]
    if {[dict get $trunk direction] eq "vertical"} {
      set axis x
      set band [list [expr {$at - $width / 2}] $die_y0 [expr {$at + $width / 2}] $die_y1]
      set die_low $die_x0
      set die_high $die_x1
    } else {
      set axis y
      set band [list $die_x0 [expr {$at - $width / 2}] $die_x1 [expr {$at + $width / 2}]]
      set die_low $die_y0
      set die_high $die_y1
    }
    set place [format "%s at %s %.3f" $label $axis $at]
    if {$at - $width / 2 < $die_low || $at + $width / 2 > $die_high} {
      lappend failures [format "bus_plan: %s lies outside the die (%.3f to %.3f)" $place $die_low $die_high]
    }
    lassign $band band_x0 band_y0 band_x1 band_y1
    set crossed {}
    foreach bank $banks {
      lassign $bank bank_name x0 y0 x1 y1
      if {$band_x0 < $x1 && $band_x1 > $x0 && $band_y0 < $y1 && $band_y1 > $y0} {
        lappend crossed $bank_name
      }
    }
    if {[llength $crossed]} {
      lappend failures [format "bus_plan: %s, %.1f um wide, overlaps %s" $place $width [join $crossed ", "]]
    }
    if {[dict exists $trunk along]} {
      lassign [dict get $features [dict get $trunk along] across] low high
      if {$at - $width / 2 < $low - 1e-6 || $at + $width / 2 > $high + 1e-6} {
        lappend failures [format "bus_plan: %s, %.1f um wide, is not inside the %s (%.3f to %.3f)" \
          $place $width [string map {_ " "} [dict get $trunk along]] $low $high]
      }
    }
    dict set plan trunks $name $trunk
  }

  # Corridors
  set corridors {}
  foreach corridor [dict get $plan corridors] {
    set label "[dict get $corridor name] corridor"
    if {![dict exists $corridor box_um]} {
      if {![dict exists $corridor along]} {
        lappend failures "bus_plan: $label runs along no feature and has no box_um"
        continue
      }
      set along [dict get $corridor along]
      if {![dict exists $features $along]} {
        lappend failures "bus_plan: $label runs along $along, which is no feature of the floorplan"
        continue
      }
      if {![dict exists $features $along box]} {
        lappend failures "bus_plan: $label can't be placed along the [string map {_ " "} $along], [dict get $missing box]"
        continue
      }
      set box [dict get $features $along box]
      # A corridor may start at a higher pair, leaving the spine beside the
      # lower ones to the logic that stands there
      if {[dict exists $corridor from_pair]} {
        set pair [dict get $corridor from_pair]
        set pair_souths [lsort -real -unique [lmap bank $banks {lindex $bank 2}]]
        if {![string is integer -strict $pair] || $pair < 0 || $pair >= [llength $pair_souths]} {
          lappend failures "bus_plan: $label starts at pair $pair, and the floorplan has [llength $pair_souths] pairs"
          continue
        }
        lset box 1 [lindex $pair_souths $pair]
      }
      dict set corridor box_um $box
    }
    lassign [dict get $corridor box_um] x0 y0 x1 y1
    set place [format "%s (%.3f, %.3f) to (%.3f, %.3f)" $label $x0 $y0 $x1 $y1]
    if {$x1 <= $x0 || $y1 <= $y0} {
      lappend failures "bus_plan: $place is empty"
    } elseif {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
      lappend failures [format "bus_plan: %s lies outside the die (%.3f, %.3f) to (%.3f, %.3f)" $place {*}$die_box]
    }
    set crossed {}
    foreach bank $banks {
      lassign $bank bank_name bank_x0 bank_y0 bank_x1 bank_y1
      if {$x0 < $bank_x1 && $x1 > $bank_x0 && $y0 < $bank_y1 && $y1 > $bank_y0} {
        lappend crossed $bank_name
      }
    }
    if {[llength $crossed]} {
      lappend failures "bus_plan: $place overlaps [join $crossed {, }]"
    }
    lappend corridors $corridor
  }
  dict set plan corridors $corridors

  if {[llength $failures]} {
    error [join $failures \n]
  }
  return $plan
}

# Cell kinds
set ::buffer_masters [dict create]
proc is_buffer {master} {
  global buffer_masters
  set name [$master getName]
  if {![dict exists $buffer_masters $name]} {
    set lib_cell [lindex [get_lib_cells -quiet $name] 0]
    dict set buffer_masters $name [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
  }
  return [dict get $buffer_masters $name]
}

proc is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

proc is_signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}]
}

proc position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[$iterm getBlock] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Pins of a bus by name, as instance/pin patterns
proc bus_pins {block patterns} {
  set found {}
  foreach pattern $patterns {
    set slash [string last / $pattern]
    set inst_pattern [string range $pattern 0 [expr {$slash - 1}]]
    set pin_pattern [string range $pattern [expr {$slash + 1}] end]
    foreach inst [$block getInsts] {
      if {![string match $inst_pattern [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [is_signal [$iterm getNet]]} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

# Nets of a bus: from its pins backward to the drivers or forward to the
# loads, through buffers and at most the given number of gates, up to
# registers, macros, clock gates and ports. Cells marked dont_touch end the
# walk too, unless it is to pass through the planned repeaters.
proc bus_nets {seeds walk gates {through_kept 0}} {
  set nets [dict create]
  set queue {}
  foreach iterm $seeds {
    lappend queue [list [$iterm getNet] 0]
  }
  while {[llength $queue]} {
    lassign [lindex $queue end] net depth
    set queue [lrange $queue 0 end-1]
    set name [$net getName]
    if {[dict exists $nets $name] && [lindex [dict get $nets $name] 0] <= $depth} continue
    dict set nets $name [list $depth $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$walk eq "backward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      if {[is_stop $inst] || ([$inst isDoNotTouch] && !($through_kept && [is_buffer $master]))} continue
      set next_depth [expr {$depth + ([is_buffer $master] ? 0 : 1)}]
      if {$next_depth > $gates} continue
      foreach next [$inst getITerms] {
        if {($walk eq "backward" ? [$next isInputSignal] : [$next isOutputSignal]) && [is_signal [$next getNet]]} {
          lappend queue [list [$next getNet] $next_depth]
        }
      }
    }
  }
  return [lmap entry [dict values $nets] {lindex $entry 1}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
