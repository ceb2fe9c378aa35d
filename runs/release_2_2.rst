Release 2.2
===========

Release 2.2 is commit 425be3c: a new mask set of both levels with release 2.1's RTL, function,
pins, pin order and LEF geometry. Both levels carry metal fill on Metal1 to TopMetal1, the site's
shifter is spread in placement, and the top's signals route on TopMetal1 tracks 3.6 um apart,
with hold repaired once more after detailed routing. The layouts are site-48 and top-83. We cloned
that commit into an empty folder, linked ``build/`` to an empty folder outside it, and ran
``make signoff``, then ``signoff run --release`` at both levels and ``make handoff``. The kit's
four extra DRC decks ran once on the same GDS, the two levels side by side.

Results
-------

``make signoff`` took 66 minutes (3,970 s), while the kit's extra DRC decks ran on copies of the same
layouts, and passed:

::

    SIGNOFF PASS dss_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dss_top: 31 passed; not applicable: frozen, rebuilt, faults
    fill_power: with the fill 23.026 mW against at most 24.2 mW
    fill_power: with the fill 100.394 mW against at most 105.6 mW
    site_power_by_site: PASS
    site bench at P = 16: BENCH PASS
    PORT COMPARE PASS: 12488385 cycles compared, ... (P = 16, long run)
    PORT COMPARE PASS: 12172119 cycles compared, ... (P = 128, long run)
    port-compare-fault: the wrong enable was caught at P = 16 and 128
    lock-bench-fault: both wrong copies were caught
    gds_cells: PASS .../dss_site/base/6_final.gds: 354 cells, 355 definitions compared, none differs
    gds_cells: PASS .../dss_top/base/6_final.gds: 369 cells, 530 definitions compared, none differs
    equiv: dss_site function PASS
    equiv: dss_site controls PASS
    equiv: dss_top function PASS
    flat_timing: pass, func at slow (and func at fast, shift at slow, shift at fast)
    11 runs passed (sky130 reference netlist)

The four-state reset check, the regenerated release 1.2 source, the scan flush of all 20 chains
(636 flops in each site chain, 635 and 635 in the top's ``clk_core`` chains, 208 and 209 in its
``hclk`` chains) and the GDS placement check (the top places the site four times with its own
geometry, fill included) passed in the same run. The sky130 reference met 10.0 ns by 0.01 ns at
synthesis's layout estimate, as at release 2.1, since its RTL is the same. The power by site copy
gave 22.801 mW for ``u_site0`` against sign-off's 22.837 mW (-0.16%), 22.954 mW for each inner
copy and 99.865 mW for the top with each copy calibrated to its own activity. The make left the
checkout clean.

Both layouts equal those of a build of the same commit made on the way: the DEFs byte for byte,
and the GDS once the date fields of its library and cell records are set aside. The flat timing
reports are the same too.

=====================================  =========================  =========================
Figure                                 ``dss_site``               ``dss_top``
=====================================  =========================  =========================
Function cells placed                  27,108 (goal 27,400)       10,389
All levels                             118,821 (goal 120,000)
Metal fill shapes                      208,539                    151,977 of its own
Global-route overflow                  none                       none
Tightest global-route area             105% (release 2.1: 109%)   102% (release 2.1: 120%)
Power on the workload, sign-off        22.84 mW (goal 24.2)       99.60 mW (goal 105.6)
Power with the fill                    23.03 mW                   100.39 mW
Power on an inner site's activity      22.95 mW (22.99 mW
                                       calibrated)
Setup, slow, ``func``                  +0.373 ns                  +0.804 ns
Hold, fast, ``func``                   +0.061 ns                  +0.027 ns
``hclk``, setup and hold               --                         +3.768 ns, +0.105 ns
Static IR drop                         1.27%                      0.17%
Coverage, lines and branches           99.6%, 96.2%               99.5%, 96.4%
Mutants, all and control               96.7%, 100% (own bench);   90%, 95% (own bench);
                                       100%, 100% with the site   93.3%, 100% with the lock
                                       bench                      bench
