# roscoelite-dss

Digital source and capture sequencer of a four-site tester channel chip, ported to IHP SG13G2
and closed at 125 MHz. Each site finds a frame sync in a 128-bit capture stream, writes four
32-bit samples a cycle into capture banks in coherent-sampling order and plays a stored waveform
64 bits a cycle. A shared top holds the AHB-Lite slave, the test-step sequencer and the bridges
between the 50 MHz fabric clock and the 125 MHz core clock. The site partition `dss_site` is
placed four times under `dss_top`, which is the block handed off.

![dss_top routed with its four sites and its metal fill, layout top-83; release 2.3's top-86 differs only in the wires of the change](runs/pictures/top-83_final.png)

Both levels are signed off at release 2.3.1: SIGNOFF PASS for `dss_site_eco2` on layout site-49
and for `dss_top_eco2` on layout top-86, power goals included, beside SIGNOFF PASS for release
2.2's `dss_site` (site-48) and `dss_top` (top-83), all from one `make signoff` of a clean checkout
of commit 41cebe1 (133 minutes). Release 2.3.1 has release 2.3's layouts: the rebuilt DEFs, netlists
and parasitics equal those of release 2.3's build byte for byte, and the GDS equal them apart from
dates. It changes the flow and the records where release 2.3's record listed weaknesses: a dry
run (`make -n`) now writes nothing, the top's floorplan check counts the spares that ECO 2 uses
and prints 118,859, the ECO site's surviving mutant 92 is proved equal from reset, and the one
net that sign-off counts beyond ECO 2's nets at each level is named: the metal fill.

Release 2.3 is release 2.2 with ECO 2, a change in metal at both levels: `SRC_CFG` bit 9,
`trig_stop`, lets a trigger strobe end a waveform play, and `TOP_ID` reads 0x0D55_0003 so that
software can tell that the bit is built. The change uses 9 spare cells at the site and 2 at the
top; no cell was added, removed, resized or moved, and every figure of release 2.2 holds on the
ECO's layouts. What stays open is listed under "Closed and open".

| Figure | Release 2.2 | Release 2.3 | Goal |
|---|---|---|---|
| `SRC_CFG[9]`, `trig_stop` | reads 0 | reset 0, read and written, sampled at the start; a trigger strobe ends a play as a source stop in that cycle | as specified |
| `TOP_ID` | 0x0D55_0002 | 0x0D55_0003 | as specified |
| Spares used, nets routed again | -- | site 9 spares, 28 nets; top 2 spares, 7 nets; no other net moved | no cell added, removed, resized or moved |
| Setup, slow, site and top | +0.373 ns, +0.804 ns | +0.373 ns, +0.804 ns | met |
| Hold, fast, site and top | +0.061 ns, +0.027 ns | +0.061 ns, +0.027 ns | met |
| Trigger to stop, site, slow and fast | stop net +1.434 ns, +4.578 ns | +0.686 ns, +4.287 ns; hold +1.391 ns, +0.539 ns | met |
| Flat over both levels, with the fill | setup +0.364 ns, hold +0.069 ns, skew 0.291 ns, insertion 2.759 ns | the same | skew at most 0.7 ns, insertion at most 5.1 ns |
| Power on the workload, site and top | 22.84 mW, 99.60 mW; with the fill 23.03, 100.39 mW | 22.84 mW, 99.60 mW; with the fill 23.03, 100.40 mW | 24.2 mW, 105.6 mW |
| Function cells, all levels | 118,821 | 118,859 (4 x 27,117 + 10,391, the used spares counted) | at most 120,000; site at most 27,400 |
| Density deck, ECO GDS | no window marker | no window marker; Activ 34.52% and 34.18% at their floors | no window marker |

Sign-off's extraction leaves the metal fill out of its parasitics, so its timing and power figures
carry no fill. The flow's own extraction counts part of it, and flat timing and a power run over
both levels stand in with it; with every fill shape grounded, the most the fill can add, both
levels still pass (`runs/fill_timing.rst`).

## Targets and results

All figures are those of release 2.3's layouts, site-49 and top-86, as release 2.3's run measured
them (`runs/release_2_3.rst`); release 2.3.1's run rebuilt the same layouts and gave the same
sign-off figures (`runs/release_2_3_1.rst`); `runs/runs.csv` lists every run and `runs/reports/` holds the excerpts of the
sign-off reports. Cell counts leave the free spare cells out; they are given apart.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power on the workload, site | at most 24.2 mW | 22.84 mW; 23.03 mW with the fill's capacitance; 23.15 mW with every fill shape grounded; release 2.2's site 22.99 mW on an inner site's activity, calibrated (release 1.1: 35.14 mW) | site sign-off; `make eco2-fill-power`; `make fill-bound`; `make site-power-by-site` |
| Power on the workload, top with its four sites | at most 105.6 mW | 99.60 mW; 100.40 mW with the fill; 100.97 mW with the fill grounded (release 1.1: 152.12 mW) | top sign-off; `make eco2-fill-power`; `make fill-bound` |
| Core clock, site | 8.0 ns | setup +0.373 ns (slow); hold +0.061 ns (fast) | site sign-off |
| Core clock, top | 8.0 ns | setup +0.804 ns (slow); hold +0.027 ns (fast) | top sign-off |
| Core clock, flat over both levels, with the fill | 8.0 ns | setup +0.364 ns; hold +0.122 ns slow, +0.069 ns fast | `make eco2-top-flat-timing` |
| Scan shift, flat, with the fill | 40.0 ns | setup +2.015 ns | `make eco2-top-flat-timing` |
| Fabric clock (hclk), top | 20.0 ns | setup +3.768 ns (slow); hold +0.105 ns (fast) | top sign-off, paths of `hclk` |
| Capture port to bank write | at most 10 cycles | 5 cycles | bench |
| Samples per cycle per site | at least 4.0 | 4.00 | bench, workload run |
| Start skew between sites | 0 cycles | 0 | bench |
| Cells, all levels as placed | at most 120,000 (about 116,000 in the requirements) | 118,859: 4 x 27,117 + 10,391, the 9 and 2 spares that ECO 2 uses counted (release 2.2: 118,821; release 1.1: 116,383); free spares and their ties 4 x 411 + 228 | floorplan checks |
| Cells, site as placed | at most 27,400 | 27,117 | site floorplan check |
| SRAMs | 22 | 22 | RTL and layouts |
| Whole outline | goal 6.80 mm2, limit 7.0 mm2 | 6475.20 x 1047.06 um = 6.7799 mm2, 6.2:1, as release 1.1 | top sign-off |
| Pins and pin order | those of release 1.1 | the same at release 2.3 (`make handoff`) | pin tables |
| Utilization | 62% starting figure | site 64.7% routed; top centre 58.4% at placement | floorplan checks |
| Channels between partitions | at most 30 um | 7.68 um | floorplan checks |
| Core skew, all four sites, with the fill | at most 0.7 ns | 0.291 ns slow, 0.128 ns fast | `make flat-timing` |
| Clock insertion delay, with the fill | at most 5.1 ns | 2.759 ns slow | `make flat-timing` |
| Static IR drop, site | 2% | 1.27% (15.3 mV) at the assumed chip-grid landings | site sign-off |
| Static IR drop, top | 1% | 0.17% (2.1 mV) at the assumed chip-grid landings | top sign-off |
| Router violations, DRC, LVS | 0, clean, clean | 0, clean, clean at both levels, on the filled GDS | sign-off |
| Global-route overflow | none | none at either level, after the first route and after the repairs' incremental routes | flow gate |
| Hottest gcell, release seed | at most 100% of what detailed routing can fill | site 105%, top 102%; open | flow gate |
| Global-route overflow, placement seeds 4 and 5 | none after the repairs | site 0 and 1 edges, top 0 and 0; the site's seed 5 open | `runs/routing_margin.rst`, `runs/routing_margin_top.rst` |
| Metal fill and density | fill on Metal1 to TopMetal1; no window marker | no window marker; whole-die TopMetal2 (at most 0%) and Activ (at least 34.52% site, 34.18% top) listed | `make extra-drc`, `extra-drc-fault` |
| Coverage | 90% of lines and branches | site 99.6% of lines and 96.6% of branches; top 99.5% and 96.6% (release 2.2: 96.2% and 96.4% of branches) | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | site 96.7% and 95% by the design's own bench (100% and 95% with the site's extra bench); top 90% and 95% by its own bench, 93.3% and 100% with the lock bench | sign-off |
| Cycle-by-cycle comparison with release 1.2's site | no difference | none at P = 16 and 128, short and long runs; a wrong enable is caught | `make port-compare`, `port-compare-long`, `port-compare-fault` |
| Cycle-by-cycle comparison of the ECO site with release 2.2's | no difference with `trig_stop` never set; only predicted ones with it set | none in run A and only the predicted ones in run B (23,105 and 40,229 trigger stops), RTL at P = 16 and 128 and routed netlists, long runs; a late stop, an untaken bit, an unmasked run A and site-48's netlist each fail | `make eco2-compare-long`, `eco2-compare-netlist`, `eco2-compare-fault`, `eco2-compare-netlist-fault` |
| ECO 2 function | as specified | run `trig_stop` passes at both levels, on the RTL, both routed netlists (gate-level bench) and the sky130 reference; three wrong copies fail it | sign-off bench and gatesim; `make eco2-bench-fault` |
| Spare cells | every logic cell within about 100 um of a group | free after ECO 2: site 327 in 42 groups, farthest cell 94.9 um; top 182 in 23 groups, 87.7 um | floorplan checks |
| sky130 reference at 10.0 ns | met | patched RTL +0.09 ns (synthesis's layout estimate), all 12 bench runs pass on its netlist; release 2.2's RTL +0.01 ns, 11 runs | `make eco2-reference`, `eco2-reference-bench`, `make reference`, `reference-bench` |

## Worst setup endpoints

From the sign-off reports of release 2.3 (site-49, top-86), slow corner, functional mode, `clk_core`; release 2.2's are the same:

| Level | Endpoints | Slack | Path |
|---|---|---|---|
| `dss_site` | `u_rdb_read.g_bank[0].word_q[12]/D` | +0.373 ns | bank 0's DOUT into its read register |
| `dss_top` | `u_seq_engine.table_rdata0_q[2]/D` | +0.804 ns | step table 0's DOUT into its read register in the band |

The site's binding path is still an SRAM read, which the specification names as binding.

## Release 2.3.1

Release 2.3.1 keeps release 2.3's layouts and fixes what a team taking the hand-off would meet on
the first day (`runs/release_2_3_1.rst`):

* A dry run changes nothing. `scripts/stage.sh` reads make's dry-run, touch and question modes,
  says which stages would run and writes nothing; a stamp is written only after its command ran
  and succeeded. `make dry-run-check` hashes every file of `build/` and the checkout, runs
  `make -n signoff`, `make -n handoff` and `make -n eco2-site` and fails on any difference; its
  fault case catches release 2.3's stage script writing a stamp. Both run in `make ci`.
* One cell count. A spare that drives a net with a load counts as a function cell in the top's
  count of the site (`scripts/spares.py`), in each level's spare line and in the cell and power
  tables, and the free spares and their ties are printed apart. The top's check reads 118,821 on
  release 2.2 and 118,859 on release 2.3, and a site netlist with one used spare's output cut
  fails it (`make eco2-cell-count-fault`).
* The ECO site's mutant 92 (`trig_stop_taken_q` never reset) is proved equal from the
  specification's reset by the equivalence checker; the certificate is committed and CI checks
  it with no search, and the same job fails on mutant 5, which the bench kills
  (`runs/mutants.rst`).
* The rerouted nets are named: sign-off's own start and final DEFs differ in the change's 28 and
  7 nets and in the metal fill, nothing else, so the 29th and the 8th are the fill
  (`runs/eco2.rst`). `eco/rerouted.py` now says whether the fill was redrawn. The bounds stay 29
  and 8.

From a clean checkout of commit 41cebe1, `make signoff` took 133 minutes and gave SIGNOFF PASS
for `dss_site`, `dss_top`, `dss_site_eco2` and `dss_top_eco2` with every own check of both
releases and the new ones. `signoff run --release` then passed at all four, each with its own
`--out`, with nothing open and every figure equal to release 2.3's. `make build-compare` found the
final DEFs, netlists and parasitics of all four layouts equal to release 2.3's build byte for
byte, and their GDS equal apart from dates; `make handoff` wrote the same LEFs, pin tables and
netlists as release 2.3's, and `make dry-run-check` passed on the tree afterwards. `.ci/run` passed
on a clean clone of 41cebe1 with an empty environment in 24 minutes, and on e0a9bb8, the commit of
the records, in 23 minutes. The run is recorded in
`runs/release_2_3_1.rst`. The commits after 41cebe1 add the records, the report excerpts, the
build comparison's targets (`make build-compare`), an ignore rule for Python's caches and a line
for release 2.3.1 in the interface and integration notes; no stage input and no target that
`make signoff` or `make ci` runs changed, and sign-off's design check passes at all four
configurations on the new text.

## Release 2.3

Release 2.3 adds `trig_stop` to release 2.2 as ECO 2, a change in metal at both levels
(specification section ECO 2, `runs/eco2.rst`, review table E2 in `doc/design_review.rst`):

* Patches. `rtl/`, `tb/` and the flow scripts stay as release 2.2 has them, so `make` still
  rebuilds release 2.2. The RTL, model and testbench changes are patches in `eco/eco2/` that
  `make eco2-src` applies to a copy in `build/eco2/src`. The testbench gains one run,
  `trig_stop`, written from the specification, which three wrong copies of the RTL each fail
  (`make eco2-bench-fault`).
* The site. Two spare scan flops hold the bit and its copy taken at an accepted start, and seven
  spare gates give the write, the read and the stop. The stop term sits on the stop net at its
  driver, so every unit that sees a source stop sees the trigger's stop alike. The metal fill is
  taken off, 28 nets are routed again, no other net moves, and the fill is drawn again; it differs
  from release 2.2's only near the change.
* The top. `TOP_ID` bit 0 on two spare gates, seven nets routed again, with the ECO site's GDS,
  LEF and timing views in place of site-48's (`make eco2-top-sites` shows that the top carries
  the ECO site, and fails on site-48).
