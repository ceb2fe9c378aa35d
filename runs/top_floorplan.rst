dss_top: the centre re-floorplanned at the frozen outline
=========================================================

top-16 signed off on a die of 6684.96 x 1047.06 um (7.00 mm2), but its centre held the top's own
cells at 31% of its rows. The outline script sized the centre from the step table's drawn width
(784.48 um, with the tables lying flat as R0 and MX) and then widened the channels until the die
reached 7.0 mm2. The whole outline's goal is 6.80 mm2 (``die_area_um2`` in the top's limits),
and the centre is to start near the 62% figure of the requirements. Runs top-17 to top-23 redo
the centre from its data flow. All of them use 4 threads and were judged at placement and global
route; only the chosen one was routed.

The data flow
-------------

The top's logic has three parts, and each has its place:

* the sequencer reads both step tables (64 data bits out and 64 in at each, spread over the
  table's 784 um pin edge, and the address and controls in its middle);
* the AHB slave and the two bridges sit on the south-centre ports;
* the bus master's west and east halves drive the down buses to ``u_site1`` and ``u_site2`` and
  take their up buses, whose pins lie on the sites' inner edges between y 504 and 835 um.

A flat table needs a centre 784 um wide, which alone takes the die to 6.92 mm2. The tables'
abstract allows R90, so they now stand upright, 191.34 um wide and 784.48 um tall: the west one
R90 with its pins east, the east one MXR90 with its pins west, both facing a band between them.
Logic strips between each table and its neighbouring site hold the bus master's halves next to
the site pins. The tables leave the full width of the centre free above and below them.
TopMetal1 crosses the tables in three pairs each, placed so that each of the tables' Metal4
supply groups (``VDD!`` within 38.8 um of the pin edge, ``VDDARRAY!`` beyond 45.5 um, ``VSS!``
across) meets a strap of its own net, and via stacks join the bars to the straps.

Plain channels between ``u_site0`` and ``u_site1`` and between ``u_site2`` and ``u_site3`` carry
only the straight Metal3 wires between facing ``dnx``/``upx`` and ``dn``/``up`` pins, which stand
at the same heights. They are now two row heights (7.68 um), not the 13.44 um that filled the
die to 7.0 mm2. A channel has no rows, so the grid draws no Metal5 in it: its pieces there
reached no strap of their own net and the grid builder stopped (PDN-0179).

Candidates
----------

Figures at global route. "Over" counts gcell edges whose demand exceeds the router's adjusted
capacity; every such edge still had free tracks unless the route failed.

=======  ================================================================  =======  ==========  ====================  ========
Run      Change                                                            Die mm2  Centre at   Global route          Setup at
                                                                                    placement                         GRT (ns)
=======  ================================================================  =======  ==========  ====================  ========
top-16   tables flat, centre 792 um (reference)                            7.000    32.2%       0                     --
top-17   tables upright under the north edge row, band 76.8 um             6.750    60.7%       failed, 5,123 tracks  --
top-18   as top-17, south edge row beside the centre thinly filled         6.750    --          332 edges, 705        +0.24
top-19   centre region for global placement                                6.750    63.9%       134 edges, 204        +0.49
top-20   band 96 um, centre ports between the tables' outer edges          6.770    59.4%       49 edges, 135         +0.48
top-21   tables centred on the sites' height                               6.770    58.8%       49 edges, 62          +0.35
top-22   capture and source buffers below their ports, band filled to 40%  6.770    58.8%       1 edge, 1             +0.47
top-23   band 105.6 um (sequencer change, site-25)                         6.780    57.1%       0                     +0.31
=======  ================================================================  =======  ==========  ====================  ========

What each step found:

* top-17. Global placement left 447 of the top's cells outside the centre, most of them readback
  FIFO entries. Some it had left over ``u_site2`` at its 10% density overflow, and legalisation
  moved them up to 500 um into the 15 um south edge row beside the centre. The horizontal tracks
  of that row then overflowed east of the centre (tightest gcell at 247%). A raised placement
  density (0.70) cut the spill but not the cause (1,292 tracks over).
* top-18. A placement blockage filled to 10% at most over the south edge row beside the
  centre, during global placement only, kept that row clear. Kept for the later stages as well,
  it made legalisation move the port buffers and ties up to 1 mm, which overflowed everywhere.
* top-19. A placement region over the centre, which the placer closes to every other cell, held
  the top's logic in it. The ports are buffered in the floorplan step, so that the buffers of the
  centre's ports join the region; the capture and source buffers and the ties of site pins stay
  out. The region ends with global placement.
* top-20 and top-21. What was left over lay in the band: every data net of both tables runs
  along it to the logic, and with the tables under the north edge row the band opened only to the
  south, where about 500 wires crossed it. Centred on the sites' height, the tables leave 117 um of
  logic below and 119 um above them, and the band's nets leave both ways (237 edges, 362 tracks
  over at a band of 120 um, down to 46 and 53).
* top-22. Global placement had spread the capture and source buffers along the north edge row
  over the inner sites, whose horizontal tracks then crowded. Each now stands below its port. The
  band, filled to the placer's density, was short of vertical tracks, so global placement fills it
  to 40% at most, as a channel between macros (35% left 2 edges over in a strip).
* top-23. With the sequencer's one-register change and the rebuilt site (site-25), the 96 um
  band left 10 edges one track over; at 105.6 um none are.

The chosen floorplan
--------------------

top-23, built by ``make flow`` from commit c21d1a9:

* die 6475.20 x 1047.06 um = 6.7799 mm2 (goal 6.80, limit 7.0), aspect 6.18:1;
* west to east: 8.64 um margin, ``u_site0``, 7.68 um channel, ``u_site1``, centre 594.24 um,
  ``u_site2``, 7.68 um channel, ``u_site3``, 8.64 um margin;
* centre: strip 52.80 um, west table (R90), band 105.60 um, east table (MXR90), strip 53.16 um;
  the tables at y 132.30 to 916.78 um;
* edge rows 11.34 um (north) and 15.12 um (south), as before;
* the top's cells at placement: 9,273 in all, 57.1% of the centre's 0.2806 mm2 of rows; routed,
  10,308 cells (no fill, tap or decap).

===========================  ===========  ===========
Figure                       top-16       top-23
===========================  ===========  ===========
Die (mm2)                    6.9996       6.7799
Centre width (um)            792.48       594.24
Channels (um)                13.44        7.68
Centre at placement          32.2%        57.1%
Global-route overflow        0            0
Router violations            0            0
Setup, flow (ns)             --           +0.248
Hold, flow (ns)              --           +0.066
Setup, sign-off (ns)         +0.409       +0.244
Hold, sign-off (ns)          +0.006       +0.039
Wire length (um)             786,087      833,474
===========================  ===========  ===========

The flow's own figures of top-16 were overwritten by later builds; its sign-off figures are from
``runs/signoff.csv``.

Not run for the candidates: detailed routing (top-17 to top-22) and sign-off. The sign-off of
top-23 is recorded in ``runs/top_signoff.rst``.
