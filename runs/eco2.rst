ECO 2 at both levels
====================

ECO 2 (release 2.3) adds ``trig_stop``, bit 9 of ``SRC_CFG``, with which a trigger strobe ends a
play, and makes ``TOP_ID`` read 0x0D55_0003. The specification's section "ECO 2: trigger stop
(release 2.3)" gives the function and the logic. This record covers the change in metal on release
2.2's routed and filled layouts, site-48 and top-83, the checks of the change and their results.
The figures are those of the release build of release 2.3 (``runs/release_2_3.rst``) unless a line
names another run.

Patches and bench
-----------------

``rtl/``, ``tb/`` and the flow scripts stay as release 2.2 has them. ``make eco2-src`` copies them to
``build/eco2/src`` and applies three patches of ``eco/eco2``, and it stops on a patch that needs
fuzz or an offset:

* ``rtl.patch``: in ``ctl_regs``, ``trig_stop_q`` written with ``SRC_CFG`` and read at bit 9, and
  ``trig_stop_taken_q`` loaded from it when a start is accepted; in ``dss_site``, the trigger
  strobe ORed into the source stop while the source plays; ``TOP_ID`` 0x0D55_0003.
* ``model.patch``: the reference model with the new bit, its copy taken at an accepted start, the
  stop rule and the new ``TOP_ID``.
* ``bench.patch``: one more run, ``trig_stop``, at both levels. It was written from the
  specification, not from the RTL patch.

The run ``trig_stop`` covers each case of the function. Sequencer tables put the strobes in known
cycles, and each site's words are recorded and compared cycle by cycle:

* ``TOP_ID``, and bit 9's reset, write and read, alone, beside every other bit and by broadcast.
* A trigger strobe against a source stop strobe in the same cycle, at 19 places from before the
  first word to past the end of the play: the same words in the same cycles, the same
  ``SRC_STATUS`` and the same later play, on all four sites in one cycle.
* An armed source: the starting trigger does not stop it, and a later trigger (8 places) stops it
  as a source stop would. Sites 1 and 3 have the bit at 0 and play on.
* A trigger while stopped or pending does nothing; a stop and a trigger in one strobe are one stop.
* Bit 9 written during a play and while armed: a later trigger stops only the sites that had the
  bit set when their start was accepted.

