# Pin places of a routed level, for the bus plan's stage lengths
#
# Writes one line for every pin and port on a signal net of ODB_IN: the net,
# the instance (or "port" for a port of the level), the pin, its direction
# and its place in um. The places come from the procedures that the flow's
# list of long-run nets and the ECO's length step use (position, the mean of
# a pin's shapes, and port_position, the middle of a port's box), so that
# make bus-plan measures a stage between the same points as the length step.
source [file join [file dirname [info script]] .. flow cunene_sf long_nets.tcl]

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set channel [open $::env(PINS_OUT) w]
puts $channel [join {net instance pin direction x_um y_um} \t]
set count 0
foreach net [$block getNets] {
  if {![is_signal $net]} continue
  set name [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set direction output
    } elseif {[$iterm isInputSignal]} {
      set direction input
    } else {
      continue
    }
    lassign [position $iterm] x y
    puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $direction $x $y]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    lassign [port_position $bterm] x y
    puts $channel [format "%s\tport\t%s\t%s\t%.3f\t%.3f" $name [$bterm getName] $direction $x $y]
    incr count
  }
}
close $channel
if {!$count} {
  error "stage_pins: no pin on a signal net in $::env(ODB_IN)"
}
puts "stage_pins: $count pins of [$block getName] in $::env(PINS_OUT)"
