# Trunks and corridors of the bus plan on a top database
source [file join [file dirname [info script]] .. flow cunene_sf bus_plan.tcl]

# Any error, a plan that can't be read included, ends the run with a failure
if {[catch {
  read_db $::env(ODB_IN)
  set plan [derive_bus_plan [read_bus_plan $::env(BUS_PLAN)] [ord::get_db_block]]
} message]} {
  puts $message
  exit 1
}

dict for {name trunk} [dict get $plan trunks] {
  puts [format "bus_plan: %s trunk, %s at %s %.3f um, %.1f um wide" $name [dict get $trunk direction] \
    [expr {[dict get $trunk direction] eq "vertical" ? "x" : "y"}] [dict get $trunk at_um] [dict get $trunk width_um]]
}
foreach corridor [dict get $plan corridors] {
  puts [format "bus_plan: %s corridor on %s from (%.3f, %.3f) to (%.3f, %.3f)" [dict get $corridor name] \
    [dict get $corridor layer] {*}[dict get $corridor box_um]]
}
