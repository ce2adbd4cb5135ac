# Placed area, spread and worst paths of the top's foot, at one corner a session

set corner $::env(FOOT_CORNER)
if {$corner ni {slow fast}} {
  error "foot_report: FOOT_CORNER is $corner, expected slow or fast"
}
set extract $::env(FOOT_EXTRACT)
set report_out $::env(FOOT_REPORT)
set spef $::env(FOOT_SPEF)
foreach input [list $::env(FOOT_ODB) $::env(FOOT_SDC) $::env(FOOT_PLAN) $::env(FOOT_REPEATERS) {*}$::env(FOOT_LIBS)] {
  if {![file readable $input] || [file size $input] == 0} {
    error "foot_report: $input is missing"
  }
}
if {$extract && $corner eq "fast" && ![file readable $spef]} {
  error "foot_report: $spef is missing, the slow session extracts it"
}

# Design
foreach lib $::env(FOOT_LIBS) {
  read_liberty $lib
}
read_db $::env(FOOT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc add {sums_name key value} {
  upvar $sums_name sums
  if {[dict exists $sums $key]} {
    set value [expr {[dict get $sums $key] + $value}]
  }
  dict set sums $key $value
}

proc sum_of {sums key} {
  if {[dict exists $sums $key]} {
    return [dict get $sums $key]
  }
  return 0.0
}

# Foot band up to the lowest bank, spine between the bank columns
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "foot_report: found [llength $banks] sf_bank instances, expected 8"
}
set die [$block getDieArea]
set die_width [microns [$die dx]]
set band_top Inf
set spine_west 0.0
set spine_east $die_width
foreach bank $banks {
  set box [$bank getBBox]
  set band_top [expr {min($band_top, [microns [$box yMin]])}]
  if {[microns [$box xMin]] < $die_width / 2} {
    set spine_west [expr {max($spine_west, [microns [$box xMax]])}]
  } else {
    set spine_east [expr {min($spine_east, [microns [$box xMin]])}]
  }
}
set spine_height 50.0
set spine_top [expr {$band_top + $spine_height}]
set foot_x [expr {($spine_west + $spine_east) / 2}]
set foot_y $band_top

# Standard cells of the top, without taps, end caps, fillers and decaps
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
  lappend cells $inst
}
if {![llength $cells]} {
  error "foot_report: no standard cells in $::env(FOOT_ODB)"
}

# Buffers and inverters, from the libraries
set repeater_masters [dict create]
proc is_repeater {inst} {
  global repeater_masters
  set name [[$inst getMaster] getName]
  if {![dict exists $repeater_masters $name]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    set found 0
    if {$lib_cell ne ""} {
      set found [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
    }
    dict set repeater_masters $name $found
  }
  return [dict get $repeater_masters $name]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [set net [signal_net $iterm]] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [set net [signal_net $iterm]] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Unit of every cell, first rule first
set units {port bus repeaters clock config foot head other}
set unit_titles {
  port "port registers" bus "foot bus registers" repeaters "planned repeaters" clock "clock and reset"
  config "sf_config and AXI slave" foot sf_foot head head other "other, unattributed"
}
set foot_units {foot config port bus}
set unit_of [dict create]
set rule_of [dict create]

proc give {inst unit rule} {
  global unit_of rule_of
  if {[dict exists $unit_of $inst]} {
    return 0
  }
  dict set unit_of $inst $unit
  dict set rule_of $inst $rule
  return 1
}

# Planned repeaters, by the bus plan's prefixes and the repeater table
source [file join [file dirname [info script]] ../flow/cunene_sf/bus_plan.tcl]
set prefixes {}
foreach bus [dict get [read_bus_plan $::env(FOOT_PLAN)] buses] {
  lappend prefixes [dict get $bus prefix]
}
set table_file [open $::env(FOOT_REPEATERS)]
set table_names [dict create]
gets $table_file
while {[gets $table_file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] < 2} {
    error "foot_report: unparsed line in $::env(FOOT_REPEATERS): $line"
  }
  dict set table_names [lindex $fields 1] 1
}
close $table_file
foreach inst $cells {
  set name [$inst getName]
  set planned [dict exists $table_names $name]
  foreach prefix $prefixes {
    if {[string match $prefix* $name]} {
      set planned 1
    }
  }
  if {$planned} {
    give $inst repeaters name
  }
}

# Clock network: buffers, inverters and clock gates from the clk pin to the
# registers, then the clock and reset unit by name
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "foot_report: no clk port"
}
set clock_buffers 0
set clock_gates 0
set queue [list [$clock_port getNet]]
set seen_nets [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen_nets $net]} continue
  dict set seen_nets $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      incr clock_gates
    } elseif {[is_logic $inst] && [is_repeater $inst]} {
      incr clock_buffers
    } else {
      continue
    }
    give $inst clock network
    lappend queue {*}[output_nets $inst]
  }
}
foreach inst $cells {
  if {[string match u_clock_reset.* [$inst getName]]} {
    give $inst clock name
  }
}
set clock_tree [expr {$clock_buffers > 0}]

