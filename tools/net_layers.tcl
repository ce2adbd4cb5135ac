# laypnr's own range of routing layers for each net of the long-net list
# (LONG_NETS_OUT), which its routers and repairs keep to and which nets
# behind new buffers take over. Sourced by the top's routing stages.
set channel [open $::env(LONG_NETS_OUT)]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $lines 0] ne [join {net bus kind reach_um layers} \t]} {
  error "net_layers: $::env(LONG_NETS_OUT) has no header"
}

set by_range [dict create]
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    error "net_layers: unparsed line: $line"
  }
  dict lappend by_range [lindex $fields 4] [lindex $fields 0]
}

dict for {range names} $by_range {
  set nets [get_nets -quiet $names]
  if {[llength $nets] != [llength $names]} {
    error "net_layers: [expr {[llength $names] - [llength $nets]}] of [llength $names] nets for $range not found"
  }
  set_net_routing -layers $range $nets
  puts "net_layers: [llength $names] nets on $range"
}