* Each ECO level has its own sign-off configuration (`signoff/dss_site_eco2.toml`,
  `signoff/dss_top_eco2.toml`) with the locked limits and power goals, a freeze on release 2.2's
  routed DEF, no cell added, removed, resized or moved, and a bound on rerouted nets.
* Checks of the change: equivalence of both ECO netlists with the patched RTL, the comparison of
  the ECO site with release 2.2's at every port in every cycle (RTL and routed netlists; with
  `trig_stop` never set no difference, with it set only the predicted ones), the gate-level bench,
  mutants and coverage, the scan flush of every chain, the trigger-to-stop timing, flat timing and
  power with the fill, the density deck on both ECO GDS files and the sky130 reference of the
  patched RTL with its bench.

From a clean checkout of commit 351b43d, `make signoff` took 146 minutes and gave SIGNOFF PASS
for `dss_site`, `dss_top`, `dss_site_eco2` and `dss_top_eco2` with every own check of both
releases. `signoff run --release` then passed at all four, with nothing open, and `make handoff`
built release 2.2's views and release 2.3's (`build/handoff/eco2/`): both levels' pin tables and
LEF geometry (antenna values aside) equal release 1.1's. The kit's four extra decks ran once on
the ECO's GDS and pass with only the four whole-die rows, each within its floor or ceiling. The
run is recorded in `runs/release_2_3.rst`. Release 2.2's layouts come out of the same build byte
for byte (DEFs, netlists) and equal in layout (GDS). CI passed on a clean clone of 351b43d with an
empty environment in 23 minutes. The commits after 351b43d add the records, report excerpts,
pictures and text of the specification and the integration notes. They change no input of the
build, and sign-off's design check, which reads the specification, passes on the new text.

