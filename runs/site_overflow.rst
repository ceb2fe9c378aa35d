dss_site: the global-route overflow at the waveform SRAM's corner
=================================================================

The site's global route has ended over capacity since the 90 um gaps (change C-01 of the design
review), while the detailed route came out clean. We rebuilt site-24 from synthesis to global
route with the committed files, found the edge that is over, and changed how the global router's
Metal2 capacity is held back beside the waveform SRAM. Runs on 4 threads.

The edge in site-24
-------------------

The rebuild gives the same clock-tree database as site-24 (``4_1_cts`` odb sha1 8f926d2d6e30) and
the same global-route log line for line. The route ends with one gcell edge over by one track, not
two, at every step of the stage:

::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  Metal2           78589         33666           42.84%             0 /  1 /  1
  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 11. Rerouting them with the nets around the congestion, in up to 3 passes.
  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The runs table gave site-24 an overflow of 2, which is site-23's figure; it now gives 1. site-23
ended with two edges over by one track, the same corner and one at the mouth of the gap. Its
reports were overwritten by later runs, so the mouth edge cannot be placed closer than its record
does. In site-24 the mouth is over only in the middle of the first route (round 5, x 669.6 to 684.0
um, y 496.8 to 504.0 um, Metal3) and is clear when the route ends.

The edge is on Metal2, where north-south wires cross the gcell boundary at y 828.0 um between
x 784.8 and 792.0 um. Its capacity after the hold-back is 5 tracks and 6 wires cross it.

* The waveform SRAM's east edge is at x 784.96 um and its pin edge at y 825.48 um, so the gcell
  holds the SRAM's south-east corner. Its last pins (``A_DIN[63]`` and the BIST pins) lie at x 778
  to 782 um.
* The one-row side halo (x 784.96 to 788.74 um) and the end of the four-row pin halo fill the west
  half of the column. Cell rows start at x 789.12 um.
* Cells crowd the corner. They are the control bus's readback multiplexer (a22oi cells), four tie
  cells of the SRAM and the hold chain of ``A_DIN[63]``.
* No TopMetal1 strap or via stack stands there (the strap pairs lie at x 239.0 to 246.5, 726.0
  to 733.5 and 1213.1 to 1220.6 um). ``src_data[0]`` sits at x 790.46 um on the north edge, at
  the top of the same column.

=============  ==================================  =====================================  ==========================
Net            Driver                              Load                                   Function
=============  ==================================  =====================================  ==========================
``net4766``    ``u_ser_packer.src_data_q[46]``     ``output4770`` (``src_data[46]``)      source data to its pin
``net4788``    ``u_ser_packer.src_data_q[8]``      ``output4792`` (``src_data[8]``)       source data to its pin
``net11498``   ``hold11684``                       ``hold11691``, then ``A_DIN[63]``      hold chain of an SRAM pin
``net10853``   ``rebuffer10857``                   seven a22oi cells at the corner        select of the readback mux
``net12305``   ``fanout12491``                     six a22oi cells at the corner          select of the readback mux
``_01514_``    ``_20552_`` (a22oi)                 ``u_ctl_bus.answer_data_q[0][20]``     readback mux output
=============  ==================================  =====================================  ==========================

The nets were taken from the route guides in ``5_1_grt.odb`` that cross the boundary on Metal2.
Metal4 at the same edge carries 12 wires with 2 tracks to spare, 7 of them serializer source
data.

Cause
-----

The serializer sits below the waveform SRAM and its 64 source data nets must reach the north pins
east of it. No vertical layer crosses the SRAM, so they climb in the columns beside its east edge,
and the first column is the shortest way. The router's count over both vertical layers of that
column was exactly full (18 of 18), and four of the wires belong to the cells at the corner.

Over cell rows the global route keeps 65% of Metal2 back for pin access (``gap_routing.tcl``).
That cut ran over the whole die but the corridor, including the SRAM's side halo, where no cell
stands. The column beside the SRAM therefore had 5 Metal2 tracks in the global route against 14 on
the layout, and the detailed router found the free tracks. The overflow was the hold-back's, not
the layout's.

A second fault came out on the way. The hook cut Metal2 in bands stacked north to south. Two
regions that meet inside a gcell along a layer's direction both cut it, so the Metal2 row at the
corridor's top (y 483.3 um) was cut twice outside the corridor. Metal3's bands run along Metal3,
so it was not affected.

