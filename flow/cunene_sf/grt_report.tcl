# Timing and clock arrivals at global route, on the router's own wires
#
# The global routes live only in this session, so the stage's report is
# written here rather than from the saved database.
source [file join [file dirname [info script]] clock_report.tcl]
estimate_parasitics -global_routing

set report $::env(REPORTS_DIR)/grt_report.txt
set out [open $report w]
puts $out "summary"
puts $out [format "setup_wns_slow_ps %.1f" [worst_slack -max -scene slow]]
puts $out [format "setup_tns_slow_ps %.1f" [total_negative_slack -max -scene slow]]
puts $out [format "hold_wns_fast_ps %.1f" [worst_slack -min -scene fast]]
puts $out [format "hold_tns_fast_ps %.1f" [total_negative_slack -min -scene fast]]
foreach line [clock_report_lines $::env(TOP_BANK_INSERTION)] {
  puts $out $line
}
puts $out "end summary"
close $out

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
if {[info exists ::env(FAILING_PATHS_TCL)] && $::env(FAILING_PATHS_TCL) ne ""} {
  source $::env(FAILING_PATHS_TCL)
}
