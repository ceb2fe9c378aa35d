Release 2.1
===========

Release 2.1 is commit 34ccedf: a new mask set of the site, with the top closed again around it,
that recovers the cells and the routing margin which release 2.0 had lost after synthesis. Its
RTL is release 2.0's. The layouts are site-38 and top-43. We cloned that commit into an empty
folder, linked ``build/`` to an empty folder outside it, and ran ``make signoff``, then
``signoff run --release`` at both levels and ``make handoff``.

Results
-------

``make signoff`` took 60 minutes (3,622 s), while the kit's extra DRC decks ran on copies of the
same layouts, and passed:

::

    SIGNOFF PASS dss_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS dss_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    site bench at P = 16: BENCH PASS
    PORT COMPARE PASS: 12488385 cycles compared, ... (P = 16, long run)
    PORT COMPARE PASS: 12172119 cycles compared, ... (P = 128, long run)
    port-compare-fault: the wrong enable was caught at P = 16 and 128
    lock-bench-fault: both wrong copies were caught
    gds_cells: PASS .../dss_site/base/6_final.gds: 353 cells, 355 definitions compared, none differs
    gds_cells: PASS .../dss_top/base/6_final.gds: 367 cells, 529 definitions compared, none differs
    equiv: dss_site function PASS
    equiv: dss_site controls PASS
    equiv: dss_top function PASS
    flat_timing: pass, func at slow (and func at fast, shift at slow, shift at fast)
    11 runs passed (sky130 reference netlist)

The four-state reset check, the regenerated release 1.2 source, the lock bench on its two wrong
copies and the scan flush of all 20 chains passed in the same run: 636 flops in each site chain,
635 and 635 in the top's ``clk_core`` chains, 208 and 209 in its ``hclk`` chains. The make left
the checkout clean. Sign-off's lock check did not apply in that run; it passed in the
``--release`` runs below. The site's layout is the same, byte for byte in its DEF, as the one
built on the way (site-38 in ``runs/cells.rst``), and so is the top's.

``signoff run --release`` gave SIGNOFF PASS for ``dss_site`` (30 checks) and ``dss_top`` (31
checks), with nothing open; at a release the top's mutant check counts its own bench alone (27 of
30 and 19 of 20), and in ``make signoff`` the lock bench also catches 22 and 97 (28 of 30 and 20
of 20, survivors 7 and 21). The excerpts are in ``runs/reports/release_2_1/``: both levels'
``--release`` output, the worst endpoints and flat timing.

=====================================  =========================  =========================
Figure                                 ``dss_site``               ``dss_top``
=====================================  =========================  =========================
Function cells placed                  27,232 (goal 27,400)       10,119
All levels                             119,047 (goal 120,000)
Global-route overflow                  none                       none
Power on the workload                  22.84 mW (goal 24.2)       99.49 mW (goal 105.6)
Release 2.0                            23.70 mW                   103.09 mW
Setup, slow, ``func``                  +0.311 ns                  +0.707 ns (raw reset to
                                                                  ``u_site0``), data +0.871 ns
Hold, fast, ``func``                   +0.066 ns                  +0.040 ns
``hclk``, setup and hold               --                         +3.718 ns, +0.090 ns
Static IR drop                         1.29%                      0.17%
Coverage, lines and branches           99.6%, 96.2%               99.5%, 96.4%
Mutants, all and control               96.7%, 100%                90%, 95% (own bench);
                                                                  93.3%, 100% with the lock bench
=====================================  =========================  =========================

Flat timing over both levels: setup +0.401 ns, hold +0.204 ns slow and +0.066 ns fast,
``clk_core`` spread 0.355 ns and insertion 2.546 ns at slow, shift setup +1.566 ns. The paths
between sites, which the new command-pin budgets split, meet setup with +1.920 ns and hold with
+0.433 ns. The sky130 reference met 10.0 ns by 0.01 ns at synthesis's layout estimate.

``make handoff`` built the views, and each of the four standalone SDCs was read back by a second
timer with every object matched. Both levels' pin tables equal release 1.1's, and so does the
LEF geometry of both once the antenna values are left out, so the chip's floorplan stays as it
was.

The placement digest ``runs/dss_top_placement.digest`` is written from top-43 by
``make top-digest`` (10,355 cells), so that the next change in metal holds its start to it.

What changed on the way
-----------------------

``runs/cells.rst`` gives each measure with its figures. In short:

* The site's command-pin and tie budgets took the timing repair out of the compare array
  (29,264 to 27,281 cells, 12 to 1 edge over).
* Leaving the pins without buffers saved about 360 cells, but sign-off's electrical check wants
  a buffer at every switching pin and failed 91 pins (site-37); the pin buffers stay.
* Ties shared by a script came back in the clock tree stage, since repair keeps each tie net into
  a reset pin short (site-33).
* The band's south half at 20% during global placement put the top at 5 edges over (top-36); the
  band stays at 30%. The top's tightest gcells were over the east step table, where the AHB read
  data crossed it, and those registers now stand above their ports.
* The flow gate first read a reroute that reported nothing as undecided; a reroute that leaves
  edges over reports them at once, so it now reads none.

Not met or not run
------------------

* The global route's margin is thin: the tightest gcells of site-38 reach 101 to 109% of what
  detailed routing can fill, and the same flows placed with other seeds ended 1 to 4 edges over.
* The top's hold margin at the fast corner is +0.040 ns (release 2.0: +0.062 ns), met with the
  50 ps uncertainty in the check.
* The top's mutants 7 and 21 survive; ``runs/mutants.rst`` argues that neither changes an output,
  but the equivalence checker proved neither.
* The kit's density rules: neither level has metal fill, so the density deck finds 20 markers at
  the site and 71 at the top, metal coverage under the kit's minimum over the whole outline and in
  800 um windows (``runs/extra_drc.rst``). The extra rule set and both antenna decks find nothing
  at either level. A fill step is proposed there and not applied.
* The power figure comes from one outer site's activity, and the top counts all four sites at
  it.
