Integration notes
=================

These notes are for the chip team that places ``dss_top`` in the channel chip. The ports and
registers are in "Interface of roscoelite-dss"; the structure and budgets in the
"roscoelite-dss specification".

Hand-off views
--------------

``make handoff`` builds, from a clean checkout, the views of each level under
``build/handoff/``:

=========  ==============================================================================
View       Contents
=========  ==============================================================================
GDS        ``dss_top.gds`` with the four ``dss_site`` copies merged, and ``dss_site.gds``
LEF        ``dss_top.lef`` (TopMetal1 supply pins, signal pins on the edges), ``dss_site.lef``
Liberty    ``dss_top_slow.lib``, ``dss_top_typ.lib``, ``dss_top_fast.lib``, each written alone,
           from parasitics that count the metal fill
netlist    ``dss_top.v`` and ``dss_site.v`` after routing
SPEF       ``dss_top.spef`` and ``dss_site.spef``, the flow's extraction at nominal RC of the
           filled layout, the fill's capacitance included
SDC        ``dss_top.func.sdc``, ``dss_top.shift.sdc``, ``dss_site.func.sdc``, ``dss_site.shift.sdc``
pins       ``dss_top.pins.csv`` and ``dss_site.pins.csv``: name, direction, edge, order, layer, place
=========  ==============================================================================

No view is committed. The Liberty views are written with the clock port's driving cell in the
SDC, which counts its delay into every arc.

Release 1.2 (ECO 1) changed release 1.1's top in metal only, and its views are built from its own
commit. Release 2.0 is a new mask set of both levels with the same ports, pins and pin order, so
the chip's floorplan stays as it was for release 1.1. Releases 2.1 and 2.2 are new mask sets
again, with the same pins, pin order and LEF geometry; release 2.2 adds the metal fill below.

Release 2.3 (ECO 2) changes release 2.2's site and top in metal only. ``make handoff`` writes its
views beside release 2.2's, under ``build/handoff/eco2/``, with the sky130 reference netlist of its
RTL (``dss_top_sky130.v``). Its pins, pin order and LEF geometry are release 2.2's, so the chip's
floorplan stays. The site's four copies are one layout again, the ECO site's, and the chip must
take the site's GDS, LEF and Liberty of release 2.3 together with its top, never site-48's.
Release 2.3.1 hands off release 2.3's views unchanged: its build writes the same LEFs, pin tables
and netlists, and the same GDS apart from dates. Release 2.4 is a new layout of both levels with
release 2.3's function and four repairs, and release 2.5 one with release 2.4's function and two
more, each with the same ports, pins and pin order; their views come from ``make handoff`` at
their own commits. The sky130 reference netlist is written by ``make reference`` from the same
RTL.

Each mode's SDC stands alone. It is written by the timer from the routed layout after the
project's constraints are read, so the port budgets are plain numbers against a reference
register's clock pin, and every exception keeps the comment that gives its reason. A second
timer reads each one back from the routed netlist and the slow Liberty, and the build fails on
any object it does not find. The project's own SDC files (``sdc/``) need the sign-off
installation's port-budget helper and are not part of the hand-off.

The pin tables come from the final DEFs (``scripts/pin_table.py``). Order counts from the west end
of the north and south edges and from the south end of the east and west edges.

The sky130 reference netlist is built by ``make reference``. Its mapping of every memory and
clock-gate wrapper instance to the IHP netlist's is committed as ``doc/wrapper_map.csv``, which
``make reference-map`` writes again.

Pins by edge
------------

==========  =======  ================================================================================
Level       Edge     Pins
==========  =======  ================================================================================
dss_top     north    776: ``cap{i}_data[127:0]``, ``cap{i}_valid``, ``src{i}_data[63:0]``,
                     ``src{i}_valid`` above ``u_site{i}``, each on the x of its site pin
dss_top     south    140: ``rec_done[i]`` below ``u_site{i}``; 136 in the centre between the step
                     tables' outer edges, west to east: the chains of sites 0 and 1, ``trig_in``,
                     the AHB inputs, the top's own chains, clocks, reset and test controls, the
                     AHB outputs, the chains of sites 2 and 3
dss_site    north    194: source pins beside the waveform SRAM, capture pins over the inner part
dss_site    east     126: ``dn_*`` in and ``up_*`` out (the inner edge)
dss_site    west     126: ``dnx_*`` out and ``upx_*`` in, each at the height of its ``dn``/``up`` partner
dss_site    south    18: clock, reset, test, scan, record and tie pins through the bank gap
==========  =======  ================================================================================

``u_site2`` and ``u_site3`` are placed mirrored (MY), so the north ports above them run with
bit 0 at the east end: ``src2_data[63]`` is the west end of its group. Take the order from the
pin table or the LEF, not from the bit index. In the site's own view the east edge is the inner
one; in ``u_site2`` and ``u_site3`` it faces west.

Placement in the chip
---------------------

* The block is 6475.20 x 1047.06 um. It abuts the pin-electronics row on its north edge and the
  fabric row on its south edge.
* The block draws nothing on TopMetal2. The chip grid's TopMetal2 straps are assumed to run
  east-west, VDD and VSS alternating 100 um apart, so each net has a strap every 200 um, and to
  land on the block's TopMetal1 straps where a strap of the same net crosses. The IR results
  (0.20% in the top, 1.06% in a site) were computed with the supply fed only at those points. A
  chip grid that lands less densely gives more drop.
