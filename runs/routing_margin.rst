Routing margin
==============

Release 2.2 keeps release 2.1's RTL, pins and LEF geometry and asks for a global route with room
to spare, on the release placement and on others. The figure is the router's own line after the
first global route of each level::

  [INFO GRT-9011] Tightest area (x1, y1) (x2, y2) um: N% of what detailed routing can fill; P% of the die is above 100%.

The area is a window of four by four gcells (28.8 um at the site's 7.2 um gcells). The figure
hardly follows the layer adjustments. On site-38's clock tree database the router's routability
check gave 108% with the site's adjustments and 110% with none. Overflow is counted
as the flow gate counts it, on the first route and after the repairs' incremental routes.

dss_site
--------

Release 2.1 (site-38) ends its global route with no edge over, but its tightest area is at
109%, at (1324.8, 676.8) (1353.6, 705.6) um near the east edge, with 0.2% of the die above 100%.
Placed with ``-random_seed`` 2 and 3, the same flow ended 1 and 2 edges over (103% and 108%).

Targets for the site:

* release seed: no edge over, before and after the repairs, and the tightest area at most 100%
* seeds 4 and 5: no edge over
* function cells at most 27,400, and timing at the tree stage close to release 2.1's

Cause of the east hot spot
~~~~~~~~~~~~~~~~~~~~~~~~~~

We read site-38's database after global routing with ``make site-hot-spot`` (cells in the box,
and the nets whose route guides cross it, by the units at the ends of their paths):

=====================================================================  =====  ====
What                                                                   Cells  Nets
=====================================================================  =====  ====
the aligner's shifter, from window, shift and enable to ``aligned_q``     88   230
``u_ctl_bus.dn_wdata_q`` and ports                                         0     8
=====================================================================  =====  ====

Every cell in the box belongs to the shifter of ``u_aln_select``, the 128 selects of
``upper[shift +: 128]`` from the 255 isolated window bits, with the isolation gates of
``u_cfe_window``. Their paths start at ``current_q``, ``previous_q``, ``shift_q`` and the
aligner's enable (``record_q``, ``period_q``, ``position_q``) and end at ``aligned_q`` only.
Synthesis builds it as about 2,000 cells (480 a22oi, 472 o21ai, 213 inverters, 206 or2 and
smaller groups), each output reaching across up to 128 window bits.

The whole capture path stands in one column under the capture pins, which take the north edge from
x 1013 to 1458 um. From north to south, with the middle 80% of each group's cells:

=========================================  ===============  =============
Group                                      x (um)           y (um)
=========================================  ===============  =============
capture registers ``cap_q``                1238 to 1421     875 to 1004
window ``current_q``                       1268 to 1432     856 to 988
window ``previous_q``                      1293 to 1437     773 to 868
shifter, 2,048 cells, 18,095 um2           1300 to 1419     618 to 773
``aligned_q``                              1264 to 1442     542 to 641
lane register ``reo_lanes.lane_q``         1007 to 1438     524 to 573
``fll_loop.shift_q`` (7 registers)         1104 to 1212     573 to 580
=========================================  ===============  =============

The shifter thus sits where it should, between its sources and its sinks, and the banks' write
registers lie further south along the upper bank row and in the band. What makes it hot is its
density. In the 28.8 um bins of the hot box the shifter's own cells fill 66 to 88% of the area
against the placer's target of 70%. The placer's routability mode, which swells cells where its
own estimate runs over, left them at this density. The route guides in the box, per gcell and
layer, against two boxes of the compare array at the same height:

======  ========  =================  ==================
Layer   Hot box   (1224, 677) um     (1000, 677) um
======  ========  =================  ==================
Metal2  26.5      17.8               19.4
Metal3  38.0      20.9               25.0
Metal4  28.4      17.0               15.1
Metal5  23.2      9.4                14.6
======  ========  =================  ==================

Every layer carries more, and the horizontal ones most, Metal3 1.5 to 1.8 and Metal5 1.6 to 2.5
times as much, since the selects run across the word. The RTL is not the cause, so it stays
frozen.

Measures
~~~~~~~~

Each run below was placed again from release 2.1's synthesized netlist and taken to global
route on the release seed (no seed given, which is the placer's default of 1) and seeds 2 and 3.
Only these three choose. All ran at the config's 4 threads. Overflow is the first route's count
and, after the slash, what the repairs left.
Function cells are counted at global route, before the detailed route's repairs (site-38's 27,153
became 27,232). The tree stage's setup and hold are the last row of the repair after the tree,
slow corner, scaled wires. The east window is the hottest window of four by four gcells from
x 1240 to 1462 um and y 540 to 820 um in openroad's congestion map of the global route (``make
site-congestion-windows``), a second view of the shifter's area when the router's tightest area
lies elsewhere.

=======  ===================================================================
Run      Change
=======  ===================================================================
site-38  release 2.1, placed again
site-39  shifter cells padded by one site a side
site-40  shifter cells padded by two sites a side
site-41  the SRAM's east screen up to the core's north edge
site-42  site-40 and site-41
site-43  site-42, with the corridor's blockage through the mouth
site-44  site-42, with the lower banks' readback select fenced into the band
site-45  site-40, with two rows of blockage beside the SRAM's east side
=======  ===================================================================

