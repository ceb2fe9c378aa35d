# MODE
# Sign-off names the mode (func or shift). The flow reads this file with no mode:
# functional clocks, and scan_en and test_mode left free so that shift paths get hold repair.
if { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCKS
if { $mode eq "shift" } {
  set core_period 40.0
  set fabric_period 40.0
} else {
  set core_period 8.0
  set fabric_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $fabric_period [get_ports hclk]

# Setup uncertainty is 3% of each period, hold 50 ps
foreach {clock period} [list clk_core $core_period hclk $fabric_period] {
  set_clock_uncertainty -setup [expr { 0.03 * $period }] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# CASE ANALYSIS
# Scan shift holds the enable and the test mode high, the functional mode low
if { $mode eq "func" } {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if { $mode eq "shift" } {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The kit's step-table views give the read data pins a max_capacitance of 6.4e-14 in a
# library whose unit is the pF, which no wire meets; read as farads it is 64 fF, the
# limit that these pins are held to here
set_max_capacitance 0.064 [get_pins {u_seq_engine.u_table*.u_macro/A_DOUT*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival hclk]

# Capture and source ports, abutted north
set_input_delay {*}$core_outside -max 3.0 [get_ports {cap*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cap*}]
set_output_delay {*}$core_outside -max 3.2 [get_ports {src*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {src*}]

# Trigger and record done, south
set_input_delay {*}$core_outside -max 4.0 [get_ports trig_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports trig_in]
set_output_delay {*}$core_outside -max 4.0 [get_ports {rec_done*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_done*}]

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Scan chains: 0 to 15 through the sites and 16, 17 of the top on clk_core, 18, 19 on hclk.
# Sign-off's modes give them 8.0 ns of the 40 ns shift period. The flow times at the
# functional periods, so it gives them the same share of each period, and the same hold
# bound, so that hold repair sees the shift paths.
if { $mode eq "flow" } {
  set core_scan_budget [expr { 8.0 / 40.0 * $core_period }]
  set fabric_scan_budget [expr { 8.0 / 40.0 * $fabric_period }]
} else {
  set core_scan_budget 8.0
  set fabric_scan_budget 8.0
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set fabric_scan_in [get_ports {scan_in[18] scan_in[19]}]
set fabric_scan_out [get_ports {scan_out[18] scan_out[19]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0.0 $fabric_scan_out

# ASYNCHRONOUS RESET
# rst_n asserts asynchronously in every domain; its release is bounded to one core
# period so that every synchroniser sees it within one of its cycles
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Release is retimed by the synchronisers, so no hold check applies at their inputs
set_false_path -hold -from [get_ports rst_n]
# Reset to the sites' pins: in scan shift test_mode passes rst_n straight to every register of a
# site, whose own reset network takes up to 5.6 ns from its pin (flat timing of top-11), so the
# top keeps its part within 1.8 ns of the 8.0 ns bound: 8.0 - 5.6 less 0.6 ns of margin.
set_max_delay 1.8 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_site0/rst_n u_site1/rst_n u_site2/rst_n u_site3/rst_n}]

# CLOCK CROSSINGS
# The two clocks are asynchronous: hold does not apply across them, and every crossing
# is bounded to one core period so that each bit of a Gray pointer, a toggle or a level
# settles within one cycle of its synchroniser, and FIFO or held data is stable before
# the synchronised pointer or toggle lets it be read.
set core_synchronisers [get_cells {u_cmd_fifo.u_write_ptr_sync.first_q* u_rbf_fifo.u_read_ptr_sync.first_q*}]
set fabric_synchronisers [get_cells {u_cmd_fifo.u_read_ptr_sync.first_q* u_rbf_fifo.u_write_ptr_sync.first_q*
  u_rbf_resp.u_toggle_sync.first_q* u_top_ctrl.u_core_ready_sync.first_q*}]

# Command bridge write pointer and readback bridge read pointer, hclk to clk_core
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cmd_fifo.write_gray_q* u_rbf_fifo.read_gray_q*}] -to $core_synchronisers
# Asynchronous clocks: no hold check on the Gray pointers into clk_core
set_false_path -hold -from [get_cells {u_cmd_fifo.write_gray_q* u_rbf_fifo.read_gray_q*}] -to $core_synchronisers

# Command bridge entries, read by clk_core once the write pointer has passed its synchroniser
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cmd_fifo.entry_q*] -to [get_clocks clk_core]
# Asynchronous clocks: no hold check on the command entries
set_false_path -hold -from [get_cells u_cmd_fifo.entry_q*] -to [get_clocks clk_core]

# Command bridge read pointer, readback bridge write pointer, response toggle and the
# core side's live level, clk_core to hclk
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cmd_fifo.read_gray_q* u_rbf_fifo.write_gray_q*
  u_rbf_resp.toggle_q* u_top_ctrl.quiet_q*}] -to $fabric_synchronisers
# Asynchronous clocks: no hold check on pointers, toggle and level into hclk
set_false_path -hold -from [get_cells {u_cmd_fifo.read_gray_q* u_rbf_fifo.write_gray_q*
  u_rbf_resp.toggle_q* u_top_ctrl.quiet_q*}] -to $fabric_synchronisers

# Readback entries and the held response word, read by hclk once the pointer or the
# toggle has passed its synchroniser
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_rbf_fifo.entry_q* u_rbf_resp.held_q*}] -to [get_clocks hclk]
# Asynchronous clocks: no hold check on the readback data
set_false_path -hold -from [get_cells {u_rbf_fifo.entry_q* u_rbf_resp.held_q*}] -to [get_clocks hclk]
