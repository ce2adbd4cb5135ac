# Top floorplan: eight banks in two columns beside the spine, the head's register files at its north end
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_fixed {name inst x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "floorplan: %-36s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Banks by master, in the order of their names
set banks [instances_of $block sf_bank]
set count [llength $banks]
if {$count == 0 || $count % 2} {
  error "floorplan: expected an even number of sf_bank, found $count"
}
set pairs [expr {$count / 2}]
lassign [size_of [lindex $banks 0 1]] bank_width bank_height

# The die is two columns and the spine wide, and the foot band, the pairs and
# the north channel tall, each cut to whole sites and rows.
set spine [expr {$die_width - 2 * $bank_width}]
set foot $::env(TOP_FOOT_HEIGHT)
set channel [expr {$die_height - $foot - $pairs * $bank_height}]
if {abs($spine - $::env(TOP_SPINE_WIDTH)) > 0.054} {
  error [format "floorplan: spine of %.3f um, planned %s um" $spine $::env(TOP_SPINE_WIDTH)]
}
if {$channel < 0.0 || $channel > $::env(TOP_CHANNEL_HEIGHT)} {
  error [format "floorplan: north channel of %.3f um is outside 0 to %s um" $channel $::env(TOP_CHANNEL_HEIGHT)]
}

# The foot band is a whole number of M4 and M6 track periods, so that the
# lowest pair's pins lie on the top's tracks.
set track_period 0.192
if {abs($foot / $track_period - round($foot / $track_period)) > 1e-6} {
  error "floorplan: foot band of $foot um is not a multiple of the $track_period um track period"
}

# Bank b in pair b/2 from the south. Even banks in the west column upright,
# odd ones in the east column mirrored, so that both face the spine with their pins.
set index 0
foreach entry $banks {
  lassign $entry name inst
  set y [expr {$foot + ($index / 2) * $bank_height}]
  if {$index % 2 == 0} {
    place_fixed $name $inst 0.0 $y R0
  } else {
    place_fixed $name $inst [expr {$bank_width + $spine}] $y MY
  }
  incr index
}

# Bank pins off the top's tracks. The bank's height is a whole number of M4
# periods but not of M6 ones, so the M6 pins of the upper pairs lie 16, 32 and
# 48 nm off the top's M6 tracks, and the router finds no way into many of them
# (DRT-0073). Each such pair gets M6 tracks of its own over the span of its
# pins, in line with them. Over the banks M6 is theirs, so the added tracks
# serve only the spine.
proc pin_centres {inst layer_name} {
  set centres {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          set pin_box [$iterm getBBox]
          lappend centres [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
      }
    }
  }
  lsort -integer -unique $centres
}

set off_track 0
set pins 0
foreach entry $banks {
  set inst [lindex $entry 1]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr pins
    if {[lsearch -sorted -integer [$grid getGridY] $y] < 0} {
      incr off_track
    }
  }
}
puts "floorplan: $off_track of $pins bank pins lie off the top's tracks"

set m6_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M6]]
lassign [$m6_grid getGridPatternY 0] m6_origin m6_lines m6_step
foreach entry $banks {
  set inst [lindex $entry 1]
  if {[$inst getOrient] ne "R0"} continue
  set centres [pin_centres $inst M6]
  if {![llength $centres]} continue
  set low [lindex $centres 0]
  set offset [expr {($low - $m6_origin) % $m6_step}]
  if {$offset == 0} continue
  set lines [expr {([lindex $centres end] - $low) / $m6_step + 1}]
  $m6_grid addGridPatternY $low $lines $m6_step
  puts [format "floorplan: %d M6 tracks from %.3f um, %d nm off the grid, for the pins beside %s" \
    $lines [expr {double($low) / $dbu}] $offset [lindex $entry 0]]
}