## Release 2.2

Release 2.2 keeps release 2.1's RTL, function, pins, pin order and LEF geometry, and adds what a
chip team needs before it takes the block without terms (review table F1 in
`doc/design_review.rst`):

* Metal fill. Each level's finish stage writes fill on Metal1 to TopMetal1 after detailed routing
  and the last repair, to rules written at run time from the platform's (squares of 5 to 1 um,
  0.6 um apart, Metal2 at the kit's 0.42 um), and none on TopMetal2, the chip grid's layer. The
  top puts no fill over its sites, so the four copies stay one layout, and its stage stops on any
  fill shape over a site. No Activ or GatPoly fill is drawn, since those are device layers that
  may not lie over a cell (`runs/extra_drc.rst`, section Release 2.2 fill).
* Timing and power with the fill. Sign-off's extraction leaves the fill out, so the flow's own
  extraction, which counts it, feeds flat timing over both levels, the site's timing views and a
  power run on sign-off's workload (`make fill-power`, `runs/fill_timing.rst`). That extraction
  counts fill beside a wire at about a third of what grounded fill would add and leaves out fill
  above and below it (`make fill-model`). With the fill grounded, the most that it can add, both
  levels still pass flat timing and their power goals (`make fill-bound`).
* Changes in metal. `make eco-refill` takes the metal fill off the released top, routes the change
  and draws the fill again, held to the placement digest (`runs/eco_fill.rst`).
