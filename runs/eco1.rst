ECO 1 on the released top
=========================

ECO 1 (release 1.2) adds ``trig_fall``, bit 1 of ``TOP_CTRL``, and makes ``TOP_ID`` read
0x0D55_0002. Its function, patches and bench are in ``runs/eco1_function.rst``. This record covers
the change on the routed database of release 1.1 (top-30), made in metal on the top's spare cells.
The sites are not touched.

The change in cells
-------------------

The patched RTL changes three places. On the netlist each became a few gates, found from the
registers around them and checked against the structure they expect (``eco/eco1/edits.tcl``):

* ``trig_fall_q``: a spare scan flop on ``clk_core`` with a MUX2 as its write select, which takes
  the same select net as ``trig_bcast_q``'s write and ``cmd_data_q[1]``. Its reset and scan enable
  come from copies of the reset and scan-enable trees with room for one load. It joins chain 16
  between ``u_seq_engine.table_rdata1_q[21]`` and ``u_rbf_resp.held_q[18]``.
* The trigger edge: each of ``trig_q`` and ``trig_last_q`` passes an XOR2 with ``trig_fall`` to the
  one edge gate; the raw ``trig_q`` still feeds ``trig_last_q`` and the scan chain.
* Bit 1 of the ``TOP_CTRL`` read: the TOP_CTRL decode that bit 0's read uses, AND2, NAND2 and OR2
  with ``trig_fall``, gated by the top-register read term with a NOR2 and joined to
  ``u_rbf_resp.held_q[1]``'s D by an OR2. A top-register read always loads that register, and
  bit 1 of ``TOP_CTRL`` read 0 before, so the OR is exact.
* ``TOP_ID``: index 0 is NOR2(``haddr[3]``, ``haddr[2]``). Bit 0's ``host_rdata`` input of its
  read gate is XORed with it; bit 1's D is XORed with host read, host register and index 0
  (two AND2). The host register net is told from ``host_rdata[0]`` by its cone, which reaches
  ``haddr[15]``.

Fourteen spares were used, each the nearest free one of its kind to the logic it serves:

===============================  ====================  ======================  =======================
Spare                            Kind                  Place (um)              Use
===============================  ====================  ======================  =======================
``spare_14_sdfrbpq_1_0``         scan flop             3227.04, 362.88         ``trig_fall_q``
``spare_1_mux2_1_2``             MUX2                  3153.12, 71.82          its write select
``spare_1_xor2_1_3``             XOR2                  3162.24, 71.82          ``trig_q`` polarity
``spare_0_xor2_1_4``             XOR2                  3007.68, 71.82          ``trig_last_q`` polarity
``spare_15_and2_1_2``            AND2                  3235.20, 521.64         TOP_CTRL read
``spare_15_nand2_1_0``           NAND2                 3240.00, 525.42         TOP_CTRL read
``spare_15_or2_1_3``             OR2                   3237.60, 521.64         TOP_CTRL read
``spare_15_nor2_1_1``            NOR2                  3241.92, 521.64         TOP_CTRL read
``spare_20_or2_1_3``             OR2                   3508.32, 521.64         ``held_q[1]`` D
``spare_4_nor2_1_1``             NOR2                  3019.20, 971.46         index 0
``spare_5_xor2_1_3``             XOR2                  3162.24, 975.24         ``TOP_ID`` bit 0
``spare_6_and2_1_2``             AND2                  3309.60, 971.46         ``TOP_ID`` bit 1
``spare_17_and2_1_2``            AND2                  3235.20, 835.38         ``TOP_ID`` bit 1
``spare_6_xor2_1_4``             XOR2                  3304.80, 975.24         ``TOP_ID`` bit 1
===============================  ====================  ======================  =======================

The nearest free ``clk_core`` spare flop stood 314 um from ``trig_bcast_q``: the top has ten spare
flops, one in every second group. The spares keep their instance names, since the frozen check
counts a renamed cell as one removed and one added.

