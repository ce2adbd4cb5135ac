# Clock arrivals of the top against the bank registers, at the slow and fast corners
#
# A bank register's arrival is taken as its clock pin's arrival plus the mean
# insertion inside the routed bank at that corner (bank_insertion.tcl). All
# arrivals are midway between early and late.
proc clock_rise_arrival {pin scene {clock_name ""}} {
  if {$clock_name ne ""} {
    upvar $clock_name clock
  }
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc clock_spread {values} {
  if {![llength $values]} {
    return "none"
  }
  format "%.1f (%.1f to %.1f, %d pins)" [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
}

proc clock_report_lines {insertion_file} {
  set block [ord::get_db_block]
  set insertion {}
  set file [open $insertion_file]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 5} {
      dict set insertion [lindex $line 0] [lindex $line 3]
    }
  }
  close $file

  set lines {}
  foreach scene {slow fast} {
    if {![dict exists $insertion $scene]} {
      error "clock_report: no bank insertion for $scene in $insertion_file"
    }
    set groups [dict create main {} axi {} regfile {} bank {}]
    foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} continue
      set arrival [clock_rise_arrival $pin $scene clock]
      if {$arrival eq ""} continue
      if {[$master getName] eq "sf_bank"} {
        dict lappend groups bank $arrival
      } elseif {[$master isBlock]} {
        dict lappend groups regfile $arrival
      } elseif {$clock eq "clk_axi"} {
        dict lappend groups axi $arrival
      } else {
        dict lappend groups main $arrival
      }
    }
    set bank_registers [lmap value [dict get $groups bank] {expr {$value + [dict get $insertion $scene]}}]
    set top [concat [dict get $groups main] [dict get $groups axi]]
    foreach name {bank regfile main axi} {
      lappend lines "clock_${scene}_$name [clock_spread [dict get $groups $name]]"
    }
    lappend lines "clock_${scene}_bank_registers [clock_spread $bank_registers]"
    if {[llength $top] && [llength $bank_registers]} {
      set top_mean [expr {[tcl::mathop::+ {*}$top] / double([llength $top])}]
      set bank_mean [expr {[tcl::mathop::+ {*}$bank_registers] / double([llength $bank_registers])}]
      lappend lines [format "clock_%s_top_minus_bank_ps %.1f" $scene [expr {$top_mean - $bank_mean}]]
    }
  }
  return $lines
}
