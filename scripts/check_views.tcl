# Read-back of one level's hand-off views at one corner and mode, in plain OpenROAD
#
# Reads what a chip team would: the kit's LEFs and the level's LEF abstract,
# the Liberty of this corner alone, the netlist, the SPEF of this corner and
# the SDC of this mode, then times the level; the GDS is only checked whole.
# The kit's libraries come as scripts/handoff.mk passes them, with the clock
# gates' arcs mended as the sign-off mends them. It fails on a view that is
# missing or can't be read, an SDC that still needs the sign-off installation,
# a netlist that doesn't link, a Liberty or abstract that lacks a port of the
# netlist, a driver with loads but no parasitics, and an endpoint that nothing
# constrains. A report that can't be parsed fails too. Slack is reported, not
# judged: sign-off does that.

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set failures {}
set notes {}
set report [open $::env(CHECK_REPORT) w]
puts $report "check_views $level $corner $mode"
set start [clock milliseconds]

# Seconds since the start, beside each step in the report
proc stamp {what} {
  puts $::report [format "%6.1f s  %s" [expr {([clock milliseconds] - $::start) / 1000.0}] $what]
}

proc fail {text} {
  lappend ::failures $text
  puts $::report "failure: $text"
}

proc note {text} {
  lappend ::notes $text
  puts $::report "note: $text"
}

# The verdict line, last in the report
proc finish {} {
  if {[llength $::failures]} {
    set line "FAIL $::level $::corner $::mode: [join $::failures {; }]"
  } else {
    set line "PASS $::level $::corner $::mode: [join $::notes {, }]"
  }
  puts $::report $line
  close $::report
  puts $line
  exit [expr {[llength $::failures] > 0}]
}

# $script run with its output kept; an error or any warning fails the step.
# (with_output_to_variable would swallow the error.)
proc step {name script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $::report $text
  if {$failed} {
    if {[regexp -line {^\[ERROR [^\]]+\] (.*)$} $text -> detail]} {
      set message $detail
    }
    fail "$name: $message"
    return 0
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  if {[llength $warnings]} {
    fail "$name: [llength $warnings] warnings, first: [lindex $warnings 0]"
    return 0
  }
  return 1
}

# Every view, present and not empty
set own_views [list $::env(CHECK_GDS) $::env(CHECK_LEF) $::env(CHECK_LIB) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)]
foreach view [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $own_views] {
  if {![file readable $view] || [file size $view] == 0} {
    fail "missing view $view"
  }
}
if {[llength $failures]} finish

# OpenROAD reads no GDS, so the stream is only checked whole: a header record
# first, and an ENDLIB record last, before any padding of zeros
set in [open $::env(CHECK_GDS) rb]
set head [read $in 4]
seek $in [expr {max(0, [file size $::env(CHECK_GDS)] - 2048)}]
set tail [read $in]
close $in
set end [string last "\x00\x04\x04\x00" $tail]
if {$head ne "\x00\x06\x00\x02" || $end < 0 || [string trimright [string range $tail [expr {$end + 4}] end] "\x00"] ne ""} {
  fail "[file tail $::env(CHECK_GDS)] is no whole GDS stream"
  finish
}