# Head register files at the north end of the spine, against the banks on
# either side, with their pins (on the west edge of the macro) facing the
# logic between them.
set regfiles [instances_of $block fakeregfile_64x64]
if {[llength $regfiles] != 2} {
  error "floorplan: expected two fakeregfile_64x64, found [llength $regfiles]"
}
set spine_top [expr {$foot + $pairs * $bank_height}]
lassign [size_of [lindex $regfiles 0 1]] regfile_width regfile_height
# The register files' pins lie on M4 two tracks apart, so each file is
# lowered onto the top's M4 tracks, or the router finds no way into them.
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_lines m4_step
set regfile_master [[lindex $regfiles 0 1] getMaster]
set pin_offset ""
foreach mterm [$regfile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
  break
}
set regfile_y [expr {round(($spine_top - $regfile_height) * $dbu)}]
set regfile_y [expr {$regfile_y - ($regfile_y + $pin_offset - $m4_origin) % $m4_step}]
set regfile_y [expr {double($regfile_y) / $dbu}]
lassign [lindex $regfiles 0] name inst
place_fixed $name $inst $bank_width $regfile_y MY
lassign [lindex $regfiles 1] name inst
place_fixed $name $inst [expr {$bank_width + $spine - $regfile_width}] $regfile_y R0

set between [expr {$spine - 2 * $regfile_width - 2 * $::env(MACRO_ROWS_HALO_X)}]
if {$between < 14.0} {
  error [format "floorplan: rows between the register files are %.2f um wide, under 14 um" $between]
}

# Port registers. A register that drives an output is found back from the
# port through buffers and inverters, and the registers that an input drives
# forward through at most two gates, which go with them.
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc registers_behind {net path levels found_name} {
  upvar $found_name found
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[$master isSequential]} {
      foreach member [concat $path [list $inst]] {
        dict set found [$member getName] 1
      }
    } elseif {$levels > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          registers_behind [$output getNet] [concat $path [list $inst]] [expr {$levels - 1}] found
        }
      }
    }
  }
}

proc port_registers {block pattern directions} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set direction [$bterm getIoType]
    if {![regexp $pattern [$bterm getName]] || $direction ni $directions || [$bterm getNet] eq "NULL"} continue
    if {$direction eq "INPUT"} {
      registers_behind [$bterm getNet] {} 2 found
      continue
    }
    set net [$bterm getNet]
    set path {}
    while {$net ne "NULL" && [llength $path] < 4} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [[$driver getMaster] isBlock]} break
      lappend path $driver
      if {[[$driver getMaster] isSequential]} {
        foreach member $path {
          dict set found [$member getName] 1
        }
        break
      }
      if {![single_input $driver]} break
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return $found
}

# A fence for the given cells: the placer keeps them in the box and all other
# cells out of it.
proc fence {block name box members} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set registers 0
  set area 0.0
  foreach member [dict keys $members] {
    set inst [$block findInst $member]
    $group addInst $inst
    set master [$inst getMaster]
    if {[$master isSequential]} {
      incr registers
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$registers == 0} {
    error "floorplan: no register for the $name region"
  }
  puts [format "floorplan: %s region from (%.2f, %.2f) to (%.2f, %.2f) holds %d registers and %d other cells of %.0f um2" \
    $name {*}$box $registers [expr {[dict size $members] - $registers}] $area]
}

