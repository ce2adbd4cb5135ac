# Routed slack of every long bus segment at one corner, over both levels, with the nets and repeaters of each

set corner $::env(BUS_CORNER)
set mode $::env(SDC_MODE)
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set failures {}

foreach input [list $::env(BANK_NETLIST) $::env(BANK_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC) \
                 $::env(BUS_PLAN)] {
  if {![file readable $input] || [file size $input] == 0} {
    error "bus_slack: $input is missing"
  }
}

# Repeater prefix of each planned bus
source [file join [file dirname [info script]] .. flow cunene_sf bus_plan.tcl]
set prefixes [dict create]
foreach bus [dict get [read_bus_plan $::env(BUS_PLAN)] buses] {
  if {[dict exists $bus prefix] && [dict get $bus prefix] ne ""} {
    dict set prefixes [dict get $bus name] [dict get $bus prefix]
  }
}

# Design
foreach lib $::env(BUS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cunene_sf
foreach bank $banks {
  if {[llength [get_cells $bank]] != 1} {
    error "bus_slack: no instance $bank in the top netlist"
  }
}

# Parasitics, ahead of the constraints, because the port budgets take their
# reference from the propagated clock arrivals
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Objects by name
set register_names [dict create]
foreach register [all_registers -cells] {
  dict set register_names [get_full_name $register] $register
}

proc registers {patterns} {
  global register_names
  set cells {}
  foreach pattern $patterns {
    set found [dict values [dict filter $register_names key $pattern]]
    if {![llength $found]} {
      error "bus_slack: no register matches $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}

proc bank_pins {bank pattern} {
  set pins [get_pins $bank/$pattern]
  if {![llength $pins]} {
    error "bus_slack: no pin matches $bank/$pattern"
  }
  return $pins
}

proc ports_of {pattern direction} {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  if {![llength $ports]} {
    error "bus_slack: no $direction port matches $pattern"
  }
  return $ports
}

# Data inputs: D of a register, the write inputs of a macro
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "D" || [string match w*_in* $name]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "bus_slack: no data input on [llength $cells] cells"
  }
  return $pins
}

proc is_stop_cell {cell} {
  global register_names
  if {[dict exists $register_names [get_full_name $cell]]} {
    return 1
  }
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
    return 1
  }
  return [string match ICG* [get_property $cell ref_name]]
}

# Wires of a segment
# A trace starts from pins or ports at one end of the segment and walks
# through combinational cells, backward to the drivers or forward to the
# loads, up to registers, macros, clock gates, ports and bank pins. With
# through set to repeaters it stops at the first gate as well. Each net
# is kept with its driver and those of its loads that lie on the segment, so
# that the stage lengths can be measured from the placement.
proc is_repeater {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

proc is_port {object} {
  return [expr {[string first / [get_full_name $object]] < 0}]
}

proc element {object} {
  if {[is_port $object]} {
    return "port:[get_full_name $object]"
  }
  if {[get_property $object is_hierarchical]} {
    return [get_full_name $object]
  }
  return [get_full_name [get_cells -of_objects $object]]
}

proc trace {direction through seeds starts_pattern} {
  set nets [dict create]
  set net_objects [dict create]
  set cells [dict create]
  set edges [dict create]
  set terminals [dict create]
  set queue {}
  foreach seed $seeds {
    dict set terminals [element $seed] 1
    set net [get_nets -quiet -of_objects $seed]
    if {![llength $net]} {
      error "bus_slack: [get_full_name $seed] is not connected"
    }
    lappend queue $net
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} continue
    dict set nets $name 1
    dict set net_objects $name $net
    set driver ""
    set loads {}
    set objects [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
    foreach object $objects {
      set is_port [is_port $object]
      set is_driver [expr {[get_property $object direction] eq ($is_port ? "input" : "output")}]
      set here [element $object]
      if {$is_driver} {
        set driver $here
      } else {
        lappend loads $here
      }
      if {$is_driver != ($direction eq "backward")} continue
      if {$is_port || [get_property $object is_hierarchical]} {
        dict set terminals $here 1
        continue
      }
      set cell [get_cells -of_objects $object]
      if {[is_stop_cell $cell] || ($through eq "repeaters" && ![is_repeater $cell])} {
        dict set terminals $here 1
      } elseif {![dict exists $cells $here]} {
        dict set cells $here [get_property $cell ref_name]
        set next [expr {$direction eq "backward" ? "input" : "output"}]
        foreach pin [get_pins -of_objects $cell -filter "direction == $next"] {
          lappend queue {*}[get_nets -quiet -of_objects $pin]
        }
      }
    }
    dict set edges $name [list $driver $loads]
  }

  # Keep what lies downstream of the named start elements
  if {$starts_pattern ne ""} {
    set reached [dict create]
    foreach terminal [dict keys $terminals] {
      foreach pattern $starts_pattern {
        if {[string match $pattern $terminal]} {
          dict set reached $terminal 1
        }
      }
    }
    if {![dict size $reached]} {
      error "bus_slack: the trace reaches nothing that matches $starts_pattern"
    }
    set grown 1
    while {$grown} {
      set grown 0
      dict for {name edge} $edges {
        lassign $edge driver loads
        if {![dict exists $reached $driver]} continue
        foreach load $loads {
          if {[dict exists $cells $load] && ![dict exists $reached $load]} {
            dict set reached $load 1
            set grown 1
          }
        }
      }
    }
    set edges [dict filter $edges script {name edge} {dict exists $reached [lindex $edge 0]}]
    set cells [dict filter $cells script {cell ref} {dict exists $reached $cell}]
  }

  # Loads off the segment are dropped, so that a stage ends at the segment's own cells.
  set result {}
  dict for {name edge} $edges {
    lassign $edge driver loads
    set on_segment {}
    foreach load $loads {
      if {[dict exists $cells $load] || [dict exists $terminals $load]} {
        lappend on_segment $load
      }
    }
    lappend result [list $name $driver $on_segment]
  }
  if {![llength $result]} {
    error "bus_slack: the trace from [llength $seeds] pins found no wire"
  }
  set kinds {}
  dict for {cell ref} $cells {
    lappend kinds [list $cell $ref [expr {[is_repeater [get_cells $cell]] ? "repeater" : "logic"}]]
  }
  return [list $result $kinds [dict filter $net_objects script {name net} {dict exists $edges $name}]]
}

# A planned tree also feeds loads off its bus, such as a scan input or a gate
# of the foot. Those branches are followed from every traced net of the bus,
# with the net that feeds each branch, so that every planned repeater and
# stage of the tree is measured once.
proc net_ends {net} {
  set driver ""
  set loads {}
  foreach object [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set is_port [is_port $object]
    if {[get_property $object direction] eq ($is_port ? "input" : "output")} {
      set driver [element $object]
    } else {
      lappend loads [element $object]
    }
  }
  return [list $driver $loads]
}

# A net with a planned repeater among its loads, or behind at most depth
# more buffers
proc reaches_planned {net prefix depth} {
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match $prefix* [get_full_name $cell]]} {
      return 1
    }
    if {$depth > 0} {
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} continue
      set next [get_nets -quiet -of_objects [output_pins $cell]]
      if {[llength $next] && [reaches_planned $next $prefix [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc planned_branches {traced_nets traced_cells prefix} {
  set cells $traced_cells
  set known $traced_nets
  set queue [dict keys $traced_nets]
  set result {}
  set kinds {}
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [dict get $known $name]
    set branches {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} continue
      set cell [get_cells -of_objects $pin]
      set here [get_full_name $cell]
      if {[dict exists $cells $here]} continue
      if {![string match $prefix* $here]} {
        # A repair buffer ahead of a planned repeater
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} continue
        set next [get_nets -quiet -of_objects [output_pins $cell]]
        if {![llength $next] || [dict exists $known [get_full_name $next]]} continue
        if {![reaches_planned $next $prefix 2]} continue
        dict set cells $here 1
        lappend branches $here
        dict set known [get_full_name $next] $next
        lappend queue [get_full_name $next]
        continue
      }
      dict set cells $here 1
      lappend kinds [list $here [get_property $cell ref_name] repeater]
      lappend branches $here
      foreach output [output_pins $cell] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] && ![dict exists $known [get_full_name $next]]} {
          dict set known [get_full_name $next] $next
          lappend queue [get_full_name $next]
        }
      }
    }
    if {[dict exists $traced_nets $name]} {
      if {[llength $branches]} {
        lappend result [list $name [lindex [net_ends $net] 0] $branches]
      }
    } else {
      lappend result [list $name {*}[net_ends $net]]
    }
  }
  return [list $result $kinds]
}

