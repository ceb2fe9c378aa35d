Routing margin of dss_top over the step tables
==============================================

Release 2.1's top (top-43) ends its global route with no edge over capacity, but the router's own
measure of the tightest place reads::

   [INFO GRT-9011] Tightest area (3384.0, 129.6) (3412.8, 158.4) um: 120% of what detailed routing can fill; 0.0% of the die is above 100%.

The same flow placed with other seeds had ended one to three edges over (top-41, top-42). For
release 2.2 we looked for the cause, measured each measure at global route on the release seed and
on seeds 2 and 3, and judged the chosen flow on seeds 4 and 5, which chose nothing. The RTL, the
site, the pins, their order and the outline are release 2.1's. Every figure below comes from the
run named beside it; the global route of each run was made at 8 threads, as ``make flow`` does,
and placement at 4. The overflow is given as the first route's count (``GRT-0096``) and, after the
slash, what the repairs' incremental routes left, as ``scripts/flow_gate.py`` reads it.

Cause
-----

The box lies over the south end of the east step table (``u_seq_engine.u_table1``, from
y = 132.30 um up). The table is the only instance in it. The table's obstructions cover Metal1 to
Metal4, so over a table the router has Metal5 across and TopMetal1 along the table, and
TopMetal1 also carries the table's three pairs of 2.5 um supply straps. From top-43's route
guides, 15 nets cross the box, 6 of them on TopMetal1 and 10 on Metal5 (one on both).

Over the table's south 36 um, 28 nets run on TopMetal1:

==================================================  ====  ==============================================
Driver                                              Nets  Where they go
==================================================  ====  ==============================================
``u_rbf_resp.held_q`` (the readback answer word)    10    from the east strip (x 3486 to 3530 um, y 290
                                                          to 420 um) down to the AHB read multiplexer
                                                          below the table (x 3340 to 3420 um, y 66 to 74)
clock tree of ``clk_core`` and ``hclk``             11    from the roots at the clock ports (x 3283 to
                                                          3333 um) up to the readback FIFO's gated
                                                          clocks in the east strip and into the band
readback FIFO selects, fanout and repair buffers    7     between the logic below the table and the east
                                                          strip, among them the FIFO's head selects
==================================================  ====  ==============================================

The answer word is loaded from the step tables' read registers in the band and from the read
data of ``u_site1`` and ``u_site2``, so its 32 registers spread over the centre at mid-height (14
in the east strip, 14 in the band, 4 in the west strip), while the AHB read data registers stand
above their ports below the east table. The AHB write side runs the other way: ``hwdata`` and the
address enter below the west table and go to the command FIFO north of the tables. At
y = 140 um the route guides of top-43 cross the centre with 98 nets in the west strip, 27 over the
west table, 104 in the band, 27 over the east table and 91 in the east strip. Seeds 2 and 3 had
their tightest places over the west table's north part (``u_ahb_slave.address_q`` and
``u_bus_master.cmd_address_q`` on their way to and from the logic north of the tables) and again
over the east table.

These nets would fit if TopMetal1 were counted as detailed routing fills it. The kit's TopMetal1
pitch is 2.28 um, and a wire of the least width (1.64 um) on one track leaves less than the least
spacing (1.64 um) to the next, so detailed routing can use every other track, about 1.6 in a
7.2 um gcell. The router counted two a gcell (20,701 TopMetal1 resources over the die at
top-43), and four gcell columns with one strap among them hold about five wires, not six.

Measures
--------

Each run is top-43's flow with one change, or the run named in the change with one more. The
tightest area is the ``GRT-9011`` figure of the first route, in percent of what detailed routing
can fill; hold buffers are those that the repair after global route inserted.

========  =====  ===============================================  ==========  ========  ====
Run       Seed   Change                                           Overflow    Tightest  Hold
                                                                  (edges)     area      bufs
========  =====  ===============================================  ==========  ========  ====
top-43    --     release 2.1                                      0 / 0       120%      42
top-44    2      top-43                                           0 / 0       99%       36
top-45    3      top-43                                           1 / 1       101%      77
top-46    --     TopMetal1 over the tables held to one track a    1 / 1       98%       45
                 gcell
