# Flat timing of the slice at one corner: top and bank netlists with each level's parasitics

set corner $::env(FLAT_CORNER)
set top_stage $::env(FLAT_TOP_STAGE)
set clock_tree [expr {$top_stage ne "placed"}]
set latency_limit $::env(FLAT_LATENCY_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set failures {}

foreach input [list $::env(BANK_NETLIST) $::env(BANK_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC)] {
  if {![file readable $input]} {
    error "flat_timing: $input is missing"
  }
}

# Design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cunene_sf
foreach bank $banks {
  if {[llength [get_cells $bank]] != 1} {
    error "flat_timing: no instance $bank in the top netlist"
  }
}

# Parasitics, read ahead of the constraints because the port budgets pick
# their reference register from the propagated clock arrivals
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}

# Constraints
set ::clock_tree_built $clock_tree
read_sdc $::env(TOP_SDC)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# Clock arrivals, midway between early and late
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc level_of {name} {
  if {[regexp {^(u_bank[0-7])/} $name -> bank]} {
    return bank
  }
  return top
}

set arrivals {}
set macro_arrivals {}
set unclocked 0
if {$clock_tree} {
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} continue
    set found [rise_arrival $pin]
    if {$found eq {}} {
      incr unclocked
      continue
    }
    lassign $found clock time
    set name [get_full_name $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
      dict lappend macro_arrivals "$clock [level_of $name]" $time
    } else {
      dict lappend arrivals $clock [list $time [level_of $name] $name]
    }
  }
}

# Bus segments
proc ports_of {pattern direction} {
  return [get_ports -filter "direction == $direction" $pattern]
}

proc register_cells {pattern} {
  set cells {}
  foreach register [all_registers -cells] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend cells $register
    }
  }
  if {![llength $cells]} {
    error "flat_timing: no register matches $pattern"
  }
  return $cells
}

set segments {}
foreach bank $banks {
  lappend segments [list "lookup $bank" [list -through [get_pins $bank/lk_*]]]
}
foreach bank $banks {
  lappend segments [list "return $bank" [list -through [get_pins $bank/rt_*]]]
}
lappend segments [list "recall foot to head" \
  [list -from [register_cells {u_foot.*}] -to [register_cells {u_head.recall_*}]]]
lappend segments [list "completion head to foot" \
  [list -from [register_cells {u_head.u_recall.cp_*}] -to [register_cells {u_foot.completion_*}]]]
lappend segments [list "snoop out" [list -to [ports_of snp_* output]]]
lappend segments [list "snoop credit in" [list -from [get_ports snp_credit]]]
lappend segments [list "acknowledge in" [list -from [ports_of ack_* input]]]
set axi_inputs [lsearch -all -inline -not -exact [lmap port [ports_of axi_* input] {get_full_name $port}] axi_phase]
lappend segments [list "axi in" [list -from [get_ports $axi_inputs]]]
lappend segments [list "axi_phase to the gate" [list -from [get_ports axi_phase]]]
lappend segments [list "axi out" [list -to [ports_of axi_* output]]]
lappend segments [list "reset pin" [list -from [get_ports rst_n]]]
foreach bank $banks {
  lappend segments [list "reset $bank" [list -through [get_pins $bank/rst_n]]]
}
lappend segments [list "scan in" [list -from [ports_of scan_in* input]]]
lappend segments [list "scan out" [list -to [ports_of scan_out* output]]]
lappend segments [list "scan into banks" [list -through [get_pins u_bank*/scan_in*]]]
lappend segments [list "scan out of banks" [list -through [get_pins u_bank*/scan_out*]]]

proc worst_path {delay selection} {
  set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# The constraints take rst_n off hold, so its segment is judged for setup alone.
set setup_only {"reset pin"}

set segment_rows {}
foreach segment $segments {
  lassign $segment name selection
  lappend segment_rows [list $name [worst_path max $selection] [worst_path min $selection]]
}

# Parasitics that were not read
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "flat_timing: unparsed parasitic annotation report"
}
set net_count [llength [get_nets -hierarchical *]]

# Findings
set report [open $::env(REPORT_OUT) w]
proc finding {ok text} {
  global report failures
  set word [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    lappend failures $text
  }
  puts $report "$word $text"
}

set parasitics "top $top_stage, $::env(FLAT_TOP_PARASITICS)"
if {$::env(FLAT_TOP_PARASITICS) eq "estimated"} {
  set parasitics "top $top_stage, placement-estimated"
}
if {!$clock_tree} {
  append parasitics ", ideal clocks"
}
puts $report "flat timing, corner $corner"
puts $report "top netlist $::env(TOP_NETLIST)"
puts $report "top parasitics $::env(TOP_SPEF) ($parasitics)"
puts $report "bank netlist $::env(BANK_NETLIST)"
puts $report "bank parasitics $::env(BANK_SPEF) (extracted), read for [join $banks {, }]"
puts $report "constraints $::env(TOP_SDC), mode $::env(SDC_MODE)"
puts $report ""