=====================================  =========================  =========================

Flat timing over both levels, on the flow's extraction with the fill: setup +0.364 ns, hold
+0.122 ns slow and +0.069 ns fast, ``clk_core`` spread 0.291 ns and insertion 2.759 ns at slow,
shift setup +2.016 ns. ``runs/fill_timing.rst`` compares them with sign-off's figures, which carry
no fill.

``signoff run --release`` then gave SIGNOFF PASS for ``dss_site`` (30 checks) and ``dss_top`` (31
checks), with nothing open; the lock check passed in both. At a release the top's mutant check
counts its own bench alone (27 of 30 and 19 of 20), and in ``make signoff`` the lock bench also
catches 22 and 97 (28 of 30 and 20 of 20, survivors 7 and 21). The excerpts are in
``runs/reports/release_2_2/``: both levels' ``--release`` output, the worst endpoints on the
flow's filled extraction and flat timing.

``make handoff`` built the views, and each of the four standalone SDCs was read back by a second
timer with every object matched. Both levels' pin tables equal release 1.1's, and so does the LEF
geometry of both once the antenna values are left out. The views' parasitics and Liberty count
the metal fill, as the integration notes say.

The placement digest ``runs/dss_top_placement.digest`` is written from top-83 by
``make top-digest`` (10,625 cells), and ``make eco-refill`` ran once on a copy of top-83
(``runs/eco_fill.rst``).

Extra DRC
---------

The kit's extra rule set (272 rules), its density deck and both antenna decks ran once on the
release's GDS, the two levels side by side, in 168 minutes of wall clock (the top's extra rule set
alone took 10,075 s). The extra rule set and both antenna decks found nothing at either level.
The density deck found no window marker, and only the two whole-die rules that the accepted list
names at each level: TM2.c (TopMetal2 0.00%, the chip's layer) and AFil.g (Activ 34.52% at the
site, 34.18% at the top). ``make extra-drc`` therefore passes on the release with those four rows.
The lines and the figures of every layer are in the extra DRC record, section Release 2.2.

Pictures
--------

* ``runs/pictures/site-48_final.png`` and ``top-83_final.png``, ``top-83_centre.png``: the routed
  layouts, drawn from the DEF.
* ``runs/pictures/site-48_fill.png`` and ``top-83_fill.png``: Metal5 (blue) and its fill (orange)
  over each level's GDS, from ``make fill-pictures``. Metal5 takes the most fill, most of it over
  the SRAMs.
* ``runs/pictures/site-48_congestion.png`` and ``top-83_centre_congestion.png``: the global
  route's congestion maps.

The pictures were drawn from a build of the same commit whose DEFs and GDS equal the release
build's (the GDS once the date fields are set aside).

What changed on the way
-----------------------

* The first top built with the 3.6 um TopMetal1 tracks from the floorplan on had its grid's
  straps, and so its supply pins, 1.2 to 1.4 um off release 1.1's, since the grid is laid on the
  layer's tracks. The floorplan keeps the kit's pitch now, and the signal tracks replace it just
  before global routing. top-83's pin section and IR feed points equal release 2.1's.
* Sign-off refuses two lists of open items, so the project's own rows moved from a new
  ``signoff/pending`` into ``tb/pending``, below the locked row; ``signoff lock`` passes.
* The site's timing views now count the fill, and the top's synthesis reads them, so the top is
  synthesized again when they change (its stage stamp had missed that input).

Not met or not run
------------------

* The hottest gcell is over 100% of what detailed routing can fill at both levels (105% and
  102%), and the site's placement seed 5 ends one edge over after the repairs. Both are listed in
  ``tb/pending`` with what limits them.
* Sign-off's timing and power carry no fill, since its extraction leaves the fill out
  (``tool:`` row ``fill-parasitics``). The project's flat timing and ``make fill-power`` stand in.
* No Activ or GatPoly fill is drawn, so AFil.g stands as a whole-die row at both levels.
* The top's hold margin at the fast corner is +0.027 ns at sign-off, thinner than release 2.1's.