top-47    2      as top-46                                        3 / 3       99%       39
top-48    3      as top-46                                        4 / 4       92%       79
top-49    --     top-46 one gcell further in from each edge       0 / 1       98%       46
top-50    2      as top-49                                        2 / 1       98%       40
top-51    3      as top-49                                        9 / 8       93%       87
top-52    --     placement screens of 40% in both strips over     0 / 0       99%       46
                 the tables' south 120 um
top-53    2      as top-52                                        2 / 2       105%      37
top-54    3      as top-52                                        0 / 0       108%      51
top-55    --     top-52 with screens at the north ends too        2 / 1       93%       29
top-56    2      as top-55                                        0 / 1       100%      49
top-57    3      as top-55                                        5 / 5       108%      40
top-58    --     the answer registers fixed above the ``hrdata``  3 / 3       98%       244
                 ports, beside the AHB read data registers
top-59    --     TopMetal1 held to one track in the four gcell    0 / 0       109%      51
                 rows at each end of each table
top-60    2      as top-59                                        0 / 0       99%       37
top-61    3      as top-59                                        1 / 1       108%      77
top-62    --     TopMetal1 tracks 3.28 um apart                   0 / 0       103%      21
top-63    2      as top-62                                        0 / 0       107%      63
top-64    3      as top-62                                        0 / 0       103%      15
top-65    --     TopMetal1 tracks 3.6 um apart                    0 / 0       95%       33
top-66    2      as top-65                                        1 / 1       102%      20
top-67    3      as top-65                                        0 / 0       103%      181
top-68    --     top-65 and the router's TopMetal1 cut beside     0 / 0       103%      33
                 each strap over a table
top-69    2      as top-68                                        3 / 3       104%      12
top-70    3      as top-68                                        0 / 0       102%      179
top-71    --     top-62 and the cut of top-68                     2 / 2       103%      21
top-72    2      as top-71                                        3 / 3       109%      58
top-73    3      as top-71                                        0 / 0       105%      12
========  =====  ===============================================  ==========  ========  ====

* One track a gcell (top-46 to top-51). Holding the router to what detailed routing can fill
  over the tables brought every tightest area under 100%, but the nets it turned away overflowed
  the band's column beside the east table's pins (x 3240 to 3290 um, y 518 to 568 um) and the
  gcells at the tables' south corners, whose columns are half over a table. The router cuts only
  gcells wholly inside the region given to it, so top-49 cut one column and one row less at each
  table edge than top-46.
* Screens (top-52 to top-57). top-52 met both targets, but its east table still carried 24
  TopMetal1 nets across its south end, so the screen had moved the hot place rather than removed
  its cause, and the other seeds went to 105% and 108%. Not kept.
* Answer registers at the ports (top-58). Fixed in the rows above the AHB read data registers,
  the 32 answer registers left three edges over and took 244 hold buffers. Not kept.
* Track pitch (top-62 to top-67). At 3.28 um, the least pitch that width and spacing allow,
  every track can be used, and the router gains 2,775 TopMetal1 resources; no seed overflowed, but
  the tightest areas stayed at 103 to 107%. At 3.6 um there are exactly two tracks a gcell, so
  the router's count and detailed routing's agree in every gcell, with 21,161 resources in all.
* Straps (top-68 to top-73). The router loses a TopMetal1 track only where a strap covers it,
  while a wire must keep 2.46 um from a strap. Cutting the router to the usable tracks beside
  each strap took 12 tracks a gcell row (15 at 3.28 um) and gave no lower tightest area, with
  more overflow.
  Not kept.

We also tried changes on the route alone, on the placements of top-43, top-44 and top-45, to see
where the demand went. These are first routes without the repairs and were not made into runs:

=============================================================  ===========  ================
Change to the route of top-43, top-44 and top-45               Overflow     Tightest area
=============================================================  ===========  ================
TopMetal1 over the tables cut by 15 to 50% (all alike)         1, 3, 4      98, 99, 92%
the same one gcell further in from each edge                   1, 1, 7      98, 98, 92%
TopMetal1 at one track over 150 um at each table end           2, 0, 1      96, 100, 99%
TopMetal1 at one track in four gcell rows at each table end    0, 0, 0      97, 98, 103%
the same in one gcell row                                      0, 0, 2      103, 95, 108%
every other gcell column over the tables at one track          1, 0, 0      98, 98, 99%
the same with the other columns                                2, 1, 3      105, 114, 108%
TopMetal1 at half in the gcell columns of the straps           0, 1, 2      112, 106, 112%
TopMetal1 and Metal5 at half in those columns                  647, 606,    107, 104, 91%
                                                               560
