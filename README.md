# roscoelite-dss

Digital source and capture sequencer of a four-site tester channel chip, ported to IHP SG13G2
and closed at 125 MHz. Each site finds a frame sync in a 128-bit capture stream, writes four
32-bit samples a cycle into capture banks in coherent-sampling order and plays a stored waveform
64 bits a cycle. A shared top holds the AHB-Lite slave, the test-step sequencer and the bridges
between the 50 MHz fabric clock and the 125 MHz core clock. The site partition `dss_site` is
placed four times under `dss_top`.

![dss_site routed, layout site-24](runs/pictures/site-24_final.png)

The design is **not signed off**: the whole sign-off has run on `dss_site`, not yet on
`dss_top`. What is closed and open is listed below.

## Targets and results

Figures from layouts site-24 and top-08 (RTL of commit 32ecc28, flow of commit 6196c56), built
by `make flow`, unless a row names another run. `runs/runs.csv` lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, site | 8.0 ns | setup +0.447 ns, hold +0.064 ns (fast) | site-24 flow report |
| Core clock, slow corner, top | 8.0 ns | setup +0.533 ns, hold +0.064 ns (fast) | top-08 flow report |
| Core clock, flat over both levels | 8.0 ns | setup +0.447 ns; hold +0.160 ns slow, +0.064 ns fast | `make flat-timing`, top-08 |
| Fabric clock (hclk) | 20.0 ns | setup +4.59 ns | top-06 flow report |
| Capture port to bank write | at most 10 cycles | 5 cycles | bench, every run |
| Samples per cycle per site | at least 4.0 | 4.00 | bench, workload run |
| Start skew between sites | 0 cycles | 0 | bench |
| Cells, all levels as placed | about 116,000 | 107,180 at first placement (P = 128) | site-02, top-01 |
| SRAMs | 22 | 22 | RTL and layouts |
| Whole outline | at most 7.0 mm2 | 6684.96 x 1047.06 um = 6.9996 mm2, 6.4:1 | top-08 |
| Channels between partitions | at most 30 um | 13.44 um | top-08 |
| Core skew, all four sites | at most 0.7 ns | 0.388 ns slow, 0.182 ns fast | `make flat-timing`, top-08 |
| Clock insertion delay | at most 5.1 ns | 2.610 ns slow | `make flat-timing`, top-08 |
| Static IR drop | 2% site, 1% top | site: passed, fed over its pins | site-24 sign-off |
| Router violations | 0 | 0 at both levels | site-24, top-08 |

## Worst setup endpoints

`make worst-endpoints` on site-24 and top-08, slow corner, functional mode, extracted parasitics.
Every path group's ten worst endpoints are in the log; these are the `clk_core` data endpoints.

| Level | Endpoints | Slack | Path |
|---|---|---|---|
| `dss_site` | `u_rdb_read.g_bank[3].word_q[22,26,25,23,30,31,24,28,29,6]/D` | +0.45 ns | bank 3's DOUT (6.9 ns clock to output) into its read register |
| `dss_top` | `u_seq_engine.table_rdata0_q[32,35,33,29,38,34,36,40,31,45]/D` | +0.53 ns | step table 0's DOUT into its read register |

Both are the SRAM read paths that the specification names as binding. The worst `hclk` endpoints
are `u_ahb_slave.hrdata_q` (+4.37 ns), and the reset recovery paths have +1.48 ns or more.

## Closed and open

| Item | State |
|---|---|
| RTL and testbench at full size, P = 128 | bench, coverage and mutants pass at both levels |
| Specification, interface, review table | `doc/`; C-01 open |
| `dss_site` whole sign-off | every check passed up to DRC, which is still running in site-24's run; see `runs/signoff_dss_site.rst` |
| `dss_top` whole sign-off | not run yet |
| Site global-route overflow (C-01) | two gcell edges over by one track; routed with 0 violations |
| IR drop at the assumed chip-grid landing points | feed points generated (`make power-sources`), check not run yet |
| sky130 reference netlist | six of nine bench runs passed on it before the read-register fix; not rerun; 10.0 ns missed by 0.18 ns (estimate) on the sequencer's wait counter |
| RTL freeze | not declared |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | RTL: `site/`, `top/`, `common/` (synchronisers), `ihp/` and `sky130/` (memory and clock-gate wrappers) |
| `tb/` | reference model and testbenches |
| `tests/` | the project's own checks: site bench at P = 16, reset check, scan flush, reference bench |
| `sdc/` | constraints of both levels, both modes, and of the sky130 reference |
| `flow/` | flow settings and Tcl hooks of both levels and the reference |
| `signoff/` | sign-off configurations, locked limits, IR feed points |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | floorplan, clock, flow-gate, stage and IR feed-point scripts, flat timing, wrapper map |
| `runs/` | table of runs, their records, layout pictures and report excerpts |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Tools

The flow is OpenROAD-flow-scripts with the project's Tcl hooks. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`. Verilator runs the
testbenches. Sign-off is the machine's `signoff` command; only its verdict SIGNOFF PASS counts as
signed off. The IHP SG13G2 and sky130 kits and OpenROAD-flow-scripts are taken from the machine.

## Test

```
make ci
```

It compares the locked limits; runs the testbench and its mutants through the sign-off command at
both levels; runs the site testbench at P = 16 and the four-state reset check; builds both levels
from RTL to GDS (`make flow`, each stage redone only when the content of its inputs changed);
holds router violations and final slack to `signoff/pending`; runs the early sign-off checks on
each placed level, equivalence of each final netlist with its RTL, the scan flush of every chain
and flat timing. `make signoff` runs the whole sign-off of both levels and the project's own
checks. `make reference` builds the sky130 reference netlist and the wrapper map.
