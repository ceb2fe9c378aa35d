# roscoelite-dss

Digital source and capture sequencer of a four-site tester channel chip, ported to IHP SG13G2
and closed at 125 MHz. Each site finds a frame sync in a 128-bit capture stream, writes four
32-bit samples a cycle into capture banks in coherent-sampling order and plays a stored waveform
64 bits a cycle. A shared top holds the AHB-Lite slave, the test-step sequencer and the bridges
between the 50 MHz fabric clock and the 125 MHz core clock. The site partition `dss_site` is
placed four times under `dss_top`.

![dss_site routed, layout site-24](runs/pictures/site-24_final.png)

Both levels are signed off: SIGNOFF PASS for `dss_site` on layout site-24 and for `dss_top` on
layout top-16, every applicable check passed. What stays open is listed under "Closed and open".

## Targets and results

Layouts site-24 and top-16, built by `make flow` from the RTL of commit 9482665 (RTL freeze).
The site's figures come from its whole sign-off at commit 857f28b, the top's from its whole
sign-off at commit 2f118f6 (`runs/reports/dss_top_signoff.txt`). `runs/runs.csv` lists every run; `runs/reports/` holds the sign-off
reports' excerpts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, site, slow corner | 8.0 ns | setup +0.405 ns; hold +0.052 ns (fast) | site-24 sign-off |
| Core clock, top, slow corner | 8.0 ns | setup +0.409 ns; hold +0.006 ns (fast) | top sign-off |
| Core clock, flat over both levels | 8.0 ns | setup +0.419 ns; hold +0.080 ns slow, +0.029 ns fast | `make flat-timing`, top-16 |
| Scan shift, flat | 40.0 ns | setup +0.962 ns | `make flat-timing`, top-16 |
| Fabric clock (hclk) | 20.0 ns | met (sign-off's setup and hold checks cover every clock) | top sign-off |
| Capture port to bank write | at most 10 cycles | 5 cycles | bench, every run |
| Samples per cycle per site | at least 4.0 | 4.00 | bench, workload run |
| Start skew between sites | 0 cycles | 0 | bench |
| Cells, all levels as placed | about 116,000 | 115,759: 4 x 26,431 + 10,035 (no fill, tap or decap) | site and top sign-off |
| SRAMs | 22 | 22 | RTL and layouts |
| Whole outline | at most 7.0 mm2 | 6684.96 x 1047.06 um = 6.9996 mm2, 6.4:1 | top-16 |
| Channels between partitions | at most 30 um | 13.44 um | top-16 |
| Core skew, all four sites | at most 0.7 ns | 0.252 ns slow, 0.102 ns fast | `make flat-timing`, top-16 |
| Clock insertion delay | at most 5.1 ns | 2.611 ns slow | `make flat-timing`, top-16 |
| Static IR drop, site | 2% | 1.06% (12.7 mV) at the assumed chip-grid landings | site-24 sign-off |
| Static IR drop, top | 1% | 0.24% (2.9 mV) at the assumed chip-grid landings | top sign-off |
| Power on the workload | -- | site 34.98 mW; top 151.4 mW with its four sites | sign-off |
| Router violations, DRC, LVS | 0, clean, clean | 0, clean, clean at both levels | sign-off |
| Coverage | 90% of lines and branches | site 99.8% and 99.0%; top 99.7% and 98.4% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 100% at both levels | sign-off |
| sky130 reference at 10.0 ns | met | all nine bench runs pass on its netlist; 10.0 ns missed by 0.24 ns (estimate) | `make reference` |

## Worst setup endpoints

`make worst-endpoints`, slow corner, functional mode, extracted parasitics. The log holds each
path group's ten worst; these are the `clk_core` data endpoints.

| Level | Endpoints | Slack | Path |
|---|---|---|---|
| `dss_site` | `u_rdb_read.g_bank[3].word_q[22,26,25,23,30,31,24,28,29,6]/D` | +0.45 ns | bank 3's DOUT (6.9 ns clock to output) into its read register |
| `dss_top` | `u_seq_engine.table_rdata1_q[11,14,1,34,39,41,50,55,61,7]/D` | +0.42 ns | step table 1's DOUT into its read register |

Both are SRAM read paths, which the specification names as binding.

## Closed and open

| Item | State |
|---|---|
| RTL and testbench at full size, P = 128 | closed; RTL frozen at commit 9482665 |
| `dss_site` | signed off (SIGNOFF PASS, 30 checks) |
| `dss_top` | signed off (SIGNOFF PASS, 30 checks); its hold slack at the fast corner is +0.006 ns |
| Site global-route overflow (review item C-01) | open: two gcell edges over by one track at global route; detailed routing clean |
| sky130 reference at 10.0 ns | open: missed by 0.24 ns (2.4%) by synthesis's layout estimate at ss_100C_1v60, on the step-table address path; its netlist passes the bench |
| Hand-off views | `make handoff` writes GDS, LEF, Liberty at three corners, netlists, SPEF and SDC to `build/handoff/`; none is committed |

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
| `scripts/` | floorplan, clock, flow-gate, stage, IR feed-point, worst-endpoint and flat-timing scripts, wrapper map |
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
