Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit 76c98bb. We cloned it into an empty folder with an empty build folder and
ran, one after the other:

* ``make signoff``: both levels from RTL to GDS, the whole sign-off of ``dss_site`` and then of
  ``dss_top``, the site bench at P = 16, the four-state reset check, equivalence of both final
  netlists, the scan flush of all 20 chains, flat timing in both modes at the slow and fast
  corners, the sky130 reference netlist and every bench run on it;
* ``make handoff`` on the layouts it had built;
* ``signoff run --release`` at each level, the site first.

``make signoff`` ended with exit 0 after 2,110 s (35 minutes) of wall time; ``make handoff`` took
46 s. The flow kept 4 threads a stage and 8 in detailed routing.

Verdicts
--------

::

    SIGNOFF PASS dss_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dss_top: 31 passed; not applicable: frozen, rebuilt, faults

=================================  ============================================================
Check of the project               Result
=================================  ============================================================
site bench at P = 16               BENCH PASS
four-state reset check             BENCH PASS, 0 unknown values
equivalence                        site function, site controls, top function: EQUIVALENT
scan flush                         20 chains, each marker after its traced length: pass
flat timing                        pass in func and shift, slow and fast
sky130 reference at 10.0 ns        met with 0.18 ns to spare (synthesis's layout estimate)
reference bench                    9 runs passed on the sky130 netlist
=================================  ============================================================

Both levels gave the same figures as the runs they were recorded from (site-25 and top-23), to
the last digit printed, so the flow repeats exactly at these thread counts.

Figures
-------

=====================================  =================  =================
Figure                                 ``dss_site``       ``dss_top``
=====================================  =================  =================
setup, func, slow (ns)                 +0.388             +0.244
setup, shift, slow (ns)                +2.136             +1.556
hold, fast (ns)                        +0.042             +0.039
IR drop                                1.06% (12.8 mV)    0.20% (2.4 mV)
power on the workload (mW)             34.99              151.57
die (um)                               1462.08 x 1020.60  6475.20 x 1047.06
placed cells (no fill, tap or decap)   26,415             10,308
wire length (um)                       1,745,031          833,474
coverage, lines / branches             99.8% / 99.0%      99.7% / 98.5%
mutants, all / control                 93.3% / 100%       93.3% / 100%
router violations, DRC, LVS            0, clean, clean    0, clean, clean
=====================================  =================  =================

Slack of each mode at each corner, in ns, from the two sign-off reports:

=========  ======  ===============  ===============  ===============
Level      Mode    slow setup/hold  typ setup/hold   fast setup/hold
=========  ======  ===============  ===============  ===============
dss_site   func    +0.388 / +0.195  +1.727 / +0.105  +2.419 / +0.042
dss_site   shift   +2.136 / +0.195  +4.372 / +0.105  +5.688 / +0.042
dss_top    func    +0.244 / +0.226  +1.676 / +0.110  +1.733 / +0.039
dss_top    shift   +1.556 / +0.226  +1.676 / +0.110  +1.733 / +0.039
=========  ======  ===============  ===============  ===============

Utilization, by the floorplan checks: the site 59.7% of its placeable rows at placement and 63.3%
routed; the top's centre 57.1% at placement and 60.3% routed. The die is 6.7799 mm2 (goal 6.80,
limit 7.0), 6.18:1, with 7.68 um channels. All levels hold 4 x 26,415 + 10,308 = 115,968 placed
cells and 22 SRAMs.

Flat timing over both levels: setup +0.248 ns (func, slow), +1.491 ns (shift, slow); hold
+0.176 ns (slow) and +0.066 ns (fast). The core clock reaches its 11,501 sinks in all levels
between 2.128 and 2.502 ns at the slow corner (spread 0.374 ns, insertion 2.627 ns) and between
0.927 and 1.086 ns at the fast corner (spread 0.160 ns). The excerpts are in ``runs/reports/``.

The release bars
----------------

``signoff run --release`` applies the release bars, under which nothing may be open and an extra
bench does not count. Both levels passed, on the layouts that ``make signoff`` had just built:

::

    SIGNOFF PASS dss_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dss_top: 31 passed; not applicable: frozen, rebuilt, faults

The site's run took 503 s and the top's 764 s. At a release of over 10,000 cells the kit's extra
DRC rules are left out; the project's configuration leaves them out of every run
(``[decks] extra_rules = false``).

Hand-off
--------

``make handoff`` wrote GDS, LEF, netlists and SPEF of both levels, the top's Liberty at slow,
typical and fast, four standalone SDCs (each read back by a fresh timer with every command held)
and the pin tables (``dss_top``: 776 pins north, 140 south; ``dss_site``: 194 north, 126 east,
126 west, 18 south). The top's GDS holds ``dss_site`` four times, two mirrored, with the site's
own geometry.

Not run, and weaknesses
-----------------------

* The top's GDS holds 196 of the cells under ``dss_site`` (the kit's cells and the SRAM's) twice
  over: the flow's GDS merge adds a cell's shapes again when two input files define it. The
  shapes are the same, and DRC and LVS pass, but the file is larger than it needs to be.
* The typical corner is timed only by the sign-off command; flat timing runs at slow and fast.
* The sky130 reference was synthesized, not placed, and its SRAM has a typical view only.