* Routing margin. The aligner's shifter cells are padded in global placement, which moves the
  site's tightest area off the shifter (`runs/routing_margin.rst`). At the top, signals get
  TopMetal1 tracks 3.6 um apart just before global routing, while the grid's straps stay on the
  kit's 2.28 um pitch and so do the supply pins, and hold is repaired once more after detailed
  routing (`runs/routing_margin_top.rst`).
* Each site copy's power on its own activity (`make site-power-by-site`): the inner sites take
  0.16 mW more than the outer one that sign-off measures, and both goals hold.

From a clean checkout of commit 425be3c, `make signoff` gave SIGNOFF PASS at both levels with every
project check, including the fill's power, the power by site copy, flat timing with the fill, the
port comparison with release 1.2, equivalence, the scan flush and the sky130 reference.
`signoff run --release` then gave SIGNOFF PASS for `dss_site` (30 checks) and `dss_top` (31), with
nothing open, and `make handoff` built the views: both levels' pin tables and LEF geometry
(antenna values aside) equal release 1.1's. The kit's four extra decks ran once on the same GDS,
the two levels side by side. The run is recorded in `runs/release_2_2.rst`. Release 2.2 is
rebuilt from commit 425be3c with its own `make signoff`, and unchanged as the first part of release
2.3's.

