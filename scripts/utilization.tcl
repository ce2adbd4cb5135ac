# Utilization of one level's DEF as the router reports it, with its parts
foreach lef $::env(UTIL_LEFS) {
  read_lef $lef
}
read_def $::env(UTIL_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

with_output_to_variable text {report_design_area}
if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $text -> design_area reported]} {
  error "utilization: unparsed design area report: $text"
}

# Parts of the design area
set parts [dict create cells 0.0 taps 0.0 macros 0.0 filler 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict set parts macros [expr {[dict get $parts macros] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict set parts taps [expr {[dict get $parts taps] + $area}]
  } elseif {[string match FILL* $name] || [string match DECAP* $name]} {
    dict set parts filler [expr {[dict get $parts filler] + $area}]
  } else {
    dict set parts cells [expr {[dict get $parts cells] + $area}]
  }
}

set out [open $::env(UTIL_REPORT) w]
puts $out "level $::env(UTIL_LEVEL), stage $::env(UTIL_STAGE), $::env(UTIL_DEF)"
puts $out [format "core_area_um2 %.1f" $core_area]
dict for {part area} $parts {
  puts $out [format "%s_area_um2 %.1f" $part $area]
}
puts $out [format "design_area_um2 %.1f" $design_area]
puts $out [format "utilization_reported_pct %s" $reported]
puts $out [format "utilization_exact_pct %.2f" [expr {100.0 * $design_area / $core_area}]]
puts $out [format "utilization_without_taps_pct %.2f" \
  [expr {100.0 * ([dict get $parts cells] + [dict get $parts macros]) / $core_area}]]

# Starting utilization: the synthesized cells and macros over this core, as the
# floorplan is sized. The scan swap and the taps come after it.
set judged $reported
set judged_name "reported at the $::env(UTIL_STAGE) stage"
if {[info exists ::env(UTIL_START_AREA)]} {
  if {![string is double -strict $::env(UTIL_START_AREA)]} {
    error "utilization: no synthesized area given: '$::env(UTIL_START_AREA)'"
  }
  set judged [format "%.2f" [expr {100.0 * $::env(UTIL_START_AREA) / $core_area}]]
  set judged_name "starting, synthesized cells and macros over the $::env(UTIL_STAGE) core"
  puts $out [format "start_area_um2 %.1f" $::env(UTIL_START_AREA)]
  puts $out "utilization_start_pct $judged"
}

set failures 0
if {[info exists ::env(UTIL_PLAN)] && $::env(UTIL_PLAN) ne ""} {
  set ok [expr {abs($judged - $::env(UTIL_PLAN)) <= $::env(UTIL_TOLERANCE)}]
  if {!$ok} {
    incr failures
  }
  puts $out [format "%s utilization %s%% (%s), planned %s%% within %s points" \
    [expr {$ok ? "PASS" : "FAIL"}] $judged $judged_name $::env(UTIL_PLAN) $::env(UTIL_TOLERANCE)]
}
close $out
if {$failures} {
  exit 1
}
