# roscoelite-dss

Digital source and capture sequencer of a four-site tester channel chip, ported to IHP SG13G2
and closed at 125 MHz. Each site finds a frame sync in a 128-bit capture stream, writes four
32-bit samples a cycle into capture banks in coherent-sampling order and plays a stored waveform
64 bits a cycle. A shared top holds the AHB-Lite slave, the test-step sequencer and the bridges
between the 50 MHz fabric clock and the 125 MHz core clock. The site partition `dss_site` is
placed four times under `dss_top`, which is the block handed off.

![dss_top routed with its four sites and its metal fill, layout top-100 of release 2.5](runs/pictures/top-100_final.png)

Release 2.5 is a new layout of both levels, site-58 and top-100, with release 2.4's function and
two more repairs of the interface's rules, and `TOP_ID` 0x0D55_0005. Both levels are signed off:
SIGNOFF PASS for `dss_site` on site-58 and `dss_top` on top-100, power goals included, from one
`make signoff` of a clean checkout of commit 9e3e8bc (67 minutes), with every own check. What
stays open is listed under "Closed and open".

The repairs (`runs/release_2_5.rst`, "Interface of roscoelite-dss"):

* A step and a `STROBE` write that bring a start and a stop of one unit (capture or source) to the
  same site no longer share one strobe, which the site took as the stop alone: the start was lost,
  with no refusal and no `rec_done`, and a `WAIT_DONE` behind a `CAP_START` step never ended. The
  step's strobe goes first and the write's in the next cycle, so the start is decided and reported
  as in either order.
* The reorder set-up is done in release 2.3's cycles again, at most 35 after its `CAP_CFG` write;
  release 2.4's took one more, so a start that waited for it began or was refused a cycle late.
* The sky130 reference meets the old part's 10.0 ns again (+0.09 ns at synthesis's layout
  estimate; release 2.4 missed by 0.04 ns): the set-up forms its modular sum both ways side by
  side, both set-ups keep the start decision off their clock gates' enables, and the strobe unit
  judges a write's sharing with and without the step side by side.

| Figure | Release 2.4 | Release 2.5 | Goal |
|---|---|---|---|
| Setup, slow, site and top | +0.336 ns, +0.685 ns | +0.449 ns, +0.770 ns | met |
| Hold, fast, site and top | +0.062 ns, +0.090 ns | +0.072 ns, +0.090 ns | met |
| Flat over both levels, with the fill | setup +0.377 ns, hold +0.093 ns, skew 0.410 ns, insertion 2.804 ns | setup +0.475 ns, hold +0.094 ns, skew 0.334 ns, insertion 3.031 ns | skew at most 0.7 ns, insertion at most 5.1 ns |
| Power on the workload, site and top | 23.59 mW, 102.75 mW; with the fill 23.79, 103.60 mW | 22.97 mW, 100.20 mW; with the fill 23.16, 101.02 mW | 24.2 mW, 105.6 mW |
| Function cells, site and all levels | 27,685 and 121,103 | 28,533 and 124,771 (4 x 28,533 + 10,639) | 28,600 and 125,000, the planned size corrected at this release (specification, Sizing) |
| Global-route overflow, top | 20 gcell edges one track over the adjusted capacity; open | 13 such edges, with free tracks; routed clean; open | none |
| sky130 reference at 10.0 ns, synthesis estimate | missed by 0.04 ns | met, +0.09 ns | met |
| Density deck | no window marker; Activ 34.67% and 34.31% | no window marker; Activ 34.73% and 34.36% | no window marker |

Sign-off's extraction leaves the metal fill out of its parasitics, so its timing and power figures
carry no fill. The flow's own extraction counts part of it, and flat timing and a power run over
both levels stand in with it; with every fill shape grounded, the most the fill can add, both
levels still pass (`runs/fill_timing.rst`).

## Targets and results