proc area_of {block members} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach member [dict keys $members] {
    set master [[$block findInst $member] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# The snoop output registers and the acknowledge and credit input registers
# stand in the north channel against the east edge, beside their pins, because
# the 420 ps port budgets leave too little for the 200 um from the head. The
# region spans the channel's rows and is as wide as its cells need at
# TOP_MESH_DENSITY. At 0.5 the repairs and the clock leaves filled it, cells
# piled up against its west side, and global routing overflowed there by up
# to 3 tracks on 28 gcells, where all 131 mesh wires enter it.
set mesh [port_registers $block {^(snp|ack)_} {INPUT OUTPUT}]
set bank_north [expr {$foot + $pairs * $bank_height}]
set channel_rows [expr {$die_height - $bank_north - $::env(MACRO_ROWS_HALO_Y)}]
set mesh_width [expr {ceil([area_of $block $mesh] / $::env(TOP_MESH_DENSITY) / $channel_rows)}]
fence $block mesh [list [expr {$die_width - $mesh_width}] $bank_north $die_width $die_height] $mesh

# The AXI output registers stand against the west edge beside their pins, and
# every scan chain ends on one of them, so that each scan_out pin lies beside
# its chain's last flop. The region spans the west pins and is two flops wide.
set axi_outputs [port_registers $block {^axi_} {OUTPUT}]
set widest 0.0
foreach member [dict keys $axi_outputs] {
  set widest [expr {max($widest, double([[[$block findInst $member] getMaster] getWidth]) / $dbu)}]
}
set axi_east [expr {ceil(2 * $widest)}]
fence $block axi_outputs [list 0.0 2.0 $axi_east [expr {$foot - 1.0}]] $axi_outputs

# The reset pins' first registers, the synchronizers' first stages and the
# reset registers behind them, stand beside the AXI output registers. Their
# 400 ps bound from the pins would otherwise be spent on a wire to the middle
# of the main reset's fan-out.
set resets [port_registers $block {^rst_} {INPUT}]
set reset_registers 0
foreach member [dict keys $resets] {
  if {[[[$block findInst $member] getMaster] isSequential]} {
    incr reset_registers
  }
}
if {$reset_registers > 5} {
  error "floorplan: the reset pins reach $reset_registers registers within two gates, expected two synchronizer stages, the two main reset registers and the AXI reset register"
}
fence $block resets [list $axi_east 2.0 [expr {$axi_east + ceil(2 * $widest)}] [expr {$foot - 1.0}]] $resets

# Whether every driver or every load of a net is a member
proc net_side_inside {net side members} {
  foreach iterm [$net getITerms] {
    if {$side eq "loads" && ![$iterm isInputSignal]} continue
    if {$side eq "drivers" && ![$iterm isOutputSignal]} continue
    if {![dict exists $members [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

# Bank reset stages. Each bank's last stage is fixed in the spine row of its
# rst_n pin, just clear of the row's end cap, because the bank leaves only
# 200 ps of the cycle to the wire outside. The shared stage stands on the
# spine's centre line, at the height where its wire from the reset registers
# at the west edge is as long as its wire to the farthest bank's pin.
proc place_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [$row getSpacing]
    set row_x [lindex [$row getOrigin] 0]
    set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s fixed at (%.3f, %.3f) %s" [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$row getOrient]]
    return
  }
  error "floorplan: no row at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) for [$inst getName]"
}

proc pin_centre {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "floorplan: [$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set bank_stages [dict create]
set shared_stage ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clock_reset\.bank_rst_n\\?\[(\d+)\\?\]} $name -> number]} {
    dict set bank_stages $number $inst
  } elseif {[string match u_clock_reset.bank_reset_stage* $name]} {
    set shared_stage $inst
  }
}
if {[dict size $bank_stages] != $count || $shared_stage eq ""} {
  error "floorplan: found [dict size $bank_stages] bank reset stages for $count banks and [expr {$shared_stage eq "" ? "no" : "a"}] shared stage"
}

# The rows are cut around the macros here, as the tap insertion would cut
# them, because it leaves whole any row that holds a placed cell, and its end
# caps then overlap the banks.
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set row_margin [expr {$::env(MACRO_ROWS_HALO_X) + 1.0}]
set north_pin {0.0 0.0}
dict for {number inst} $bank_stages {
  set bank [$block findInst u_bank$number]
  if {$bank eq "NULL"} {
    error "floorplan: no u_bank$number for its reset stage"
  }
  lassign [pin_centre $bank rst_n] pin_x pin_y
  lassign [size_of $inst] stage_width stage_height
  if {$pin_x < $bank_width + $spine / 2} {
    set x [expr {$bank_width + $row_margin}]
  } else {
    set x [expr {$bank_width + $spine - $row_margin - $stage_width}]
  }
  place_cell $inst $x $pin_y
  if {$pin_y > [lindex $north_pin 1]} {
    set north_pin [list $pin_x $pin_y]
  }
}

set centre_x [expr {$bank_width + $spine / 2}]
set source_x [expr {$axi_east + ceil(2 * $widest)}]
set source_y [expr {$foot - 1.0}]
lassign $north_pin north_x north_y
set shared_y [expr {($north_y + $source_y + abs($north_x - $centre_x) - ($centre_x - $source_x)) / 2}]
lassign [size_of $shared_stage] stage_width stage_height
place_cell $shared_stage [expr {$centre_x - $stage_width / 2}] [expr {$shared_y - $stage_height / 2}]

# Register-file clock gates. Each clock pin of a register file has its own
# gate, fixed beside the pin in the rows between the files, and takes the
# stronger gate of TOP_REGFILE_GATE: the RTL's ICGx1 into the pin's 25 fF would
# take about 180 ps and give a 357 ps edge at the slow corner.
set gate_master [[ord::get_db] findMaster $::env(TOP_REGFILE_GATE)]
if {$gate_master eq "NULL"} {
  error "floorplan: no master $::env(TOP_REGFILE_GATE)"
}
lassign [size_of [lindex $regfiles 0 1]] regfile_width regfile_height
set regfile_gates 0
foreach entry $regfiles {
  lassign $entry name inst
  set row_offset 0
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    set gate ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq ""} {
      error "floorplan: $name/$pin has no clock gate"
    }
    $gate swapMaster $gate_master
    lassign [pin_centre $inst $pin] pin_x pin_y
    lassign [size_of $gate] gate_width gate_height
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x [expr {double([$box xMax]) / $dbu + $row_margin}]
    } else {
      set x [expr {double([$box xMin]) / $dbu - $row_margin - $gate_width}]
    }
    place_cell $gate $x [expr {$pin_y - $row_offset * $gate_height}]
    incr row_offset
    incr regfile_gates
  }
}
puts "floorplan: $regfile_gates register-file clock gates fixed"