proc output_pins {cells} {
  return [get_pins -of_objects $cells -filter "direction == output"]
}

# Segments: bus, name, timing selection, trace direction and reach, the pins
# or ports that the trace starts from, the elements that it must come from,
# and the checks. A bus segment ends on data inputs and a scan segment on scan
# inputs, so that neither takes the other's paths into the same registers.
# scan_en is constant in func, shift and capture, and impl leaves it free but
# takes it off setup at the functional period, since it changes only between
# shift cycles at 10 ns. Its segments are timed for hold alone.
set segments {}
proc segment {bus name selection walk seeds starts checks} {
  global segments
  lassign $walk direction through
  set ends data
  if {$bus eq "scan"} {
    set ends scan
  }
  lappend segments [dict create bus $bus name $name selection $selection direction $direction \
    through $through seeds $seeds starts $starts checks $checks ends $ends]
}

if {$mode eq "func"} {
  foreach bank $banks {
    set pins [bank_pins $bank lk_*]
    segment lookup $bank [list -through $pins] {backward logic} $pins {} {setup hold}
  }
  foreach bank $banks {
    set pins [bank_pins $bank rt_*]
    segment return $bank [list -through $pins] {forward logic} $pins {} {setup hold}
  }

  set recall_ends [concat [registers {u_head.recall_*}] [get_cells u_head.u_context_*.u_macro]]
  segment recall "foot to head" [list -from [registers {u_foot.* u_config.*}] -to $recall_ends] \
    {backward logic} [data_pins $recall_ends] {u_foot.* u_config.*} {setup hold}

  # The recall's write enable also reaches the register files' write clock
  # gates, whose clock pins stand on an earlier net of the tree.
  set write_enables [get_pins u_head.u_context_*.u_write_gate.u_icg/ENA]
  if {![llength $write_enables]} {
    error "bus_slack: no register-file write clock gate"
  }
  segment recall "foot to the register files' write gates" \
    [list -from [registers {u_foot.* u_config.*}] -to $write_enables] {backward logic} $write_enables \
    {u_foot.* u_config.*} {setup hold}

  set completion_ends [registers {u_foot.completion_*}]
  segment completion "head to foot" [list -from [registers {u_head.u_recall.cp_*}] -to $completion_ends] \
    {backward logic} [data_pins $completion_ends] {u_head.u_recall.cp_*} {setup hold}

  # The snoop is built from the recall register or from the register files'
  # read data, its node field comes from the configuration at the foot, and the
  # head's own snoop state (queue, credits, read pending) selects among them.
  # Each source is traced back from the snoop output registers on its own.
  set snoop_registers [registers {u_head.u_snoop.snp_*}]
  set snoop_data [data_pins $snoop_registers]
  set regfiles [get_cells u_head.u_context_*.u_macro]
  if {[llength $regfiles] != 2} {
    error "bus_slack: found [llength $regfiles] context register files, expected 2"
  }
  segment snoop "recall register to the mesh registers" \
    [list -from [registers {u_head.recall_*}] -to $snoop_registers] {backward logic} $snoop_data \
    {u_head.recall_*} {setup hold}
  segment snoop "register files to the mesh registers" [list -from $regfiles -to $snoop_registers] \
    {backward logic} $snoop_data {u_head.u_context_*.u_macro} {setup hold}
  set snoop_state {u_head.u_snoop.credits* u_head.u_snoop.read_index* u_head.u_snoop.read_pending* u_head.u_snoop.u_queue.*}
  segment snoop "snoop state to the mesh registers" \
    [list -from [registers $snoop_state] -to $snoop_registers] {backward logic} $snoop_data \
    $snoop_state {setup hold}
  segment snoop "node ID to the mesh registers" \
    [list -from [registers {u_config.cfg_node_id*}] -to $snoop_registers] {backward logic} $snoop_data \
    {u_config.cfg_node_id*} {setup hold}
  set snoop_ports [ports_of snp_* output]
  segment snoop "mesh registers to the pins" [list -to $snoop_ports] {backward logic} $snoop_ports {} {setup hold}

  set credit_port [ports_of snp_credit input]
  segment credit "pin to the mesh register" [list -from $credit_port] {forward logic} $credit_port {} {setup hold}
  set credit_register [registers {u_head.credit_return*}]
  segment credit "mesh register to the head" [list -from $credit_register] {forward repeaters} \
    [output_pins $credit_register] {} {setup hold}

  set ack_ports [ports_of ack_* input]
  segment acknowledge "pins to the mesh registers" [list -from $ack_ports] {forward logic} $ack_ports {} {setup hold}
  set ack_registers [registers {u_head.ack_*}]
  segment acknowledge "mesh registers to the head" [list -from $ack_registers] {forward repeaters} \
    [output_pins $ack_registers] {} {setup hold}

  foreach bank $banks {
    set pins [bank_pins $bank init_done]
    segment init_done $bank [list -through $pins] {forward logic} $pins {} {setup hold}
  }

  set reset_stage [registers {u_clock_reset.bank_reset_stage*}]
  segment reset "main reset to the shared stage" \
    [list -from [registers {u_clock_reset.main_reset_q*}] -to $reset_stage] {backward logic} \
    [data_pins $reset_stage] {u_clock_reset.main_reset_q*} {setup hold}
  foreach bank $banks {
    set index [string index $bank end]
    set last_stage [registers [list "u_clock_reset.bank_rst_n\\\[$index\\\]*"]]
    segment reset "shared stage to the $bank stage" [list -from $reset_stage -to $last_stage] \
      {backward logic} [data_pins $last_stage] {u_clock_reset.bank_reset_stage*} {setup hold}
  }
  foreach bank $banks {
    set pins [bank_pins $bank rst_n]
    segment reset "$bank stage into the bank" [list -through $pins] {backward logic} $pins {} {setup hold}
  }

  foreach bank $banks {
    set index [string index $bank end]
    set pins [bank_pins $bank {scan_in[0]}]
    segment scan "scan_in\[$index\] to $bank" [list -from [get_ports "scan_in\[$index\]"] -through $pins] \
      {backward logic} $pins {} {setup hold}
  }
  foreach bank $banks {
    set pins [bank_pins $bank {scan_out[1]}]
    segment scan "$bank to the top's chain" [list -through $pins] {forward logic} $pins {} {setup hold}
  }

  set request_ports [ports_of req_* input]
  segment request "pins to the port register" [list -from $request_ports] {forward repeaters} \
    $request_ports {} {setup hold}
  set result_ports [concat [ports_of rsp_* output] [ports_of req_ready output]]
  segment result "result register to the pins" [list -to $result_ports] {backward logic} \
    $result_ports {} {setup hold}
} elseif {$mode eq "impl"} {
  set scan_enable [ports_of scan_en input]
  set pins [get_pins u_bank*/scan_en]
  if {[llength $pins] != [llength $banks]} {
    error "bus_slack: found [llength $pins] bank scan_en pins, expected [llength $banks]"
  }
  segment scan_en "pin to the banks" [list -from $scan_enable -through $pins] {backward logic} $pins {} {hold}
  segment scan_en "whole tree" [list -from $scan_enable] {forward repeaters} $scan_enable {} {hold}
} else {
  error "bus_slack: SDC_MODE is $mode, expected func or impl"
}

