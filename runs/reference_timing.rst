sky130 reference: the core clock at 10.0 ns
===========================================

The sky130 reference port is ``dss_top`` with the wrappers of ``rtl/sky130``, synthesized on
sky130hd at the cells' slow corner (ss_100C_1v60) with ``sdc/reference_sky130.sdc``: core clock
10.0 ns, setup uncertainty 3% of each period, and the IHP top's port budgets. The sites and the
three wrappers stay modules, and each site is built once for its four places. The figures below
are the synthesis estimate of the layout, timed over the whole design. No layout of the sky130
netlist is made, and the SRAM macros have a typical view only, so every figure here is an
estimate.

Worst paths at the frozen RTL
-----------------------------

The 0.24 ns miss that the README quotes came from a build before the RTL freeze (commit 9482665),
when the whole design's worst path was the sequencer's. At the frozen RTL we read three things:

* The whole design missed 10.0 ns by 0.22 ns. Its worst path ran inside ``u_site1``, from
  ``u_reo_lanes.wrap_q[1]`` to ``u_reo_lanes.address_q[2][9]``. The site's own estimate gave that
  path +0.20 ns. Timed as part of the whole, with the four sites' cells in one rough placement,
  the site's paths lose 0.3 to 0.4 ns, and builds that differed only in the top moved the figure
  between -0.13 and -0.22 ns.
* The top's own estimate missed by 0.137 ns, from ``u_seq_engine.active_q`` to
  ``u_seq_engine.table_addr_q[0][7]``. Synthesized with the sites as black boxes, the top alone
  missed by 0.42 ns, from ``loop_left_q[0]`` to ``table_addr_q[0][0]``.
* ``rec_done[0..3]`` showed -0.24 ns in the top's estimate.

The sequencer path, arrival in ns::

    1.122   8 loads  dfrtp_1   u_seq_engine.active_q
    1.829  45 loads  inv_6     select of the active table's step word
    2.501            a22o_1    argument bit
    2.739 .. 6.427   14 gates  nor2, nand2, nor3 and inv in a ripple chain
    6.976 .. 7.975             o21ai_1, or2_2 (9 loads), inv_2 (10 loads): loop_jump, fetch
    8.464 .. 8.945             a32o_1, a22o_1: next_pc, then the table's address select
    9.525            a221o_1   table_addr_q[0][7]/D, needed at 9.388, slack -0.137

The ripple chain is the test ``argument[31:16] != 0`` of a LOOP step. Synthesis shared it with
the decrement ``argument[31:16] - 1`` that loads the loop counter, since the borrow out of the
decrement is the same zero test; the armed test ``loop_left_q != 0`` was shared with
``loop_left_q - 1`` in the same way. With that removed, the next path was the WAIT compare of the
32-bit count with the argument, behind the select by ``active_q`` (44 loads), at -0.060 ns.

``rec_done`` is registered at the site's pin (``u_bnk_record.rec_done_q``) and goes straight to
the top's port. The estimate splits a path that crosses a site's border: it takes the site's pin
to be valid at 4.225 ns, the time it gave the site, while the port needs the bit at 4.411 ns, so
the output buffer at the port had 0.19 ns for its 0.43 ns. Timed whole with ideal clocks, the
path arrives at 0.918 ns against 5.700 ns required (+4.78 ns), so neither the port budget nor the
wrappers are the cause. The same split shows on the IHP reference netlist. The site's ``dn_*``
inputs (-0.05 ns) and the up bus between neighbouring sites (-0.006 ns) are split in the same way.
The whole design's figure times these paths in full, and we left them as they are.

Fix
---

In ``rtl/top/seq_engine.v``:

* The armed LOOP test is made a cycle ahead. ``loop_more_q`` holds whether the next pass through
  the loop jumps, and is loaded with the count on the same pass. ``loop_left_q`` now holds the
  passes left (the count itself on the first pass, not the count less one), so no decrement of
  the argument stands beside its zero test. The jump on the first pass still tests
  ``argument[31:16] != 0``, now a plain OR tree.