## Release 2.1

Release 2.1 keeps release 2.0's RTL and recovers the cells and the routing margin that release
2.0 had lost after synthesis (`runs/cells.rst`, review table A1 in `doc/design_review.rst`):

* The bus command pins of the site get 2.5 ns of input budget instead of 4.0 ns, their feed-through
  outputs 5.5 ns, and the tie pins 1.0 ns. A lock-configuration write is decoded from these pins
  into the compare array's enable in the cycle it arrives, and with half the period gone at the
  pins, timing repair had rebuilt 2,117 compare cells. Flat timing over both levels meets the
  paths between sites with +1.92 ns.
* The placer aims its own route estimate at 90% of the capacity, the via stacks from the rails to
  the straps take two columns of cuts on the routing tracks instead of six, and global placement
  fills two crowded places to 40% at most: the corner east of the waveform SRAM's pin edge and the
  mouth of the corridor between the upper banks.
* At the top, the command FIFO's hclk entry gates are fed from the hclk port and the free hclk tree
  is delayed to the gated registers, which took 380 hold buffers out, and the AHB read data
  registers stand above their ports, so that their nets no longer cross the step tables.

Both levels' pins, pin order and LEF geometry stay those of release 1.1, and every other figure of
release 2.0 is held. The top's mutants 22 and 97 are now caught by the lock bench, an extra bench
of the top's mutant and coverage checks (`runs/mutants.rst`).

From a clean checkout of commit 34ccedf, `make signoff` took 60 minutes (3,622 s, beside the
extra DRC decks) and gave SIGNOFF PASS at both levels with every project check: the site bench at
P = 16, the four-state reset check, the comparison with release 1.2 (long runs, the regenerated
source and the wrong-enable run), the lock bench on its two wrong copies, the GDS check,
equivalence, the scan flush, flat timing and the sky130 reference and its bench.
`signoff run --release` then gave SIGNOFF PASS for `dss_site` (30 checks) and `dss_top` (31), with
nothing open. `make handoff` built the views; both levels' pin tables and the LEF geometry
(antenna values aside) equal release 1.1's. The run is recorded in `runs/release_2_1.rst`. The
commits after 34ccedf add its records, the extra DRC target and record, and one judging routine
for every item of the flow gate, which prints and decides as before; no input of the build or of
the sign-off changed. Release 2.1 is rebuilt from commit 34ccedf with its own `make signoff`, and
release 2.0 from commit ec921ef with its own.

## Release 2.0

