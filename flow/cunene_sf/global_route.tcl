# Global route settings of the top
source [file join [file dirname [info script]] repair_options.tcl]
source [file join [file dirname [info script]] bus_plan.tcl]
set plan [derive_bus_plan [read_bus_plan $::env(BUS_PLAN)] [ord::get_db_block]]

# Long runs of the buses, resets, init_done and scan on their planned layers,
# by a range for each net where the layout tool has one. Without it, the
# corridors' capacity cuts move the long runs off M3 in the spine and off
# M2 in the north channel instead, for every net in those boxes.
source [file join [file dirname [info script]] long_nets.tcl]
if {![range_long_nets grt]} {
  foreach corridor [dict get $plan corridors] {
    set_global_routing_region_adjustment [dict get $corridor box_um] \
      -layer [dict get $corridor layer] -adjustment [dict get $corridor adjustment]
    puts [format "global_route: %s corridor (%.3f, %.3f) to (%.3f, %.3f), %s capacity cut by %s" \
      [dict get $corridor name] {*}[dict get $corridor box_um] [dict get $corridor layer] [dict get $corridor adjustment]]
  }
}

# Sign-off times the port paths from a later reference register than the
# stage reports and reads the banks through their timing views, which put
# scan_in[6] into bank 6 at -6.5 ps where this stage saw it met. The repair
# after the global route therefore aims 25 ps further.
set ::env(SETUP_SLACK_MARGIN) 25
