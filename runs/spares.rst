Spare cells at both levels
==========================

Release 1.0 had no spare cells, and the first fix to ``dss_top`` is to be made in metal. Both
levels now place groups of spares in the place stage, after the scan chains are stitched and
before the clock tree, so that the spare flops hang on the tree. The kinds, the group pitch and
the resulting share are derived in the specification, section "Spare cells". In short, we place
two kinds of group of eight spares and two ties each, gates and register, on a grid that brings
every logic cell within 100 um of a group:

=========  ======  ============  =====  =====  ====================  ===============
Level      Groups  Spares        Flops  Ties   Function cells        Share of spares
=========  ======  ============  =====  =====  ====================  ===============
dss_site   42      336           21     84     26,541 (site-27)      1.3% (1.6%)
dss_top    23      184           10     46     10,479 (top-27)       1.8% (2.2%)
=========  ======  ============  =====  =====  ====================  ===============

The share in brackets counts the ties too. Two of the top's spare flops are on ``hclk``, below
the tables, and the other eight on ``clk_core``. All runs used 4 threads a stage and 8 in
detailed routing.

Runs
----

* site-26 placed 40 groups, with the logic part taken from the upper banks' keep-out (y 498.44
  um). The floorplan check found one cell beyond 100 um: ``input4598``, a port buffer in the
  mouth of the gap between the upper banks, at y 485.7 um. The logic part now starts at the
  banks' top edge (483.32 um), which gives the lower area a second column of groups: 42 in all.
* top-24 was the first top with spares. It routed with 0 router violations, but global routing
  ended with 2 tracks over the adjusted capacity on 2 gcell edges of the band between the step
  tables (Metal2, vertical).
* top-25 was top-24 with no spare cell at the top at all, on the new site: 3 tracks over, in the
  same band. The overflow therefore does not come from the top's spares. The site's new view
  (its tree now has the spare flops, and the mean clock arrival of the sites' registers, as the
  top sees it, fell from 2.321 to 2.17 ns) changes the top's repairs after placement, and the
  band had no margin in release 1.0 (top-22 ended at 1 edge, top-23 at 0).
* top-26 widened the band from 105.6 to 110.4 um at the expense of both strips, with the
  band's placement density lowered from 40% to 38%, so that the same cells would stand on more
  tracks: still 2 tracks over. We kept the release floorplan.
* top-27 has the release floorplan and the two ``hclk`` register groups chosen by their count of
  ``hclk`` flops (the vote of the nearest flops had given only one in one run). It still ended one
  track over. The release top is top-30, with the step tables' views taken from the kit and the
  band filled to 30% at global placement (``runs/release_1_1.rst``); its spares are those of
  top-27.

The runs table gives site-26 and top-24 the flow's own final slack, since sign-off was run on
the final layouts alone, and top-25 and top-26 their global route only.

Results
-------

Figures of the final runs against release 1.0 (site-25, top-23). Setup and hold are
sign-off's at its extraction (``signoff run ... --only slack,electrical,clocks``), worst over
modes and corners:

==================================  ===========  ===========  ===========  ===========
Figure                              site-25      site-27      top-23       top-27
==================================  ===========  ===========  ===========  ===========
setup, func, slow (ns)              +0.388       +0.425       +0.244       +0.399
setup, shift, slow (ns)             +2.136       +2.209       +1.556       +1.167
hold, fast (ns)                     +0.042       +0.066       +0.039       +0.022
global route, tracks over           0            0            0            1 (1 edge)
router violations                   0            0            0            0
function cells                      26,415       26,541       10,308       10,479
utilization at placement            59.7%        60.6%        57.1%        58.2%
die (mm2)                           1.492        1.492        6.780        6.780
==================================  ===========  ===========  ===========  ===========

The top's centre utilization includes the spares. Lines from the checks on the final layouts:

::

    floorplan_check: cells: 26541 of the function, 336 free spares, 84 ties of spares
    floorplan_check: spare groups: 42 (SPARE_GROUPS = 42)
    floorplan_check: spare spacing: 26541 function cells held, farthest 94.7 um from a free spare (limit 100 um); 0 cells outside the held area
    floorplan_check_top: free spare flops by clock: hclk 2 clk_core 8
    floorplan_check_top: spare groups: 23 (SPARE_GROUPS = 23)
    floorplan_check_top: spare spacing: 8976 function cells held, farthest 87.1 um from a free spare (limit 100 um); 1503 cells outside the held area

The 1,503 cells outside the held area are the top's edge-row port buffers, trunk and tree
buffers, and the ties and diodes of the sites' pins in the edge rows and end margins.

The rule was seen to fail on the release 1.0 layouts (0 free spares, every cell beyond 100 um)
and on top-27 with group 15 removed (22 groups, 330 band cells beyond 100 um), and to pass on
top-27 with ten spares taken as the fix would take them, a flop, a MUX2, two XOR2 and six gates
from groups 13 and 14 (174 free spares, 23 groups, farthest 88.8 um).

Also run on site-27 and top-27, all passing: ``make flow-gate``, ``make early`` (both levels,
SIGNOFF PARTIAL with 3 passed), ``make site-check`` on 3_place and 6_final, ``make top-check``
on 3_place and 6_final, ``make equiv`` (site function and controls, top function: EQUIVALENT,
with no setting for the spares), ``make scan-flush`` (20 chains, BENCH PASS; the spare scan
flops have SCE tied and are in no chain), ``make flat-timing`` (func and shift, slow and fast)
and sign-off's slack, electrical and clocks at both levels.

Open and not checked
--------------------

* The top's global route ends 1 track over the adjusted capacity of one Metal2 gcell edge in
  the band (3283.2, 439.2) to (3290.4, 446.4) um; the edge has free tracks and detailed routing
  is clean. It is open: the band needs more vertical room than release 1.0 left it, and neither
  the top's spares nor a 4.8 um wider band decided it.
* The top's hold at the fast corner fell from +0.039 to +0.022 ns.
* The whole sign-off (DRC, LVS, antenna, IR, the design and bench checks) was not run on these
  layouts, nor were ``make lock``, ``bench``, ``mutants``, ``bench-site`` and ``xcheck``, which
  do not read the layouts.
* The placement digest ``runs/dss_top_placement.digest`` was written by ``make top-digest`` from
  top-27. It is committed once the release layout is final.
