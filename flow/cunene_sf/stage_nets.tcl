# Stage list of the planned buses, for the ECO's length step and its check
#
# The ECO's length step puts a repeater on every net of this list that
# reaches a load over its limit, and make bus-plan measures its stages on the
# same nets between the same pin places (scripts/stage_pins.tcl). A stage's
# reach runs from its driver's output pin to its farthest load's input pin,
# by the procedures of the list of long-run nets. Run alone on STAGE_NETS_ODB,
# with the slow libraries in LIBS, the script writes the list of that
# database to STAGE_NETS_OUT, and with STAGE_LIMIT it stops on a net that
# reaches over that limit, which is the check after the ECO's last step.
source [file join [file dirname [info script]] long_nets.tcl]

# Nets on the way from the seed pins to a port of the block, walking through
# buffers and gates up to registers, macros and clock gates
proc port_side_nets {seeds walk} {
  set parents [dict create]
  set objects [dict create]
  set at_port {}
  set queue {}
  foreach iterm $seeds {
    set net [$iterm getNet]
    if {![dict exists $parents [$net getName]]} {
      dict set parents [$net getName] {}
      dict set objects [$net getName] $net
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} {
      lappend at_port [$net getName]
    }
    foreach iterm [$net getITerms] {
      if {$walk eq "backward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_stop $inst]} continue
      foreach next [$inst getITerms] {
        if {!($walk eq "backward" ? [$next isInputSignal] : [$next isOutputSignal])} continue
        set next_net [$next getNet]
        if {![is_signal $next_net]} continue
        set name [$next_net getName]
        if {![dict exists $parents $name]} {
          dict set parents $name [list [$net getName]]
          dict set objects $name $next_net
          lappend queue $next_net
        } elseif {[$net getName] ni [dict get $parents $name]} {
          dict lappend parents $name [$net getName]
        }
      }
    }
  }
  # Back from the nets at a port to the seeds
  set kept [dict create]
  set queue $at_port
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kept $name]} continue
    dict set kept $name 1
    lappend queue {*}[dict get $parents $name]
  }
  return [lmap name [dict keys $kept] {dict get $objects $name}]
}

# Nets of the planned buses whose stages the ECO's length step keeps within
# its limit, with each net's bus and reach: the nets into and out of the
# planned repeaters, and every net that a walk from a bus's pins meets
# through any number of buffers and gates, up to registers, macros, clock
# gates and ports, as make bus-plan traces the bus, and the wires between
# the bus's registers and the block's ports on their other side. The list of
# long-run nets stops its walk after a few gates, since it sets layer ranges;
# its group of a bus's name joins the bus here with the same walk.
proc stage_nets {block plan_path} {
  set plan [read_bus_plan $plan_path]
  set found [dict create]
  set prefixes {}
  foreach bus [dict get $plan buses] {
    lappend prefixes [list [dict get $bus prefix] [dict get $bus name]]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach entry $prefixes {
      lassign $entry prefix bus
      if {![string match $prefix* $name]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[is_signal $net] && ![dict exists $found [$net getName]]} {
          dict set found [$net getName] [list $bus [net_reach $net]]
        }
      }
      break
    }
  }
  foreach bus [dict get $plan buses] {
    set name [dict get $bus name]
    set seeds [bus_pins $block [dict get $bus pins]]
    if {![llength $seeds]} {
      error "stage_nets: $name matches no pin ([dict get $bus pins])"
    }
    # The registers among the seeds are the bus's stations. Their wires to
    # the block's ports, on their other side, belong to the bus as well.
    set walk [dict get $bus walk]
    set other_seeds {}
    foreach iterm $seeds {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential]} continue
      foreach other [$inst getITerms] {
        if {![is_signal [$other getNet]]} continue
        if {$walk eq "backward" ? [$other isOutputSignal] : [[$other getMTerm] getName] eq "D"} {
          lappend other_seeds $other
        }
      }
    }
    set other_walk [expr {$walk eq "backward" ? "forward" : "backward"}]
    foreach net [concat [bus_nets $seeds $walk 1000000 1] [port_side_nets $other_seeds $other_walk]] {
      if {![dict exists $found [$net getName]]} {
        dict set found [$net getName] [list $name [net_reach $net]]
      }
    }
  }
  # A group of the long-run list that bears a planned bus's name (the foot's
  # completion registers' fan-out) counts with that bus, as far as its list
  # walks
  set names [lmap bus [dict get $plan buses] {dict get $bus name}]
  foreach group [dict get $plan long_nets groups] {
    set name [dict get $group name]
    if {$name ni $names} continue
    set seeds [bus_pins $block [dict get $group pins]]
    if {![llength $seeds]} {
      error "stage_nets: group $name matches no pin ([dict get $group pins])"
    }
    foreach net [bus_nets $seeds [dict get $group walk] [dict get $group gates] 1] {
      if {![dict exists $found [$net getName]]} {
        dict set found [$net getName] [list $name [net_reach $net]]
      }
    }
  }
  return [lmap {name entry} $found {list $name {*}$entry}]
}

# The stage list of one database, for the length step and make bus-plan
proc write_stage_nets {block plan_path path} {
  set nets [stage_nets $block $plan_path]
  set channel [open $path w]
  puts $channel [join {net bus reach_um} \t]
  foreach entry $nets {
    puts $channel [format "%s\t%s\t%.1f" {*}$entry]
  }
  close $channel
  puts [format "stage_nets: %d nets of the planned buses in %s" [llength $nets] $path]
  return $nets
}

# Nets of the stage list that reach a load more than limit um away
proc stages_over {nets limit} {
  set over {}
  foreach entry $nets {
    lassign $entry name bus reach
    if {$reach > $limit} {
      lappend over $entry
    }
  }
  return $over
}

if {[info exists ::env(STAGE_NETS_ODB)]} {
  if {![info exists ::env(LIBS)] || $::env(LIBS) eq ""} {
    error "stage_nets: LIBS names no library, so buffers can't be told from gates"
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(STAGE_NETS_ODB)
  set nets [write_stage_nets [ord::get_db_block] $::env(BUS_PLAN) $::env(STAGE_NETS_OUT)]
  if {[info exists ::env(STAGE_LIMIT)] && $::env(STAGE_LIMIT) ne ""} {
    set over [stages_over $nets $::env(STAGE_LIMIT)]
    foreach entry $over {
      puts [format "stage_nets: %s (%s) reaches %.1f um, over %s um" {*}$entry $::env(STAGE_LIMIT)]
    }
    if {[llength $over]} {
      error "stage_nets: [llength $over] nets of the planned buses reach over $::env(STAGE_LIMIT) um"
    }
    puts "stage_nets: no net of the planned buses reaches over $::env(STAGE_LIMIT) um"
  }
}