``make eco2-bench-fault`` applies three wrong copies of the patched RTL, and each fails
``trig_stop`` on its own check: the starting trigger also stopping the source ("played 0 runs of
words"), the stop one cycle late ("ends the play after 1 words ... a source stop in that cycle ends
it before its first word") and an inner site stopping a cycle after an outer one ("site 1 ends its
play after 1 words ..., site 0 before its first word").

The site
--------

The change at the site is made on site-48's spare cells by ``eco/eco2/site_edits.tcl``. Each edit
finds its nets by what they compute and stops on a netlist that it was not written for; it was
seen to stop on a moved read bit, a wrong index decode, swapped multiplexer inputs and a wrong stop
input. In site-48's netlist both strobes leave ``ctl_bus``'s outer and inner select active low, so
the stop term is built on the low-active stop net as an AND2, which is the same function as
``stop | (trigger & taken & playing)``. The AND2 takes all six loads of the stop net at its
driver. ``playing`` is the released net that drives ``SRC_STATUS[0]``. The read of bit 9 is ORed
into the D of ``u_ctl_bus``'s answer register ``answer_data_q[9]``, which reads 0 at index 8 in
release 2.2, so the OR is exact.

=========================  ===========  ======================  ==================================================
Spare                      Kind         Place (um)              Use
=========================  ===========  ======================  ==================================================
``spare_17_sdfrbpq_1_0``   scan flop    495.84, 725.76          ``trig_stop_q``
``spare_17_mux2_1_2``      MUX2         495.84, 729.54          its write, on the select of ``width_q``
``spare_19_sdfrbpq_1_0``   scan flop    720.96, 725.76          ``trig_stop_taken_q``
``spare_19_mux2_1_2``      MUX2         720.96, 729.54          its load, on the accept net
``spare_4_and2_1_2``       AND2         504.00, 559.44          ``trig_stop_q`` and the index 8 decode
``spare_4_or2_1_3``        OR2          506.40, 559.44          into ``answer_data_q[9]``'s D
``spare_17_nand2_1_4``     NAND2        512.64, 725.76          not (taken and playing)
``spare_18_or2_1_3``       OR2          618.72, 725.76          low-active trigger or the NAND2
``spare_18_and2_1_2``      AND2         616.32, 725.76          on the low-active stop net at its driver
=========================  ===========  ======================  ==================================================

The two flops join scan chains away from their ends, between ``late_data_q[68]`` and
``late_data_q[22]`` and between ``misses_q[0]`` and ``misses_q[1]``, so the chains are 636, 637,
637 and 636 flops long and ``scan_out`` still shows the same last flops.

The stage (``make eco2-site``) holds its start to the committed placement digest of site-48
(``runs/dss_site_placement.digest``). It takes off the 208,539 metal fill shapes, makes the edits,
routes the 28 touched nets again and draws the fill again with release 2.2's rules: 208,270 shapes,
of which 941 are new and 1,210 of the old are gone, all in the area of the change (x 275 to 763 um,
y 559 to 790 um). The router ended with 0 violations, the antenna check found none, and no other
net moved (``eco/rerouted.py``). The stage writes only to ``build/eco2/site``; it fails if a stamp of
the base flow or a file of ``build/site`` changed. It was seen to stop on a start with one cell
moved by 0.48 um. The site's LEF equals release 2.2's byte for byte.

The top
-------

At the top, ``TOP_ID`` bit 0 reads 1 at index 0 through two spares (``eco/eco2/top_edits.tcl``):
a NOR2 of the host read and the index 0 decode that bit 1's read uses, ORed into the D of
``hrdata_q[0]``. Bit 0's old D is 0 on every host-register read at index 0, so the OR is exact.

=======================  ======  ======================  =======================================
Spare                    Kind    Place (um)              Use
=======================  ======  ======================  =======================================
``spare_0_nor2_1_1``     NOR2    3019.20, 68.04          host read and the index 0 decode
``spare_2_or2_1_3``      OR2     3312.00, 68.04          into ``hrdata_q[0]``'s D
=======================  ======  ======================  =======================================

The stage is ``make eco-refill`` on top-83 in ``build/eco2/top``. After the digest check every flow
call reads the ECO site's LEF, Liberty, GDS and DEF, and the stage stops on missing views or on a
site LEF whose geometry differs from site-48's. Seven nets were routed again, no other net moved,
the router ended with 0 violations and the antenna check found none. The fill was drawn again:
151,885 shapes against 151,977, with 68 new and 160 gone, all within x 3016 to 3333 um and y 17 to
131 um.

``make eco2-top-sites`` shows that the ECO top's GDS carries the ECO site: it compares every
placement in the site's cell, vias and fill included, and also fails if the ECO site's GDS equals
site-48's. ``make eco2-top-sites-fault`` runs it on the ECO top against site-48's GDS and on release
2.2's top against the ECO site's GDS, and both fail, with the differences in ``dss_site`` and its
fill cell around (270, 559) to (767, 791) um.

Figures before and after
------------------------

.. include:: reports/release_2_3/eco2_figures.rst

Not checked
-----------

* The other nets were free to move while the change routed; none did at either level.
* The new bit's two flops are on the free clock. Their clock gate would have cost a new enable
  cone, and two flops on ``clk_core`` add no measurable power on the workload, which leaves
  ``trig_stop`` at 0.
* ``trig_stop_taken_q`` without its reset survives as a mutant of the site's mutant check. Every
  play passes an accepted start that loads the copy before it is read, so we hold it to be
  equivalent at the ports; this is an argument, not a proof.
