# Last flop of each scan chain against its scan_out pin, on a placed top
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SCAN_END_LIMIT)

proc centre {dbu box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set out [open $::env(REPORT_OUT) w]
set failures 0
set chains 0
for {set chain 0} {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
  incr chains
  set pin [centre $dbu [$port getBBox]]

  # Back from the pin through buffers and inverters to the register
  set net [$port getNet]
  set driver NULL
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set output $iterm
      }
    }
    if {$driver eq "NULL"} break
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} break
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }

  set problem ""
  if {$driver eq "NULL"} {
    set problem "no driver"
  } elseif {[[$driver getMaster] isBlock]} {
    set problem "driven by [$driver getName]/[[$output getMTerm] getName], not by a top flop"
  } elseif {![[$driver getMaster] isSequential]} {
    set problem "driven by logic ([$driver getName])"
  } elseif {[$driver findITerm SI] eq "NULL"} {
    set problem "ends on [$driver getName], which is no scan flop"
  } elseif {[string match *_sync.stage* [$driver getName]]} {
    set problem "ends on the synchronizer flop [$driver getName]"
  }
  if {$problem ne ""} {
    incr failures
    puts $out "FAIL scan_out\[$chain\] $problem"
    continue
  }

  lassign [centre $dbu [$driver getBBox]] x y
  set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
  set word [expr {$distance <= $limit ? "PASS" : "FAIL"}]
  if {$word eq "FAIL"} {
    incr failures
  }
  puts $out [format "%s scan_out\[%d\] at (%.2f, %.2f) from %s at (%.2f, %.2f), %.2f um" \
    $word $chain {*}$pin [$driver getName] $x $y $distance]
}
if {$chains == 0} {
  incr failures
  puts $out "FAIL no scan_out port"
}
puts $out "failures $failures"
close $out
if {$failures} {
  error "scan_ends: $failures of $chains chains fail, see $::env(REPORT_OUT)"
}