* The WAIT count is compared with each table's read register, and the result is chosen by
  ``active_q`` after the compare.

Function, register map and every latency stay as they were: a step takes 3 cycles, a WAIT step
3 + argument cycles, and a LOOP step jumps exactly as before, also where two LOOP steps share the
counter. The top gains one register (``loop_more_q``).

In ``tools/synth_reference.tcl`` the register-to-register paths are built as if 3% longer. The
sites are built once against their own estimate, which the whole design's timing undercuts by up
to 0.4 ns. The constraints, the corner and the uncertainty are unchanged.

Attempts
--------

Whole design at 10.0 ns, one synthesis each:

==============================================  ========  ==========================================
Build                                           Slack     Worst path of the whole
==============================================  ========  ==========================================
frozen RTL                                      -0.22 ns  ``u_site1`` reorder address
LOOP test a cycle ahead                         -0.18 ns  ``u_site1`` reorder address
and the WAIT compare per table                  -0.17 ns  ``u_site1`` reorder address
both, highest synthesis effort                  -0.17 ns  ``u_site1`` reorder address
both, best of 4 and of 8 seeds                  -0.07 ns  ``u_site1`` serializer end bit
both, sites built in place                      -0.47 ns  ``u_site1`` record counter
both, sites flattened                           -1.08 ns  ``u_site2`` serializer packer
frozen RTL, 3% build margin                     -0.11 ns  sequencer, LOOP count test
both, 3% build margin                           +0.18 ns  ``u_site1`` reorder setup
==============================================  ========  ==========================================

A late timing derate of 3%, which the check counts too, gave -0.38 ns and was dropped. A build
margin of 5% gave +0.18 ns as well, for 0.03% more area than 3%. Flattened sites are timed by a
rougher rule than kept ones, so that row compares less well with the others.

Before and after
----------------

===================================================  ==============  ==============
Figure, slow corner                                   Frozen RTL      This change
===================================================  ==============  ==============
whole design, setup slack at 10.0 ns                  -0.22 ns        +0.18 ns
top alone (sites as black boxes), no build margin     -0.42 ns        +0.58 ns
top alone, 3% build margin                            --              +0.54 ns
``rec_done`` at the site border, top's estimate       -0.24 ns        -0.24 ns
``rec_done``, timed whole                             +4.78 ns        +4.78 ns
cells                                                 64,948          65,360
registers                                             11,728          11,729
area (um2, SRAMs 7,967,077 of it)                     8,608,123       8,609,387
===================================================  ==============  ==============

With the top alone, the worst path after the change runs from the bus master's command address
into ``table_addr_q`` (host access to the shadow table); with the margin it is again
``active_q`` to ``table_addr_q``, at +0.54 ns.

On the IHP libraries at 8.0 ns, without the margin, the top alone (sites as black boxes) went from
+0.41 ns, with the sequencer path worst, to +0.80 ns, with the step table's read data into its
register worst. Its 1,716 registers became 1,717 and the cell count stayed within two cells.

Bench
-----

``make reference-bench`` runs every run of the design's testbench (regs, source, capture, lock,
refuse, readout, seq, reset, workload) on the sky130 netlist at ``+period_ns=10``: all nine passed.
On a scratch copy of the netlist in which ``rdata[0]`` of ``mem_1p_512x64`` was tied low, the
script failed (BENCH FAIL): the seq and source runs stopped on a source word one bit off.

The changed RTL passed the sign-off command's lock, design and bench checks (nine runs), its
coverage check and its mutants check (28 of 30 caught over all modules, 20 of 20 in control). The
two survivors, a clock gate's inverted clock in ``rtl/ihp/dss_cg.v`` and the reset of
``write_q`` in ``rtl/site/bnk_banks.v``, are those of the last whole sign-off of the top.

Not run
-------

