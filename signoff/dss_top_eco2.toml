include = ["signoff/dss_top.limits.toml", "signoff/dss_top.power.toml"]
design = "designs/dss_top_eco2.json"

# FILES AND FREEZE
# The netlist is the patched RTL's synthesis with the released settings; the layout is top-83
# changed in metal on its spare cells. The freeze starts from release 2.2's routed top.
[files]
synth = "build/eco2/synth_top/results/ihp-sg13g2/dss_top/base/1_2_yosys.v"
def = "build/eco2/top/results/ihp-sg13g2/dss_top/eco2/6_final.def"
gds = "build/eco2/top/results/ihp-sg13g2/dss_top/eco2/6_final.gds"

[frozen]
start = "build/top/results/ihp-sg13g2/dss_top/base/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a change in metal on the released top: its cells and their places, clock tree, ports, pins and outline stay"

# ECO FIGURES
# A metal-only change adds, removes, resizes and moves no cell. The change touches 7 nets (the two
# spares' tie nets, the released nets of host read, the index-0 decode and hrdata_q[0]'s old D,
# and two new nets), and the router moved no other net (eco/rerouted.py). The check counts the
# metal fill as one more net, since it is drawn again around the change, so it reads 8. A rebuild
# that disturbs more of the released wiring than that shows here.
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

# The change touches 7 nets, the router moved no other net, and the metal fill is drawn again
# (eco/rerouted.py says all three). Sign-off counts 8: the 7 nets, the only NETS entries that
# differ between its start and final DEFs, and the fill, the only other section that differs.
# It names none of them. A rebuild that disturbs more of the released wiring shows here.
[[goal]]
figure = "nets_rerouted"
max = 8

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "dss_site"
lef = "build/eco2/site/abstract/dss_site.lef"
report = "build/signoff/dss_site_eco2/report.json"
gds = "build/eco2/site/results/ihp-sg13g2/dss_site/eco2/6_final.gds"
lib = { slow = "build/eco2/site/abstract/dss_site_slow.lib", typical = "build/eco2/site/abstract/dss_site_typ.lib", fast = "build/eco2/site/abstract/dss_site_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["sdc/dss_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/dss_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement; the RTL declares the ports and ties the top's scan outputs low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave without bursts answers IDLE and BUSY alike and takes SEQ as NONSEQ, so only htrans[1] is read"

# CROSSINGS
# Between hclk and clk_core only through the two bridges and the core-release flag.
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.read_gray_q", "u_cmd_fifo.write_gray_q", "u_rbf_fifo.read_gray_q", "u_rbf_fifo.write_gray_q", "u_rbf_resp.toggle_q", "u_top_ctrl.quiet_q[2]"]
reason = "Gray-coded FIFO pointers, the response toggle and the core-release flag, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.entry_q"]
reason = "command FIFO words, read only where the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_rbf_fifo.entry_q", "u_rbf_resp.held_q"]
reason = "readback FIFO words and the held register answer, read only behind the synchronised write pointer or response toggle"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_top_ctrl.u_core_rst_sync.first_q", "u_top_ctrl.u_core_rst_sync.second_q", "u_top_ctrl.u_hclk_rst_sync.first_q", "u_top_ctrl.u_hclk_rst_sync.second_q"]
modes = ["func"]
reason = "asynchronous reset input, released by one two-stage synchroniser in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_site*.rst_n"]
reason = "each site releases the raw reset through its own synchroniser, checked at the site's level"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronisers so that the tester holds the reset"

# EXTRA BENCH
# dss_top at its ports, for finds that meet gaps in cap_valid and for lock-configuration writes at
# every frame position in VERIFY and LOCK, which the testbench never drives. It counts for the
# mutant and coverage checks, not at a release.
[[extra_bench]]
top = "dss_lock_tb"
files = ["build/eco2/src/tb/dss_model.sv", "build/eco2/src/tb/dss_tb_if.sv", "build/eco2/src/tb/dss_bench.sv", "tests/lock_bench/dss_lock_tb.sv"]
inc = ["build/eco2/src/tb"]
plusargs = ["+test=find_gaps", "+test=lock_writes"]

# DECKS
# The kit's extra rules are left out as a release leaves them out over 10,000 cells.
[decks]
extra_rules = false

# POWER ON THE WORKLOAD
# Release 2.1: four sites at their goal of 24.2 mW, the top's own 8.28 mW of release 2.0 and 0.5 mW
# for the spread of a new placement; the sites count at the site run's figure.
[[goal]]
figure = "power_mw"
max = 105.6