the top's clock nets kept below TopMetal1                      5, 6, 6      108, 99, 96%
TopMetal1 tracks 3.28 um apart                                 0, 0, 1      109, 98, 93%
TopMetal1 tracks 3.6 um apart                                  0, 0, 0      102, 100, 102%
=============================================================  ===========  ================

The two phases of the column cut differ by more than any measure above, and top-59 gave 97%
on its route-only check but 109% in the flow, where it cut one more column. A single net moves
this figure by about 20% over a table, so one placement's figure says little about the next.

Chosen flow
-----------

We chose the tracks 3.6 um apart (top-65, ``flow/top/tracks.tcl``), the only measure that met
both targets on the release seed and the one that removes the cause. ``make flow`` rebuilt the
top with it (top-76): no overflow before or after the repairs, tightest area 95% at
(3484.8, 403.2) um in the east strip, no router violations. Its sign-off passes electrical and
routing but fails hold by 10 ps::

   FAIL  slack        43 of 45 items passed, 28 s
           fail hold/func/fast_1p32V_m40C: -0.009751 ns (at least 0), u_seq_engine.table_wdata_q[10]$_DFFE_PP0P_/Q to u_seq_engine.u_table1.u_macro/A_DIN[10]; 2 of 4512 endpoints miss, by 0.01875 ns in all

The repair after global route leaves every hold path at least 0.1 ns, so this one lost at least
0.11 ns on the way to sign-off; at top-43 the worst hold slack went from +0.100 ns at global route
to +0.040 ns. We tried two wider hold margins and kept neither:

* ``HOLD_SLACK_MARGIN`` at 0.15 in every step (top-77) changed the placement, since setup repair
  in the floorplan step reads the margin too. Its first route ended one edge over (98%, 287 hold
  buffers).
* 0.15 ns for the repairs after global route alone (top-78) kept top-76's placement and first
  route and passed sign-off's slack, electrical and routing checks, with hold at +0.021 ns. It
  added 434 hold buffers where top-76 has 33, and at seeds 2 to 5 (top-79 to top-82) the repairs
  then left 1, 4, 2 and 6 edges over, some of them in the north edge row, which no other run of
  this record overflowed.

==========================================  ==============  ==============  ===============
Figure                                      top-43          top-76          top-78
==========================================  ==============  ==============  ===============
Overflow, first route / after repairs       0 / 0           0 / 0           0 / 0
Tightest area at global route               120%            95%             95%
TopMetal1 resources of the router          20,701          21,161          21,161
Hold buffers after global route             42              33              434
Function cells, top                         10,119          10,010          10,424
Function cells, all levels                  119,047         118,938         119,352
Centre utilization at placement             58.8%           58.5%           58.5%
Flow, setup ``clk_core`` / ``hclk``         +0.71 / +4.02   +0.68 / +3.90   +0.68 / +3.90
Flow, hold ``clk_core`` / ``hclk``          +0.07 / +0.10   +0.02 / +0.10   +0.06 / +0.14
Sign-off setup (slow)                       +0.707 ns       +0.672 ns       +0.682 ns
Sign-off hold (fast)                        +0.040 ns       -0.010 ns       +0.021 ns
Sign-off slack / electrical / routing       pass            fail / pass /   pass / pass /
                                                            pass            pass
==========================================  ==============  ==============  ===============

The flow figures are the worst slack of each path group in the final report (``6_finish.rpt``),
in ns; top-43's come from the release build. Sign-off was run as
``signoff run signoff/dss_top.toml --only slack,electrical,routing``. At top-76 its worst setup
path is table 1's ``A_DOUT[34]`` into its read register, +0.672 ns, against +0.871 ns for the
data paths of top-43. ``runs/pictures/top-76_centre_congestion.png`` is the centre's map from
``make top-congestion-5_1_grt`` on top-76, scaled to 800 pixels across like top-43's.

