# dss_site: the site partition, placed four times in dss_top.
# Limits from the requirements (partition hand-off sheet); everything that
# follows the implementation (files, modes' SDC, port budgets of the
# partition, crossings, macros) is in the project's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 48000                  # ceiling: twice the site's estimate of 24,000 cells at P = 128

[limits]
ir_drop_pct = 2                # static IR drop: 2% of the 3% per rail; the top takes 1% to the site pins

[timing]
max_delay_ns = 8.0             # longest bound on an asynchronous input: one core period

[routing]
top_layer = "Metal5"           # partitions route signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # partition grid on Metal5 and TopMetal1

# Core clock: 125 MHz in the functional mode, 25 MHz in scan shift.
# Uncertainty [hold, setup]: hold 50 ps, setup 3% of the period.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Capture port to bank write-in: at most 10 core cycles.
[[goal]]
figure = "bench_max_capture_latency_cycles"
max = 10