# Head region at the north end of the spine. Most logic cells lost their
# module's name in synthesis, so the region takes the head's cells by name and
# then, round by round, every logic cell whose loads all lie in the region, or
# whose drivers all do. The mesh port registers and their gates stay out. The
# placer keeps other cells out of a region.

set members [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[dict exists $mesh $name] || [dict exists $axi_outputs $name] || [dict exists $resets $name]} continue
  if {[string match u_head.* [$inst getName]]} {
    dict set members [$inst getName] 1
  } elseif {![$master isSequential]} {
    lappend candidates $inst
  }
}
set named [dict size $members]
if {$named == 0} {
  error "floorplan: no cell of u_head"
}
set changed 1
while {$changed} {
  set changed 0
  set rest {}
  foreach inst $candidates {
    set loads_inside 1
    set drivers_inside 1
    set drives 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        set drives 1
        if {![net_side_inside $net loads $members]} {
          set loads_inside 0
        }
      } elseif {![net_side_inside $net drivers $members]} {
        set drivers_inside 0
      }
    }
    if {$drives && ($loads_inside || $drivers_inside)} {
      dict set members [$inst getName] 1
      set changed 1
    } else {
      lappend rest $inst
    }
  }
  set candidates $rest
}

# The region is as tall as the head's cells need at TOP_HEAD_DENSITY, beside
# the rows that the register files and their halos take, and starts no higher
# than the north pair.
set head_area 0.0
foreach member [dict keys $members] {
  set master [[$block findInst $member] getMaster]
  set head_area [expr {$head_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set halo $::env(MACRO_ROWS_HALO_X)
set row_width [expr {$spine - 2 * $halo}]
set regfile_rows [expr {2 * ($regfile_width + $halo) * ($regfile_height + $halo)}]
set head_height [expr {($head_area / $::env(TOP_HEAD_DENSITY) + $regfile_rows) / $row_width}]
set north_pair [expr {$foot + ($pairs - 1) * $bank_height}]
set head_bottom [expr {min($north_pair, $die_height - $head_height)}]
set head_box [list $bank_width $head_bottom [expr {$bank_width + $spine}] $die_height]
set region [odb::dbRegion_create $block head]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $head_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region head]
foreach member [dict keys $members] {
  $group addInst [$block findInst $member]
}
puts [format "floorplan: head region from (%.2f, %.2f) to (%.2f, %.2f) holds %d cells of %.0f um2, %d of them by name" \
  {*}$head_box [dict size $members] $head_area $named]

# Foot region around the spine foot. The foot's one-cycle check runs from the
# port register through the table and the victim CAM and back, so the foot is
# kept compact: the region takes the band's rows beside the spine foot and the
# spine's lowest rows together, with the band part and the spine part sized so
# that their farthest places lie equally far from the spine foot. The spine
# part leaves a lane of TOP_FOOT_LANE along each bank, because the placer keeps
# every other cell out of a region, and the bus registers, which loop back into
# the scheduler, would otherwise stand above it. A region
# along the whole band spread the foot and lost about 850 ps. The foot's
# issue, return and completion bus registers stay out of it and free, because
# holding them at the foot crowded the lower spine's edge beyond its tracks.
proc registers_ahead {net levels found_name} {
  upvar $found_name found
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [[$driver getMaster] getType] ne "CORE"} return
  dict set found [$driver getName] 1
  if {[[$driver getMaster] isSequential] || $levels == 0 || ![single_input $driver]} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      registers_ahead [$iterm getNet] [expr {$levels - 1}] found
    }
  }
}

