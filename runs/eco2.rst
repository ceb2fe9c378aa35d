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

.. figure:: pictures/site-49_eco2_change.png

   The change at the site (site-49, release 2.3's build): the spares used (green) and the nets
   routed again (yellow), over the placed cells of the logic part.

.. figure:: pictures/top-86_eco2_change.png

   The change at the top (top-86): the two spares used and the seven nets routed again, under
   the step tables. ``pictures/top-86_eco2.png`` and ``pictures/site-49_eco2.png`` show where they
   lie in the whole level.

Figures before and after
------------------------

Sign-off's figures of release 2.2's layouts and of the ECO's, from the same ``make signoff``
(slack at sign-off's extraction, which carries no fill):

==================================  ============  ============  ============  ============
Figure                              site-48       site-49       top-83        top-86
==================================  ============  ============  ============  ============
Setup, ``func``, slow               +0.373 ns     +0.373 ns     +0.804 ns     +0.804 ns
Hold, ``func``, fast                +0.061 ns     +0.061 ns     +0.027 ns     +0.027 ns
Setup, ``shift``, slow              +3.563 ns     +3.552 ns     +1.261 ns     +1.261 ns
``hclk`` setup slow, hold fast      --            --            +3.768 ns,    +3.761 ns,
                                                                +0.105 ns     +0.105 ns
Power on the workload               22.837 mW     22.839 mW     99.597 mW     99.604 mW
Static IR drop                      1.272%        1.272%        0.173%        0.173%
Wire length                         1,946,572 um  1,948,820 um  918,212 um    918,924 um
Function cells (free spares)        27,108 (336)  27,117 (327)  10,389 (184)  10,391 (182)
Metal fill shapes                   208,539       208,270       151,977       151,885
Cells added, removed, moved         --            0, 0, 0       --            0, 0, 0
Nets rerouted (bound)               --            29 (29)       --            8 (8)
Verdict                             PASS          PASS          PASS          PASS
==================================  ============  ============  ============  ============

Sign-off's ``nets_rerouted`` counts one more than the nets that ``eco/rerouted.py`` lists at each
level: 29 against 28 at the site, 8 against 7 at the top. Sign-off's report and log give only the
figure. For release 2.3.1 we read the start and final DEFs that its frozen check writes
(``build/signoff/dss_site_eco2/frozen`` and ``dss_top_eco2/frozen``), section by section, and ran
``eco/rerouted.py`` on them with an empty list of touched nets:

* NETS differ in exactly the touched nets at each level: 28 at the site (19 with new connections,
  9 new) and 7 at the top (5 and 2). No other net entry differs, in wires, vias or connections.
* FILLS differs at both levels, since the fill is drawn again (208,539 against 208,270 shapes at
  the site, 151,977 against 151,885 at the top).
* Every other section is the same: components, pins, special nets, vias, blockages, rules and the
  header.

So the extra one is not a signal net, and ``eco/rerouted.py`` missed no net; it is the metal fill.
ECO 1 points the same way: release 1.1's top had no fill, and sign-off counted 93 there, exactly
its 45 touched and 48 moved nets. Sign-off does not say in words that it counts the fill as one;
this rests on its own DEFs and on that earlier figure. ``eco/rerouted.py`` now says whether the
fill was redrawn, so its summary names all that each bound is made of: the touched nets, the
moved nets (none) and the fill.

The trigger-to-stop path (``make eco2-site-stop-timing``, the flow's extraction with the fill, the
243 endpoints behind the stop net):

======================  ==============  ==============  ==============  ==============
Path                    setup, slow     setup, fast     hold, slow      hold, fast
======================  ==============  ==============  ==============  ==============
stop net, site-48       +1.434 ns       +4.578 ns       +1.275 ns       +0.500 ns
stop net, site-49       +0.686 ns       +4.287 ns       +1.391 ns       +0.539 ns
trigger, site-49        +0.686 ns       +4.287 ns       +1.846 ns       +0.720 ns
======================  ==============  ==============  ==============  ==============

The worst setup endpoint is ``u_ser_packer.bubbles_q[14]`` in both layouts. The stop loses 0.75 ns
at slow, since the nearest free AND2 and OR2 stood about 80 um from the stop's select; it keeps
more margin than the site's worst path (+0.373 ns).

Flat timing over both ECO levels with their fill (``make eco2-top-flat-timing``) gives what
release 2.2 gave: setup +0.364 ns, hold +0.122 ns at slow and +0.069 ns at fast, ``clk_core``
spread 0.291 ns and insertion 2.759 ns at slow, shift setup +2.015 ns (release 2.2: +2.016 ns).
With the fill's capacitance the power on the workload is 23.027 mW a site and 100.398 mW at the top
(``make eco2-fill-power``; release 2.2: 23.026 and 100.394 mW). The clock arrivals at the sites'
pins and the top's sinks are the same at slow; at fast ``u_site1``'s registers move from 1.044 to
1.045 ns, from the ECO site's fast view (``make eco2-arrivals``).

Checks of the change
--------------------

Each ran in release 2.3's ``make signoff`` (``runs/release_2_3.rst``):

* Equivalence of each ECO level's routed netlist with the patched RTL (``make eco2-site-equiv``,
  ``make eco2-top-equiv``): EQUIVALENT at both. Run by hand against ``rtl/`` while the stages were
  written, the same checks ended NOT-EQUIVALENT (at ``up_rdata[9]`` and ``hrdata[0]``), so they
  see the change. Sign-off's equiv and rtl checks
  compare the layout with the patched RTL's synthesis.
* The comparison of the ECO site with release 2.2's at every port in every cycle
  (``make eco2-compare-long``, ``make eco2-compare-netlist``). Run A clears bit 9 in every write to
  index 8, broadcast included, and shows no difference. Run B lets it through; the bench keeps its
  own copy of the bit and of the copy taken at each accepted start of release 2.2's site, and adds
  a source stop to release 2.2's copy in each cycle where a trigger strobe reaches the source while
  it plays with the taken bit at 1. The only other difference allowed is bit 9 of a ``SRC_CFG``
  read. RTL against RTL ran at P = 16 and 128, about 12.2 to 12.5 million cycles each, with 23,105
  and 40,229 predicted trigger stops in run B; the routed netlists (P = 128) ran the same long
  stimulus. ``scan_out`` reads 0 while the scan enable is low, since each chain end passes an AND
  gate with it, so netlist run A ends with both netlists shifting their chains out: no bit
  differs, and the two new flops, 318 and 203 flops from their chains' ends, unload 0. Netlist run B
  compares the ECO netlist with the patched RTL (``scan_out`` left out, since the RTL ties it low)
  and with release 2.2 plus the predicted stops. A late stop, a stop on the live bit instead of the
  taken copy, run A without its mask, and site-48's netlist in run B each fail
  (``make eco2-compare-fault``, ``make eco2-compare-netlist-fault``).
* The gate-level bench: sign-off's gatesim runs every bench run, ``trig_stop`` included, on both
  ECO netlists.
* Mutants and coverage of both ECO configurations pass their locked bars; the figures are in the
  release record.
* The scan flush of every chain of both ECO levels (``make eco2-site-scan-flush``,
  ``make eco2-top-scan-flush``).
* The density deck on both ECO GDS files (``make eco2-density``): no window marker, Activ 34.5241%
  and 34.1810% against floors of 34.52% and 34.18%, TopMetal2 0%.
* The sky130 reference of the patched RTL (``make eco2-reference``): 10.0 ns met by 0.09 ns at
  synthesis's layout estimate, wrapper map equal to ``doc/wrapper_map.csv``, all 12 runs of the
  patched bench pass on its netlist (``make eco2-reference-bench``). The hand-off of release 2.3
  carries the netlist.
* The kit's four extra decks on the ECO's GDS (``make eco2-extra-drc``): the extra rule set and both antenna decks find nothing, and the density deck only the whole-die rows within their bounds, in 167 minutes (``runs/extra_drc.rst``, section Release 2.3).

Not checked
-----------

* The other nets were free to move while the change routed; none did at either level.
* The new bit's two flops are on the free clock, since the spare flops hang on the ungated tree.
  The site's power on the workload, which leaves ``trig_stop`` at 0, went from 22.837 to
  22.839 mW.
* The prediction of the comparison's run B reads "playing" and "accepted" from the same signals
  that the patch uses, so a misreading of the specification shared by both would pass it; the
  testbench's ``trig_stop`` run, written from the specification, covers that.
* A stop one cycle late reaches the ports of a netlist only about 105 cycles after the state
  differs, since the stop empties the source pipeline; the RTL runs also compare the source
  control's state and catch it at once.
* That every site which plays ends in the same cycle needs the top, so the testbench's
  ``trig_stop`` run checks it, not the site comparison.
* ``trig_stop_taken_q`` without its reset survives as a mutant of the site's mutant check. Every
  play passes an accepted start that loads the copy before it is read. Release 2.3.1 proves it
  equal to the ECO's routed netlist from the specification's reset on, with the equivalence
  checker's reset mode (``runs/mutants.rst``, section ECO site mutant 92, proved).