Routing
-------

The script opens the global router for increments, makes the edits, removes the wires of every
net an edit touched and routes those nets again (``eco/route.tcl``). The 45 touched nets
include the tie nets that the used spares left. The detailed router
ended with 0 violations after four iterations, and ``check_antennas`` found no violation, so no
diode was needed and none was added.

The router moved 48 other nets to clear its violations (``eco/rerouted.py`` lists them in
``build/eco1/rerouted.txt``): 47 signal nets, among them the port net ``hrdata[28]``, and one
``hclk`` tree net, ``clknet_3_4__f_hclk``. No ``clk_core`` net and no supply net moved. The
trunk to the sites is unchanged, and so are the arrivals at the sites' clock pins
(``make eco1-arrivals``):

=====================  =============  =============  =============  =============
Clock pin              slow, 1.1      slow, 1.2      fast, 1.1      fast, 1.2
=====================  =============  =============  =============  =============
``u_site0/clk_core``   1.050 ns       1.050 ns       0.473 ns       0.473 ns
``u_site1/clk_core``   1.060 ns       1.060 ns       0.469 ns       0.469 ns
``u_site2/clk_core``   0.985 ns       0.985 ns       0.438 ns       0.438 ns
``u_site3/clk_core``   1.017 ns       1.017 ns       0.461 ns       0.461 ns
``hclk`` sinks         0.490-0.604    0.491-0.604    0.209-0.258    0.210-0.258
=====================  =============  =============  =============  =============

The moved ``hrdata[28]`` wire changes one figure of the top's LEF: that pin's
``ANTENNAPARTIALMETALAREA`` on TopMetal1 is 744.17 um2 against 745.22 um2 in release 1.1. The
pin shapes, their order and every other line of the LEF are equal, and so is the pin table.

Results
-------

``signoff run signoff/dss_top_eco1.toml`` on this layout gave SIGNOFF PASS with 31 checks. The
frozen check compares it with release 1.1's routed DEF:

::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=93

Slack at sign-off's extraction, release 1.1 against release 1.2:

=====================  ==================  ==================  ==================  ==================
Mode and corner        setup, 1.1 (ns)     setup, 1.2 (ns)     hold, 1.1 (ns)      hold, 1.2 (ns)
=====================  ==================  ==================  ==================  ==================
func, slow             +0.547              +0.547              +0.204              +0.186
func, typical          +1.560              +1.560              +0.102              +0.088
func, fast             +1.658              +1.658              +0.030              +0.029
shift, slow            +1.347              +1.347              +0.204              +0.186
shift, typical         +1.560              +1.560              +0.102              +0.088
shift, fast            +1.658              +1.658              +0.030              +0.029
=====================  ==================  ==================  ==================  ==================

* DRC and LVS clean, router violations 0, antenna check clean, IR drop 0.198% (limit 1%).
* Wire length 863,407 um against 855,029 um; 76,643 vias against 76,403.
* Equivalence: the routed netlist against the patched RTL, EQUIVALENT (``make
  eco1-equiv-layout``), and sign-off's equiv and rtl checks against the patched synthesis and RTL.
* Scan flush of every chain of the ECO's top: pass, chain 16 now 635 flops.
* Flat timing of the ECO's top with the sites, both modes at slow and fast: pass.
* The floorplan and spare check, unchanged, passes on the ECO's database: 170 free spares in 23
  groups, every logic cell within 87.6 um of one.
* The ECO stage stopped, as it must, on a start whose placement digest differed from the
  committed one by one moved cell.

Not checked
-----------

* The other nets were not held while the changed nets routed: 48 moved, listed, and judged by
  timing, the clock arrivals and the checks above rather than kept in place.
* Hold at the fast corner is +0.029 ns at the top; no hold fix was needed or made, so the spare
  delay cells are unused.
* The kit's extra DRC rules are left out, as at release 1.1.
