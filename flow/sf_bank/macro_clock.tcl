# Early clock branch of the macros, hung on the register tree after it is built
#
# The macros' clock pins lie at their top edge, 84 um above the band, each with
# its clock gate beside it, so each pair gets a buffer at the foot of its
# channel and one beside its gates. A root buffer in the band feeds the pairs,
# and it is tapped from the tree net that brings the macro pins, behind their
# gates, closest to MACRO_CLOCK_LEAD ps ahead of the registers' mean arrival at
# the slow corner. The repair must not resize or remove the branch,
# so it is marked dont_touch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(MACRO_CLOCK_LEAD)
lassign $::env(MACRO_CLOCK_BUFFERS) root_master foot_master top_master
set scene slow
set hold_scene fast
set tolerance 10.0

if {![info exists ::macro_clock_pins] || ![llength $::macro_clock_pins]} {
  error "macro_clock: no detached macro clock pins"
}

# Midway between early and late arrival of the rising clock edge at a pin, in ps
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "macro_clock: no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc register_arrivals {scene} {
  set times {}
  foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend times [rise_arrival $pin $scene]
  }
  return $times
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_at $inst $x $y
  # Verilog keeps nets and instances in one name space, so the net is named apart.
  set net [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Macro pins by place, in clusters that face each other across a channel. The
# two pins of a pair lie 20 um apart and the pairs 33 um, hence the 25 um span.
set cluster_span 25.0
set pins {}
set macro_bottom [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name macro_pin
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm $macro_pin]
  set macro [$block findInst [file dirname $macro_pin]]
  set macro_bottom [expr {min($macro_bottom, double([[$macro getBBox] yMin]) / $dbu)}]
}
set clusters {}
set cluster {}
foreach pin [lsort -real -index 0 $pins] {
  if {[llength $cluster] && [lindex $pin 0] - [lindex $cluster 0 0] > $cluster_span} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $pin
}
lappend clusters $cluster

# Root in the band, a buffer at the foot of each channel and, where a third
# master is given, one beside the gates
set root [new_buffer $root_master clkbuf_macro_root 0 0]
set root_net [[$root findITerm Y] getNet]
set branch [list $root]
set foot_insts {}
set top_insts {}
set feet {}
set index 0
foreach cluster $clusters {
  set x [mean [lmap pin $cluster {lindex $pin 0}]]
  set y [mean [lmap pin $cluster {lindex $pin 1}]]
  set foot [new_buffer $foot_master clkbuf_macro_foot_$index $x [expr {$macro_bottom - 1.0}]]
  [$foot findITerm A] connect $root_net
  set last $foot
  lappend branch $foot
  lappend foot_insts $foot
  if {$top_master ne ""} {
    set top [new_buffer $top_master clkbuf_macro_top_$index $x [expr {$y - 1.5}]]
    [$top findITerm A] connect [[$foot findITerm Y] getNet]
    set last $top
    lappend branch $top
    lappend top_insts $top
  }
  foreach pin $cluster {
    [lindex $pin 2] connect [[$last findITerm Y] getNet]
  }
  lappend feet $x
  incr index
}
place_at $root [mean $feet] [expr {$macro_bottom - 1.0}]
detailed_placement
estimate_parasitics -placement

# Taps: outputs of the tree's buffers, from the root down, with their arrival
proc tree_taps {net taps scene} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match clkbuf_macro_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set pin [get_pins [$inst getName]/Y]
    lappend taps [list [[$output getNet] getName] [rise_arrival $pin $scene] $inst]
    set taps [tree_taps [$output getNet] $taps $scene]
  }
  return $taps
}

set clock_net [$block findNet [lindex $::macro_clock_pins 0 2]]
set taps [tree_taps $clock_net {} $scene]
if {![llength $taps]} {
  error "macro_clock: the clock tree has no buffers"
}

# Arrivals at the macros' own clock pins, behind their gates
proc macro_arrivals {pins scene} {
  lmap pin $pins {
    rise_arrival [get_pins [lindex $pin 3]] $scene
  }
}