set bus_cells [dict create]
foreach entry $banks {
  foreach iterm [[lindex $entry 1] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match lk_* $pin]} {
      registers_ahead $net 4 bus_cells
    } elseif {[string match rt_* $pin]} {
      registers_behind $net {} 3 bus_cells
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_foot.completion_* [$inst getName]]} {
    dict set bus_cells [$inst getName] 1
  }
}
set bus_registers 0
dict for {name value} $bus_cells {
  if {[[[$block findInst $name] getMaster] isSequential]} {
    incr bus_registers
  }
}
if {$bus_registers == 0} {
  error "floorplan: no bus register of the foot found from the banks' lk_* and rt_* pins"
}

set foot_members [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[dict exists $mesh $name] || [dict exists $axi_outputs $name] || [dict exists $resets $name]
      || [dict exists $members $name] || [dict exists $bus_cells $name] || [$inst isFixed]} continue
  if {[string match u_foot.* $name]} {
    dict set foot_members $name 1
  } elseif {![$master isSequential]} {
    lappend candidates $inst
  }
}
set foot_named [dict size $foot_members]
if {$foot_named == 0} {
  error "floorplan: no cell of u_foot"
}
set changed 1
while {$changed} {
  set changed 0
  set rest {}
  foreach inst $candidates {
    set loads_inside 1
    set drivers_inside 1
    set drives 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        set drives 1
        if {![net_side_inside $net loads $foot_members]} {
          set loads_inside 0
        }
      } elseif {![net_side_inside $net drivers $foot_members]} {
        set drivers_inside 0
      }
    }
    if {$drives && ($loads_inside || $drivers_inside)} {
      dict set foot_members [$inst getName] 1
      set changed 1
    } else {
      lappend rest $inst
    }
  }
  set candidates $rest
}

# Band part W wide and spine part S tall, with W / 2 + F = S + spine / 2 for a
# band of F, and their rows holding the foot at TOP_FOOT_DENSITY.
set foot_area [area_of $block $foot_members]
set foot_rows [expr {$foot - $halo}]
set lane $::env(TOP_FOOT_LANE)
set spine_rows [expr {$spine - 2 * $halo - 2 * $lane}]
set capacity [expr {$foot_area / $::env(TOP_FOOT_DENSITY)}]
set foot_width [expr {($capacity - $spine_rows * ($foot - $spine / 2)) / ($foot_rows + $spine_rows / 2)}]
set foot_width [expr {min(max($foot_width, $spine), $die_width)}]
set foot_spine [expr {max(0.0, ($capacity - $foot_width * $foot_rows) / $spine_rows)}]
if {$foot_spine > 2 * $bank_height} {
  error [format "floorplan: the foot region would reach %.1f um up the spine, above the second pair" $foot_spine]
}
set foot_west [expr {max(0.0, $centre_x - $foot_width / 2)}]
set foot_east [expr {min($die_width, $centre_x + $foot_width / 2)}]
set region [odb::dbRegion_create $block foot]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $foot_west 0.0 $foot_east $foot] {expr {round($value * $dbu)}}]
odb::dbBox_create $region {*}[lmap value [list [expr {$bank_width + $halo + $lane}] $foot \
  [expr {$bank_width + $spine - $halo - $lane}] [expr {$foot + $foot_spine}]] \
  {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region foot]
foreach member [dict keys $foot_members] {
  $group addInst [$block findInst $member]
}
puts [format "floorplan: foot region from x %.2f to %.2f in the band and up to y %.2f in the spine holds %d cells of %.0f um2 (%d by name), reach %.1f um; %d bus registers and %d cells on their paths left free" \
  $foot_west $foot_east [expr {$foot + $foot_spine}] [dict size $foot_members] $foot_area $foot_named \
  [expr {max($foot_width / 2 + $foot, $foot_spine + $spine / 2)}] $bus_registers [expr {[dict size $bus_cells] - $bus_registers}]]

puts [format "floorplan: die %.2f x %.2f um, foot band %.2f um, %d pairs of %.2f x %.2f um, spine %.2f um, north channel %.2f um" \
  $die_width $die_height $foot $pairs $bank_width $bank_height $spine $channel]