Release 2.0 (commit ec921ef, layouts site-29 and top-33) is a new mask set of both levels. It took
ECO 1 (release 1.2) into the RTL and the testbench and cut the power that logic spent on results
nobody used (spec section Power recovery, `runs/power.rst`): the compare array and the aligner's
shifter see the window through an isolation stage, idle registers are clocked only on their own
load enables, and the top's FIFO entries only when written. No port, pin, register or latency
changed, and release 1.2's site is compared with `rtl/` cycle by cycle at every port
(`runs/port_compare.rst`). Its `make signoff` from a clean checkout passed at both levels
(`runs/release_2_0.rst`).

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
| RTL and testbench at full size, P = 128 | closed; the RTL in `rtl/` is release 2.0's, frozen at commit c8e4503, and release 2.3's is that RTL with `eco/eco2/rtl.patch` |
| `dss_site_eco2` (release 2.3) | signed off at release 2.3.1 (SIGNOFF PASS, 31 checks passed), layout site-49: site-48 changed in metal on 9 spares, with metal fill |
| `dss_top_eco2` (release 2.3) | signed off at release 2.3.1 (SIGNOFF PASS, 32 checks passed), layout top-86: top-83 changed in metal on 2 spares, with site-49 and metal fill, at 6.78 mm2 |
| `dss_site`, `dss_top` (release 2.2) | signed off again in the same build (SIGNOFF PASS, 30 and 31 checks), layouts site-48 and top-83, rebuilt byte for byte |
| ECO 2 function | closed: `trig_stop` run at both levels and its three wrong copies; the comparison with release 2.2's site at every port (no difference with the bit never set, only the predicted ones with it set, RTL and routed netlists); both ECO netlists equivalent to the patched RTL |
| ECO 2 in metal | closed: no cell added, removed, resized or moved; 28 and 7 nets routed again, no other net moved; sign-off counts 29 and 8, the extra one at each level being the redrawn metal fill, named from sign-off's own start and final DEFs (it names none itself); pins, pin order and LEF geometry unchanged at both levels |
| Cell goals | met on the release placement: site 27,117 of 27,400, all levels 118,859 of 120,000, the spares that ECO 2 uses counted, as both levels' floorplan checks now print (release 2.3.1). Placed with seed 4 the site ends at 27,835 (site-46), so the goal depends on the placement |
| Metal fill and density | closed: fill on Metal1 to TopMetal1 at both levels, sign-off's DRC and LVS clean on the filled GDS of both releases, and the kit's density deck with no window marker on both ECO GDS files. The whole-die rules TM2.c (TopMetal2 0.00%, the chip's layer) and AFil.g (Activ 34.52% at the site, 34.18% at the top; no Activ fill is drawn) stand in `signoff/extra_drc_accepted.csv`, held to a ceiling of 0% and floors of 34.52% and 34.18%. The top's Activ lies 0.001 points over its floor, so any change in cells must be checked against it |
| Kit's extra DRC rules | closed: all four decks ran once on release 2.3's GDS, the levels side by side (`make eco2-extra-drc`, 167 minutes). The extra rule set and both antenna decks find nothing, and the density deck only the four whole-die rows, each within its bound |
| Timing and power with the fill | met by the project's own runs on release 2.3: flat timing with the flow's filled extraction (setup +0.364 ns, hold +0.069 ns, skew 0.291 ns, insertion 2.759 ns), power 23.03 mW a site and 100.40 mW at the top. The flow's extraction counts fill beside a wire at about a third of a grounded fill and leaves out fill above and below; with every fill shape grounded, both levels still pass flat timing and the power goals (`make fill-model`, `make fill-bound`). Sign-off's own figures carry no fill, since its extraction leaves the fill out, tried again at releases 2.3 and 2.3.1 with sign-off 1.6d; open as a `tool:` row (`fill-parasitics` in `tb/pending`, `runs/fill_timing.rst`) |
| Hottest gcell | open: the release seed's tightest global-route areas are 105% at the site (east of the waveform SRAM) and 102% at the top (over step table 0) of what detailed routing can fill, against a bar of 100%; release 2.1 had 109% and 120%. Neither level overflows. The measures tried are in `runs/routing_margin.rst` and `runs/routing_margin_top.rst`. ECO 2 routed in metal and does not change them |
| Other placements | the top's seeds 4 and 5 end with no edge over; the site's seed 5 ends one Metal2 edge over after the repairs, east of the waveform SRAM's south-east corner (site-47); open |
| Power goals | met: site 22.84 mW of 24.2, top 99.60 mW of 105.6 at sign-off, at both releases; the workload leaves `trig_stop` at 0 |
| Power by site copy | each copy on its own activity (`make site-power-by-site`, on release 2.2's layouts): the inner copies take 22.95 mW, 0.15 mW more than the outer one that sign-off measures; the top comes to 99.87 mW calibrated, the busiest copy to 22.99 mW. Only the workload run was measured this way, and not on the ECO's layouts |
| Metal ECO after fill | closed: ECO 2 at both levels, with the fill taken off and drawn again (`runs/eco2.rst`) |
| sky130 reference at 10.0 ns | met: the patched RTL by +0.09 ns at synthesis's layout estimate, with all 12 bench runs passing and the wrapper map unchanged (release 2.2's RTL: +0.01 ns) |
| Equivalent mutants | the top's mutants 21 (the match register's gate held open) and 7 (`window_new` stuck at 1 in the search's restart count) survive; by the argument of the mutant record neither changes an output, 7 while F is in its range, but the equivalence checker proved neither, and they were not tried again. 22 and 97 (the pin decode of lock-configuration writes) are caught by the lock bench. The ECO site's mutant 92 (`trig_stop_taken_q` never reset) still survives the benches, and is proved equal from reset at release 2.3.1, with `scan_en` and `test_mode` at 0 and a reset of at least seven clock ticks (`make eco2-mutant-proof`, certificate checked in `make ci`) |
| Site registers that reset to 1 | left on the free clock (108 bits, about 0.6 mW): with the reset on their gate, the equivalence check's rule on clocks and clears stayed undecided. ECO 2's two flops are on the free clock too, as the spare flops hang on the ungated tree |
| Top hold margin at the fast corner | +0.027 ns at sign-off, met with the 50 ps uncertainty in the check (release 2.1: +0.040 ns); the repair after routing aimed at 0.05 ns on the flow's own extraction |
| Dry run | closed at release 2.3.1: `make -n` writes nothing; `make dry-run-check` passes on the release tree and in CI, and fails on release 2.3's stage script. It holds `make -n` of `signoff`, `handoff` and `eco2-site`; other targets were not run under `-n`, and under a dry run a stage after one that would run is reported as kept |
| Hand-off views | built by `make handoff` into `build/handoff/` (release 2.2) and `build/handoff/eco2/` (release 2.3, with the sky130 reference netlist of the patched RTL); none is committed. Their parasitics and timing views count the metal fill |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, wrapper map |
| `rtl/` | RTL: `site/`, `top/`, `common/` (synchronisers), `ihp/` and `sky130/` (memory and clock-gate wrappers) |
| `tb/` | reference model and testbenches |
| `tests/` | the project's own checks: site bench at P = 16, lock bench, reset check, scan flush, reference bench, comparison with release 1.2's site, ECO 2's bench runner and comparison with release 2.2's site, patches of surviving mutants, the equivalence job and certificate of ECO site mutant 92, the planted faults of the density bounds, the cell count and the dry run |
| `sdc/` | constraints of both levels, both modes, and of the sky130 reference |
| `flow/` | flow settings and Tcl hooks of both levels and the reference |
| `signoff/` | sign-off configurations, locked limits, IR feed points |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | floorplan checks, spare counter, dry-run check, build comparison, clock, flow-gate, stage, IR feed-point, worst-endpoint, flat-timing, fill rules, fill model, fill as ground, fill power and pictures, power-breakdown, power by site copy and hand-off scripts, wrapper map |
| `runs/` | table of runs, their records, layout pictures and report excerpts |
| `eco/` | procedures for a change in metal: finding and wiring spare cells, incremental routing, the list of moved nets; ECO 2's patches, edits and make rules (`eco/eco2*`) |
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
changed, metal fill included); holds router violations, global-route overflow, the hottest gcell
and final slack to `tb/pending`; checks every cell of both GDS files; runs the early sign-off checks on each placed level, equivalence of each final netlist
with its RTL, the scan flush of every chain, flat timing on the flow's filled extraction and the
floorplan, scan and spare checks of both levels. For ECO 2 it runs sign-off's design and bench
checks and the four-state bench on the patched copy, the three wrong copies, the short comparison
with release 2.2's site and its failing runs, both ECO layouts, their equivalence with the patched
RTL and the check that the ECO top carries the ECO site. Since release 2.3.1 it also checks mutant
92's committed certificate and runs its fault case, fails the top's check on a site netlist with
a used spare counted as free (`make eco2-cell-count-fault`), and ends with `make dry-run-check`
and its fault case on what it built.

