# roscoelite-dss

Digital source and capture sequencer of a four-site tester channel chip, ported to IHP SG13G2
and closed at 125 MHz. Each site finds a frame sync in a 128-bit capture stream, writes four
32-bit samples a cycle into capture banks in coherent-sampling order and plays a stored waveform
64 bits a cycle. A shared top holds the AHB-Lite slave, the test-step sequencer and the bridges
between the 50 MHz fabric clock and the 125 MHz core clock. The site partition `dss_site` is
placed four times under `dss_top`, which is the block handed off.

![dss_top routed with its four sites, layout top-23](runs/pictures/top-23_final.png)

Both levels are signed off: SIGNOFF PASS for `dss_site` on layout site-25 and for `dss_top` on
layout top-23, from one `make signoff` of a clean checkout of commit 76c98bb. What stays
open is listed under "Closed and open".

## Targets and results

All figures come from that run (`runs/release_1_0.rst`); `runs/runs.csv` lists every run and
`runs/reports/` holds the excerpts of both sign-off reports.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, site, slow corner | 8.0 ns | setup +0.388 ns; hold +0.042 ns (fast) | site sign-off |
| Core clock, top, slow corner | 8.0 ns | setup +0.244 ns; hold +0.039 ns (fast) | top sign-off |
| Core clock, flat over both levels | 8.0 ns | setup +0.248 ns; hold +0.176 ns slow, +0.066 ns fast | `make flat-timing` |
| Scan shift, flat | 40.0 ns | setup +1.491 ns | `make flat-timing` |
| Fabric clock (hclk) | 20.0 ns | met (sign-off's setup and hold checks cover every clock) | top sign-off |
| Capture port to bank write | at most 10 cycles | 5 cycles | bench |
| Samples per cycle per site | at least 4.0 | 4.00 | bench, workload run |
| Start skew between sites | 0 cycles | 0 | bench |
| Cells, all levels as placed | about 116,000 | 115,968: 4 x 26,415 + 10,308 (no fill, tap or decap) | site and top sign-off |
| SRAMs | 22 | 22 | RTL and layouts |
| Whole outline | goal 6.80 mm2, limit 7.0 mm2 | 6475.20 x 1047.06 um = 6.7799 mm2, 6.2:1 | top sign-off |
| Utilization at first placement | 62% starting figure | site 59.7%; top centre 57.1% | floorplan checks |
| Channels between partitions | at most 30 um | 7.68 um | top-23 |
| Core skew, all four sites | at most 0.7 ns | 0.374 ns slow, 0.160 ns fast | `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 2.627 ns slow | `make flat-timing` |
| Static IR drop, site | 2% | 1.06% (12.8 mV) at the assumed chip-grid landings | site sign-off |
| Static IR drop, top | 1% | 0.20% (2.4 mV) at the assumed chip-grid landings | top sign-off |
| Power on the workload | -- | site 34.99 mW; top 151.6 mW with its four sites | sign-off |
| Router violations, DRC, LVS | 0, clean, clean | 0, clean, clean at both levels | sign-off |
| Global-route overflow | none | none at both levels | flow |
| Coverage | 90% of lines and branches | site 99.8% and 99.0%; top 99.7% and 98.5% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 100% at both levels | sign-off |
| sky130 reference at 10.0 ns | met | +0.18 ns (synthesis's layout estimate); all nine bench runs pass on its netlist | `make reference`, `make reference-bench` |

## Worst setup endpoints

`make worst-endpoints` on the release's layouts, slow corner, functional mode, the flow's
extraction (sign-off's own extraction reads 0.05 ns less at the site). The full lists are in
`runs/reports/`; these are the `clk_core` data endpoints.

| Level | Endpoints | Slack | Path |
|---|---|---|---|
| `dss_site` | `u_rdb_read.g_bank[3].word_q[22,23,24,26,25,30,28,31,17,5]/D` | +0.44 ns | bank 3's DOUT into its read register |
| `dss_top` | `u_seq_engine.table_rdata0_q[25,11,2,3,24,7,39]/D`, `table_rdata1_q[62,1,3]/D` | +0.25 ns | a step table's DOUT (6.77 ns clock to output) into its read register in the band |

Both are SRAM read paths, which the specification names as binding.

## Release 1.0

Release 1.0 is commit 76c98bb. From a clean checkout, `make signoff` took 35 minutes (2,110 s) and
gave SIGNOFF PASS at both levels; the reference bench, the site bench at P = 16, the four-state
reset check, equivalence, the scan flush and flat timing passed with it. `make handoff` built the
views listed in `doc/integration.rst`. `signoff run --release` gave SIGNOFF PASS at both levels: nothing is open, and the kit's extra
DRC rules are left out, as a release of over 10,000 cells leaves them out.

Figures that rest on a model short of a full one are estimates:

* The sky130 reference's slack is synthesis's estimate of the layout, and the sky130 SRAM has a
  typical view only; the reference was not placed.
* The top is timed by the site's Liberty views, not flat; `make flat-timing` times both levels
  flat and agrees within the figures above.
* The top's IR drop and power count each site by its Liberty view and the sign-off command's
  macro power, not by the site's own grid.

## Closed and open

| Item | State |
|---|---|
| RTL and testbench at full size, P = 128 | closed; RTL frozen at commit dba2cff (the sequencer's loop test, for the sky130 reference) |
| `dss_site` | signed off (SIGNOFF PASS, 30 checks), layout site-25 |
| `dss_top` | signed off (SIGNOFF PASS, 30 checks), layout top-23 at 6.78 mm2 |
| sky130 reference at 10.0 ns | closed: +0.18 ns, bench passes on its netlist |
| Top hold margin at the fast corner | +0.039 ns, short of the 0.05 ns that review item R3-4 asked; the site's is +0.042 ns |
| RTL headers that cite the architecture note | open: `rtl/top/rbf_resp.v`, `rtl/ihp/*.v`, `rtl/common/dss_sync.v` keep their first lines until their RTL changes |
| Hand-off views | built by `make handoff` into `build/handoff/`; none is committed |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, wrapper map |
| `rtl/` | RTL: `site/`, `top/`, `common/` (synchronisers), `ihp/` and `sky130/` (memory and clock-gate wrappers) |
| `tb/` | reference model and testbenches |
| `tests/` | the project's own checks: site bench at P = 16, reset check, scan flush, reference bench |
| `sdc/` | constraints of both levels, both modes, and of the sky130 reference |
| `flow/` | flow settings and Tcl hooks of both levels and the reference |
| `signoff/` | sign-off configurations, locked limits, IR feed points |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | floorplan checks, clock, flow-gate, stage, IR feed-point, worst-endpoint, flat-timing and hand-off scripts, wrapper map |
| `runs/` | table of runs, their records, layout pictures and report excerpts |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Tools

The flow is OpenROAD-flow-scripts with the project's Tcl hooks. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, with their versions.
Verilator runs the testbenches. Sign-off is the machine's `signoff` command; only its verdict
SIGNOFF PASS counts as signed off. The IHP SG13G2 and sky130 kits and OpenROAD-flow-scripts are
taken from the machine.

## Build and test

```
make ci
```

It compares the locked limits; runs the testbench and its mutants through the sign-off command at
both levels; runs the site testbench at P = 16 and the four-state reset check; builds both levels
from RTL to GDS (`make flow`, each stage redone only when the content of its inputs changed);
holds router violations and final slack to `signoff/pending`; runs the early sign-off checks on
each placed level, equivalence of each final netlist with its RTL, the scan flush of every chain,
flat timing and the floorplan and scan checks of both levels.

`make signoff` builds everything from the committed files and runs the whole sign-off of both
levels, the project's own checks, the sky130 reference netlist and every bench run on it.
`make handoff` writes the hand-off views, and `make reference` the reference netlist and the
wrapper map.