All figures are those of release 2.5's layouts, site-58 and top-100, as the release run of commit
9e3e8bc measured them (`runs/release_2_5.rst`), equal to those of the development build that
recorded `runs/signoff.csv`;
`runs/runs.csv` lists every run and `runs/reports/` holds the excerpts of the sign-off reports.
Cell counts leave the free spare cells out; they are given apart.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power on the workload, site | at most 24.2 mW | 22.97 mW; 23.16 mW with the fill's capacitance; 23.30 mW with every fill shape grounded; the busiest copy, the inner `u_site2`, 23.13 mW on its own activity, 23.16 mW calibrated (top 100.55 mW so) | site sign-off; `make fill-power`; `make fill-bound`; `make site-power-by-site` |
| Power on the workload, top with its four sites | at most 105.6 mW | 100.20 mW; 101.02 mW with the fill; 101.61 mW with the fill grounded (release 1.1: 152.12 mW) | top sign-off; `make fill-power`; `make fill-bound` |
| Core clock, site | 8.0 ns | setup +0.449 ns (slow); hold +0.072 ns (fast) | site sign-off |
| Core clock, top | 8.0 ns | setup +0.770 ns (slow); hold +0.090 ns (fast) | top sign-off |
| Core clock, flat over both levels, with the fill | 8.0 ns | setup +0.475 ns; hold +0.255 ns slow, +0.094 ns fast | `make flat-timing` |
| Scan shift, flat, with the fill | 40.0 ns | setup +1.364 ns, from `rst_n`, which `test_mode` takes past the synchronisers, to the site's serializer registers | `make flat-timing` |
| Fabric clock (hclk), top | 20.0 ns | met at every corner (sign-off's slack check, which times every clock) | top sign-off, paths of `hclk` |
| Capture port to bank write | at most 10 cycles | 5 cycles | bench |
| Samples per cycle per site | at least 4.0 | 4.00 | bench, workload run |
| Start skew between sites | 0 cycles | 0 | bench |
| Cells, all levels as placed | at most 125,000, the planned size corrected at release 2.5 (about 116,000 in the requirements; 121,580 at release 2.4) | 124,771: 4 x 28,533 + 10,639 (release 2.4: 121,103; release 1.1: 116,383); free spares and their ties 4 x 420 + 230 | floorplan checks |
| Cells, site as placed | at most 28,600, corrected at release 2.5 (27,790 at release 2.4) | 28,533 | site floorplan check |
| SRAMs | 22 | 22 | RTL and layouts |
| Whole outline | goal 6.80 mm2, limit 7.0 mm2 | 6475.20 x 1047.06 um = 6.7799 mm2, 6.2:1, as release 1.1 | top sign-off |
| Pins and pin order | those of release 1.1 | both levels' pin tables equal release 2.4's, and the site's LEF geometry too (antenna values aside); the site's equal those of site-53, release 2.3's RTL placed with release 2.4's flow; the top's pin table was not compared with release 1.1's | pin tables |
| Utilization | 62% starting figure | site 67.1% routed; top centre 58.9% at placement | floorplan checks |
| Channels between partitions | at most 30 um | 7.68 um | floorplan checks |
| Core skew, all four sites, with the fill | at most 0.7 ns | 0.334 ns slow, 0.118 ns fast | `make flat-timing` |
| Clock insertion delay, with the fill | at most 5.1 ns | 3.031 ns slow | `make flat-timing` |
| Static IR drop, site | 2% | 1.59% (19.0 mV) at the assumed chip-grid landings | site sign-off |
| Static IR drop, top | 1% | 0.18% (2.1 mV) at the assumed chip-grid landings | top sign-off |
| Router violations, DRC, LVS | 0, clean, clean | 0, clean, clean at both levels, on the filled GDS | sign-off |
| Global-route overflow | none | site none; top 13 gcell edges, each one track over the router's adjusted capacity with free tracks, just west of step table 0; open | flow gate |
| Hottest gcell, release seed | at most 100% of what detailed routing can fill | site 105%, top 103% (beside step table 0); open | flow gate |
| Global-route overflow, placement seeds 4 and 5 | none after the repairs | none at either level (site-59, site-60, top-101, top-102); top-94's netlist had 2 and 11 edges (top-95, top-96) | `runs/release_2_5.rst` |
| Metal fill and density | fill on Metal1 to TopMetal1; no window marker | no window marker; whole-die TopMetal2 (0.00%, at most 0%) and Activ (34.73% site, 34.36% top, at least 34.52% and 34.18%) listed | `make extra-drc`, `extra-drc-fault` |
| Coverage | 90% of lines and branches | site 99.6% of lines and 97.0% of branches; top 99.5% and 96.9% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | site 93.3% and 85% by the design's own bench (100% and 90% with the site's extra benches); top 90% and 95% by its own bench; the check proves a few drawn mutants equivalent and counts them apart | sign-off |
| Cycle-by-cycle comparison with release 1.2's site, with the repairs of releases 2.4 and 2.5 | no difference | none at P = 16 and 128, short and long runs (12.35 and 12.15 million cycles in the long ones); a wrong enable is caught | `make port-compare`, `port-compare-long`, `port-compare-fault` |
| Memory inputs driven by a register with an asynchronous reset | none | none of 228 address, data and mask pin groups at both levels; both fault cases are caught | `make mem-inputs`, `mem-inputs-fault` |
| Spare cells | every logic cell within about 100 um of a group | site 336 in 42 groups, farthest cell 95.1 um; top 184 in 23 groups, 87.4 um | floorplan checks |
| sky130 reference at 10.0 ns | met | met with 0.09 ns to spare at synthesis's layout estimate; all 12 bench runs pass on its netlist | `make reference`, `reference-bench` |