# The SDC stands alone: nothing sourced, no path under /opt, no helper procedures
set in [open $::env(CHECK_SDC)]
set number 0
set helper_lines {}
foreach line [split [read $in] \n] {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {^\s*source\M} $line] || [string match */opt/* $line] || [regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $line]} {
    lappend helper_lines "line $number: [string range [string trim $line] 0 60]"
  }
}
close $in
if {[llength $helper_lines]} {
  fail "SDC does not stand alone, [file tail $::env(CHECK_SDC)] [lindex $helper_lines 0] ([llength $helper_lines] such lines)"
  finish
}

stamp "views present, SDC stands alone"

# Abstracts and cells
foreach lef [concat $::env(CHECK_LEFS) [list $::env(CHECK_LEF)]] {
  if {![step "LEF [file tail $lef]" [list read_lef $lef]]} finish
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
  fail "[file tail $::env(CHECK_LEF)] has no macro $level"
  finish
}

stamp "LEFs read"

# Liberty of this corner alone; the kit's own libraries warn about their
# tables, so only errors count there
foreach lib $::env(CHECK_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "Liberty [file tail $lib]: $message"
    finish
  }
}
if {![step "Liberty [file tail $::env(CHECK_LIB)]" [list read_liberty $::env(CHECK_LIB)]]} finish
set lib_cell [get_lib_cells -quiet ${level}_${corner}/$level]
if {[llength $lib_cell] != 1} {
  fail "[file tail $::env(CHECK_LIB)] has no cell ${level}_${corner}/$level"
  finish
}

stamp "Liberty read"

# Netlist, with every instance on a Liberty cell
if {![step "netlist [file tail $::env(CHECK_NETLIST)]" [list read_verilog $::env(CHECK_NETLIST)]]} finish
if {![step "link $level" [list link_design $level]]} finish
set boxes {}
foreach cell [get_cells *] {
  if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes]} {
  fail "link: [llength $boxes] instances have no Liberty cell, first [lindex $boxes 0]"
  finish
}
stamp "linked [llength [get_cells *]] instances"

# The level's ports, each on its Liberty cell and its abstract, facing the same way
set lib_pins {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set ports [get_ports *]
set lacking_lib {}
set lacking_lef {}
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {![dict exists $lib_pins $name] || [dict get $lib_pins $name] ne $direction} {
    lappend lacking_lib $name
  }
  if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] ne $direction} {
    lappend lacking_lef $name
  }
}
if {[llength $lacking_lib]} {
  fail "[file tail $::env(CHECK_LIB)] lacks [llength $lacking_lib] of the $level ports or turns them, first [lindex $lacking_lib 0]"
}
if {[llength $lacking_lef]} {
  fail "[file tail $::env(CHECK_LEF)] lacks [llength $lacking_lef] of the $level ports or turns them, first [lindex $lacking_lef 0]"
}
if {[llength $failures]} finish
stamp "ports [llength $ports], all on the Liberty cell and the abstract"

# Parasitics: every driver with a load annotated. Drivers of nets that reach
# nothing, such as unused macro outputs, have no parasitics to annotate.
if {![step "SPEF [file tail $::env(CHECK_SPEF)]" [list read_spef $::env(CHECK_SPEF)]]} finish
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "unparsed parasitic annotation report"
  finish
}
set section ""
set listed 0
set loaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found [0-9]+ partially} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    incr listed
    set object [get_ports -quiet $name]
    if {$object eq ""} {
      set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
      fail "unparsed parasitic annotation report: no pin $name"
      finish
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
}
if {$listed != $unannotated} {
  fail "unparsed parasitic annotation report: $unannotated unannotated drivers, $listed listed"
  finish
}
if {[llength $loaded] || $partial > 0} {
  fail "[file tail $::env(CHECK_SPEF)]: [llength $loaded] drivers with loads and no parasitics, $partial partly annotated[expr {[llength $loaded] ? ", first [lindex $loaded 0]" : ""}]"
  finish
}
stamp "parasitics on every loaded driver, $unannotated drivers without loads"

# Constraints
if {![step "SDC [file tail $::env(CHECK_SDC)]" [list read_sdc $::env(CHECK_SDC)]]} finish
if {[llength [all_clocks]] == 0} {
  fail "[file tail $::env(CHECK_SDC)] defines no clock"
  finish
}

stamp "SDC read"

# Endpoints that no clock constrains. check_setup also lists an endpoint whose
# only bound is set_max_delay from an unclocked pin, such as a reset pin's
# synchronizer; that one passes, with its bound in the report.
with_output_to_variable setup_check {check_setup -verbose -unconstrained_endpoints}
puts $report "check_setup -unconstrained_endpoints:\n$setup_check"
set count 0
set listed {}
foreach line [split $setup_check \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> found]} {
    incr count $found
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend listed $name
  } else {
    fail "unparsed check_setup report: $line"
    finish
  }
}
if {$count != [llength $listed]} {
  fail "unparsed check_setup report: $count unconstrained endpoints, [llength $listed] listed"
  finish
}
set bounded 0
set unconstrained {}
foreach name $listed {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  set bound ""
  if {$object ne ""} {
    foreach end [find_timing_paths -to $object -path_delay max] {
      if {[$end is_path_delay]} {
        set bound [get_property $end slack]
      }
    }
  }
  if {$bound eq ""} {
    lappend unconstrained $name
  } else {
    incr bounded
    puts $report "bounded by set_max_delay only: $name, slack $bound"
  }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
  finish
}

stamp "endpoints constrained"

# Timing, for the record
puts $report [format "clocks %s" [join [lmap clock [all_clocks] {format "%s %.2f ps" [get_name $clock] [get_property $clock period]}] {, }]]
with_output_to_variable paths {report_checks -path_delay min_max -format end -group_path_count 5}
puts $report $paths
set slacks {}
foreach side {max min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 2]
  if {![regexp "worst slack $side (\\S+)" $text -> slack]} {
    fail "unparsed worst slack report: $text"
    finish
  }
  dict set slacks $side $slack
}
note "worst slack setup [dict get $slacks max] ps, hold [dict get $slacks min] ps"
if {$bounded} {
  note "$bounded endpoints bounded by set_max_delay alone"
}
finish
