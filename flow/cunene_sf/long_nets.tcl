# Long-run nets of the top, which get the bus plan's range of routing layers
#
# A flow stage calls range_long_nets on the database in hand. It writes the
# stage's list (net, bus, kind, reach and range) and hands it to the layout
# tool's hook in NET_LAYERS_TCL, if any. Run alone on LONG_NETS_ODB, with the
# slow libraries in LIBS, the script writes the list of that database.
source [file join [file dirname [info script]] bus_plan.tcl]

# Routing layers by name and level
proc layer_range {names} {
  set tech [ord::get_db_tech]
  set levels {}
  foreach name $names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      error "long_nets: $name is no routing layer"
    }
    lappend levels [list [$layer getRoutingLevel] $name]
  }
  set levels [lsort -integer -index 0 $levels]
  return "[lindex $levels 0 1]-[lindex $levels end 1]"
}

# Reach of a net: from its driver to the farthest load, ports included
proc port_position {bterm} {
  set box [$bterm getBBox]
  set dbu [[$bterm getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_reach {net} {
  set source ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [position $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [position $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [port_position $bterm]
    } else {
      lappend loads [port_position $bterm]
    }
  }
  if {$source eq ""} {
    return 0.0
  }
  set far 0.0
  foreach load $loads {
    set far [expr {max($far, [distance $source $load])}]
  }
  return $far
}

# List of one database, with a line for each bus and group. A bus or group
# that finds no net stops the run.
proc write_long_nets {block plan_path path} {
  set plan [read_bus_plan $plan_path]
  if {![dict exists $plan long_nets floor_um] || ![dict exists $plan long_nets groups]} {
    error "long_nets: $plan_path has no long_nets with floor_um and groups"
  }
  set floor [dict get $plan long_nets floor_um]

  # Tree nets: every net into or out of a planned repeater
  set found [dict create]
  set counts [dict create]
  set prefixes {}
  foreach bus [dict get $plan buses] {
    lappend prefixes [list [dict get $bus prefix] [dict get $bus name] \
      [layer_range [concat [dict get $bus layers] [dict get $bus entry_layers]]]]
    dict set counts [dict get $bus name] 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach entry $prefixes {
      lassign $entry prefix bus range
      if {![string match $prefix* $name]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![is_signal $net] || [dict exists $found [$net getName]]} continue
        dict set found [$net getName] [list $net $bus tree [net_reach $net] $range]
      }
      break
    }
  }

  # Other nets of the buses and groups over the floor
  set groups [dict get $plan buses]
  foreach group [dict get $plan long_nets groups] {
    lappend groups $group
    dict set counts [dict get $group name] 0
  }
  foreach group $groups {
    set name [dict get $group name]
    set range [layer_range [concat [dict get $group layers] [dict get $group entry_layers]]]
    set seeds [bus_pins $block [dict get $group pins]]
    if {![llength $seeds]} {
      error "long_nets: $name matches no pin ([dict get $group pins])"
    }
    foreach net [bus_nets $seeds [dict get $group walk] [dict get $group gates] 1] {
      if {[dict exists $found [$net getName]]} continue
      set reach [net_reach $net]
      if {$reach > $floor} {
        dict set found [$net getName] [list $net $name long $reach $range]
      }
    }
  }

  set channel [open $path w]
  puts $channel [join {net bus kind reach_um layers} \t]
  dict for {name entry} $found {
    lassign $entry net bus kind reach range
    dict incr counts $bus
    puts $channel [format "%s\t%s\t%s\t%.1f\t%s" $name $bus $kind $reach $range]
  }
  close $channel

  set empty {}
  dict for {bus count} $counts {
    puts [format "long_nets: %-12s %5d nets" $bus $count]
    if {!$count} {
      lappend empty $bus
    }
  }
  puts [format "long_nets: %d nets in %s" [dict size $found] $path]
  if {[llength $empty]} {
    error "long_nets: no net found for [join $empty {, }]"
  }
  return [dict size $found]
}

# Long-run nets of a flow stage and their range, where the layout tool's
# hook gives one. Returns 0 without the hook, and the stage then falls back
# on its own steering.
proc range_long_nets {stage} {
  set ::env(LONG_NETS_OUT) [file join $::env(LONG_NETS_DIR) long_nets_$stage.tsv]
  write_long_nets [ord::get_db_block] $::env(BUS_PLAN) $::env(LONG_NETS_OUT)
  if {![info exists ::env(NET_LAYERS_TCL)] || $::env(NET_LAYERS_TCL) eq ""} {
    puts "long_nets: no layer range at $stage, NET_LAYERS_TCL is empty"
    return 0
  }
  source $::env(NET_LAYERS_TCL)
  return 1
}

if {[info exists ::env(LONG_NETS_ODB)]} {
  if {![info exists ::env(LIBS)] || $::env(LIBS) eq ""} {
    error "long_nets: LIBS names no library, so buffers can't be told from gates"
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(LONG_NETS_ODB)
  write_long_nets [ord::get_db_block] $::env(BUS_PLAN) $::env(LONG_NETS_OUT)
}
