Integration notes
=================

These notes are for the chip team that places ``dss_top`` in the channel chip. The ports and
registers are in "Interface of roscoelite-dss"; the structure and budgets in the
"roscoelite-dss specification".

Hand-off views
--------------

``make handoff`` builds, from a clean checkout, the views of each level under
``build/handoff/``:

=========  ==========================================================================
View       Contents
=========  ==========================================================================
GDS        ``dss_top.gds`` with the four ``dss_site`` copies merged, and ``dss_site.gds``
LEF        ``dss_top.lef`` (TopMetal1 supply pins, signal pins on the edges), ``dss_site.lef``
Liberty    ``dss_top_slow.lib``, ``dss_top_typ.lib``, ``dss_top_fast.lib``, each written alone
netlist    ``dss_top.v`` and ``dss_site.v`` after routing
SPEF       ``dss_top.spef`` and ``dss_site.spef``, the flow's extraction at nominal RC
SDC        ``dss_top.sdc``; ``SIGNOFF_MODE`` set to ``func`` or ``shift`` selects the mode
=========  ==========================================================================

No view is committed. The Liberty views are written with the clock port's driving cell in the
SDC, which counts its delay into every arc. The sky130 reference netlist and its mapping table
are built by ``make reference``.

Placement in the chip
---------------------

* The block abuts the pin-electronics row on its north edge and the fabric row on its south
  edge. The capture and source ports of site i lie above ``u_site{i}``.
* ``u_site2`` and ``u_site3`` are mirrored, so their north ports run with bit 0 at the east end.
  Take the pin order from the LEF, not from the bit index.
* The block draws nothing on TopMetal2. The chip grid's TopMetal2 straps are assumed to run
  east-west, VDD and VSS alternating 100 um apart, and to land on the block's TopMetal1 straps
  where they cross. The IR budgets (2% in a site, 1% in the top) hold only if the chip grid lands
  at least that densely.
* The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um and
  they run side by side for over 50 um. It applies to the chip's straps and rings over this
  block.

Clocks, resets and test
-----------------------

* ``clk_core`` and ``hclk`` are asynchronous. In scan shift both run at 25 MHz.
* ``rst_n`` is asynchronous and must stay low for at least 60 ns.
* ``test_mode`` is 1 throughout scan test and bypasses every reset synchroniser, so the tester
  holds the reset. ``scan_en`` is the shift enable and every clock gate's test enable.
* Scan chains: ``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]`` are the four chains of
  ``u_site{i}``; chains 16 and 17 are the top's ``clk_core`` registers, 18 and 19 its ``hclk``
  registers.