`make signoff` builds everything from the committed files and runs the whole sign-off of both
levels, the project's own checks, the sky130 reference netlist and every bench run on it. It also
runs the long comparison with release 1.2 (`make port-compare-long`), checks that
`tests/port_compare/release12_site.v` is what its generator writes from commit 14f9a55, and runs
the comparison on a wrong clock-gate enable, which must fail (`make port-compare-fault`);
`runs/port_compare.rst` records them. It runs the lock bench on two wrong copies of `rtl/`, which
must fail too (`make lock-bench-fault`); `make lock-bench` runs it on `rtl/`. It adds the fill's
power to sign-off's (`make fill-power`, `runs/fill_timing.rst`), since sign-off's extraction
leaves the fill out, and powers each site copy on its own activity. `make power-breakdown`
prints the power tables of `runs/power.rst` from a sign-off run, and `make cell-table OLD=...` the
cell tables of `runs/cells.rst` against another checkout's build folder.
`make handoff` writes the hand-off views, and `make reference` the reference netlist and the
wrapper map. `make build-compare BUILD_COMPARE_OLD=...` compares both releases' final DEFs,
netlists and parasitics with another build folder byte for byte and their GDS apart from dates
(`make build-compare-fault` sees one moved coordinate fail).

After both of release 2.2's levels, `make signoff` builds ECO 2 (`make signoff-eco2`): the patched
copy and its synthesis, the ECO site from site-48 and the ECO top from top-83 in `build/eco2`, the
whole sign-off of `dss_site_eco2` and then `dss_top_eco2`, and then, in four lanes side by side,
the density deck on both ECO GDS files, the long RTL comparison with release 2.2's site, the long
netlist comparison, and the rest: the four-state bench and its wrong copies, equivalence, the
floorplan and spare checks, the scan flush, the trigger-to-stop timing, the clock arrivals, the
site check of the top and its failing run, flat timing and power with the fill, and the sky130
reference of the patched RTL with its bench. Last come mutant 92's proof from reset, the check of
its committed certificate and the same job on mutant 5, which must fail (`eco/eco2_proof.mk`), and
the cell count's fault case. The fill model and the grounded-fill bound
(`make fill-model`, `make fill-bound`) run on release 2.2's layouts. `make eco2-extra-drc` runs
the kit's four extra decks on the ECO's GDS (about three hours).