=======  ====  ========  ========  ================  ========  ==============  ======
Run      Seed  Overflow  Tightest  Where             Function  Tree setup,     East
                         area                        cells     hold (ns)       window
=======  ====  ========  ========  ================  ========  ==============  ======
site-38  1     0 / 0     109%      shifter           27,153    +0.319, +0.100  98.3%
site-38  2     1 / 1     103%      corridor mouth    27,132    +0.301, +0.100  73.0%
site-38  3     2 / 1     108%      compare array     27,797    +0.288, +0.100  93.0%
site-39  1     1 / 1     102%      compare array     27,893    +0.348, +0.100  68.6%
site-39  2     0 / 0     100%      compare array     27,136    +0.365, +0.100  73.7%
site-39  3     1 / 0     102%      corridor mouth    27,252    +0.301, +0.101  97.6%
site-40  1     0 / 0     105%      SRAM's east side  27,034    +0.307, +0.100  69.2%
site-40  2     0 / 0     100%      compare array     27,109    +0.427, +0.100  67.3%
site-40  3     2 / 1     102%      SRAM's SE corner  27,090    +0.371, +0.100  84.2%
site-41  1     1 / 0     103%      shifter           27,199    +0.363, +0.100  97.6%
site-41  2     0 / 0     101%      corridor mouth    27,252    +0.291, +0.101  89.0%
site-41  3     0 / 0     102%      compare array     27,120    +0.399, +0.101  87.1%
site-42  1     0 / 0     103%      corridor mouth    27,328    +0.376, +0.101  70.5%
site-42  2     0 / 0     103%      corridor mouth    27,347    +0.301, +0.100  66.1%
site-42  3     0 / 0     99%       compare array     27,337    +0.410, +0.100  73.3%
site-43  1     0 / 0     102%      corridor          27,001    +0.330, +0.100  67.1%
site-43  2     2 / 1     101%      compare array     27,885    +0.323, +0.100  73.6%
site-43  3     1 / 1     101%      corridor          27,246    +0.345, +0.100  72.2%
site-44  1     125 / 71  117%      band              28,102    +0.336, +0.101  74.5%
site-44  2     61 / 61   109%      band              27,877    +0.375, +0.100  73.7%
site-44  3     63 / 44   114%      band              27,378    +0.385, +0.100  74.7%
site-45  1     0 / 0     106%      corridor mouth    27,214    +0.328, +0.101  71.9%
site-45  2     1 / 1     101%      corridor mouth    27,320    +0.324, +0.100  72.2%
site-45  3     0 / 0     102%      corridor mouth    27,170    +0.321, +0.101  68.9%
=======  ====  ========  ========  ================  ========  ==============  ======

Rerun here, site-38 at seeds 2 and 3 ended 1 and 2 edges over at the first route, where site-36,
the same flow in "Cells and routing margin of release 2.1" (Fixes, one at a time), is listed
with 0 and 3. We have not traced the difference. At a fixed thread count our runs repeat
exactly, and the release seed gave site-38's route line for line.

* Shifter padding (site-39, site-40). A hook before global placement (``shifter.tcl``) finds the
  cells whose every load is in the shifter or is a D pin of ``aligned_q`` (2,011 on the
  synthesized netlist) and pads the 1,838 that are not buffers or ties. Timing-driven placement
  removes buffers first, so they are left out. The padding is not kept in the database, so it
  holds in that global placement alone, and detailed placement and the repairs after it place
  without it. With two sites a side the middle 80% of the shifter spreads from 155 to 207 um in
  y and its fullest bin holds 60 cells instead of 77. One site left the east window at 97.6% on
  seed 3, and two sites kept it at 84% or below on all three. Kept, at two sites.
* Screen up the SRAM's east side (site-41, site-42). With the shifter padded, the release seed's
  tightest area moved to (763.2, 835.2) (792.0, 864.0) um, beside the waveform SRAM's east side.
  Of the 31 nets there, 14 are source data from ``u_ser_packer.src_data_q`` under the SRAM that
  climb the first gcell column east of it to their pins, and 13 are the compare array's
  lock-write decode, whose cells stand against the SRAM. Seed 3's one edge left was a Metal3 edge
  at the SRAM's south-east corner. Running the 40% screen east of the SRAM up to the core's north
  edge left no edge over on all three seeds, but site-42 taken to GDS had 27,418 function cells,
  over the goal. The compare array, pushed east, took 141 more cells, most of them repair and
  fanout buffers. Not kept.
* Corridor mouth free of cells (site-43). The hottest window of site-42 on seeds 1 and 2 is the
  mouth of the corridor between the upper banks, where the readback select of banks 2 and 3,
  bank tie cells and a reset synchroniser stand at 35 to 40% over the gap. Extending the
  corridor's blockage through the pin halo moved them out, but left 1 edge over on seeds 2 and 3.
  Not kept.