# Wires inside the bank, the same in every instance, so one is traced from
# the cells on its pins' nets
proc bank_inside {port_pattern direction} {
  set side [expr {$direction eq "forward" ? "input" : "output"}]
  set pins {}
  foreach bank_pin [bank_pins u_bank0 $port_pattern] {
    set net [get_nets -quiet [get_full_name $bank_pin]]
    if {![llength $net]} {
      error "bus_slack: no net inside the bank for [get_full_name $bank_pin]"
    }
    set found [get_pins -quiet -of_objects $net -filter "direction == $side"]
    if {![llength $found]} {
      error "bus_slack: nothing on the bank's side of [get_full_name $bank_pin]"
    }
    lappend pins {*}$found
  }
  return $pins
}

set bank_groups {}
if {$mode eq "func"} {
  lappend bank_groups [list lookup "bank pins to B0" forward [bank_inside lk_* forward]]
  lappend bank_groups [list return "B3 to the bank pins" backward [bank_inside rt_* backward]]
  lappend bank_groups [list init_done "sweep to the bank pin" backward [bank_inside init_done backward]]
  lappend bank_groups [list reset "bank pin to the bank's registers" forward [bank_inside rst_n forward]]
  lappend bank_groups [list scan "bank pins to the chains" forward [bank_inside {scan_in[*]} forward]]
} else {
  lappend bank_groups [list scan_en "bank pin to the bank's flops" forward [bank_inside scan_en forward]]
}