`make extra-drc` runs the kit's DRC rule decks that sign-off leaves out (the extra rule set, the
density rules, the antenna deck and a stricter copy of it) on both levels' final GDS, and fails on
any marker that `signoff/extra_drc_accepted.csv` does not list with its reason. A row of a marker
with a figure, such as a whole-die density, holds it to a floor or a ceiling, and
`make extra-drc-fault` sees a lower Activ, a TopMetal2 square and unreadable figures fail on the
site in 10 minutes. The two levels run
side by side, and `EXTRA_DRC_DECKS` picks decks (`EXTRA_DRC_DECKS=density` takes about 31 minutes).
All four decks take about three hours, so the target is part of neither `make ci` nor
`make signoff`. `runs/extra_drc.rst` records its runs on releases 2.0 and 2.1 and the fill of
release 2.2. `make eco-refill` makes a metal-only change of the filled top, with the fill taken
off and drawn again (`runs/eco_fill.rst`).

`make site-power-by-site` simulates each of the four site copies as the routed netlist inside the
top's bench on sign-off's workload, and powers each with sign-off's libraries, layout, parasitics
and port loads, so that the inner copies count at their own activity. It fails when a copy's
simulation fails, when fewer than 95% of a copy's pins are annotated, when the outer copy misses
sign-off's figure by more than 3%, or when a goal is missed. It takes about seven minutes. The
power record holds its figures in the section Power by site. `make fill-pictures` draws Metal5 and
its fill over each level's GDS.
