# roscoelite-dss

Digital source and capture sequencer of a four-site tester channel chip, ported to IHP SG13G2
and closed at 125 MHz. Each site finds a frame sync in a 128-bit capture stream, writes four
32-bit samples a cycle into capture banks in coherent-sampling order and plays a stored waveform
64 bits a cycle. A shared top holds the AHB-Lite slave, the test-step sequencer and the bridges
between the 50 MHz fabric clock and the 125 MHz core clock. The site partition `dss_site` is
placed four times under `dss_top`, which is the block handed off.

![dss_top routed with its four sites, layout top-30](runs/pictures/top-30_final.png)

Both levels are signed off at release 1.1: SIGNOFF PASS for `dss_site` on layout site-27 and for
`dss_top` on layout top-30, from one `make signoff` of a clean checkout of commit 14f9a55. The
same run signed off ECO 1 (release 1.2), a change in metal on the top's spare cells, with its own
configuration `signoff/dss_top_eco1.toml`. What stays open is listed under "Closed and open".

## Targets and results

All figures come from that run (`runs/release_1_1.rst`); `runs/runs.csv` lists every run and
`runs/reports/` holds the excerpts of the three sign-off reports. Cell counts leave the spare
cells out; they are given apart.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, site | 8.0 ns | setup +0.425 ns (slow); hold +0.066 ns (fast) | site sign-off |
| Core clock, top | 8.0 ns | setup +0.547 ns (slow); hold +0.030 ns (fast) | top sign-off |
| Core clock, flat over both levels | 8.0 ns | setup +0.455 ns; hold +0.167 ns slow, +0.037 ns fast | `make flat-timing` |
| Scan shift, flat | 40.0 ns | setup +1.491 ns | `make flat-timing` |
| Fabric clock (hclk), top | 20.0 ns | setup +4.939 ns (slow); hold +0.105 ns (fast) | top sign-off, paths of `hclk` |
| Capture port to bank write | at most 10 cycles | 5 cycles | bench |
| Samples per cycle per site | at least 4.0 | 4.00 | bench, workload run |
| Start skew between sites | 0 cycles | 0 | bench |
| Cells, all levels as placed | about 116,000 | 116,383: 4 x 26,541 + 10,219 (no fill, tap, decap or spare); spares and their ties 4 x 420 + 230 | site and top sign-off, floorplan checks |
| SRAMs | 22 | 22 | RTL and layouts |
| Whole outline | goal 6.80 mm2, limit 7.0 mm2 | 6475.20 x 1047.06 um = 6.7799 mm2, 6.2:1 | top sign-off |
| Utilization at first placement | 62% starting figure | site 60.6%; top centre 58.1% | floorplan checks |
| Channels between partitions | at most 30 um | 7.68 um | floorplan checks |
| Core skew, all four sites | at most 0.7 ns | 0.275 ns slow, 0.108 ns fast | `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 2.472 ns slow | `make flat-timing` |
| Static IR drop, site | 2% | 1.19% (14.3 mV) at the assumed chip-grid landings | site sign-off |
| Static IR drop, top | 1% | 0.20% (2.4 mV) at the assumed chip-grid landings | top sign-off |
| Power on the workload | -- | site 35.14 mW; top 152.1 mW with its four sites | sign-off |
| Router violations, DRC, LVS | 0, clean, clean | 0, clean, clean at both levels | sign-off |
| Global-route overflow | none | none at both levels | flow |
| Coverage | 90% of lines and branches | site 99.8% and 99.0%; top 99.7% and 98.5% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | site 100% (96.7% by the top's bench alone) and 100%; top 96.7% and 100% | sign-off |
| Spare cells | every logic cell within about 100 um of a group | site 336 in 42 groups, farthest cell 94.7 um; top 184 in 23 groups, 87.1 um | floorplan checks |
| sky130 reference at 10.0 ns | met | +0.18 ns (synthesis's layout estimate); all nine bench runs pass on its netlist | `make reference`, `make reference-bench` |

## Worst setup endpoints

From the sign-off reports of the release, slow corner, functional mode, `clk_core`:

| Level | Endpoints | Slack | Path |
|---|---|---|---|
| `dss_site` | `u_rdb_read.g_bank[1].word_q[28,27,30,17,29]/D` | +0.425 ns | bank 1's DOUT into its read register |
| `dss_top` | `u_seq_engine.table_rdata1_q[13,31,12,42,24]/D` | +0.547 ns | step table 1's DOUT into its read register in the band |

Both are SRAM read paths, which the specification names as binding.

## Release 1.1

Release 1.1 is commit 14f9a55. It answers the review of release 1.0 (review table R4 in
`doc/design_review.rst`):

* RTL files open with one sentence; no file points to a document section; the unit latencies
  moved to the specification. Rebuilt with that change alone, both levels came out identical
  byte for byte to release 1.0.
* The four mutant survivors of release 1.0 got tests (`runs/mutants.rst`).
* CI runs coverage at both levels.
* The GDS of both levels defines each cell once (`make gds-check`); release 1.0's GDS fails it.
* Both levels carry spare cells for changes in metal (`runs/spares.rst`), and the top's band
  between the step tables is filled to 30% at global placement, so that it routes with no
  overflow with them.

From a clean checkout, `make signoff` took 62 minutes (3,701 s) and gave SIGNOFF PASS at both
levels and for ECO 1. The reference bench, the site bench at P = 16, the four-state reset check,
the GDS check, equivalence, the scan flush and flat timing passed with it. `signoff run --release`
then gave SIGNOFF PASS for `dss_site` (30 checks), `dss_top` (31) and ECO 1 (32), with nothing
open. At a release the site's extra bench does not count, so the site's mutant bar rests on the
top's bench alone, which catches 96.7% of 30. The kit's extra DRC rules are left out, as a
release of over 10,000 cells leaves them out. `make handoff` built the views listed in
`doc/integration.rst`. The commits after 14f9a55 hold the records of this run and export
`FLOW_HOME` from the Makefile, which CI with an empty environment needed; no build input changed.

Figures that rest on a model short of a full one are estimates:

* The sky130 reference's slack is synthesis's estimate of the layout, and the sky130 SRAM has a
  typical view only; the reference was not placed.
* The top is timed by the site's Liberty views, not flat; `make flat-timing` times both levels
  flat and agrees within the figures above.
* The top's IR drop and power count each site by its Liberty view and the sign-off command's
  macro power, not by the site's own grid.

## Release 1.2 (ECO 1)

Release 1.2 adds `TOP_CTRL` bit 1, `trig_fall`, which selects the falling edge of `trig_in`,
and makes `TOP_ID` read 0x0D55_0002. It was made as a block is changed once its base layers are
fixed: the RTL, model and bench changes stood as patches, and `make eco1` changed release 1.1's
routed top in metal on its spare cells (`runs/eco1.rst`, `runs/eco1_function.rst`). Release 1.2
is rebuilt from commit 14f9a55 with its own `make signoff`, which also builds its views into
`build/handoff/eco1/`. From release 2.0 on, the change is part of `rtl/` and `tb/`, and the ECO's
make rules are no longer in the tree.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells added, removed, moved | 0, 0, 0 | 0, 0, 0 (14 spares used) | ECO sign-off, frozen |
| Nets rerouted | at most 100 | 93: 45 touched, 48 moved by the router | ECO sign-off, `eco/rerouted.py` |
| Core clock, top | 8.0 ns | setup +0.546 ns (slow); hold +0.029 ns (fast) | ECO sign-off |
| Site clock-pin arrivals | unchanged | unchanged at slow and fast | `make eco1-arrivals` |
| Equivalence with the patched RTL | equivalent | equivalent | `make eco1-equiv-layout` |
| Scan chains | every chain shifts | pass; chain 16 now 635 flops | `make eco1-scan-flush` |
| LEF and pin table | equal to release 1.1 | pin table equal; LEF equal but one antenna area (`hrdata[28]`) | `make handoff` |
| sky130 reference at 10.0 ns, patched | met | +0.23 ns (synthesis's layout estimate); all eleven runs of the patched bench pass on its netlist | `make eco1-reference-bench` |

## Closed and open

| Item | State |
|---|---|
| RTL and testbench at full size, P = 128 | closed; RTL frozen at commit dba2cff, file openings changed at 0b70742 with no change of function |
| `dss_site` | signed off (SIGNOFF PASS, 30 checks passed, 4 not applicable), layout site-27 |
| `dss_top` | signed off (SIGNOFF PASS, 31 checks passed), layout top-30 at 6.78 mm2 |
| ECO 1, release 1.2 | signed off (SIGNOFF PASS, 32 checks passed) on top-30 changed in metal |
| sky130 reference at 10.0 ns | closed, released and patched RTL |
| Top hold margin at the fast corner | +0.030 ns (+0.029 ns after ECO 1), met with the 50 ps uncertainty in the check; closed as R3-4 in the review table |
| Mutant survivor 18 of the top | open: an inverted clock on one bank read-data clock gate shows only on reads of one bank in consecutive cycles, which the top never issues; the site's extra bench catches it |
| ECO 1's rerouting | 48 nets beside the change moved, among them one `hclk` tree net and the port net `hrdata[28]`; judged by timing and the arrivals, not held in place |
| Top band at global route | no overflow at 30% fill, but 35% gave 5 tracks over and 40% gave 3, so the margin is not known |
| Hand-off views | built by `make handoff` into `build/handoff/`; none is committed |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, wrapper map |
| `rtl/` | RTL: `site/`, `top/`, `common/` (synchronisers), `ihp/` and `sky130/` (memory and clock-gate wrappers) |
| `tb/` | reference model and testbenches |
| `tests/` | the project's own checks: site bench at P = 16, reset check, scan flush, reference bench, comparison with release 1.2's site |
| `sdc/` | constraints of both levels, both modes, and of the sky130 reference |
| `flow/` | flow settings and Tcl hooks of both levels and the reference |
| `signoff/` | sign-off configurations, locked limits, IR feed points |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | floorplan checks, clock, flow-gate, stage, IR feed-point, worst-endpoint, flat-timing and hand-off scripts, wrapper map |
| `runs/` | table of runs, their records, layout pictures and report excerpts |
| `eco/` | procedures for a change in metal: finding and wiring spare cells, incremental routing, the list of moved nets |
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

It compares the locked limits; runs the testbench, its mutants and coverage through the sign-off
command at both levels; runs the site testbench at P = 16, the four-state reset check and the
short cycle-by-cycle comparison of release 1.2's site with `rtl/` (`make port-compare`); builds
both levels from RTL to GDS (`make flow`, each stage redone only when the content of its inputs
changed); holds router violations and final slack to `signoff/pending`; checks every cell of both
GDS files; runs the early sign-off checks on each placed level, equivalence of each final netlist
with its RTL, the scan flush of every chain, flat timing and the floorplan, scan and spare checks
of both levels.

`make signoff` builds everything from the committed files and runs the whole sign-off of both
levels, the project's own checks, the sky130 reference netlist and every bench run on it. It also
runs the long comparison with release 1.2 (`make port-compare-long`), checks that
`tests/port_compare/release12_site.v` is what its generator writes from commit 14f9a55, and runs
the comparison on a wrong clock-gate enable, which must fail (`make port-compare-fault`);
`runs/port_compare.rst` records them. `make power-breakdown` prints the power tables of
`runs/power.rst` from a sign-off run.
`make handoff` writes the hand-off views, and `make reference` the reference netlist and the
wrapper map.
