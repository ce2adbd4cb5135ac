# Macro clock gates off the clock before the tree is built
#
# The tree builder would put the macros' gates on the register tree, balanced
# to the registers. Detached, they are left out of it and are hung on an early
# branch of the register tree after it is built (macro_clock.tcl). Each macro's
# clock pin is driven by its own clock gate, whose clock pin is on the source
# net; a macro pin straight on the source net is detached the same way.
set block [ord::get_db_block]

set source_nets {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend source_nets [[$bterm getNet] getName]
    }
  }
}

# Each entry: the pin that joins the branch, its net, and the macro clock pin
# whose arrival the branch is tuned by
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set macro_pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$net getName] in $source_nets} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $macro_pin]
      $iterm disconnect
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
      set gate_clock [$gate findITerm CLK]
      set gate_net [$gate_clock getNet]
      if {$gate_net eq "NULL" || [$gate_net getName] ni $source_nets} continue
      lappend ::macro_clock_pins [list [$gate getName] CLK [$gate_net getName] $macro_pin]
      # The floorplan marks the gate dont_touch against the placement repair;
      # the branch marks it again once it is connected.
      $gate setDoNotTouch 0
      $gate_clock disconnect
    }
  }
}
puts "macro_clock: [llength $::macro_clock_pins] macro clock pins detached from [join $source_nets {, }]"
foreach entry $::macro_clock_pins {
  puts "macro_clock:   [lindex $entry 0]/[lindex $entry 1] for [lindex $entry 3]"
}
if {![llength $::macro_clock_pins]} {
  error "macro_clock: no macro clock pin or macro clock gate on a clock source net"
}