# Worst path of a selection that ends on the right kind of pin. A register's
# scan input is a scan end and its scan enable ends only the scan_en tree.
proc end_kind {pin_name} {
  set leaf [lindex [split $pin_name /] end]
  if {$leaf eq "SI"} {
    return scan
  }
  if {$leaf eq "SE"} {
    return enable
  }
  return data
}

proc worst_path {delay selection ends} {
  set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} continue
    set end [get_full_name [get_property $path endpoint]]
    set kind [end_kind $end]
    if {$kind ne $ends && !($ends eq "data" && $kind eq "enable")} continue
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] $end]
    }
  }
  return $worst
}

set rows {}
foreach segment $segments {
  set late untimed
  set early untimed
  if {"setup" in [dict get $segment checks]} {
    set late [worst_path max [dict get $segment selection] [dict get $segment ends]]
  }
  if {"hold" in [dict get $segment checks]} {
    set early [worst_path min [dict get $segment selection] [dict get $segment ends]]
  }
  lappend rows [list $segment $late $early]
}

# Parasitics that were not read
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "bus_slack: unparsed parasitic annotation report"
}
set net_count [llength [get_nets -hierarchical *]]

# Report
set report [open $::env(REPORT_OUT) w]
proc finding {ok text} {
  global report failures
  if {!$ok} {
    lappend failures $text
  }
  puts $report "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

puts $report "bus slack, corner $corner, mode $mode"
puts $report "top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF) (extracted)"
puts $report "bank netlist $::env(BANK_NETLIST), parasitics $::env(BANK_SPEF) (extracted), read for every bank"
puts $report "constraints $::env(TOP_SDC), mode $mode"
puts $report ""
finding [expr {$unannotated <= 0.01 * $net_count}] "drivers without parasitics: $unannotated of about $net_count nets, at most 1%"

proc slack_text {path} {
  if {$path eq "untimed"} {
    return untimed
  }
  if {$path eq {}} {
    return none
  }
  return [format %.1f [lindex $path 0]]
}

proc path_text {path} {
  if {$path eq "untimed" || $path eq {}} {
    return -
  }
  return "[lindex $path 1] -> [lindex $path 2]"
}

foreach row $rows {
  lassign $row segment late early
  set key "[dict get $segment bus] [dict get $segment name]"
  foreach {check path} [list setup $late hold $early] {
    if {$path eq "untimed"} continue
    if {$path eq {}} {
      finding 0 "$key: no timed $check path"
    } else {
      finding [expr {[lindex $path 0] >= 0}] [format "%s: %s %.1f ps" $key $check [lindex $path 0]]
    }
  }
}
puts $report ""
foreach row $rows {
  lassign $row segment late early
  puts $report [join [list segment [dict get $segment bus] [dict get $segment name] \
    [slack_text $late] [slack_text $early] [path_text $late] [path_text $early]] "\t"]
}
puts $report ""
puts $report "failures [llength $failures]"
close $report

# Nets, repeaters and logic of each segment, for the wire and repeater table
if {[info exists ::env(WIRES_OUT)] && $::env(WIRES_OUT) ne ""} {
  set wires [open $::env(WIRES_OUT) w]
  set bus_nets [dict create]
  set bus_cells [dict create]
  foreach segment $segments {
    set bus [dict get $segment bus]
    lassign [trace [dict get $segment direction] [dict get $segment through] [dict get $segment seeds] \
      [dict get $segment starts]] nets kinds objects
    dict for {name object} $objects {
      dict set bus_nets $bus $name $object
    }
    foreach kind $kinds {
      dict set bus_cells $bus [lindex $kind 0] 1
    }
    set key [list $bus [dict get $segment name]]
    puts $wires [join [list segment {*}$key top [llength $nets]] "\t"]
    foreach net $nets {
      lassign $net name driver loads
      puts $wires [join [list net {*}$key top $name $driver [join $loads " "]] "\t"]
    }
    foreach kind $kinds {
      puts $wires [join [list cell {*}$key top {*}$kind] "\t"]
    }
  }
  dict for {bus prefix} $prefixes {
    if {![dict exists $bus_nets $bus]} continue
    lassign [planned_branches [dict get $bus_nets $bus] [dict get $bus_cells $bus] $prefix] nets kinds
    if {![llength $kinds]} continue
    set key [list $bus "planned branches off the bus"]
    puts $wires [join [list segment {*}$key top [llength $nets]] "\t"]
    foreach net $nets {
      lassign $net name driver loads
      puts $wires [join [list net {*}$key top $name $driver [join $loads " "]] "\t"]
    }
    foreach kind $kinds {
      puts $wires [join [list cell {*}$key top {*}$kind] "\t"]
    }
  }

  foreach group $bank_groups {
    lassign $group bus name direction seeds
    lassign [trace $direction logic $seeds {}] nets kinds
    puts $wires [join [list segment $bus $name bank [llength $nets]] "\t"]
    foreach net $nets {
      lassign $net net_name driver loads
      puts $wires [join [list net $bus $name bank $net_name $driver [join $loads " "]] "\t"]
    }
    foreach kind $kinds {
      puts $wires [join [list cell $bus $name bank {*}$kind] "\t"]
    }
  }
  close $wires
}

if {[llength $failures]} {
  puts "bus slack $corner $mode: [llength $failures] failures"
  exit 1
}
puts "bus slack $corner $mode: [llength $rows] segments, clean"