Fix
---

``gap_routing.tcl`` now spares Metal2 in the column beside each macro side that faces cell rows,
over the macro and its halos. On this floorplan that is the waveform SRAM's east side, x 784.96 to
788.74 um from y 810.36 um to the north edge. The bands of a layer now run along it, so a region
ends inside a gcell only where a kept box begins. Placement, pins, halos and the shares held back
are unchanged.

::

  Gap routing: side halo from x 785.0 to 788.7 um, y 810.4 to 1020.6 um
  Metal2     Vertical       204814         79264          61.30%
  [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 5 edges short of tracks.
  Metal2           79264         33819           42.67%             0 /  0 /  0
  Total           827932        236553           28.57%             0 /  0 /  0

The first route is clean after 6 rounds (site-24 took 9 and stopped at one track). No incremental
route after the repairs reports overflow, and the stored gcell grid of ``5_1_grt.odb`` has no edge
over on Metal2 to Metal5. Metal3's derated resources are unchanged (154,655), so its regions are
the same. Metal2's rise from 78,589 to 78,949 with the new bands alone and to 79,264 with the
side halo. The corner column now has 10 Metal2 tracks and carries 10 wires.

A fresh full global route of each repaired netlist (30 rounds, as in the flow), with each
version of the hook, separates the hook from the repairs:

===================================  ================================  ==============
Repaired netlist                     Hook of site-24                   This hook
===================================  ================================  ==============
site-24 ``5_1_grt``                  1 edge, 1 track, at the corner    0
This run's ``5_1_grt``               1 edge, 2 tracks, at the corner   0
===================================  ================================  ==============

Results
-------

Flow figures, setup at the slow corner, hold as the final report gives it. The site-24 column is
from its runs table entry and its own logs.

=====================================  =============  ============  ==========================================
Figure                                 site-24        This run      Source
=====================================  =============  ============  ==========================================
Overflow after the repairs             1 (table: 2)   0             global route log, stored gcell grid
Router violations                      0              0             ``5_2_route`` (425 at the first pass)
Setup WNS                              +0.447 ns      +0.439 ns     ``6_report``
Setup TNS                              0              0             ``6_report``
Hold                                   +0.064 ns      +0.057 ns     ``6_report``
Placed cells at ``3_place``            24,830         24,830        placement is the same database
Cells at ``6_final`` (no fill)         26,431         26,415        ``6_report``
Utilization of the placeable area      63.3%          63.3%         ``make site-check`` on ``6_final``
=====================================  =============  ============  ==========================================

The runs table gave site-24 70.2% utilization, a figure that no report holds. The project's
floorplan check gives 63.3% on site-24's ``6_final`` (59.7% at ``3_place``) and 63.3% on ours;
the table now gives 63.3%. The floorplan check passes on this run's ``6_final``, with the same pins on every edge
(194 north, 126 east, 126 west, 18 south). The GDS was streamed.

Tried and dropped
-----------------

* Bands along the layer without the side halo. The corner stayed one track over in the first
  route. The repairs then happened to reroute it, but the cause was left in place.
* A waveform SRAM east halo of two rows (7.56 um, wider than a gcell), which keeps the corner
  column free of cells. The first route came out clean. The new placement sent the repairs down
  another path (156 cones rebuilt), and the route after them ended with 10 edges over by 13
  tracks in the search logic (x 1000 to 1058 um, y 806 to 857 um). The congestion there is a
  separate matter, but a placement change brings it back in play, so we kept the fix in the
  global route's capacity.

Sign-off
--------

The flow of commit 6c4397e rebuilt the site with this hook from synthesis as site-25, with the
same result as the scratch rebuild above: no overflow at global route, 0 router violations,
26,415 cells. Its whole sign-off gave SIGNOFF PASS with 30 checks, setup +0.388 ns at the slow
corner and hold +0.042 ns at the fast one (site-24: +0.405 ns and +0.052 ns). The site's pins did
not move, so the top was rebuilt on the new views without other change.

Note that the flow leaves an older ``congestion.rpt`` in place when a route ends clean, and that
the reports after the repairs can hold the first route's markers (GRT-1279). Overflow should be
read from the log's GRT-9010 lines or from the stored gcell grid.