# Port registers, as the floorplan finds them: registers that a req_* input
# reaches through at most two gates, and registers that drive a req_ready or
# rsp_* output through single-input cells, with the cells between. Buffers and
# inverters are not counted as gates here, because the placed top has input
# buffers that the floorplan's netlist had not.
proc registers_behind {net path gates found_name} {
  upvar $found_name found
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[$master isSequential]} {
      foreach member [concat $path [list $inst]] {
        dict set found $member 1
      }
      continue
    }
    set left [expr {[is_repeater $inst] ? $gates : $gates - 1}]
    if {$left < 0} continue
    foreach output [output_nets $inst] {
      registers_behind $output [concat $path [list $inst]] $left found
    }
  }
}

set port_found [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(req|rsp)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    registers_behind [$bterm getNet] {} 2 port_found
    continue
  }
  set net [$bterm getNet]
  set path {}
  while {$net ne "NULL" && [llength $path] < 8} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} break
    lappend path $driver
    if {[[$driver getMaster] isSequential]} {
      foreach member $path {
        dict set port_found $member 1
      }
      break
    }
    set inputs [input_nets $driver]
    if {[llength $inputs] != 1} break
    set net [lindex $inputs 0]
  }
}
set port_registers {}
foreach inst [dict keys $port_found] {
  if {[give $inst port structure] && [[$inst getMaster] isSequential]} {
    lappend port_registers $inst
  }
}

# Foot bus registers: the issue registers behind the banks' lk_* pins and the
# return registers behind their rt_* pins, found through the logic between as
# the bus slack table traces them, and the completion registers by name
proc bus_registers {pattern direction} {
  global banks
  set found [dict create]
  set queue {}
  foreach bank $banks {
    foreach iterm [$bank getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [set net [signal_net $iterm]] ne "NULL"} {
        lappend queue $net
      }
    }
  }
  if {![llength $queue]} {
    error "foot_report: no bank pin matches $pattern"
  }
  set seen [dict create]
  set side [expr {$direction eq "backward" ? "OUTPUT" : "INPUT"}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne $side} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {[string match u_foot.* [$inst getName]]} {
          dict set found $inst 1
        }
      } elseif {$direction eq "backward"} {
        lappend queue {*}[input_nets $inst]
      } else {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  if {![dict size $found]} {
    error "foot_report: the bank pins $pattern reach no register of the foot"
  }
  return [dict keys $found]
}

