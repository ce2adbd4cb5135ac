# Floorplan and pin rules of one level, checked on its placed or floorplanned DEF
#
# openroad -exit -no_splash scripts/check_floorplan.tcl with these variables in the environment:
#   FP_LEVEL      sf_bank or cunene_sf
#   FP_DEF        the DEF to check
#   FP_LEFS       technology LEF first, then cell and macro LEFs, separated by spaces
#   FP_MAX_LAYER  the flow's top routing layer (MAX_ROUTING_LAYER)
#   FP_STAGE      floorplan or placed; utilization is judged at the floorplan only
#   FP_REPORT     where the findings go

set level $::env(FP_LEVEL)
set stage [expr {[info exists ::env(FP_STAGE)] ? $::env(FP_STAGE) : "placed"}]
set report_file $::env(FP_REPORT)
set failures 0
set report [open $report_file w]

proc finding {ok text} {
  global failures report
  set word [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts $report "$word $text"
  puts "$word $text"
}

foreach lef $::env(FP_LEFS) {
  read_lef $lef
}
read_def $::env(FP_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
puts $report "die [format %.2f [expr {$die_x1 - $die_x0}]] x [format %.2f [expr {$die_y1 - $die_y0}]] um"

# Pins by edge and layer
proc pin_place {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set places {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      set edge inside
      if {abs($x0 - $die_x0) < 0.01} {
        set edge west
      } elseif {abs($x1 - $die_x1) < 0.01} {
        set edge east
      } elseif {abs($y0 - $die_y0) < 0.01} {
        set edge south
      } elseif {abs($y1 - $die_y1) < 0.01} {
        set edge north
      }
      lappend places [list $edge $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  return $places
}

proc signal_bterms {} {
  global block
  set terms {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend terms $bterm
  }
  return $terms
}

# Routing layer limit from the flow's settings
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set max_layer $::env(FP_MAX_LAYER)
set expected_max [expr {$level eq "sf_bank" ? "M6" : "M7"}]
finding [expr {$max_layer eq $expected_max}] "top routing layer $max_layer, planned $expected_max"
set max_index [lsearch $layer_order $max_layer]

# Macros by master, ordered west to east
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $found]
}

if {$level eq "sf_bank"} {
  set band_um 26.0

  # Macro row along the north edge
  set macros [macros_of fakeram_256x128]
  finding [expr {[llength $macros] == 8}] "[llength $macros] fakeram_256x128 macros, planned 8"
  set position 0
  set previous_x1 {}
  foreach macro $macros {
    set box [$macro getBBox]
    set orient [$macro getOrient]
    set expected [expr {$position % 2 == 0 ? "MY" : "R0"}]
    finding [expr {$orient eq $expected}] "[$macro getName] orientation $orient, planned $expected"
    set top_gap [expr {$die_y1 - [um [$box yMax]]}]
    finding [expr {$top_gap < 0.5}] "[$macro getName] [format %.2f $top_gap] um below the north edge"
    if {$previous_x1 ne {}} {
      set gap [expr {[um [$box xMin]] - $previous_x1}]
      if {$position % 2 == 1} {
        finding [expr {$gap >= 14.0 && $gap <= 30.0}] "pair channel west of [$macro getName] [format %.2f $gap] um, planned about 20"
      } else {
        finding [expr {$gap < 0.01 || $gap >= 14.0}] "gap between pairs west of [$macro getName] [format %.2f $gap] um, 0 or at least 14"
      }
    }
    set previous_x1 [um [$box xMax]]
    incr position
  }
  if {[llength $macros]} {
    set west_gap [expr {[um [[[lindex $macros 0] getBBox] xMin]] - $die_x0}]
    set east_gap [expr {$die_x1 - [um [[[lindex $macros end] getBBox] xMax]]}]
    finding [expr {$west_gap < 0.5 && $east_gap < 0.5}] "outer macros flush with the edges, west gap [format %.2f $west_gap] um, east gap [format %.2f $east_gap] um"
  }

  # Pins at the band's spine end
  foreach bterm [signal_bterms] {
    foreach place [pin_place $bterm] {
      lassign $place edge layer x y
      set ok [expr {$edge eq "east" && $layer in {M4 M6} && $y <= $die_y0 + $band_um}]
      if {!$ok} {
        finding 0 "pin [$bterm getName] on $edge edge, $layer, at y [format %.2f $y] um"
      }
    }
  }
  finding 1 "pins checked: [llength [signal_bterms]]"

  # Starting utilization
  if {$stage eq "floorplan"} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core_area [expr {([um [$core xMax]] - [um [$core xMin]]) * ([um [$core yMax]] - [um [$core yMin]])}]
    set util [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    finding [expr {abs($util - 62.0) <= 2.0}] "standard-cell utilization [format %.1f $util]% of the free core, planned 62%"
  }
} else {
  # Bank pairs, west R0 and east MY, abutting from the foot band up
  set banks [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]
  }}} [macros_of sf_bank]]
  finding [expr {[llength $banks] == 8}] "[llength $banks] sf_bank instances, planned 8"
  set pair_top {}
  foreach bank $banks {
    regexp {(\d+)$} [$bank getName] -> number
    set box [$bank getBBox]
    set expected [expr {$number % 2 == 0 ? "R0" : "MY"}]
    finding [expr {[$bank getOrient] eq $expected}] "[$bank getName] orientation [$bank getOrient], planned $expected"
    set pair [expr {$number / 2}]
    dict set bottoms $number [um [$box yMin]]
    dict set tops $number [um [$box yMax]]
    dict set lefts $number [um [$box xMin]]
    dict set rights $number [um [$box xMax]]
  }
  if {[llength $banks] == 8} {
    for {set pair 0} {$pair < 4} {incr pair} {
      set west [expr {2 * $pair}]
      set east [expr {$west + 1}]
      finding [expr {abs([dict get $bottoms $west] - [dict get $bottoms $east]) < 0.01}] "pair $pair banks side by side"
      finding [expr {[dict get $rights $west] < [dict get $lefts $east]}] "pair $pair west bank west of its partner"
      if {$pair > 0} {
        set gap [expr {[dict get $bottoms $west] - [dict get $tops [expr {$west - 2}]]}]
        finding [expr {abs($gap) < 0.01}] "pair $pair abuts pair [expr {$pair - 1}] (gap [format %.2f $gap] um)"
      }
    }
    set foot_top [dict get $bottoms 0]
    set north_channel [expr {[um [$core yMax]] - [dict get $tops 6]}]
    set spine_x0 [dict get $rights 0]
    set spine_x1 [dict get $lefts 1]
    puts $report "foot band [format %.2f [expr {$foot_top - $die_y0}]] um, spine [format %.2f [expr {$spine_x1 - $spine_x0}]] um"
    finding [expr {$north_channel <= 12.0}] "north channel [format %.2f $north_channel] um, at most 12"

    # Head macros at the spine's north end
    foreach macro [macros_of fakeregfile_64x64] {
      set box [$macro getBBox]
      set inside [expr {[um [$box xMin]] >= $spine_x0 && [um [$box xMax]] <= $spine_x1 && [um [$box yMin]] >= [dict get $bottoms 6]}]
      finding $inside "[$macro getName] in the spine beside pair 3"
    }

    # Bank reset stages. The last stage of each bank stands within 60 um of
    # that bank's rst_n pin (*Port budgets*, section Inside the bank), and the
    # shared stage on the spine's centre line where its wire from the reset
    # registers' region is as long as its wire to the farthest bank pin.
    set stage_limit 60.0
    set bank_stages [dict create]
    set shared_stage ""
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[regexp {^u_clock_reset\.bank_rst_n\\?\[(\d+)\\?\]} $name -> number]} {
        dict set bank_stages $number $inst
      } elseif {[string match u_clock_reset.bank_reset_stage* $name]} {
        set shared_stage $inst
      }
    }
    finding [expr {[dict size $bank_stages] == 8}] "[dict size $bank_stages] bank reset stages, planned 8"
    set north_pin {}
    foreach bank $banks {
      regexp {(\d+)$} [$bank getName] -> number
      set iterm [$bank findITerm rst_n]
      if {$iterm eq "NULL"} {
        finding 0 "[$bank getName] has no rst_n pin"
        continue
      }
      set box [$iterm getBBox]
      set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$north_pin eq {} || $pin_y > [lindex $north_pin 1]} {
        set north_pin [list $pin_x $pin_y]
      }
      if {![dict exists $bank_stages $number]} {
        finding 0 "no reset stage for [$bank getName]"
        continue
      }
      set stage [dict get $bank_stages $number]
      set box [$stage getBBox]
      set stage_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set stage_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set distance [expr {abs($stage_x - $pin_x) + abs($stage_y - $pin_y)}]
      finding [expr {$distance <= $stage_limit}] [format "reset stage of %s %.1f um from its rst_n pin, at most %.0f" [$bank getName] $distance $stage_limit]
    }
    set resets_region [$block findRegion resets]
    if {$shared_stage eq ""} {
      finding 0 "no shared bank reset stage"
    } elseif {$resets_region eq "NULL" || $north_pin eq {}} {
      finding 0 "no resets region or no bank rst_n pin to plan the shared reset stage from"
    } else {
      set box [lindex [$resets_region getBoundaries] 0]
      set source_x [um [$box xMax]]
      set source_y [um [$box yMax]]
      set centre_x [expr {($spine_x0 + $spine_x1) / 2}]
      lassign $north_pin north_x north_y
      set planned_y [expr {($north_y + $source_y + abs($north_x - $centre_x) - ($centre_x - $source_x)) / 2}]
      set box [$shared_stage getBBox]
      set stage_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set stage_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set offset [expr {abs($stage_x - $centre_x) + abs($stage_y - $planned_y)}]
      finding [expr {$offset <= 1.0}] [format "shared reset stage at (%.2f, %.2f), %.2f um from its planned point (%.2f, %.2f), at most 1" \
        $stage_x $stage_y $offset $centre_x $planned_y]
    }

    # Pins by interface
    foreach bterm [signal_bterms] {
      set name [$bterm getName]
      foreach place [pin_place $bterm] {
        lassign $place edge layer x y
        set layer_ok [expr {[lsearch $layer_order $layer] <= $max_index}]
        if {[string match {req_*} $name] || [string match {rsp_*} $name]} {
          set ok [expr {$edge eq "south"}]
        } elseif {[string match {snp_*} $name] || [string match {ack_*} $name]} {
          set ok [expr {$edge eq "east" && $layer in {M4 M6} && $y >= [dict get $tops 6] - 1.0}]
        } elseif {$name eq "clk"} {
          set ok [expr {($edge eq "west" && $y <= $foot_top) || ($edge eq "south" && $x <= $spine_x0)}]
        } else {
          set ok [expr {$edge eq "west" && $y <= $foot_top}]
        }
        if {!($ok && $layer_ok)} {
          finding 0 "pin $name on $edge edge, $layer, at ([format %.2f $x], [format %.2f $y]) um"
        }
      }
    }
    finding 1 "pins checked: [llength [signal_bterms]]"
  }
}

puts $report "failures $failures"
close $report
if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: clean"
