include = ["signoff/dss_site.limits.toml", "signoff/dss_site.power.toml"]
design = "designs/dss_site.json"

[files]
synth = "build/site/results/ihp-sg13g2/dss_site/base/1_2_yosys.v"
def = "build/site/results/ihp-sg13g2/dss_site/base/6_final.def"
gds = "build/site/results/ihp-sg13g2/dss_site/base/6_final.gds"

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
# The site alone at its own P, driven at its ports as an outer and then an inner site: starts,
# writes and strobes in exact cycles, the down-bus reads that the top never issues (a broadcast
# read, readback reads of one bank on consecutive cycles) and lock at five frame periods. It
# counts for the mutant and coverage checks, not at a release.
[[extra_bench]]
top = "dss_site_tb"
files = ["tb/dss_model.sv", "tb/dss_site_tb.sv"]

# The top's lock bench, through the level above as the testbench is: lock-configuration writes
# across the frame at inner and outer sites alike, and finds that meet gaps in cap_valid.
[[extra_bench]]
top = "dss_lock_tb"
files = [
  "rtl/top/ahb_slave.v",
  "rtl/top/bus_master.v",
  "rtl/top/cmd_fifo.v",
  "rtl/top/dss_top.v",
  "rtl/top/rbf_fifo.v",
  "rtl/top/rbf_resp.v",
  "rtl/top/seq_engine.v",
  "rtl/top/stb_bcast.v",
  "rtl/top/top_ctrl.v",
  "tb/dss_model.sv",
  "tb/dss_tb_if.sv",
  "tb/dss_bench.sv",
  "tests/lock_bench/dss_lock_tb.sv",
]
inc = ["tb"]
plusargs = ["+test=find_gaps", "+test=lock_writes"]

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