set issue_registers [bus_registers lk_* backward]
set return_registers [bus_registers rt_* forward]
set completion_registers {}
foreach inst $cells {
  if {[string match u_foot.completion_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend completion_registers $inst
  }
}
if {![llength $completion_registers]} {
  error "foot_report: no register matches u_foot.completion_*"
}
foreach inst [concat $issue_registers $return_registers $completion_registers] {
  give $inst bus structure
}

# Units by name
foreach inst $cells {
  set name [$inst getName]
  if {[string match u_config.* $name] || [string match u_axi_slave.* $name]} {
    give $inst config name
  } elseif {[string match u_foot.* $name]} {
    give $inst foot name
  } elseif {[string match u_head.* $name]} {
    give $inst head name
  }
}

# Ends of a fan-out cone: registers and clock gates, macro pins and output
# ports. A bank's lk_* pin counts for the foot bus, a register file pin for the
# head, and a port for the unit of its channel. A register's scan enable pin
# counts for no unit, so that the scan enable tree is left unattributed.
proc end_unit {end} {
  global unit_of
  lassign $end kind object name
  if {$kind eq "cell"} {
    if {[dict exists $unit_of $object]} {
      return [dict get $unit_of $object]
    }
    return ""
  }
  if {$kind eq "macro"} {
    if {[[$object getMaster] getName] eq "sf_bank"} {
      return [expr {[string match lk_* $name] ? "bus" : ""}]
    }
    return [expr {[string match u_head.* [$object getName]] ? "head" : ""}]
  }
  switch -glob $name {
    req_* - rsp_* { return port }
    axi_* { return config }
    snp_* { return head }
  }
  return ""
}

set cones [dict create]
proc cone {inst} {
  global cones
  if {[dict exists $cones $inst]} {
    return [dict get $cones $inst]
  }
  set ends {}
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend ends [list macro $load $pin]
      } elseif {[$master isSequential]} {
        if {$pin ne "SE"} {
          lappend ends [list cell $load]
        }
      } elseif {[$master getType] eq "CORE"} {
        lappend ends {*}[cone $load]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port $bterm [$bterm getName]]
      }
    }
  }
  set ends [lsort -unique $ends]
  dict set cones $inst $ends
  return $ends
}

# Unnamed cells by their cone: the unit that holds most of the ends reached
# through logic alone, the first in the unit order on a tie
interp recursionlimit {} 20000
foreach inst $cells {
  if {[dict exists $unit_of $inst] || ![is_logic $inst]} continue
  set votes [dict create]
  foreach end [cone $inst] {
    set unit [end_unit $end]
    if {$unit ne ""} {
      dict incr votes $unit
    }
  }
  set best ""
  set most 0
  foreach unit $units {
    if {[dict exists $votes $unit] && [dict get $votes $unit] > $most} {
      set best $unit
      set most [dict get $votes $unit]
    }
  }
  if {$best ne ""} {
    give $inst $best cone
  }
}
foreach inst $cells {
  give $inst other none
}

# Path classes
proc sta_of {insts} {
  return [lmap inst $insts {sta::db_inst_to_sta $inst}]
}

proc registers_named {patterns} {
  global cells
  set found {}
  foreach inst $cells {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc ports_of {pattern direction} {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  if {![llength $ports]} {
    error "foot_report: no $direction port matches $pattern"
  }
  return $ports
}

set classes {}
proc class {name title selection} {
  global classes
  foreach {option objects} $selection {
    if {![llength $objects]} {
      error "foot_report: class $name ($title) matches nothing for $option"
    }
  }
  lappend classes [list $name $title $selection]
}

# Ends are the registers' data pins. Scan inputs and scan enables are left
# out, since func holds scan_en low and the chains would otherwise give every
# class its worst hold path.
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ni {SI SE}} {
    dict set data_pins $pin 1
  }
}

proc data_ends {insts} {
  global data_pins
  set ends {}
  foreach cell [sta_of $insts] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[dict exists $data_pins $pin]} {
        lappend ends $pin
      }
    }
  }
  return $ends
}

set own_registers [registers_named *]
set all_ends [concat [data_ends $own_registers] [get_ports -filter "direction == output" *]]