* The IHP top was not rebuilt from the changed RTL: its layout (top-16), sign-off and equivalence
  still stand on the frozen RTL.
* No proof of equivalence between the old and the new sequencer was run; the bench and the
  mutants are the only check of the change.
* The sky130 netlist is not laid out, and hold is not checked on it.

Release 2.5
-----------

Release 2.4's repair of the reorder set-up lengthened its modular sum: the sum of the last lane
and M, compared with the set-up's copy of N, then less N. ``make -f flow/reference/reference.mk
reference-sky130`` on commit 2c2201d reported the clock of 10.00 ns missed by 0.04 ns at the
estimate, from ``u_reo_setup.sum_q[0]`` to ``sum_q[1]`` inside a site; release 2.3's RTL met it with
0.09 ns to spare. The method, the margins and the constraints are those above. Each row is one
synthesis of the whole design with the strobe unit's repair in place:

=====================================================  =========  ===============================================
Build                                                  Slack      Worst path of the whole
=====================================================  =========  ===============================================
release 2.4 (commit 2c2201d)                           -0.04 ns   ``u_reo_setup.sum_q[0]`` to ``sum_q[1]``
the sum and the sum less N side by side, copies in     -0.05 ns   ``u_reo_setup.gcd_high_q[0]`` to
the first lane                                                    ``gcd_high_q[5]`` (binary GCD step)
and both GCD differences side by side, both set-ups'   -0.07 ns   ``u_ctl_regs.period_q[4]`` to
clock gates opened by any write                                   ``u_aln_select.aligned_q[21]``; the serializer's
                                                                  ``end_bit_q`` at -0.066 ns
as the last, the serializer's gate as in release 2.4   -0.009 ns  ``u_seq_engine.active_q`` to
                                                                  ``u_stb_bcast.east_stb_q[1]``, timed whole
the sum side by side, both gates opened by any         +0.19 ns   ``u_ser_setup.start_bit_q[0]`` to
write, the GCD step as before                                     ``start_bit_q[14]``
as the last, with ``TOP_ID`` 0x0D55_0005 (commit       -0.16 ns   ``u_seq_engine.active_q`` to
5763064)                                                          ``u_stb_bcast.east_stb_q[2]``, timed whole
and the write's sharing judged with and without the    +0.09 ns   ``u_site1/u_reo_lanes.wrap_q[2]`` to
step side by side (release 2.5, commit 1970045)                   ``address_q[3][9]``, timed whole
=====================================================  =========  ===============================================

Release 2.5 keeps the last row. The first four rows were built before ``TOP_ID`` took its new
value, and the +0.19 ns row was the one that release 2.5's records first quoted. Its release run
(commit 5763064) built the reference with ``TOP_ID`` 0x0D55_0005, and that build missed by
0.16 ns on the strobe unit, timed whole: the sequencer's active-table select feeds the step's
kinds, and the repaired write decision compared the write with the first strobe only once the
step's own decision had chosen that strobe. The write's sharing is now judged against the first
strobe with and without the step, side by side, and the step chooses; the function is the same.
In the kept build each site, on its own estimate, has no register-to-register path under
+0.19 ns (the reorder set-up's sum at +0.205 ns), and the whole design's worst path is a site's
reorder address, timed whole with the four sites' cells in one rough placement, as at the frozen
RTL. The paths that cross a site's border are split by the estimate as section Worst paths at the
frozen RTL gives.

The rows show how far the whole moves with a change in one unit: paths of units that no build
touched (the aligner's select, the serializer's shift-and-add) came within 0.07 ns of the clock,
the GCD step, which no release since 2.3 changed, missed once, and a constant in the AHB slave
moved the strobe unit's path from over +0.19 ns to -0.16 ns. The GCD's two differences side by side did not help and
were not kept.

``make reference-bench`` runs every run of the testbench on release 2.5's sky130 netlist, the new
cases of the ``trig_edges`` run among them.
