# MODE
# Sign-off sets SIGNOFF_MODE to func or shift; the flow builds in func.
set mode func
if { [info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "" } {
  set mode $::env(SIGNOFF_MODE)
}
if { $mode ni { func shift } } {
  error "dss_site.sdc: SIGNOFF_MODE is $mode, not func or shift"
}

# CLOCK
# Uncertainty: setup 3% of the period, hold 0.05 ns.
if { $mode eq "func" } {
  create_clock -name clk_core -period 8.0 [get_ports clk_core]
  set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
} else {
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
  set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# TEST PINS
if { $mode eq "func" } {
  # Functional mode: shift enable and the reset bypass are held off by the tester. The timing
  # views leave scan_en free, so that they carry the scan ports' arcs for the top's shift mode.
  if { ![info exists ::env(SITE_VIEW)] } {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Scan shift: chains shift, clock gates are open and rst_n reaches the registers directly.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views are written with SITE_VIEW set and leave the clock's driver out, which the view
# would count into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if { ![info exists ::env(SITE_VIEW)] } {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Counted from the mean clock arrival at the registers; the neighbours' timing is the same in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# north: capture word in, source word out
set capture_inputs [get_ports {cap_data[*] cap_valid}]
set_input_delay {*}$outside -max 3.5 $capture_inputs
set_input_delay {*}$outside -min 0.0 $capture_inputs
set source_outputs [get_ports {src_data[*] src_valid}]
set_output_delay {*}$outside -max 3.7 $source_outputs
set_output_delay {*}$outside -min 0.0 $source_outputs

# inner and outer edges, south record pins: half the period on each side
set bus_inputs [get_ports {dn_wdata[*] dn_stb[*] dn_mask[*] upx_*}]
set_input_delay {*}$outside -max 4.0 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {up_* dnx_wdata[*] dnx_stb[*] dnx_mask[*] rec_done rec_code[*]}]
set_output_delay {*}$outside -max 4.0 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# Bus command pins: 2.5 ns in and 5.5 ns out. A lock-configuration write is decoded from these
# pins in the cycle it arrives and opens the compare array at once, so they get the larger share.
# Each is a register's output at the top and at the inner site's feed-through.
set command_inputs [get_ports {dn_valid dn_write dn_bcast dn_site[*] dn_space[*] dn_addr[*]}]
set_input_delay {*}$outside -max 2.5 $command_inputs
set_input_delay {*}$outside -min 0.0 $command_inputs
set command_outputs [get_ports {dnx_valid dnx_write dnx_bcast dnx_site[*] dnx_space[*] dnx_addr[*]}]
set_output_delay {*}$outside -max 5.5 $command_outputs
set_output_delay {*}$outside -min 0.0 $command_outputs

# south ties: constant at the top, so any budget holds; 1.0 ns keeps them off the decode's paths
set tie_inputs [get_ports {site_id[*] site_outer}]
set_input_delay {*}$outside -max 1.0 $tie_inputs
set_input_delay {*}$outside -min 0.0 $tie_inputs

# scan chains: 8.0 ns of the 40 ns shift period
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous to clk_core and has no input delay: only the bound below times it.
# Bound its way to the synchroniser and, through the test bypass, to every register's reset within
# one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous input: its edge has no clock to be held against.
set_false_path -hold -from [get_ports rst_n]