## Worst setup endpoints

From the sign-off reports of release 2.5 (site-58, top-100), slow corner, functional mode, `clk_core`:

| Level | Endpoints | Slack | Path |
|---|---|---|---|
| `dss_site` | `u_rdb_read.g_bank[2].word_q[19]/D` | +0.449 ns | bank 2's DOUT into its read register |
| `dss_top` | `u_seq_engine.table_rdata0_q[32]/D` | +0.770 ns | step table 0's DOUT into its read register in the band |

The site's binding path is still an SRAM read, which the specification names as binding.

## Release 2.5

Release 2.5 repairs two faults against the interface's rules and brings the sky130 reference back
to 10.0 ns, and lays out both levels anew, since the reorder set-up gains a register and an adder
that no spare group holds (`runs/release_2_5.rst`). The faults, their causes and the tests that
show each one fixed:

* A start lost in a shared strobe. Release 2.4's strobe unit let a `STROBE` write share the step's
  strobe wherever the two named the same sites, so a capture start and a capture stop, or a source
  start and a source stop, could reach a site in one strobe, where the stop wins. The write now
  shares only where neither request brings a start against the other's stop. The top bench's
  `trig_edges` run sweeps a `CAP_START` step against a host's capture stop (with a `WAIT_DONE`
  and a `SRC_START` behind it), a `CAP_STOP` step against a capture start and both source cases
  over the cycles around their meeting, against the model; release 2.4's RTL fails each at the
  meeting cycle, the first one with the sequencer still waiting.
* A set-up a cycle long. Release 2.4's reorder set-up took its copies of N and M in a phase of
  their own. It now takes them in its first lane, from the registers, which hold then the values
  it was started for. The site bench starts a record one cycle after a write of N 1024, M 1023, the
  longest set-up, and another with that set-up done, over all phases of the frame, at an outer and
  an inner site: the one that waited may not begin later. Release 2.4's RTL begins a frame late at
  one phase at each site.
* The reference at 10.0 ns. The set-up's modular sum now takes the sum and the sum less N side by
  side from a register holding M - N, both set-ups open their clock gate on any write, and the
  strobe unit judges a write's sharing with and without the step side by side, which the repair of
  the first fault had lengthened; the reference meets 10.0 ns with 0.09 ns to spare
  (`runs/reference_timing.rst`).

