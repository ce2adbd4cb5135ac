# Top after the tree: the clock gates' branches, the repair, and the clock arrivals
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] repair_options.tcl]
source [file join [file dirname [info script]] .. post_cts.tcl]

set out [open $::env(REPORTS_DIR)/clock_arrivals.txt w]
foreach line [clock_report_lines $::env(TOP_BANK_INSERTION)] {
  puts $line
  puts $out $line
}
close $out
