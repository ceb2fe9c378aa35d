Release 2.3
===========

Release 2.3 is commit 351b43d: release 2.2 with ECO 2, a trigger that stops the source, made in
metal at both levels (``runs/eco2.rst``). Its layouts are site-49 and top-86, release 2.2's site-48
and top-83 changed on their spare cells. ``rtl/``, ``tb/`` and the flow scripts are release 2.2's,
so the same ``make signoff`` first rebuilds release 2.2 and signs it off, then builds ECO 2 in
``build/eco2`` and signs it off with its own configurations. We cloned the commit into an empty
folder, linked ``build/`` to an empty folder outside it, and ran ``make signoff``, then
``signoff run --release`` on the four configurations and ``make handoff``.

Results
-------

``make signoff`` took 146 minutes (8,761 s), while the kit's extra DRC decks ran on copies of the
ECO's GDS, and passed. The verdicts and the project's own checks, in the order the make ran them:

::

    SIGNOFF PASS dss_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dss_top: 31 passed; not applicable: frozen, rebuilt, faults
    fill_power: with the fill 23.026 mW against at most 24.2 mW
    fill_power: with the fill 100.394 mW against at most 105.6 mW
    fill_model: PASS (fill beside a wire counted in part, above and below left out)
    fill-model-fault: sign-off's extractor, which ignores the fill, failed the test
    fill_power: with the fill 23.154 mW against at most 24.2 mW     (fill grounded)
    fill_power: with the fill 100.972 mW against at most 105.6 mW   (fill grounded)
    site_power_by_site: PASS
    PORT COMPARE PASS: 12488385 cycles compared, ... (release 1.2's site, P = 16, long run)
    PORT COMPARE PASS: 12172119 cycles compared, ... (P = 128, long run)
    port-compare-fault: the wrong enable was caught at P = 16 and 128
    lock-bench-fault: both wrong copies were caught
    equiv: dss_site function PASS, controls PASS; dss_top function PASS
    flat_timing: pass, func at slow (and func at fast, shift at slow, shift at fast)
    11 runs passed (sky130 reference netlist of release 2.2's RTL)
    rerouted: 28 nets touched by the change; 0 other nets moved (0 clock, 0 supply)   (site)
    SIGNOFF PASS dss_site_eco2: 31 passed; not applicable: rebuilt, levels, faults
    rerouted: 7 nets touched by the change; 0 other nets moved (0 clock, 0 supply)    (top)
    SIGNOFF PASS dss_top_eco2: 32 passed; not applicable: rebuilt, faults
    eco2-bench-fault: the three wrong copies were caught
    equiv: dss_site function PASS, controls PASS; dss_top function PASS   (ECO netlists)
    gds_sites: PASS dss_top places dss_site 4 times (2 mirrored) ... (the ECO site)
    eco2-top-sites-fault: site-48 was told from the ECO's site both ways
    fill_power: with the fill 23.027 mW against at most 24.2 mW      (ECO site)
    fill_power: with the fill 100.398 mW against at most 105.6 mW    (ECO top)
    eco2: the wrapper map of the patched RTL equals doc/wrapper_map.csv
    12 runs passed (sky130 reference netlist of the patched RTL)
    extra_drc: PASS dss_site: 2 markers, 2 accepted   (density, ECO site, Activ 34.5241%)
    extra_drc: PASS dss_top: 2 markers, 2 accepted    (density, ECO top, Activ 34.1810%)
    ECO2 COMPARE PASS: run A, 12502376 cycles compared, 0 predicted trigger stops  (RTL, P = 16)
    ECO2 COMPARE PASS: run A, 12204299 cycles compared, 0 predicted trigger stops  (RTL, P = 128)
    ECO2 COMPARE PASS: run B, 12494317 cycles compared, 23105 predicted trigger stops  (RTL, P = 16)
    ECO2 COMPARE PASS: run B, 12198062 cycles compared, 40229 predicted trigger stops  (RTL, P = 128)
    eco2-compare-fault: the late stop and the untaken bit were caught at P = 16 and 128, and so was run A without its mask
    ECO2 COMPARE PASS: run A, 12204299 cycles compared ... (routed netlists, long)
    ECO2 COMPARE PASS: run B, 12198062 cycles compared, 40229 predicted trigger stops (ECO netlist, long)
    eco2-compare-netlist-fault: site-48's netlist failed run B

``runs/reports/release_2_3/own_checks.txt`` holds these lines as the make printed them. The
four-state reset check, the regenerated release 1.2 source, the site bench at P = 16, the GDS
checks of both releases, the scan flush of every chain of both releases (a site's chains are 636,
637, 637 and 636 flops long in release 2.3), the floorplan and spare checks of both ECO levels,
the trigger-to-stop timing and the clock arrivals passed in the same run. The sky130 reference of
the patched RTL met 10.0 ns by 0.09 ns at synthesis's layout estimate (release 2.2's RTL: 0.01 ns)
with the wrapper map unchanged. The make left the checkout clean.

``signoff run --release`` then passed at all four configurations, with nothing open and the lock
check passing (excerpts in ``runs/reports/release_2_3/``):

::

    SIGNOFF PASS dss_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dss_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dss_site_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dss_top_eco2: 32 passed; not applicable: rebuilt, faults

The ECO configurations' release runs were written to folders of their own (``--out``), beside the
make's runs, which the ECO top's check of levels reads.

``make handoff`` then built release 2.2's views in ``build/handoff/`` and release 2.3's in
``build/handoff/eco2/``: GDS, LEF, Liberty of three corners each written in a session of its own,
netlists, SPEF, each mode's SDC read back by a second timer with every object held, pin tables,
and the sky130 reference netlist of the patched RTL. Both levels' pin tables and LEF geometry equal
release 1.1's; release 2.3's LEFs equal release 2.2's line for line, antenna values included.


Release 2.2 rebuilt unchanged
-----------------------------

Both of release 2.2's layouts equal those of its release build of commit 425be3c: the DEFs and final netlists byte for byte, and the GDS once the date fields of its
library and cell records are set aside. The ECO's stages check that no stamp of the base flow
changed and that nothing under ``build/site`` was written while they ran.

Figures of release 2.2 on the ECO's layouts
-------------------------------------------

=====================================  ==================  ==================  ==================  ==================
Figure                                 site-48             site-49             top-83              top-86
=====================================  ==================  ==================  ==================  ==================
Setup, ``func``, slow                  +0.373 ns           +0.373 ns           +0.804 ns           +0.804 ns
Hold, ``func``, fast                   +0.061 ns           +0.061 ns           +0.027 ns           +0.027 ns
Setup, ``shift``, slow                 +3.563 ns           +3.552 ns           +1.261 ns           +1.261 ns
``hclk``, setup and hold               --                  --                  +3.768, +0.105 ns   +3.761, +0.105 ns
Power on the workload                  22.84 mW            22.84 mW            99.60 mW            99.60 mW
Power with the fill                    23.03 mW            23.03 mW            100.39 mW           100.40 mW
Static IR drop                         1.27%               1.27%               0.17%               0.17%
Function cells                         27,108              27,117              10,389              10,391
Metal fill shapes                      208,539             208,270             151,977             151,885
Activ, whole die (floor)               34.52%              34.52% (34.52%)     34.18%              34.18% (34.18%)
Coverage, lines and branches           99.6%, 96.2%        99.6%, 96.6%        99.5%, 96.4%        99.5%, 96.6%
Mutants, all and control               96.7%, 100%         96.7%, 95%          90%, 95%            90%, 95%
=====================================  ==================  ==================  ==================  ==================

Flat timing over both ECO levels with the fill gives release 2.2's figures: setup +0.364 ns, hold
+0.122 ns at slow and +0.069 ns at fast, ``clk_core`` spread 0.291 ns and insertion 2.759 ns,
shift setup +2.015 ns (release 2.2: +2.016 ns). The pins, pin order and LEF geometry of both levels
are unchanged; the ECO site's LEF equals site-48's byte for byte. DRC and LVS pass on both filled
ECO GDS files in sign-off. Coverage and mutants are those of the ``--release`` runs, which count
each level's own bench alone; every figure is over its bar (90% of lines and branches; 85% of all
mutants, 70% in control). The ECO site's draw has one survivor more than site-48's, in control:
``trig_stop_taken_q`` without its reset, which we argue is equivalent at the ports
(``runs/eco2.rst``). In the make's runs, with the extra benches, the ECO site catches 100% and 95%
and the ECO top 93.3% and 100%.


Not run or not checked
----------------------

* The kit's four extra decks ran on the ECO's GDS of a build of the same commit made on the way,
  whose DEFs equal the release build's byte for byte and whose GDS equal them once the date fields
  are set aside; they pass at both levels with only the four whole-die rows, each within its bound (``runs/extra_drc.rst``, section Release 2.3; 88 minutes for the site, 167 for the top).
* Power by site copy (``make site-power-by-site``) ran on release 2.2's layouts only.
* The top's floorplan check counts the site without anything named ``spare_*``, so its total of
  cells over all levels (118,823) leaves out the 9 spares that each ECO site uses; with them the
  total is 118,859. Release 2.3.1 makes the check print 118,859 (``runs/release_2_3_1.rst``).
* The other nets were free to move while the change routed; none did at either level.