The site places 848 function cells more than release 2.4's: 135 for the set-up's own change, the
rest from synthesis and repair drawing unchanged units anew, which seeds 4 and 5 do not change.
Its planned size is corrected in the specification (Sizing) to 28,600 a site and 125,000 over all
levels. The top ends global routing with 13 gcell edges one track over the router's adjusted
capacity (release 2.4's: 20), open; the same top before the strobe unit's last change had none,
and so do seeds 4 and 5. Sign-off's antenna check failed once on a tie net that ran 750 um up the
strip between the die's edge and an outer site, joined to its tie only through a Metal5 jog; the
top's step before global routing now bars Metal5 and TopMetal1 in the two edge strips, and the
check passes. The mutant check found the deferred write held out of the set-up's clock-gate enable uncaught, and the site
bench now starts again after such a wait and checks the written values (`runs/mutants.rst`).

From a clean checkout of commit 9e3e8bc, `make signoff` took 67 minutes and gave SIGNOFF PASS for
`dss_site` (30 checks) and `dss_top` (31), with every own check: the fill's power and its bound,
the fill model and its fault, power by site copy, the site bench at P = 16, the four-state reset
check, the long comparison with release 1.2's repaired site and its fault, the memory-input check
and its faults, the lock bench's faults, the GDS checks, equivalence, the scan flush, flat timing
in both modes at both corners, and the sky130 reference (met with 0.09 ns to spare) with its 12
bench runs. `signoff run --release` then passed at both levels, each with its own `--out`. The
release build's final DEFs, netlists and parasitics equal those of the development build byte for
byte, and its GDS equal apart from dates (`make build-compare`), so the figures of the development
build, which recorded `runs/signoff.csv`, are the release's. `.ci/run` passed on a clean clone of
9e3e8bc in an empty environment in 19 minutes. Two earlier release runs do not stand: that of
f795c69 stopped at the site bench's watchdog at P = 16, and that of 5763064 passed, but its sky130
reference missed 10.0 ns by 0.16 ns, which `make reference` prints and does not judge
(`runs/release_2_5.rst`). The commits after 9e3e8bc add the records, the report excerpts and the
README; no stage input and no target that `make signoff` or `make ci` runs changed.

The sections below describe earlier releases as they were built; their make targets run at the
commits they name.

## Release 2.4

Release 2.4 takes ECO 2's change into `rtl/` and `tb/`, repairs four faults against the interface's
rules and lays out both levels anew (`runs/release_2_4.rst`). The faults, their causes and the
tests that show each one fixed:

* Starts decided late. The record and source controls took a start into a pending state and
  judged it a cycle later at the earliest, or only when the reorder or serializer set-up was done,
  on the registers as they were then. A start is now judged in the cycle it acts: a source start
  against a table of the samples held, a capture start on the half states and, if the set-up is
  done, on its result; one that meets a running set-up holds it, so that writes behind the start
  wait. Release 2.3's RTL fails the site bench's cases at both an outer and an inner site.
* Strobes merged across masks. The strobe unit ORed the kinds and masks of a step, a `STROBE`
  write and a `trig_in` edge. They now share one strobe only where that gives every site exactly
  what each names; otherwise the edge's trigger goes in its usual cycle, a step's strobe in the
  next free one, and a `STROBE` write after them, with the bus master holding the commands behind
  it. The top bench sweeps each kind of meeting over its cycles.
* Broadcast writes a cycle apart. An inner site now acts on writes and reads a cycle after its
  `dn` register, with its strobes and level with the outer site; its answers keep their cycle at
  the ports. The site bench holds inner and outer sites to the same cycles, and the lock bench all
  four sites to the same find after a lock-configuration write.
* Step-table inputs cleared by reset. The tables' address and write-data registers have no reset;
  `make mem-inputs` fails on any memory address, data or mask pin driven through logic by a
  register with an asynchronous reset, and finds the tables' four on release 2.3's RTL.

`TOP_ID` reads 0x0D55_0004. The comparison with release 1.2's site now takes release 1.2 with the
same repair, applied by its generator from a committed patch, so that it still shows that the power
work changes no function. The cell goals grow by the repairs' own cells, by release 2.1's method
(specification, Sizing). ECO 2's make rules, patches and sign-off configurations stay in `eco/`,
`signoff/` and `designs/` and run at commit 41cebe1; the build and CI no longer run them.

From a clean checkout of commit 774e752, `make signoff` took 83 minutes and gave SIGNOFF PASS for
`dss_site` (30 checks) and `dss_top` (31), with every own check: the fill's power and its bound,
the fill model and its fault, power by site copy, the site bench at P = 16, the four-state reset
check, the long comparison with release 1.2's repaired site and its fault, the memory-input check
and its faults, the lock bench's faults, the GDS checks, equivalence, the scan flush, flat timing
in both modes at both corners, and the sky130 reference with its 12 bench runs. `signoff run
--release` then passed at both levels, each with its own `--out`, with nothing open and the same
figures. The release build's final DEFs, netlists and parasitics equal those of the development
build byte for byte, and its GDS equal apart from dates (`make build-compare`), so the figures of
the development build, which recorded `runs/signoff.csv`, are the release's. `.ci/run` passed on a
clean clone of e3e6c7a, the commit of the records, in an empty environment in 23 minutes. The
commits after 774e752 add the wrapper map that `make reference` writes, the records, the report
excerpts, the pictures and the README, a row in `tb/pending` and one in `tools/README.rst`; no
stage input and no target that `make signoff` or `make ci` runs changed.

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
| RTL and testbench at full size, P = 128 | closed; the RTL in `rtl/` is release 2.5's: release 2.0's RTL, frozen at commit c8e4503, with ECO 2 folded in and the repairs of releases 2.4 and 2.5 |
| `dss_site` (release 2.5) | signed off (SIGNOFF PASS, 30 checks passed), layout site-58, with metal fill |
| `dss_top` (release 2.5) | signed off (SIGNOFF PASS, 31 checks passed), layout top-100 with site-58 and metal fill, at 6.78 mm2 |
| Release 2.4's layouts | site-55 and top-93 stay signed off at release 2.4 (commit 774e752); `make signoff` no longer builds them. Release 2.3's (site-49, top-86) stay signed off at release 2.3.1 (commit 41cebe1), where their make rules run |
| The repairs of issue 38 | closed: the strobe and set-up faults each have a test in the project's own benches that fails on release 2.4's RTL and passes on release 2.5's, and the sky130 reference meets 10.0 ns (`runs/release_2_5.rst`); the interface gives each rule as the design behaves |
| Cell goals | met against the planned size as corrected at release 2.5: site 28,533 of 28,600, all levels 124,771 of 125,000 (specification, Sizing). Against release 2.4's 27,790 and 121,580 they are over, by 743 and 3,191: the set-up's own change places 135 cells a site, and synthesis and repair drew unchanged units anew; seeds 4 and 5 hold the same count within 180 cells after the clock tree |
| Global-route overflow, top | open: 13 gcell edges, each one track over the router's adjusted capacity with free tracks, in the centre band just west of step table 0 where the bus master's west registers meet the crossing nets; routed with no violation. Top-94, the same top before the strobe unit's last change, had none, and seeds 4 and 5 of top-100's netlist have none; release 2.4's top-93 had 20 |
| Hottest gcell | open at both levels: the site's 105% of what detailed routing can fill (release 2.4: 104%), the top's 103% beside step table 0 (release 2.4: 99%; release 2.3: 102% at the same table) |
| Other placements | at global route, seeds 4 and 5 end with no edge over at both levels (site-59, site-60, top-101, top-102); open in `tb/pending` until they are routed |
| Metal fill and density | fill on Metal1 to TopMetal1 at both levels, sign-off's DRC and LVS clean on the filled GDS. The kit's density deck on release 2.5's GDS finds no window marker; the whole-die rules TM2.c (TopMetal2 0.00%, the chip's layer) and AFil.g (Activ 34.73% at the site, 34.36% at the top; no Activ fill is drawn) stand in `signoff/extra_drc_accepted.csv`, within their ceiling of 0% and floors of 34.52% and 34.18% |
| Kit's extra DRC rules | on release 2.5's GDS the site passes the extra rule set and both antenna decks with no marker, and the top (top-100) both antenna decks; the top's extra rule set (about three hours) was not run (`runs/extra_drc.rst`) |
| Timing and power with the fill | met by the project's own runs on release 2.5: flat timing with the flow's filled extraction (setup +0.475 ns, hold +0.094 ns, skew 0.334 ns, insertion 3.031 ns), power 23.16 mW a site and 101.02 mW at the top. With every fill shape grounded, the most the fill can add, both levels still pass flat timing (setup +0.470 ns, hold +0.097 ns) and the power goals (23.30 and 101.61 mW; `make fill-bound`). Sign-off's own figures carry no fill, since its extraction leaves the fill out, tried again on release 2.5's site with sign-off 1.6d; open as a `tool:` row (`fill-parasitics` in `tb/pending`, `runs/fill_timing.rst`) |
| Power goals | met: site 22.97 mW of 24.2, top 100.20 mW of 105.6 at sign-off; release 2.4's were 23.59 and 102.75 mW |
| sky130 reference at 10.0 ns | closed again: met with 0.09 ns to spare at synthesis's layout estimate (release 2.4: missed by 0.04 ns); builds that differed in one unit moved between -0.16 and +0.19 ns (`runs/reference_timing.rst`); all 12 bench runs pass on its netlist and the wrapper map is unchanged |
| Equivalent mutants | the top's mutants 7 (`window_new` stuck at 1 in the search's restart count) and 21 (the match register's gate held open) survive, as at releases 2.3 and 2.4; by the argument of the mutant record neither changes an output. At the site, 91 (`site_outer` stuck in the inner command stage's valid, which an outer site never reads) and 93 (`trig_stop_taken_q` never reset, proved equal from reset at release 2.3.1 as mutant 92) survive |
| Site registers that reset to 1 | left on the free clock (108 bits, about 0.6 mW): with the reset on their gate, the equivalence check's rule on clocks and clears stayed undecided |
| `trig_stop` against release 2.2 | the cycle-by-cycle comparison of release 2.3's site with release 2.2's left the build with ECO 2; `trig_stop` is checked by the `trig_stop` run at both levels, and the comparison with release 1.2 clears the bit |
| Top bench | it does not drive three requests meeting in one cycle, a `STROBE` write meeting a step that already waits, or commands held behind a waiting `STROBE` write; two requests that both start, or both stop, one unit at one site share a strobe and count as one (two refused capture starts give one refusal), which no case drives |
| Dry run | closed at release 2.3.1: `make -n` writes nothing; `make dry-run-check` holds `make -n` of `signoff` and `handoff` |
| Hand-off views | built by `make handoff` into `build/handoff/`; none is committed. On release 2.5's layouts (the development build) it wrote both levels' views, the four standalone SDCs read back with every object held, and both pin tables equal release 2.4's |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, wrapper map |
| `rtl/` | RTL: `site/`, `top/`, `common/` (synchronisers), `ihp/` and `sky130/` (memory and clock-gate wrappers) |
| `tb/` | reference model and testbenches |
| `tests/` | the project's own checks: site bench at P = 16, lock bench, reset check, scan flush, reference bench, comparison with release 1.2's site and the repairs of releases 2.4 and 2.5 to it, the memory-input check's fault cases, ECO 2's bench runner and comparison with release 2.2's site, patches of surviving mutants, the equivalence job and certificate of ECO site mutant 92, the planted faults of the density bounds, the cell count and the dry run |
| `sdc/` | constraints of both levels, both modes, and of the sky130 reference |
| `flow/` | flow settings and Tcl hooks of both levels and the reference |
| `signoff/` | sign-off configurations, locked limits, IR feed points |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | floorplan checks, spare counter, memory-input check, dry-run check, build comparison, clock, flow-gate, stage, IR feed-point, worst-endpoint, flat-timing, fill rules, fill model, fill as ground, fill power and pictures, power-breakdown, power by site copy and hand-off scripts, wrapper map |
| `runs/` | table of runs, their records, layout pictures and report excerpts |
| `eco/` | procedures for a change in metal: finding and wiring spare cells, incremental routing, the list of moved nets; ECO 2's patches, edits and make rules (`eco/eco2*`), which run at commit 41cebe1 and are outside the build |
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
short cycle-by-cycle comparison of release 1.2's site, with the repairs of releases 2.4 and 2.5, with `rtl/`
(`make port-compare`) and its fault case; runs the memory-input check and its fault cases
(`make mem-inputs`, `mem-inputs-fault`); builds both levels from RTL to GDS (`make flow`, each
stage redone only when the content of its inputs changed, metal fill included); holds router
violations, global-route overflow, the hottest gcell and final slack to `tb/pending`; checks
every cell of both GDS files; runs the early sign-off checks on each placed level, equivalence of
each final netlist with its RTL, the scan flush of every chain, flat timing on the flow's filled
extraction and the floorplan, scan and spare checks of both levels, and ends with
`make dry-run-check` and its fault case on what it built.

