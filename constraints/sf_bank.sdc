# Filter bank partition (sf_bank), times in ps and loads in fF

# Mode: func, shift or capture from sign-off, default func. The flow sets
# impl, which is func with scan_en left free, so that repair also sees the
# shift paths for hold.
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift capture impl}} {
  error "sf_bank.sdc: unknown mode $sdc_mode"
}

# Clock
set clock_period 833.33
if {$sdc_mode eq "shift"} {
  set clock_period 10000.0
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro's Liberty is typical only, so its arcs get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test modes
# scan_en selects the scan input of every flop and opens every clock gate.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode ne "impl"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Spine budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookup bus from the foot's issue register
set_input_delay {*}$outside -max 450 [get_ports lk_*]
set_input_delay {*}$outside -min 0 [get_ports lk_*]

# Return bus and init_done to the foot
set_output_delay {*}$outside -max 450 [get_ports {rt_* init_done}]
set_output_delay {*}$outside -min 0 [get_ports {rt_* init_done}]

# Reset from the last stage of the top's reset pipeline, which sits beside the pins
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains and enable, joined along the spine like the lookup bus
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Design rules
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
