# Synthesis of one level with gatesyn, driven by the variables that tools/flow.mk exports
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Libraries at the slow corner, macros last because the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Flops with Q only (DFFHQx4, DFFLQx4) have no scan twin, and scan flops come in
# only at the floorplan, where each plain flop is swapped for SDFH.
set_dont_use [concat $::env(SYNTH_DONT_USE) {DFFHQx4* DFFLQx4* SDF* ICG*}]

# Registers stay as written and in their own polarity, so that equivalence and
# the swap to scan flops see every register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design; hardened partitions stay instances, timed by their own Liberty
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The RTL instantiates its clock gates and the reset bypass gates, and none may
# be merged, removed or restructured.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}
set bypass [get_cells -hierarchical -filter "ref_name =~ AND2x2_ASAP7_75t_*"]
puts "reset bypass gates: [llength $bypass]"
if {[llength $bypass]} {
  set_dont_touch $bypass
}

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