# The check compares the port register, a new request or a replay, with the
# table's entries and the CAM's victims in one cycle, and its outcome is
# written into the table's states and its staged compares. The same outcome
# picks the replay that loads the port register at the next edge, from the
# table's states and entry keys, and gives req_ready.
set check_ends [data_ends [registers_named {u_foot.u_table.* u_foot.u_cam.* u_foot.u_age.*}]]
class check_port "u_foot.u_port.port_* to u_foot.u_table.*, u_foot.u_cam.* and u_foot.u_age.*" \
  [list -from [sta_of [registers_named u_foot.u_port.port_*]] -to $check_ends]
class check_replay "u_foot.u_table.* and u_foot.u_age.* to u_foot.u_port.port_*" \
  [list -from [sta_of [registers_named {u_foot.u_table.* u_foot.u_age.*}]] -to [data_ends [registers_named u_foot.u_port.port_*]]]
class ready "any start to req_ready" [list -to [ports_of req_ready output]]

class request "req_* inputs to any register or output" [list -from [ports_of req_* input] -to $all_ends]
class result "any start to the rsp_* outputs" [list -to [ports_of rsp_* output]]

# axi_phase comes from the cache pipeline, not from the AXI master.
set axi_inputs [ports_of {axi_aw* axi_w* axi_b* axi_ar* axi_r*} input]
class axi_inputs "axi_* inputs but axi_phase to any register or output" [list -from $axi_inputs -to $all_ends]
class axi_outputs "any start to the axi_* outputs" [list -to [ports_of axi_* output]]
set config_registers [registers_named {u_axi_slave.* u_config.*}]
class axi_registers "u_axi_slave.* and u_config.* registers among themselves" \
  [list -from [sta_of $config_registers] -to [data_ends $config_registers]]

class issue_in "any start to the issue registers" [list -to [data_ends $issue_registers]]
class issue_out "issue registers to the top's own registers, not the banks" \
  [list -from [sta_of $issue_registers] -to [data_ends $own_registers]]
class return_out "return registers to any register or output" [list -from [sta_of $return_registers] -to $all_ends]
class completion_out "u_foot.completion_* to any register or output" [list -from [sta_of $completion_registers] -to $all_ends]

