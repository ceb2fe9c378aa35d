# dss_top: shared top with the four dss_site partitions.
# Limits from the requirements (partition hand-off sheet); everything that
# follows the implementation is in the project's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                  # ceiling: twice the top's own estimate of 20,000 cells

[limits]
ir_drop_pct = 1                # static IR drop: 1% of the 3% per rail; each site takes 2% below its pins

[routing]
top_layer = "TopMetal1"        # the top routes signals up to TopMetal1
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip grid

[timing]
max_delay_ns = 8.0             # longest bound on a crossing or asynchronous input: one core period

# Clocks. Core 125 MHz and fabric 50 MHz (asynchronous) in the functional
# mode; both 25 MHz in scan shift. Uncertainty [hold, setup]: hold 50 ps,
# setup 3% of the period.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# I/O budgets: set_input_delay / set_output_delay [min, max] in ns, counted
# from the mean clock arrival at the registers. The neighbours' timing is the
# same in both modes.
[[timing.port]]
name = ["cap*"]                # capture words from the deserializer neighbour (north, abutted)
modes = ["func", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["src*"]                # source words to the serializer neighbour (north, abutted)
modes = ["func", "shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["trig_in*"]            # trigger in (south)
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["rec_done*"]           # record done out (south)
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["h*"]                  # AHB-Lite slave on hclk (south)
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*"]            # scan chain inputs: 8 ns of the 40 ns shift period
modes = ["func", "shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]           # scan chain outputs: 8 ns of the 40 ns shift period
modes = ["func", "shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]                   # every port, clocks included: a mid-size driver, 20 fF of load
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: four samples per core cycle per site while a capture half is free.
[[goal]]
figure = "bench_min_site_samples_per_cycle"
min = 4.0

# Capture port to bank write-in: at most 10 core cycles.
[[goal]]
figure = "bench_max_capture_latency_cycles"
max = 10

# A start strobe reaches all four sites on the same cycle.
[[goal]]
figure = "bench_max_start_skew_cycles"
max = 0

# Whole outline, added at RTL freeze. Every level starts at 62% utilization:
# four sites of 1462 x 1021 um (62 to 64% after placement), two plain channels,
# and a centre holding the two step tables and the top's own cells at 62%
# (about 0.15 mm2 of cells at first placement) give about 6.75 mm2 on a
# 1047 um tall strip; within the 7.0 mm2 whole-outline limit.
[[goal]]
figure = "die_area_um2"
max = 6800000
