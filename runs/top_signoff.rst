dss_top: the first whole sign-off runs
======================================

Runs top-09 to top-12 answer what the top's first two whole sign-off runs found. Each run is
``signoff run signoff/dss_top.toml`` on the routed top with the site's views of site-24.

First run (top-08, stopped)
---------------------------

The run was stopped after the timing checks, since the flow was rebuilt under it. It had found:

* electrical and clocks: the step tables' read registers, clocked through the new clock gates,
  hung straight on the gates, 64 to a gate: fanout 64 (limit 8), 310.8 fF (limit 300) and a clock
  slew of 1,249.9 ps at typical (limit 150). The top's tree builder works only on the nets it is
  given, and the gated nets were not among them.
* constrained: 16 endpoints unconstrained, ``scan_out[0]`` to ``scan_out[15]``. The site's views
  were written with ``scan_en`` held at 0, so they had no arc to the site's scan outputs.
* gatesim: ``test=seq`` hit the 1 ms watchdog on the netlist, with the bench's long-WAIT case
  then being written.

top-09 gave the gated nets to the tree builder; the site's views were written with ``scan_en``
free; top-10 added port buffers to the top's own chain ends, which the electrical check found
missing (``scan_in[16]`` to ``scan_in[19]``, ``scan_out[16]`` to ``scan_out[19]``).

Second run (top-10)
-------------------

Passed: lock, size, design, structure, placement, grid, slack, electrical, bench, corners,
macros, clocks, exceptions, constrained, coverage, gatesim, sdc, routing, mutants, lvs. Failed:

* antenna: two nets over the kit's ratio, ``test_mode`` on Metal3 into ``u_site0`` (493.9 against
  200) and ``upx_valid`` on Metal4 into ``u_site3`` (223.3).
* parasitics, power, ir: 70 nets had no or partial parasitics, and power could not read them.
  Their pins belonged to the scan gates that the flow had put on the sites' chain ends, named
  ``u_site0_scan_out[2]_gate``: the brackets in an instance name are spelled apart by extraction
  and timing.
* equiv and rtl: 16 site ``scan_in`` pins differed from the synthesized netlist and the RTL, which
  lacked those gates.
* crossings: the entry for the sites' scan outputs matched nothing once the views had scan arcs.

top-11 moved the gates on the sites' chain ends into the RTL of ``dss_top`` (so names, netlist
and RTL agree), gave the top the site's second antenna pass (30% under the kit's ratios), and
dropped the crossing entry. Flat timing of top-11 then failed twice: the core clock spread over
all four sites was 0.763 ns (limit 0.7), the gated read registers arriving 0.4 to 0.6 ns after
the rest, and shift setup was -0.041 ns on ``rst_n`` into ``u_site0``'s registers (2.1 ns in the
top, 5.6 ns in the site). top-12 feeds the clock gates from the top branch's root and bounds the
top's part of the reset to the sites at 1.8 ns:

==========================================  ==========  ==========
Flat figure, slow corner                    top-11      top-12
==========================================  ==========  ==========
core clock spread, all four sites (ns)      0.763       0.290
core clock insertion (ns)                   3.143       2.657
func setup (ns)                             +0.447      +0.440
shift setup (ns)                            -0.041      +1.221
==========================================  ==========  ==========

Later runs (top-13, top-14)
---------------------------

A stale synthesis database lay under the layouts from top-10 on: the top's synthesis stage asked
the flow for its first database by date, with the new netlist marked old, so the RTL's gates on
the sites' chain ends never reached the floorplan (timing the top against the site views then
read -4.125 ns on ``scan_out``). The stage now rebuilds it. top-13 is the first layout from the
frozen RTL; it also drops the row pieces within a row height of the step tables (two NW.b1
faults in the second run) and draws the top's own straps over the sites' TopMetal1 straps.

