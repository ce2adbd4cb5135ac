# Failing paths by register, with the layout tool's own report; sourced by flow/report_stage.tcl
report_failing_paths -format tsv -scene slow -max_count 200 -file $report.failing.tsv
