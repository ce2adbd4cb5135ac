# Scan flops for every flop but the synchronizers', after the floorplan
#
# DFFHQN and SDFH both have QN alone and store the complement, so the swap
# keeps the function (QN = !D with scan_en low). The new SI pins are left open
# for the stitching after global placement. Flops whose names match a pattern
# in SCAN_PLAIN_FLOPS stay plain: a synchronizer must not take a scan mux
# into its first stage.
set block [ord::get_db_block]
set db [ord::get_db]

set plain_patterns {}
if {[info exists ::env(SCAN_PLAIN_FLOPS)]} {
  set plain_patterns $::env(SCAN_PLAIN_FLOPS)
}

# Enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Plain flop masters and their scan twins, edge and drive alike
proc scan_twin {name} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    return SDFH${drive}_$suffix
  }
  if {[regexp {^DFFLQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    return SDFL${drive}_$suffix
  }
  return ""
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^(DFF|ASYNC_DFF)} $master_name]} continue
  set name [$inst getName]

  set plain 0
  foreach pattern $plain_patterns {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    lappend kept $name
    continue
  }

  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    error "scan_swap: $name is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: no master $twin_name in the libraries"
  }

  # Rebuild the instance under its own name with the scan master.
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    set iterm [$new findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: $twin_name has no pin $pin"
    }
    $iterm connect $net
  }
  [$new findITerm SE] connect $enable_net
  incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops, [llength $kept] kept plain"
foreach name $kept {
  puts "scan_swap: plain $name"
}
if {$swapped == 0} {
  error "scan_swap: no flop was swapped"
}