Other placements
----------------

Seeds 4 and 5 were placed with the chosen flow, nothing else changed, and routed globally at 8
threads. The first route is clean on both, but the repairs' incremental routes leave edges over,
so the target of no overflow after the repairs is not met:

========  =====  ===================  ===========  ========  =====
Run       Seed   Flow                 Overflow     Tightest  Hold
                                      (edges)      area      bufs
========  =====  ===================  ===========  ========  =====
top-74    4      top-76 (chosen)      0 / 1        96%       21
top-75    5      top-76 (chosen)      0 / 2        94%       307
top-79    2      top-78 (not kept)    1 / 1        102%      440
top-80    3      top-78 (not kept)    0 / 4        103%      329
top-81    4      top-78 (not kept)    0 / 2        96%       455
top-82    5      top-78 (not kept)    0 / 6        94%       144
========  =====  ===================  ===========  ========  =====

At top-74 and top-75 each edge left is one track over, at the two places that recur in the table
of measures: the gcell at the east table's south-east corner, whose column is half over the
table (seed 4, x 3478 to 3485 um, y 122 to 130 um, 6 tracks used of 6), and the band's column
beside the east table's pins (seed 5, x 3283 to 3290 um, y 418 to 439 um, 17 of 17).

What failed and what stays open
-------------------------------

* Seeds 4 and 5 end one and two edges over after the repairs, though their first routes are
  clean. Neither seed was used to choose, and we did not tune on them.
* top-76 misses hold at sign-off by 10 ps into table 1's ``A_DIN[10]``, so the top is not
  signed off on this flow. A margin wide enough to cure it at global route costs about 400
  cells and the routing margin of other seeds (top-78 to top-82). The release flow repairs it
  after detailed routing instead (section Release flow).
* top-75 inserted 307 hold buffers at seed 5, against 21 to 33 at seeds 1 and 4; the cause was
  not looked into.
* Only sign-off's slack, electrical and routing checks were run on top-76. Power, IR drop, DRC,
  LVS and the rest were not. The placement digest is written from top-83 at release 2.2.
* How the router computes ``GRT-9011`` is not documented; the track count above is our reading.
  Windows of 102 to 109% still appear on other seeds, mostly over the tables, and we could not
  tie them to one layer.

Release flow
------------

Two things changed after top-76, and release 2.2's top (top-83) is built with both:

* The 3.6 um tracks moved the grid's TopMetal1 straps, which pdngen lays on the layer's tracks, by
  1.2 to 1.4 um, and with them the top's supply pins and its LEF geometry, which must stay as in
  release 1.1. The floorplan now keeps the kit's 2.28 um pitch, so the straps stay where they
  were, and ``global_route.tcl`` replaces the TopMetal1 tracks with the 3.6 um ones just before
  global routing. The pin section of top-83's DEF is the same as top-43's, byte for byte, and
  so are the IR feed points.
* The 10 ps hold miss of top-76 is repaired after detailed routing, on the routed database's
  own extraction, aimed at 0.05 ns (``flow/top/post_route.tcl``). On top-76's placement this
  took hold from +0.014 to +0.097 ns in the flow's figures with 65 buffers, and the router stayed
  clean. At sign-off top-83's hold is +0.027 ns at the fast corner.

top-83 is placed around release 2.2's site views (site-48) with the kit's tracks, so its placement
differs from top-76's. Its global route ends with no edge over, before and after the repairs, and
its tightest area is 102%, over step table 0 at (3081.6, 792.0) (3110.4, 820.8) um. That misses
the bar of 100%, which stays open in ``tb/pending``. Seeds 4 and 5 of this flow, placed again with
nothing else changed and routed at ``make flow``'s thread counts, now end with no edge over:

========  =====  ===========  ========  ===========================
Run       Seed   Overflow     Tightest  Place
                 (edges)      area
========  =====  ===========  ========  ===========================
top-83    1      0 / 0        102%      over step table 0
top-84    4      0 / 0        96%       (2966.4, 504.0) um
top-85    5      1 / 0        92%       (3268.8, 57.6) um
========  =====  ===========  ========  ===========================

The seeds were run once each and chose nothing.