* The IR budget of 3% per rail is split: 1% for ``dss_top`` from its TopMetal1 pins to the sites'
  pins and its own cells, 2% for ``dss_site`` below its pins. The two drops add.
* The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um and
  they run side by side for over 50 um. It applies to the chip's straps and rings over this
  block, which the block does not check.

Metal fill and density
----------------------

From release 2.2 each level carries its own metal fill on Metal1 to TopMetal1, on the kit's filler
datatype 22, in a cell of its own (``dss_site_DEF_FILL``, ``dss_top_DEF_FILL``). The top draws
no fill over the sites, so the four copies stay one layout. The abstract covers Metal1 to
TopMetal1 over the whole outline, so the chip's fill cannot enter the block on those layers and does
not need to. Nothing is drawn or filled on TopMetal2, and no Activ or GatPoly fill is drawn.

The kit's density deck finds no window marker in either level. The block's whole-outline
coverage, for the chip's own density sums (release 2.5, ``dss_top`` with its four sites):

==========  ========  ============  ================================================
Layer       Coverage  Kit's range   Note
==========  ========  ============  ================================================
Activ       34.36%    35 to 55%     under the minimum; no Activ fill is drawn
GatPoly     17.37%    at least 15%
Metal1      40.11%    35 to 60%
Metal2      36.64%    35 to 60%     fill spaced at the kit's 0.42 um
Metal3      37.59%    35 to 60%
Metal4      41.66%    35 to 60%
Metal5      54.26%    35 to 60%
TopMetal1   44.01%    25 to 70%
TopMetal2   0.00%     25 to 70%     the chip grid's layer, left to the chip
==========  ========  ============  ================================================

Activ (AFil.g) and TopMetal2 (TM2.c) are rules over the whole die, which the chip's fill settles
at tape-out; they stand in the project's list of accepted markers with floors of 34.18% and
34.52% (release 2.2's figures). A site alone has Activ at 34.73%.

A change in metal on a released top takes the metal fill off, routes the change and draws the
fill again (``make eco-refill``, which runs at commit 41cebe1 on release 2.2's top).

Clocks, resets and test
-----------------------

* ``clk_core`` (125 MHz) and ``hclk`` (50 MHz) are asynchronous. In scan shift both run at
  25 MHz.
* Clock arrival from the ``clk_core`` port at the registers and SRAM clock pins of all levels:
  2.02 to 2.36 ns at the slow corner and 0.88 to 1.03 ns at the fast corner, 11,466 sinks, with
  insertion up to 2.48 ns (``make flat-timing``, release 2.0). ``hclk``: 0.55 to 1.20 ns slow,
  0.24 to 0.51 ns fast; the late end is the command FIFO's entries behind their clock gates. The
  chip's tree balances against these; the port budgets count from the mean arrival at the
  registers. In the two outer sites, 136 registers of the inner-delay and ``upx`` stages have
  their clock gates held shut by the ties ``site_outer`` and ``upx_valid`` and are never clocked.
* ``rst_n`` is asynchronous and must stay low for at least 60 ns, three ``hclk`` periods. Each
  site releases it through its own synchroniser, so the site's Liberty view has no timing check
  on its ``rst_n`` pin; the top bounds the wire to each site's pin with ``set_max_delay`` (1.8
  ns), which a timer's ``check_setup`` still counts among the unconstrained endpoints (4).
* ``test_mode`` is 1 throughout scan test and bypasses every reset synchroniser, so the tester
  holds the reset. ``scan_en`` is the shift enable and every clock gate's test enable.

Scan chains, each of one clock:

==================================  ============  ==========================  ===================
Ports                               Clock         Registers                   Length
==================================  ============  ==========================  ===================
``scan_in/scan_out[4i+3:4i]``       ``clk_core``  ``u_site{i}``, i = 0 to 3   655, 656, 656, 656
``scan_in/scan_out[16]``, ``[17]``  ``clk_core``  the top                     640, 640
``scan_in/scan_out[18]``, ``[19]``  ``hclk``      the top                     208, 209
==================================  ============  ==========================  ===================

The lengths are release 2.5's, read by ``make scan-flush``. In release 1.2 the register of
``TOP_CTRL`` bit 1 joined chain 16 in metal, and in release 2.3 the two registers of ``trig_stop``
joined each site's chains 1 and 2 in metal; from releases 2.0 and 2.4 on they are stitched with
the rest.

Each chain end passes an AND gate with ``scan_en`` at the top, so in the functional mode no scan
input or output toggles. The ``make scan-flush`` check shifts a pattern through every chain of
the routed netlists.

Spare cells
-----------

Both levels carry groups of spare cells for changes in metal: 42 groups (336 spares, 21 scan
flops) in each site and 23 groups (184 spares, 10 scan flops, 2 of them on ``hclk``) in the top's
centre. Every input of a free spare is tied through its group's tie cells and its output is open;
a spare flop's clock is on the tree. A spare is told by that state, not by its name, so a tool or
a later change should not assume that a cell named ``spare_*`` is free. Release 1.2 used 14 of
release 1.1's top spares, listed in the run record of ECO 1, and release 2.3 used 9 of each
site's and 2 of the top's, listed in the run record of ECO 2; release 2.4's and 2.5's layouts use none. The free spares hold no function, so
they are not in any scan chain and do not toggle in the functional mode.

