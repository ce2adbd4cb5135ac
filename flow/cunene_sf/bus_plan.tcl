# Bus plan of the top, read from its JSON file
#
# The layout tool's interpreter has no package path of its own, so the
# system's tclsh names the JSON package's script. The flow sources its hooks
# inside a procedure, so the script is run at the global level.
if {[catch {package require json}]} {
  uplevel #0 [exec tclsh << {puts [package ifneeded json [package require json]]}]
}

proc read_bus_plan {path} {
  set channel [open $path]
  set plan [::json::json2dict [read $channel]]
  close $channel
  return $plan
}
