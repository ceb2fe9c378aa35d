dss_site: first placements and the clock tree
=============================================

Runs site-01 to site-03, on the RTL at P = 128, slow corner for setup, fast for hold. Scan flops,
clock gates, 5% derates and 0.24 ns setup uncertainty are in every run. Slack before the tree is
with ideal clocks and placement parasitics.

site-01: the SRAM read missed
-----------------------------

Synthesis gave 21,568 cells and 2,543 registers; placement 24,823 instances. Setup missed by
0.322 ns (TNS -1.41 ns) on nine endpoints, all read-data registers of bank 1. The placer had
pulled them 230 um from the bank's DOUT pins into the band, next to the bank-select logic. DOUT
then drove a buffer and 0.62 ns of slew into a scan flop, on top of the macro's 6.89 ns clock to
DOUT.

Fix: a placement hook fixes each of the 192 read-data registers at its DOUT pin (at most 32.8 um
from it) before global placement, as the specification's "Memories" section asks.

site-02: placed with the read registers at the pins
---------------------------------------------------

Setup +0.113 ns, TNS 0, 24,884 instances, 59.0% of the placeable area. The early sign-off checks
(lock, constrained, exceptions, sdc) passed on this layout.

Clock tree trials and site-03
-----------------------------

The first tree had 926 buffers, 15 to 25 levels, a spread of 0.840 ns and the macros 0.738 ns
early. The tree builder had spent skew on the SRAM read paths, and a forced 100 um buffer distance
stacked repeaters. Trials on site-02's placement, measured with ``scripts/clock_report.tcl``:

======================================================  =======  ======  ======  =========  ============
Tree settings                                           Buffers  Levels  Spread  Insertion  Macro offset
======================================================  =======  ======  ======  =========  ============
clusters of 8, 100 um buffer distance (first)           926      15-25   0.840   1.885      -0.738
clusters of 8, skew bound 0.2 ns                        457      6-8     0.188   1.437      -0.137
clusters of 8, no timing-driven skew                    457      6-8     0.082   1.495      -0.025
======================================================  =======  ======  ======  =========  ============

Times in ns at slow. The third keeps the macros balanced with their registers, which the
specification asks for (no useful skew), and was kept. site-03 (tree and repair): setup +0.379 ns,
hold +0.101 ns after 650 hold buffers, most into the SRAM data-in pins.