# Each stage may take its cell in any loaded Vt, which moves the branch by 10
# to 15 ps a stage where the tree's levels lie 60 to 80 ps apart.
proc vt_variants {name} {
  set base [regsub {_[A-Z]+$} $name ""]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${base}_\[A-Z\]+\$" [$master getName]]} {
        lappend found [$master getName]
      }
    }
  }
  lsort -unique $found
}

proc use_masters {stages masters} {
  foreach insts $stages master $masters {
    foreach inst $insts {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

set stages [list [list $root] $foot_insts]
set masters [list $root_master $foot_master]
if {$top_master ne ""} {
  lappend stages $top_insts
  lappend masters $top_master
}
set combos {{}}
foreach master $masters {
  set longer {}
  foreach combo $combos {
    foreach variant [vt_variants $master] {
      lappend longer [concat $combo [list $variant]]
    }
  }
  set combos $longer
}

# The lead is set at the slow corner, where the read paths into B2 need it.
# Of the choices within the tolerance of it, the one that leads most at the
# fast corner is taken, because that is where the macros' input hold is
# checked. The root's own load moves the registers a little, so the choice is
# made again from the new arrivals until the tap stays.
proc tap_arrivals {clock_net scene} {
  set arrivals {}
  foreach tap [tree_taps $clock_net {} $scene] {
    dict set arrivals [lindex $tap 0] [lindex $tap 1]
  }
  return $arrivals
}

set tap [lindex $taps 0 0]
set choice $masters
[$root findITerm A] connect [$block findNet $tap]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set options {}
  foreach corner [list $scene $hold_scene] {
    dict set registers_mean $corner [mean [register_arrivals $corner]]
    dict set arrivals $corner [tap_arrivals $clock_net $corner]
    dict set offset $corner [expr {[rise_arrival [get_pins clkbuf_macro_root/A] $corner] - [dict get $arrivals $corner $tap]}]
  }
  foreach combo $combos {
    use_masters $stages $combo
    estimate_parasitics -placement
    foreach corner [list $scene $hold_scene] {
      dict set branch_delay $corner [expr {[mean [macro_arrivals $pins $corner]] - [rise_arrival [get_pins clkbuf_macro_root/A] $corner]}]
    }
    foreach candidate [dict keys [dict get $arrivals $scene]] {
      set leads {}
      foreach corner [list $scene $hold_scene] {
        lappend leads [expr {[dict get $registers_mean $corner] - [dict get $arrivals $corner $candidate] \
          - [dict get $offset $corner] - [dict get $branch_delay $corner]}]
      }
      lappend options [list $candidate $combo {*}$leads [expr {abs([lindex $leads 0] - $lead)}]]
    }
  }
  set near [lmap option $options {expr {[lindex $option 4] <= $tolerance ? $option : [continue]}}]
  if {[llength $near]} {
    set best [lindex [lsort -real -decreasing -index 3 $near] 0]
  } else {
    set best [lindex [lsort -real -index 4 $options] 0]
  }
  lassign $best next choice
  use_masters $stages $choice
  if {$next eq $tap} break
  set tap $next
  [$root findITerm A] disconnect
  [$root findITerm A] connect [$block findNet $tap]
}
estimate_parasitics -placement

foreach inst $branch {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
foreach pin $pins {
  set gate [[lindex $pin 2] getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set_dont_touch [get_cells [$gate getName]]
    set_dont_touch [get_nets [[[$gate findITerm GCLK] getNet] getName]]
  }
}

puts [format "macro_clock: root on %s, %d clusters, cells %s" $tap [llength $clusters] $choice]
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  set registers [register_arrivals $corner]
  set macros [macro_arrivals $pins $corner]
  puts [format "macro_clock: %s registers %.1f ps (%.1f to %.1f), macros %.1f ps (%.1f to %.1f), lead %.1f ps" \
    $corner [mean $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [mean $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
    [expr {[mean $registers] - [mean $macros]}]]
}
