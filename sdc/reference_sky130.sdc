# CLOCKS
# The old part's rates: core 100 MHz, fabric 50 MHz, asynchronous to each other
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]

# Setup uncertainty is 3% of each period, hold 50 ps
foreach {clock period} {clk_core 10.0 hclk 20.0} {
  set_clock_uncertainty -setup [expr { 0.03 * $period }] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# CASE ANALYSIS
# Functional mode only
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The neighbours' budgets in ns are those of the IHP top
set_input_delay -clock clk_core -max 3.0 [get_ports {cap*}]
set_input_delay -clock clk_core -min 0.0 [get_ports {cap*}]
set_output_delay -clock clk_core -max 3.2 [get_ports {src*}]
set_output_delay -clock clk_core -min 0.0 [get_ports {src*}]

set_input_delay -clock clk_core -max 4.0 [get_ports trig_in]
set_input_delay -clock clk_core -min 0.0 [get_ports trig_in]
set_output_delay -clock clk_core -max 4.0 [get_ports {rec_done*}]
set_output_delay -clock clk_core -min 0.0 [get_ports {rec_done*}]

set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay -clock hclk -max 9.0 $ahb_inputs
set_input_delay -clock hclk -min 0.0 $ahb_inputs
set_output_delay -clock hclk -max 9.0 $ahb_outputs
set_output_delay -clock hclk -min 0.0 $ahb_outputs

# ASYNCHRONOUS RESET
# Release is bounded to one core period and retimed by the synchronisers
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# Each crossing is bounded to one core period, as in the IHP constraints, with no hold check
set core_synchronisers [get_cells {u_cmd_fifo.u_write_ptr_sync.first_q* u_rbf_fifo.u_read_ptr_sync.first_q*}]
set fabric_synchronisers [get_cells {u_cmd_fifo.u_read_ptr_sync.first_q* u_rbf_fifo.u_write_ptr_sync.first_q*
  u_rbf_resp.u_toggle_sync.first_q* u_top_ctrl.u_core_ready_sync.first_q*}]

set into_core [get_cells {u_cmd_fifo.write_gray_q* u_rbf_fifo.read_gray_q*}]
set_max_delay 10.0 -ignore_clock_latency -from $into_core -to $core_synchronisers
set_false_path -hold -from $into_core -to $core_synchronisers

set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_cmd_fifo.entry_q*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_cmd_fifo.entry_q*] -to [get_clocks clk_core]

set into_fabric [get_cells {u_cmd_fifo.read_gray_q* u_rbf_fifo.write_gray_q* u_rbf_resp.toggle_q* u_top_ctrl.quiet_q*}]
set_max_delay 10.0 -ignore_clock_latency -from $into_fabric -to $fabric_synchronisers
set_false_path -hold -from $into_fabric -to $fabric_synchronisers

set fabric_data [get_cells {u_rbf_fifo.entry_q* u_rbf_resp.held_q*}]
set_max_delay 10.0 -ignore_clock_latency -from $fabric_data -to [get_clocks hclk]
set_false_path -hold -from $fabric_data -to [get_clocks hclk]
