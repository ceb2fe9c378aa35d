Release 2.0
===========

Release 2.0 is commit ec921ef: a new mask set of both levels with release 1.2's function and
less power on the workload. Its RTL is frozen at commit c8e4503. The layouts are site-29 and
top-33. We cloned that commit into an empty folder, linked ``build/`` to an empty folder outside
it, and ran ``make signoff``, then ``signoff run --release`` at both levels and ``make handoff``.

Results
-------

``make signoff`` took 42 minutes (2,521 s) and passed:

::

    SIGNOFF PASS dss_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dss_top: 31 passed; not applicable: frozen, rebuilt, faults
    site bench at P = 16: BENCH PASS
    PORT COMPARE PASS: 12488385 cycles compared, ... (P = 16, long run)
    PORT COMPARE PASS: 12172119 cycles compared, ... (P = 128, long run)
    port-compare-fault: the wrong enable was caught at P = 16 and 128
    gds_cells: PASS .../dss_site/base/6_final.gds: 353 cells, 354 definitions compared, none differs
    gds_cells: PASS .../dss_top/base/6_final.gds: 366 cells, 527 definitions compared, none differs
    equiv: dss_site function PASS
    equiv: dss_site controls PASS
    equiv: dss_top function PASS
    flat_timing: pass, func at slow (and func at fast, shift at slow, shift at fast)
    11 runs passed (sky130 reference netlist)

The four-state reset check, the regenerated release 1.2 source and the scan flush of all 20
chains (636 flops in each site chain, 635 and 635 in the top's ``clk_core`` chains, 208 and 209
in its ``hclk`` chains) passed in the same run. The make left the checkout clean, so the
regenerated IR feed points and wrapper map equal the committed ones.

``signoff run --release`` gave SIGNOFF PASS for ``dss_site`` (30 checks) and ``dss_top`` (31
checks), with nothing open. The excerpts are in ``runs/reports/release_2_0/``.

=====================================  =========================  =========================
Figure                                 ``dss_site``               ``dss_top``
=====================================  =========================  =========================
Power on the workload                  23.70 mW (goal 27.5)       103.09 mW (goal 121.7)
Release 1.1                            35.14 mW                   152.12 mW
Setup, slow, ``func``                  +0.389 ns                  +0.500 ns (recovery)
Hold, fast, ``func``                   +0.065 ns                  +0.062 ns
``hclk``, setup and hold               --                         +4.022 ns, +0.084 ns
Static IR drop                         1.07%                      0.21%
Coverage, lines and branches           99.6%, 96.2%               99.5%, 96.4%
Mutants, all and control               96.7%, 100%                90%, 95%
Function cells placed                  29,264                     10,366
=====================================  =========================  =========================

Flat timing over both levels: setup +0.442 ns, hold +0.124 ns slow and +0.068 ns fast,
``clk_core`` spread 0.347 ns and insertion 2.482 ns at slow, shift setup +0.632 ns. In the outer
sites 136 registers behind clock gates that the ties hold shut have no clock, and flat timing
lists them apart. The sky130 reference met 10.0 ns by 0.01 ns at synthesis's layout estimate.

``make handoff`` built the views. Both levels' pin tables equal release 1.1's, and so does the
LEF geometry of both once the antenna values are left out, so the chip's floorplan stays as it
was.

The placement digest ``runs/dss_top_placement.digest`` is written again from top-33 by
``make top-digest``, so that the next change in metal, on release 2.0, holds its start to it.

What changed on the way
-----------------------

* top-31: the top's clock balance moved every clock gate onto the ``clk_core`` branch root, the
  new ``hclk`` gates of the command FIFO too, which then took ``clk_core``; setup -5.00 ns,
  hold -1.55 ns. Only gates of the ``clk_core`` branch move now.
* top-32: 18 gates on the branch root gave it 19 loads, over the fanout limit of 8 (sign-off
  electrical). The moved gates now share buffers, seven to one.
* site-28: the equivalence check's rule on clocks and clears stayed undecided on the site
  registers that reset to 1, held as their complement behind a clear, once their clock gate
  also opened in reset. They are back on the free clock in site-29.
* site-28: the mutant check's prover could not model the three-stage answer registers written on
  three gated clocks, which stayed memories, so equivalent mutants (gate enables held open)
  counted as survivors, 70% against 85%. As plain vectors they are proved and replaced, and
  the site reaches 100%.
* The floorplan check stopped tracing a chain at 16 cells, and site-29's pattern register meets
  its chain's next flop 20 cells down its repair tree. The limit is now 64.
* Flat timing stopped on the infinite arrival of the outer sites' never-clocked stages; they are
  counted apart now.

Not met or not run
------------------

* The site's global route ends 12 edges over (1.5% of the die above 100%) and the top's 1 over;
  detailed routing is clean at both. Place density 0.64 gave 2 and 0.60 gave 12.
* The kit's extra DRC rules were left out, as at release 1.1.
* The power figure comes from one outer site's activity, and the top counts all four sites at
  it.