set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report "summary"
puts $report [format "setup_wns_%s_ps %.1f" $corner $setup]
puts $report [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max]]
puts $report [format "hold_wns_%s_ps %.1f" $corner $hold]
puts $report [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min]]

set clock_rows {}
if {$clock_tree} {
  dict for {clock entries} $arrivals {
    set times [lmap entry $entries {lindex $entry 0}]
    set low [lindex [lsort -real -index 0 $entries] 0]
    set high [lindex [lsort -real -index 0 $entries] end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set counts [dict create top 0 bank 0]
    foreach entry $entries {
      dict incr counts [lindex $entry 1]
    }
    puts $report [format "latency_%s_%s_ps %.1f %.1f %.1f" $clock $corner [lindex $low 0] $mean [lindex $high 0]]
    puts $report [format "skew_%s_%s_ps %.1f" $clock $corner [expr {[lindex $high 0] - [lindex $low 0]}]]
    lappend clock_rows [list $clock [dict get $counts top] [dict get $counts bank] $low $mean $high]
  }
  dict for {key times} $macro_arrivals {
    lassign $key clock level
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "macros_%s_%s_%s_ps %.1f %.1f %.1f" $clock $level $corner \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
}
puts $report "end summary"
puts $report ""

# Tie cells and unused ports are left without parasitics, a missing level never.
finding [expr {$unannotated <= 0.01 * $net_count}] "drivers without parasitics: $unannotated of about $net_count nets, at most 1%"
finding [expr {$setup >= 0}] [format "setup WNS %.1f ps at %s" $setup $corner]
finding [expr {$hold >= 0}] [format "hold WNS %.1f ps at %s" $hold $corner]

if {$clock_tree} {
  finding [expr {[dict size $arrivals] > 0}] "registers with a propagated clock: [dict size $arrivals] clocks"
  finding [expr {$unclocked == 0}] "registers without a rising clock arrival: $unclocked"
  foreach row $clock_rows {
    lassign $row clock top_count bank_count low mean high
    finding [expr {[lindex $high 0] <= $latency_limit}] [format \
      "%s latency at %s: %.1f ps at most (%s), limit %s ps, over %d top and %d bank registers" \
      $clock $corner [lindex $high 0] [lindex $high 2] $latency_limit $top_count $bank_count]
    set skew [expr {[lindex $high 0] - [lindex $low 0]}]
    finding [expr {$skew <= $skew_limit}] [format \
      "%s skew at %s: %.1f ps (%.1f at %s to %.1f at %s), limit %s ps" \
      $clock $corner $skew [lindex $low 0] [lindex $low 2] [lindex $high 0] [lindex $high 2] $skew_limit]
  }
} else {
  finding 0 "clock latency and skew not measured: the $top_stage top has no clock tree"
}

finding [expr {$top_stage eq "final"}] "top from its $top_stage stage, final needed for a sign-off figure"

puts $report ""
puts $report [format "%-26s %10s %10s  %s" segment setup_ps hold_ps "worst setup path"]
foreach row $segment_rows {
  lassign $row name late early
  set late_text [expr {$late eq {} ? "none" : [format %.1f [lindex $late 0]]}]
  set early_text [expr {$early eq {} ? "none" : [format %.1f [lindex $early 0]]}]
  set path [expr {$late eq {} ? "" : "[lindex $late 1] -> [lindex $late 2]"}]
  puts $report [format "%-26s %10s %10s  %s" $name $late_text $early_text $path]
}
puts $report ""
foreach row $segment_rows {
  lassign $row name late early
  if {$late eq {}} {
    finding 0 "segment $name: no timed setup path found"
    continue
  }
  if {$name in $setup_only} {
    finding [expr {[lindex $late 0] >= 0}] [format "segment %s: setup %.1f ps, no hold check" $name [lindex $late 0]]
    continue
  }
  if {$early eq {}} {
    finding 0 "segment $name: no timed hold path found"
    continue
  }
  finding [expr {[lindex $late 0] >= 0 && [lindex $early 0] >= 0}] [format \
    "segment %s: setup %.1f ps, hold %.1f ps" $name [lindex $late 0] [lindex $early 0]]
}

puts $report ""
puts $report [lindex [split [string trim $annotation] "\n"] 0]
foreach line [lrange [split [string trim $annotation] "\n"] 1 20] {
  puts $report "  [string trim $line]"
}
puts $report ""
puts $report "failures [llength $failures]"
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $::env(REPORT_OUT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $::env(REPORT_OUT)

if {[llength $failures]} {
  puts "flat timing $corner: [llength $failures] failures"
  exit 1
}
puts "flat timing $corner: clean"
