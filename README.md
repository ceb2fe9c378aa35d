# roscoelite-dss

Digital source and capture sequencer of a four-site tester channel chip, ported to IHP SG13G2
and closed at 125 MHz. Each site finds a frame sync in a 128-bit capture stream, writes four
32-bit samples a cycle into capture banks in coherent-sampling order and plays a stored waveform
64 bits a cycle. A shared top holds the AHB-Lite slave, the test-step sequencer and the bridges
between the 50 MHz fabric clock and the 125 MHz core clock. The site partition `dss_site` is
placed four times under `dss_top`, which is the block handed off.

![dss_top routed with its four sites, layout top-33](runs/pictures/top-33_final.png)

Both levels are signed off at release 2.0: SIGNOFF PASS for `dss_site` on layout site-29 and for
`dss_top` on layout top-33, power goals included, from one `make signoff` of a clean checkout of
commit ec921ef. Release 2.0 is a new mask set of both levels with release 1.2's function and a
third less power on the workload: 23.70 mW a site against 35.14 mW, and 103.09 mW at the top
against 152.12 mW. What stays open is listed under "Closed and open".

## Targets and results

All figures come from that run (`runs/release_2_0.rst`); `runs/runs.csv` lists every run and
`runs/reports/` holds the excerpts of the sign-off reports. Cell counts leave the spare cells
out; they are given apart.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power on the workload, site | at most 27.5 mW | 23.70 mW (release 1.1: 35.14 mW) | site sign-off |
| Power on the workload, top with its four sites | at most 121.7 mW | 103.09 mW (release 1.1: 152.12 mW) | top sign-off |
| Core clock, site | 8.0 ns | setup +0.389 ns (slow); hold +0.065 ns (fast) | site sign-off |
| Core clock, top | 8.0 ns | setup +0.500 ns (slow, a reset recovery; data paths +0.750 ns); hold +0.062 ns (fast) | top sign-off |
| Core clock, flat over both levels | 8.0 ns | setup +0.442 ns; hold +0.124 ns slow, +0.068 ns fast | `make flat-timing` |
| Scan shift, flat | 40.0 ns | setup +0.632 ns | `make flat-timing` |
| Fabric clock (hclk), top | 20.0 ns | setup +4.022 ns (slow); hold +0.084 ns (fast) | top sign-off, paths of `hclk` |
| Capture port to bank write | at most 10 cycles | 5 cycles | bench |
| Samples per cycle per site | at least 4.0 | 4.00 | bench, workload run |
| Start skew between sites | 0 cycles | 0 | bench |
| Cells, all levels as placed | about 116,000 | 127,422: 4 x 29,264 + 10,366 (release 1.1: 116,383); spares and their ties 4 x 420 + 230 | floorplan checks |
| SRAMs | 22 | 22 | RTL and layouts |
| Whole outline | goal 6.80 mm2, limit 7.0 mm2 | 6475.20 x 1047.06 um = 6.7799 mm2, 6.2:1, as release 1.1 | top sign-off |
| Pins and pin order | those of release 1.1 | the same (`make handoff`) | pin tables |
| Utilization at first placement | 62% starting figure | site 63.4%; top centre 58.1% | floorplan checks |
| Channels between partitions | at most 30 um | 7.68 um | floorplan checks |
| Core skew, all four sites | at most 0.7 ns | 0.347 ns slow, 0.148 ns fast | `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 2.482 ns slow | `make flat-timing` |
| Static IR drop, site | 2% | 1.07% (12.8 mV) at the assumed chip-grid landings | site sign-off |
| Static IR drop, top | 1% | 0.21% (2.6 mV) at the assumed chip-grid landings | top sign-off |
| Router violations, DRC, LVS | 0, clean, clean | 0, clean, clean at both levels | sign-off |
| Global-route overflow | none | site 12 edges over (1.5% of the die above 100%), top 1; open | flow |
| Coverage | 90% of lines and branches | site 99.6% of lines and 96.2% of branches; top 99.5% and 96.4% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | site 96.7% by the design's own bench (100% with the site's extra bench) and 100%; top 90% and 95% | sign-off |
| Cycle-by-cycle comparison with release 1.2's site | no difference | none at P = 16 and 128, short and long runs; a wrong enable is caught | `make port-compare`, `port-compare-long`, `port-compare-fault` |
| Spare cells | every logic cell within about 100 um of a group | site 336 in 42 groups, farthest cell 95.5 um; top 184 in 23 groups, 87.9 um | floorplan checks |
| sky130 reference at 10.0 ns | met | +0.01 ns (synthesis's layout estimate); all eleven bench runs pass on its netlist | `make reference`, `make reference-bench` |

## Worst setup endpoints

From the sign-off reports of the release, slow corner, functional mode, `clk_core`:

| Level | Endpoints | Slack | Path |
|---|---|---|---|
| `dss_site` | `u_rdb_read.g_bank[3].word_q[30]/D` | +0.389 ns | bank 3's DOUT into its read register |
| `dss_top` | `u_rbf_fifo.entry_q[177]/RESET_B` | +0.500 ns | the core reset's release into a readback FIFO entry (recovery) |
| `dss_top` | `u_seq_engine.table_rdata1_q[10]/D` | +0.750 ns | step table 1's DOUT into its read register in the band |

The site's binding path is still an SRAM read, which the specification names as binding. At the
top, the readback FIFO's entries now hang below their clock gates, so the reset's release reaches
them against a later clock, and its recovery check comes first.

## Release 2.0

Release 2.0 is a new mask set of both levels. It takes ECO 1 (release 1.2) into the RTL and the
testbench and cuts the power that logic spent on results nobody used (spec section Power
recovery, `runs/power.rst`):

* The compare array and the aligner's shifter see the window through an isolation stage, and the
  match and aligned registers sit behind clock gates. Their enables (`fss_live`) are open in
  HUNT, for words B - 1 to B + 4 of every frame, through a record, in the cycle after a miss seen
  at the held offset, and from a lock-configuration write decoded at the pins. This alone took
  the site from 35.14 to 29.39 mW.
* Registers that idle on the workload are clocked only on their own load enables: set-up units,
  site registers that reset to 0, bus answer stages, address generators and the rest. The site
  ends at 23.70 mW.
* At the top, each FIFO entry is clocked only when written. The top's own share fell from 11.57
  to 8.28 mW.

No port, pin, register or latency changed. Release 1.2's site RTL, generated from commit 14f9a55,
and release 2.0's are driven with the same stimulus and compared at every port, `CAP_STATUS` and
the loop state in every cycle, at P = 16 and 128, with directed cases for every way the
isolation could be wrong (`runs/port_compare.rst`); the comparison fails when the enable misses a
case. Review table P2 in `doc/design_review.rst` gives each fault of the plan, its fix and test.

From a clean checkout of commit ec921ef, `make signoff` took 42 minutes (2,521 s) and gave
SIGNOFF PASS at both levels, with the bench, the site bench at P = 16, the four-state reset check,
the comparison with release 1.2 (long runs, the regenerated source and the wrong-enable run), the
GDS check, equivalence, the scan flush, flat timing and the sky130 reference and its bench.
`signoff run --release` then gave SIGNOFF PASS for `dss_site` (30 checks) and `dss_top` (31),
with nothing open. `make handoff` built the views; both levels' pin tables and the LEF geometry
(antenna values aside) equal release 1.1's. The run is recorded in `runs/release_2_0.rst`. The
commits after ec921ef add only its records, documents and a report target (`make gate-groups`);
no input of the build or of the checks changed.

## Release 1.1 and 1.2

Release 1.1 is commit 14f9a55, signed off at both levels (`runs/release_1_1.rst`). Release 1.2
added `TOP_CTRL` bit 1, `trig_fall`, and made `TOP_ID` read 0x0D55_0002, as a change in metal on
release 1.1's spare cells (`runs/eco1.rst`, `runs/eco1_function.rst`). Release 1.2 is rebuilt
from commit 14f9a55 with its own `make signoff`, which also builds its views into
`build/handoff/eco1/`. From release 2.0 on, the change is part of `rtl/` and `tb/`, `TOP_ID`
stays 0x0D55_0002, and the ECO's make rules are no longer in the tree.

## Closed and open

| Item | State |
|---|---|
| RTL and testbench at full size, P = 128 | closed; release 2.0's RTL frozen at commit c8e4503 |
| `dss_site` | signed off (SIGNOFF PASS, 30 checks passed, 4 not applicable), layout site-29 |
| `dss_top` | signed off (SIGNOFF PASS, 31 checks passed), layout top-33 at 6.78 mm2 |
| Power goals | met: site 23.70 mW of 27.5, top 103.09 mW of 121.7 |
| sky130 reference at 10.0 ns | met by +0.01 ns at synthesis's layout estimate, thinner than release 1.1's +0.18 ns |
| Global-route overflow | open: the site's global route ends 12 edges over, 1.5% of the die above 100%, around the compare array, where the isolation stage and the repairs around it added 2,700 cells; the top's ends 1 over in the band. Detailed routing is clean at both. Place density 0.64 gave 2 and 0.60 gave 12 (site-29d64, site-29d60), so density is not the cause, and no fix was found |
| Power run's activity | one outer site in the top's bench; an inner site also forwards the outer site's bus answers, which this run does not see, and the top counts all four at this figure |
| Equivalent mutants | the top's mutants 21 (the match register's gate held open) and 22 and 97 (the pin decode of lock-configuration writes) survive the locked bench; 21 changes no output, and the port comparison catches the other two |
| Site registers that reset to 1 | left on the free clock (108 bits, about 0.6 mW): with the reset on their gate, the equivalence check's rule on clocks and clears stayed undecided |
| Top hold margin at the fast corner | +0.062 ns, met with the 50 ps uncertainty in the check |
| Mutant survivor 7 of the top | open: a stuck `window_new` in the restart count shows only when a find meets a gap in `cap_valid`, which the locked bench does not drive |
| Hand-off views | built by `make handoff` into `build/handoff/`; none is committed |
| Kit density rules | open. Release 2.0 has no metal fill, so the kit's density deck finds 19 markers at the site and 71 at the top, where metal and Activ coverage fall under the kit's minimum. The kit's extra rule set and antenna decks find none (`runs/extra_drc.rst`) |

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
| `scripts/` | floorplan checks, clock, flow-gate, stage, IR feed-point, worst-endpoint, flat-timing, power-breakdown and hand-off scripts, wrapper map |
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

`make extra-drc` runs the kit's DRC rule decks that sign-off leaves out (the extra rule set, the
density rules, the antenna deck and a stricter copy of it) on both levels' final GDS, and fails on
any marker that `signoff/extra_drc_accepted.csv` does not list with its reason. It takes about
three and a half hours and is part of neither `make ci` nor `make signoff`. `runs/extra_drc.rst`
records its run on release 2.0.
