# Top pins: request and result at the spine foot, snoop and acknowledge beside the north channel,
# configuration, reset and scan beside the foot band, the clock at the southwest corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Column and pair edges from the placed banks
set spine_west 0.0
set spine_east $die_width
set bank_south $die_height
set bank_north 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sf_bank"} continue
  set box [$inst getBBox]
  set x_min [expr {double([$box xMin]) / $dbu}]
  set x_max [expr {double([$box xMax]) / $dbu}]
  if {$x_min == 0.0} {
    set spine_west [expr {max($spine_west, $x_max)}]
  } else {
    set spine_east [expr {min($spine_east, $x_min)}]
  }
  set bank_south [expr {min($bank_south, double([$box yMin]) / $dbu)}]
  set bank_north [expr {max($bank_north, double([$box yMax]) / $dbu)}]
}
if {$spine_west == 0.0 || $spine_east == $die_width} {
  error "pins: no bank columns found"
}

proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc constrain {names side low high} {
  if {![llength $names]} {
    error "pins: no ports for $side $low-$high"
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side $low $high]
  puts [format "pins: %3d ports on the %s edge from %.2f to %.2f um" [llength $names] $side $low $high]
}

# Pins keep this far from corners and from the bank edges beside them.
set clearance 1.0

# The clock comes in at the lowest place on the west edge, with the trunk's
# start at the southwest corner.
constrain [ports_matching $block {^clk$}] left 0.3 $clearance

# The request and result pins keep the places of release 1.2 on the south
# edge, which did not move with the foot band, so that the home node's cache
# pipeline meets them where it did.
set south_table [file join [file dirname [info script]] south_pins.tsv]
set south_places [dict create]
set channel [open $south_table]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name layer x y width height
  dict set south_places $name [list $layer $x $y $width $height]
}
close $channel
foreach name [ports_matching $block {^(req|rsp)_}] {
  if {![dict exists $south_places $name]} {
    error "pins: $name has no place in $south_table"
  }
  lassign [dict get $south_places $name] layer x y width height
  if {$x < $spine_west || $x > $spine_east || $y > 1.0} {
    error "pins: $name at ($x, $y) lies off the spine's foot ($spine_west to $spine_east on the south edge)"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict unset south_places $name
}
if {[dict size $south_places]} {
  error "pins: $south_table places ports that the top does not have: [join [dict keys $south_places] {, }]"
}
puts "pins: [llength [ports_matching $block {^(req|rsp)_}]] request and result ports at their places in $south_table"

constrain [ports_matching $block {^(snp|ack)_}] right [expr {$bank_north + $clearance}] [expr {$die_height - $clearance}]

set west_low [expr {2 * $clearance}]
set west_high [expr {$bank_south - $clearance}]
constrain [ports_matching $block {^(axi_|rst_|scan_en|scan_mode|scan_in)}] left $west_low $west_high

# Each scan output goes level with its chain's last flop, which the scan
# stitching chose among the AXI output registers against the west edge. Pins
# that would fall closer than four M4 tracks are moved apart.
set levels {}
foreach name [ports_matching $block {^scan_out}] {
  set driver NULL
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "pins: $name has no driver"
  }
  set box [$driver getBBox]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $west_low), $west_high)}]
  lappend levels [list $y $name [$driver getName]]
}
set previous -1.0
foreach level [lsort -real -index 0 $levels] {
  lassign $level y name driver
  set y [expr {max($y, $previous + 0.192)}]
  place_pin -pin_name $name -layer M4 -location [list 0.0 $y] -force_to_die_boundary
  puts [format "pins: %s at y %.3f, beside %s" $name $y $driver]
  set previous $y
}

# Every port must have a side.
set placed [concat [ports_matching $block {^clk$}] [ports_matching $block {^(req|rsp|snp|ack|axi|rst|scan)_}]]
set all [ports_matching $block {.}]
if {[llength $placed] != [llength $all]} {
  set missing {}
  foreach name $all {
    if {$name ni $placed} {
      lappend missing $name
    }
  }
  error "pins: no side for [join $missing {, }]"
}
