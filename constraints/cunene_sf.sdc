# Cunene-SF top level (cunene_sf), times in ps and loads in fF

# Mode: func, shift or capture from sign-off, default func. The flow sets
# impl, which is func with scan_en left free, so that repair also sees the
# shift paths for hold.
if {![info exists sdc_mode]} {
  set sdc_mode func
  if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
  } elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  } elseif {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
  }
}
if {$sdc_mode ni {func shift capture impl}} {
  error "cunene_sf.sdc: unknown mode $sdc_mode"
}

# Main clock
set clock_period 833.33
if {$sdc_mode eq "shift"} {
  set clock_period 10000.0
}
create_clock -name clk -period $clock_period [get_ports clk]

# AXI clock, on the output of the clk_axi gate in the clock and reset unit.
# The gate passes every other clk edge, and in shift scan_en holds it open.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *clock_reset*]
if {[llength $axi_gate] != 1} {
  error "cunene_sf.sdc: expected one clock gate in the clock and reset unit, found [llength $axi_gate]"
}
set axi_divide 2
if {$sdc_mode eq "shift"} {
  set axi_divide 1
}
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by $axi_divide \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 25 [get_clocks {clk clk_axi}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_axi}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files' Liberty is typical only, so their arcs get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Test modes
# scan_mode replaces the synchronized resets by their pins, and scan_en selects
# the scan input of every flop and opens every clock gate.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode eq "capture"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_mode]
  if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# The tester holds both resets high in shift and capture, so the bypass of the
# synchronizers carries no edge in test and is not timed at speed.
if {$sdc_mode in {shift capture}} {
  set_case_analysis 1 [get_ports {rst_n rst_axi_n}]
}

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival clk_axi]

# Cache pipeline: request and result channels. axi_phase comes from the cache
# pipeline's clock logic in the home node, so it has the same budget.
set_input_delay {*}$main_outside -max 300 [get_ports {req_valid req_addr* req_opcode* req_core* req_txn* axi_phase}]
set_input_delay {*}$main_outside -min 0 [get_ports {req_valid req_addr* req_opcode* req_core* req_txn* axi_phase}]
set_output_delay {*}$main_outside -max 300 [get_ports {req_ready rsp_*}]
set_output_delay {*}$main_outside -min 0 [get_ports {req_ready rsp_*}]

# Mesh stop: snoop and acknowledge channels
set_input_delay {*}$main_outside -max 420 [get_ports {snp_credit ack_*}]
set_input_delay {*}$main_outside -min 0 [get_ports {snp_credit ack_*}]
set_output_delay {*}$main_outside -max 420 [get_ports {snp_valid snp_addr* snp_targets* snp_count* snp_id* snp_opcode* snp_node*}]
set_output_delay {*}$main_outside -min 0 [get_ports {snp_valid snp_addr* snp_targets* snp_count* snp_id* snp_opcode* snp_node*}]

# AXI4-Lite, against the 600 MHz clock
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_outside -max 750 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 750 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan, from the tester on the west edge
set_input_delay {*}$main_outside -max 300 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$main_outside -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$main_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$main_outside -min 0 [get_ports scan_out*]

# In impl scan_en is left free, so that the repair sees the shift paths for
# hold. It changes only between shift cycles at 10 ns, which the shift mode
# times, so its paths are not timed for setup at the functional period.
if {$sdc_mode eq "impl"} {
  set_false_path -setup -from [get_ports scan_en]
}

# Resets
# Each reset pin reaches the first stage of its synchronizer and, through the
# scan bypass, the registers behind the synchronizer, which take the pin in
# scan_mode. For rst_n these are the main reset register and its clk_axi copy
# for the AXI readies. All are found from the synchronizers' flops, and the pin
# must reach nothing else, or the paths to the rest would go untimed.
proc reset_endpoints {port_name sync_flops} {
  set sync_names {}
  foreach flop $sync_flops {
    lappend sync_names [get_full_name $flop]
  }
  set first {}
  set others {}
  foreach pin [get_fanout -from [get_ports $port_name] -endpoints_only -flat -trace_arcs all] {
    if {[get_full_name [get_cells -of_objects $pin]] in $sync_names} {
      lappend first $pin
    } else {
      lappend others $pin
    }
  }
  if {[llength $first] != 1} {
    error "cunene_sf.sdc: $port_name reaches [llength $first] synchronizer flops, expected one"
  }

  # Walk the synchronizer to its last stage, then take what that stage drives.
  set stage [get_cells -of_objects [lindex $first 0]]
  while 1 {
    set outputs [get_pins -of_objects $stage -filter "direction == output"]
    set next [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all]
    set cells [get_cells -of_objects $next]
    if {[llength $next] != 1 || [get_full_name $cells] ni $sync_names} break
    set stage $cells
  }
  set other_names [lsort [lmap pin $others {get_full_name $pin}]]
  set next_names [lsort [lmap pin $next {get_full_name $pin}]]
  if {![llength $next] || $other_names ne $next_names} {
    error "cunene_sf.sdc: $port_name reaches [llength $others] endpoints besides its synchronizer, and the synchronizer [llength $next]; expected the same reset registers for both"
  }
  return [concat [list [lindex $first 0]] $next]
}

if {$sdc_mode in {func impl}} {
  set sync_flops {}
  foreach register [all_registers -cells] {
    if {[string match *_sync* [get_full_name $register]]} {
      lappend sync_flops $register
    }
  }
  set reset_ports [get_ports {rst_n rst_axi_n}]
  set reset_ends [concat [reset_endpoints rst_n $sync_flops] [reset_endpoints rst_axi_n $sync_flops]]

  # The pins are asynchronous, so these paths have no clock at either end. The
  # bound keeps each pin's wire to its synchronizer and reset register short.
  set_max_delay -ignore_clock_latency 400 -from $reset_ports -to $reset_ends

  # Hold means nothing for an asynchronous pin.
  set_false_path -hold -from $reset_ports -to $reset_ends
}

# Design rules
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
