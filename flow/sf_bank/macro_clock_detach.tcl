# Macro clock pins off the clock before the tree is built
#
# The tree builder would put the macros on a tree of their own, balanced to
# the registers. Detached, they are left out of it and are hung on an early
# branch of the register tree after it is built (macro_clock.tcl).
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

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $source_nets} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "macro_clock: [llength $::macro_clock_pins] macro clock pins detached from [join $source_nets {, }]"
if {![llength $::macro_clock_pins]} {
  error "macro_clock: no macro clock pin on a clock source net"
}