* Readback select in the band (site-44). The 32 a22oi cells that choose between banks 2 and 3 put
  both banks' words up the gap. Fenced into the band, they halve those wires, but the band's
  horizontal tracks ran out at the corridor's west end, and 44 to 71 edges stayed over after the
  repairs. Not kept.
* Halo east of the SRAM (site-45). Two rows of blockage beside the SRAM's east side, instead of
  the longer screen, cost no cells but moved the tightest area to the corridor mouth at 101 to
  106%, with 1 edge over on seed 2. Not kept.

The other kinds were not run. A layer adjustment in the hot area changes what the router steers,
not the figure, as the routability check above shows. A region for the shifter would hold it
where it already stands, between its sources and sinks. A screen over its area would need a fixed
box, where the padding follows the cells wherever a placement puts them.

Chosen flow
~~~~~~~~~~~

The flow keeps the shifter padding (site-40) alone. It moves the hot spot out of the shifter on
all three choosing seeds, leaves the release seed without an edge over, and costs no cells. The
figures after ``make site-all`` on the release seed, against release 2.1:

=======================================  ==============================  ==============================
Figure                                   site-38 (release 2.1)           site-40
=======================================  ==============================  ==============================
Overflow, first and after the repairs    0 / 0                           0 / 0
Tightest area                            109%, (1324.8, 676.8) um,       105%, (763.2, 835.2) um,
                                         shifter                         SRAM's east side
Die above 100%                           0.2%                            0.1%
East window                              98.3%                           69.2%
Function cells (floorplan check)         27,232                          27,108
Utilization of the placeable area        64.9%                           64.7%
Tree stage setup, hold                   +0.319, +0.100 ns               +0.307, +0.100 ns
Flow setup, hold                         +0.401, +0.077 ns               +0.380, +0.067 ns
Router violations                        0                               0
Sign-off setup, hold                     +0.311, +0.066 ns               +0.373, +0.061 ns
=======================================  ==============================  ==============================

``make flow-gate`` passes its four site items (router violations, setup, hold, overflow). The
top's items read the top of release 2.1's build, which was not run again. ``signoff run
signoff/dss_site.toml --only slack,electrical,routing`` passed all three groups (39, 19 and 6
items). The other checks were not run. The pin table of the final DEF and the geometry of the
site's abstract are those of site-38. Only the abstract's antenna areas differ, since they follow
the routes.

The round spot at the east edge of site-38's congestion map is gone from site-40's, drawn by
``make site-congestion`` from its placement and scaled to half its width:

.. image:: pictures/site-40_congestion.png

Seeds 4 and 5
~~~~~~~~~~~~~

The chosen flow, placed with ``PLACE_SEED=4`` and ``5`` and nothing else changed, by ``make
site-all`` (global route at 4 threads, detailed route at 8), as site-46 and site-47:

=======  ====  ========  ======================================  ========  ==============  =========
Run      Seed  Overflow  Tightest area                           Function  Flow setup,     East
                                                                 cells     hold (ns)       window
=======  ====  ========  ======================================  ========  ==============  =========
site-46  4     0 / 0     106%, (921.6, 878.4) um, compare array  27,835    +0.405, +0.085  73.9%
site-47  5     5 / 1     100%, (1094.4, 518.4) um                27,163    +0.457, +0.058  67.6%
=======  ====  ========  ======================================  ========  ==============  =========

Seed 4 meets the overflow target. Seed 5 does not. Its first route ended 5 edges over (4 on
Metal2, 1 on Metal3) and the repairs left one Metal2 edge over by 2 tracks at (792.0, 820.8)
(799.2, 828.0) um, just east of the waveform SRAM's south-east corner, the place that site-40
showed on seed 3 and that site-41's screen cleared. Both route clean in detail. Seed 4 also ends
with 27,835 function cells, over the goal, so the floorplan check fails there. The count moves by
several hundred cells from one placement to the next (site-38 had 27,132 to 27,797 at global
route over three seeds). These seeds chose nothing and the flow was not tuned on them.

What failed or stays open
~~~~~~~~~~~~~~~~~~~~~~~~~

* The release seed's tightest area is 105%, not at most 100%. Once the shifter is spread, three
  places take turns at 100 to 106% from seed to seed: the compare array under the capture pins,
  the corridor mouth between the upper banks, and the waveform SRAM's east side. None of the
  three measures tried on the last two met the targets without a cost (site-42 to site-45).
* Seed 5 ends one edge over at the SRAM's south-east corner.
* The function-cell goal of 27,400 holds on the release seed (27,108) but not on every
  placement (seed 4: 27,835).
* The top was not closed again around site-40's views here.
* The east window comes from openroad's own global route without the region cuts of the gap
  routing, so it compares runs with each other, not with the router's figure.

Release 2.2's site (site-48) is site-40's flow with the metal fill added in the finish stage. Its
global route is site-40's, line for line: no edge over and the tightest area at 105%, at
(763.2, 835.2) (792.0, 864.0) um east of the waveform SRAM. The bar of 100% stays open in
``tb/pending``, and so does seed 5.