Its whole sign-off (``--record``) passed 29 checks, DRC, LVS and levels among them, and failed
ir. The first IR result, with feed points on the top's few straps alone, had been VDD 43% and VSS
271%: the sites drew their current through the Metal5 of the edge rows. With the straps over
the sites, VDD met its 1% and VSS read 1.14% (13.7 mV) at the last clock trunk buffer below
``u_site0``. The voltage along the south edge row rises from 3.6 mV at the centre to 13.7 mV at
the west end: that row's VSS reaches the grid only at the centre's straps. top-14 carried the
straps over the sites on through both edge rows to the die's edges; the drop did not move, so the
straps do not reach that row's Metal5 there either. The current file of the IR check showed why:
the joins of the site straps land on a Metal5 pair of the band that runs only in the centre, not
on the edge row's own straps. top-15 gives each strap drawn over a site a grid via onto every
Metal5 strap of its net that it crosses in the edge rows (48 vias); a trial IR run read 0.26%
(3.1 mV).

top-15's whole sign-off then found two antenna faults: ``scan_in[2]`` of ``u_site0`` and
``u_site3`` at ratios of 575 and 621 on Metal3, nets that run up to 2.6 mm from the centre into
pins whose abstract carries the site's own wiring. top-16 puts a diode in the edge row below each
of the sites' south inputs (40); the antenna check then passed. Its whole sign-off (``--record``)
passed every check that applies::

    SIGNOFF PASS dss_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.409 ns (func, slow), +0.928 ns (shift, slow); hold +0.006 ns (fast); IR 0.24%
(2.9 mV); 10,035 placed cells; power 151.4 mW with its four sites; coverage 99.7% of lines and
98.4% of branches; 93.3% of mutants caught. The console report is
``runs/reports/dss_top_signoff.txt``.

===================================  =============  ===========
Figure (top sign-off)                top-13         limit
===================================  =============  ===========
setup, func, slow (ns)               +0.415         0
setup, shift, slow (ns)              +1.323         0
hold, fast (ns)                      +0.037         0
placed cells                         9,982          --
power with the four sites (mW)       151.4          --
IR drop, VDD / VSS                   met / 1.14%    1%
coverage, lines / branches           99.7 / 98.4    90 / 90
===================================  =============  ===========

The re-floorplanned top (top-23)
--------------------------------

top-23 is the top of ``runs/top_floorplan.rst``, built on site-25 and on the sequencer of commit
dba2cff. Its first whole sign-off passed every check but ``record``, whose figures had moved with
the floorplan (die 6.78 against 7.00 mm2, setup +0.244 against +0.409 ns, 833,474 against
786,087 um of wire). The second run, with ``--record``, passed:

::

    SIGNOFF PASS dss_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst setup path is still a step table's read, now table 0's ``A_DOUT[25]`` into
``u_seq_engine.table_rdata0_q[25]`` (clock to DOUT 6.77 ns with derate), +0.244 ns at the slow
corner. The read register stands in the band beside its pin.

Hold at the fast corner was +0.006 ns at top-16, on ``u_seq_engine.table_wdata_q[0]`` into step
table 1's ``A_DIN[0]``: a path inside the top, crossing no site's boundary, that the flow had
repaired to its 0.1 ns margin on its own estimate. In top-23 the write-data registers stand in
the band between both tables' pins and the worst hold path is of the same kind,
``table_wdata_q[11]`` into ``A_DIN[11]`` of table 1, at +0.039 ns. A flow margin of 0.15 ns,
tried up to global route, inserted 662 hold buffers against 465 at 0.1 ns, most at the tables'
pins in the band, and left one gcell edge over; 0.12 ns inserted 472 and left two. We kept
0.1 ns, so the 0.05 ns asked for is not reached.

==============================  ===========  ===========  ===========
Figure (top sign-off)           top-16       top-23       limit
==============================  ===========  ===========  ===========
die (mm2)                       6.9996       6.7799       6.80 (goal)
setup, func, slow (ns)          +0.409       +0.244       0
setup, shift, slow (ns)         +0.928       +1.556       0
hold, fast (ns)                 +0.006       +0.039       0
IR drop                         0.24%        0.20%        1%
placed cells                    10,035       10,308       --
wire length (um)                786,087      833,474      --
power with the four sites (mW)  151.4        151.6        --
==============================  ===========  ===========  ===========