# Constraints and parasitics. The slow session extracts the wires and the fast
# one reads them back, so that both corners time the same SPEF.
set ::clock_tree_built $clock_tree
read_sdc $::env(FOOT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$extract && $corner eq "slow"} {
  source [file join [file dirname [info script]] ../flow/extract_wires.tcl]
  extract_wires $spef
  set parasitics "extracted, written to $spef"
} elseif {$extract} {
  read_spef $spef
  set parasitics "extracted, read from $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Worst path of each class
proc location {object} {
  global block
  set name [get_full_name $object]
  if {[string first / $name] < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      return {}
    }
    set box [$bterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [centre [sta::sta_to_db_inst [get_cells -of_objects $object]]]
}

proc worst_path {delay selection} {
  set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} continue
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [location $start]
    set to [location $end]
    set distance -
    if {[llength $from] && [llength $to]} {
      set distance [format %.1f [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
    }
    return [list $slack [get_full_name $start] [get_full_name $end] $distance]
  }
  return {}
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set rows {}
set missing {}
foreach class $classes {
  lassign $class name title selection
  set worst [worst_path $delay $selection]
  if {![llength $worst]} {
    lappend missing $name
  }
  lappend rows [list $name $title $worst]
}

# Report, with the areas, zones and reach in the slow session's part
set report [open $report_out w]
if {$corner eq "slow"} {
  puts $report "foot report of $::env(FOOT_ODB)"
  puts $report [format "foot band 0 to %.3f um, spine %.3f to %.3f um, spine foot at (%.3f, %.3f)" \
    $band_top $spine_west $spine_east $foot_x $foot_y]
  puts $report "clock tree [expr {$clock_tree ? "built ($clock_buffers buffers, $clock_gates gates)" : "not built, ideal clocks"}], parasitics $parasitics"
  puts $report ""

  # Area by unit
  set total 0.0
  foreach inst $cells {
    set total [expr {$total + [area_of $inst]}]
  }
  puts $report "area by unit"
  puts $report [format "%-26s %7s %10s %6s %10s" unit cells area_um2 share by_cone_um2]
  foreach unit $units {
    set count 0
    set area 0.0
    set cone_area 0.0
    foreach inst $cells {
      if {[dict get $unit_of $inst] ne $unit} continue
      incr count
      set area [expr {$area + [area_of $inst]}]
      if {[dict get $rule_of $inst] eq "cone"} {
        set cone_area [expr {$cone_area + [area_of $inst]}]
      }
    }
    dict set unit_area $unit $area
    puts $report [format "%-26s %7d %10.1f %5.1f%% %10.1f" [dict get $unit_titles $unit] $count $area \
      [expr {100.0 * $area / $total}] $cone_area]
  }
  puts $report [format "%-26s %7d %10.1f" total [llength $cells] $total]
  puts $report [format "unattributed share %.1f%% of the area" [expr {100.0 * [dict get $unit_area other] / $total}]]
  puts $report ""

  # Zones in columns of 10 um
  set zones [list foot_band 0.0 $die_width 0.0 $band_top spine_low $spine_west $spine_east $band_top $spine_top]
  set zone_sums [dict create]
  foreach inst $cells {
    lassign [centre $inst] x y
    foreach {zone west east south north} $zones {
      if {$x < $west || $x >= $east || $y < $south || $y >= $north} continue
      set column [expr {int(floor(($x - $west) / 10.0))}]
      set unit [dict get $unit_of $inst]
      set area [area_of $inst]
      add zone_sums "$zone $column all" $area
      if {$unit in $foot_units} {
        add zone_sums "$zone $column foot" $area
      }
      add zone_sums "$zone $unit" $area
    }
  }
  puts $report "zones: foot_band from y 0 to [format %.2f $band_top], spine_low from y [format %.2f $band_top] to [format %.2f $spine_top] between the bank columns"
  puts $report "foot units: [join [lmap unit $foot_units {dict get $unit_titles $unit}] ", "]"
  puts $report ""
  puts $report "zone area by unit, um2"
  puts $report [format "%-26s %10s %10s" unit foot_band spine_low]
  foreach unit $units {
    puts $report [format "%-26s %10.1f %10.1f" [dict get $unit_titles $unit] \
      [sum_of $zone_sums "foot_band $unit"] [sum_of $zone_sums "spine_low $unit"]]
  }
  puts $report ""
  puts $report "columns of 10 um from each zone's west edge, area in um2 and share of the column's area"
  puts $report [format "%-10s %8s %8s %9s %5s %9s %5s" zone x_from x_to all share foot share]
  foreach {zone west east south north} $zones {
    set columns [expr {int(ceil(($east - $west) / 10.0 - 1e-6))}]
    set zone_all 0.0
    set zone_foot 0.0
    for {set column 0} {$column < $columns} {incr column} {
      set from [expr {$west + 10.0 * $column}]
      set to [expr {min($east, $from + 10.0)}]
      set room [expr {($to - $from) * ($north - $south)}]
      set all [sum_of $zone_sums "$zone $column all"]
      set foot [sum_of $zone_sums "$zone $column foot"]
      set zone_all [expr {$zone_all + $all}]
      set zone_foot [expr {$zone_foot + $foot}]
      puts $report [format "%-10s %8.2f %8.2f %9.1f %4.0f%% %9.1f %4.0f%%" $zone $from $to \
        $all [expr {100.0 * $all / $room}] $foot [expr {100.0 * $foot / $room}]]
    }
    set room [expr {($east - $west) * ($north - $south)}]
    puts $report [format "%-10s %8.2f %8.2f %9.1f %4.0f%% %9.1f %4.0f%%" "$zone total" $west $east \
      $zone_all [expr {100.0 * $zone_all / $room}] $zone_foot [expr {100.0 * $zone_foot / $room}]]
  }
  puts $report ""

  # Reach of each unit from the spine foot
  puts $report "reach from the spine foot, in um"
  puts $report [format "%-26s %9s %9s %9s %9s  %s" unit centroid_x centroid_y centroid farthest "farthest cell"]
  foreach unit $units {
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    set farthest -1.0
    set farthest_cell -
    foreach inst $cells {
      if {[dict get $unit_of $inst] ne $unit} continue
      lassign [centre $inst] x y
      set cell_area [area_of $inst]
      set area [expr {$area + $cell_area}]
      set sum_x [expr {$sum_x + $cell_area * $x}]
      set sum_y [expr {$sum_y + $cell_area * $y}]
      set distance [expr {abs($x - $foot_x) + abs($y - $foot_y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_cell [string map {\\ {}} [$inst getName]]
      }
    }
    if {$area == 0.0} {
      puts $report [format "%-26s %9s %9s %9s %9s  %s" [dict get $unit_titles $unit] - - - - -]
      continue
    }
    set centroid_x [expr {$sum_x / $area}]
    set centroid_y [expr {$sum_y / $area}]
    puts $report [format "%-26s %9.1f %9.1f %9.1f %9.1f  %s" [dict get $unit_titles $unit] $centroid_x $centroid_y \
      [expr {abs($centroid_x - $foot_x) + abs($centroid_y - $foot_y)}] $farthest $farthest_cell]
  }
  puts $report ""

  # Rules
  puts $report "attribution, first rule first"
  puts $report "  planned repeaters: the bus plan's prefixes ([join $prefixes {, }]) and the repeater table"
  puts $report "  clock and reset: $clock_buffers buffers and $clock_gates clock gates on the clock nets from clk, and u_clock_reset.*"
  puts $report "  port registers: [llength $port_registers] registers within two gates of req_* or driving rsp_* and req_ready, with the cells between"
  puts $report "  foot bus registers: [llength $issue_registers] issue registers behind the banks' lk_* pins,\
[llength $return_registers] return registers behind their rt_* pins, [llength $completion_registers] u_foot.completion_*"
  puts $report "  by name: u_config.* and u_axi_slave.*, then u_foot.*, then u_head.*"
  puts $report "  by cone: an unnamed logic cell goes to the unit that holds most of the ends that it reaches through"
  puts $report "  logic alone, which are registers and clock gates, ports (req_* and rsp_* for the port registers, axi_*"
  puts $report "  for config and AXI, snp_* for the head), the banks' lk_* pins (foot bus) and the register files' pins"
  puts $report "  (head). Scan enable pins count for no unit. A cell that reaches none stays unattributed."
  puts $report ""
}

puts $report "worst $check paths at the $corner corner, slack in ps, distance between the ends in um"
puts $report [format "whole top: worst %s slack %.1f ps" $check [worst_slack -$delay]]
puts $report [format "%-15s %-6s %8s %8s  %s" class check slack distance "startpoint -> endpoint"]
foreach row $rows {
  lassign $row name title worst
  if {![llength $worst]} {
    puts $report [format "%-15s %-6s %8s %8s  %s" $name $check none - "no timed path ($title)"]
    continue
  }
  lassign $worst slack start end distance
  puts $report [format "%-15s %-6s %8.1f %8s  %s -> %s" $name $check $slack $distance $start $end]
}
puts $report ""
if {$corner eq "slow"} {
  puts $report "classes, ending on register data pins (not SI or SE) and output ports"
  foreach row $rows {
    lassign $row name title
    puts $report [format "  %-15s %s" $name $title]
  }
  puts $report ""
}
close $report

if {[llength $missing]} {
  error "foot_report: no timed $check path in [join $missing {, }]"
}
puts "foot_report: $corner corner written to $report_out"