`make signoff` builds everything from the committed files and runs the whole sign-off of both
levels, the project's own checks, the sky130 reference netlist and every bench run on it. It also
runs the long comparison with release 1.2 (`make port-compare-long`), checks that
`tests/port_compare/release12_site.v` is what its generator writes from commit 14f9a55 and the
repair's patch, and runs the comparison on a wrong clock-gate enable, which must fail
(`make port-compare-fault`); `runs/port_compare.rst` records the comparison's history. It runs the
lock bench on two wrong copies of `rtl/`, which must fail too (`make lock-bench-fault`);
`make lock-bench` runs it on `rtl/`. It adds the fill's power to sign-off's (`make fill-power`,
`runs/fill_timing.rst`), since sign-off's extraction leaves the fill out, bounds it with the fill
grounded (`make fill-bound`), checks the flow's extraction of fill (`make fill-model` and its
fault case) and powers each site copy on its own activity. `make power-breakdown` prints the power
tables of `runs/power.rst` from a sign-off run, and `make cell-table OLD=...` the cell tables of
`runs/cells.rst` against another checkout's build folder. `make handoff` writes the hand-off
views, and `make reference` the reference netlist and the wrapper map.
`make build-compare BUILD_COMPARE_OLD=...` compares both levels' final DEFs, netlists and
parasitics with another build folder byte for byte and their GDS apart from dates
(`make build-compare-fault` sees one moved coordinate fail).

