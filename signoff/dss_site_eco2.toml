include = ["signoff/dss_site.limits.toml", "signoff/dss_site.power.toml"]
design = "designs/dss_site_eco2.json"

# FILES AND FREEZE
# The netlist is the patched RTL's synthesis with the released settings; the layout is site-48
# changed in metal on its spare cells. The freeze starts from release 2.2's routed site.
[files]
synth = "build/eco2/synth_site/results/ihp-sg13g2/dss_site/base/1_2_yosys.v"
def = "build/eco2/site/results/ihp-sg13g2/dss_site/eco2/6_final.def"
gds = "build/eco2/site/results/ihp-sg13g2/dss_site/eco2/6_final.gds"

[frozen]
start = "build/site/results/ihp-sg13g2/dss_site/base/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a change in metal on the released site: its cells and their places, clock tree, ports, pins and outline stay"

# ECO FIGURES
# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change touches 28 nets, the router moved no other net, and the metal fill is drawn again
# (eco/rerouted.py says all three). Sign-off counts 29: the 28 nets, the only NETS entries that
# differ between its start and final DEFs, and the fill, the only other section that differs.
# It names none of them. A rebuild that disturbs more of the released wiring shows here.
[[goal]]
figure = "nets_rerouted"
max = 29

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/dss_site.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/dss_site.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# PORT BUDGETS
# The site's own budgets, from the top's: the top keeps 0.5 ns of the north budgets for its port
# buffer and edge-row wire; bus data, answers and record pins take half the period on each side.
# The bus command pins leave 5.5 ns inside, since a lock-configuration write is decoded from them
# into the compare array's enable in the cycle it arrives; a register drives each, at the top or
# at the inner site's feed-through. The ties are constant at the top.
[[timing.port]]
name = ["cap_*"]               # capture word in (north, abutted)
modes = ["func", "shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["src_*"]               # source word out (north, abutted)
modes = ["func", "shift"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["dn_wdata*", "dn_stb*", "dn_mask*", "upx_*"]   # down bus data in (inner), outer answers in (outer)
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["dn_valid", "dn_write", "dn_bcast", "dn_site*", "dn_space*", "dn_addr*"]   # down bus command in (inner)
modes = ["func", "shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["site_id*", "site_outer"]   # ties (south)
modes = ["func", "shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["up_*", "dnx_wdata*", "dnx_stb*", "dnx_mask*", "rec_*"]   # answers out (inner), down bus data on (outer), record pins (south)
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["dnx_valid", "dnx_write", "dnx_bcast", "dnx_site*", "dnx_space*", "dnx_addr*"]   # down bus command on (outer)
modes = ["func", "shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_in*"]            # scan chain inputs: 8 ns of the 40 ns shift period
modes = ["func", "shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]           # scan chain outputs: 8 ns of the 40 ns shift period
modes = ["func", "shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]                   # every port, clock included: a mid-size driver, 20 fF of load
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# RESET
# The raw reset reaches only the clk_core synchroniser; test_mode bypasses it in scan test.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input, released by the two-stage clk_core synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchroniser so that the tester holds the reset"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL declares the ports and ties the outputs low"

# EXTRA BENCH
# The site alone at its own P, driven at its ports: the down-bus reads that the top never issues
# (a broadcast read, readback reads of one bank on consecutive cycles) and lock at five frame
# periods. It counts for the mutant and coverage checks, not at a release.
[[extra_bench]]
top = "dss_site_tb"
files = ["build/eco2/src/tb/dss_model.sv", "build/eco2/src/tb/dss_site_tb.sv"]

# DECKS
# The kit's extra rules are left out as a release leaves them out over 10,000 cells; they took
# 25 of the 30 minutes of the first whole run (site-24), which passed them.
[decks]
extra_rules = false

# POWER ON THE WORKLOAD
# Release 2.1: release 2.0's 23.70 mW plus 2%, so that the recovered cells cost no power.
[[goal]]
figure = "power_mw"
max = 24.2