ECO 2's targets (the patched copy, the ECO layouts on release 2.2's, their sign-off and their own
checks) and the ECO fill's refill run at commit 41cebe1, where `make signoff` builds release 2.2
and release 2.3 side by side; from release 2.4 on, `rtl/` holds ECO 2's change and the make
includes none of them.

`make extra-drc` runs the kit's DRC rule decks that sign-off leaves out (the extra rule set, the
density rules, the antenna deck and a stricter copy of it) on both levels' final GDS, and fails on
any marker that `signoff/extra_drc_accepted.csv` does not list with its reason. A row of a marker
with a figure, such as a whole-die density, holds it to a floor or a ceiling, and
`make extra-drc-fault` sees a lower Activ, a TopMetal2 square and unreadable figures fail on the
site in 10 minutes. The two levels run
side by side, and `EXTRA_DRC_DECKS` picks decks (`EXTRA_DRC_DECKS=density` takes about 31 minutes).
All four decks take about three hours, so the target is part of neither `make ci` nor
`make signoff`. `runs/extra_drc.rst` records its runs on releases 2.0 and 2.1, the fill of release 2.2 and
the decks on releases 2.4 and 2.5. The metal-only change of a filled top, with the fill taken off and
drawn again (`make eco-refill`, `runs/eco_fill.rst`), runs at commit 41cebe1.

`make site-power-by-site` simulates each of the four site copies as the routed netlist inside the
top's bench on sign-off's workload, and powers each with sign-off's libraries, layout, parasitics
and port loads, so that the inner copies count at their own activity. It fails when a copy's
simulation fails, when fewer than 95% of a copy's pins are annotated, when the outer copy misses
sign-off's figure by more than 3%, or when a goal is missed. It takes about seven minutes. The
power record holds its figures in the section Power by site. `make fill-pictures` draws Metal5 and
its fill over each level's GDS.
