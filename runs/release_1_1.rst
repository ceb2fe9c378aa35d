Release 1.1
===========

Release 1.1 answers the review of release 1.0 (review table R4 in the design review) and adds the
spare cells that the first ECO is made on. Its layouts are site-27 and top-30. This record covers
the rebuild checks that decided the release, the top's band at global route, and the release run.

Rebuild with the RTL header change alone
----------------------------------------

Every RTL file lost its second line (clock, latency and a document pointer), and the comments of
the flow scripts, constraints, benches and equivalence jobs lost their pointers to document
sections. The facts that those lines held and the documents did not are now in the
specification, section Unit latencies. No other file changed.

We rebuilt both levels from a clean build folder with that change alone (commit cd72d84) and
compared the results with a build of release 1.0 (commit aa37ac9) made on the same machine the
same day, at the same thread counts.

=======================  ===========  ===========
File                     dss_site     dss_top
=======================  ===========  ===========
synthesized netlist      identical    identical
final DEF                identical    identical
final netlist            identical    identical
final SPEF               identical    identical
=======================  ===========  ===========

The files are identical byte for byte, so the netlists are equivalent without a proof and nothing
moved. The flow is deterministic at a fixed thread count, which this also shows.

GDS merge
---------

The flow's merge reads the DEF and then every GDS file into one layout, and adds a cell's
shapes again for each file that defines it. At the site the two SRAM files share 36 cells (vias,
resistor markers, bit-cell parts); at the top the site's GDS carries the standard cells and the
single-port SRAM that the kit's files define again. The release 1.0 layouts held those shapes
twice, identical in place, so DRC and LVS passed.

* ``scripts/gds_merge.py`` now streams both levels. It reads the DEF, marks every master as a
  placeholder, and reads the GDS files so that the first file that defines a cell gives its
  geometry and later definitions are skipped. It then keeps the top cell's tree alone and stops
  on a cell with no GDS (bar the platform's list of empty SRAM cells) or an orphan.
* The step tables now take their views from the kit's SRAM folder, as the site's SRAMs do. The
  flow platform's copy of the single-port GDS differs from the kit's in its boundary marker
  (layer 189/4), and its slow Liberty gives ``A_DOUT`` a maximum capacitance of "6.4e-14" where
  the kit's gives 0.064 pF. The top's repair therefore changed: the rebuilt top has 458 more
  instances and final setup +0.413 ns, hold +0.083 ns (flow figures).
* ``make gds-check`` runs ``scripts/gds_cells.py`` on both levels, which compares each cell's
  shapes, layer by layer, with its definition in every source GDS, and ``scripts/gds_sites.py``,
  which now fails where a site cell holds repeated shapes. Both run in CI and in ``make signoff``.

==========================  ===========================================  =========
GDS                         gds_cells.py                                 gds_sites
==========================  ===========================================  =========
release 1.0, dss_site       FAIL: 72 definitions differ                  --
release 1.0, dss_top        FAIL: 384 definitions differ                 FAIL: 196 site cells repeat shapes
rebuilt, dss_site           PASS: 354 cells, 356 definitions compared    --
rebuilt, dss_top            PASS: 368 cells, 531 definitions compared    PASS
==========================  ===========================================  =========

The rebuilt top cell's own shapes are identical to release 1.0's on every layer: only the
repeats went.

Spare cells
-----------

Both levels now carry spare groups, placed after the scan chains and before the clock tree. The
groups, their pitch and the runs that closed the levels with them are in ``runs/spares.rst``. The
release carries 336 spares in 42 groups in each site and 184 in 23 groups in the top's centre,
1.3% and 1.8% of the function's cells.

The top's band at global route
------------------------------

With the spares, the site's new timing view and the step tables' views from the kit, the top's
global route ended over the adjusted capacity again, in the south half of the band between the
step tables:

* top-28 (band filled to 40% at global placement, as in release 1.0): 3 tracks over on 3 gcell
  edges (Metal2 and Metal4, vertical), at x 3247 to 3283 um, y 388 to 504 um. The nets there are
  the tables' read registers, ``hrdata``, ``events_q`` and two clock nets; the congestion map
  shows the band's south half dark and its north half at about 60%.
* The band's cells by 100 um of height showed 300 to 330 cells a bin in the south half, against
  about 200 in the north, with the spare groups (10 cells each) and more hold buffers on the
  tables' inputs than in release 1.0.
* top-29 filled the band to 35%: 5 tracks over. top-30 filled it to 30%: no overflow, router
  violations 0, setup +0.567 ns and hold +0.037 ns at the flow's final report, centre
  utilization 58.1% at placement.

The global route does not fall monotonically with the band's fill (top-29 is worse than top-28),
so the margin at 30% is not known; we kept top-30 because it routes with no overflow and its
timing and checks pass, and the record of the three runs is in ``runs/runs.csv``.

=================================  =========  =========  =========
Figure (flow)                      top-28     top-29     top-30
=================================  =========  =========  =========
band fill at global placement      40%        35%        30%
global route, tracks over          3          5          0
router violations                  0          0          0
setup, func, slow (ns)             +0.529     +0.439     +0.567
hold, fast (ns)                    +0.012     +0.048     +0.037
=================================  =========  =========  =========

Mutant survivors
----------------

The four survivors of release 1.0 each got a test, recorded in ``runs/mutants.rst``: the top now
catches 29 of 30 and the site 30 of 30. Survivor 18 of the top, an inverted clock on one bank
read-data clock gate, shows only when one bank is read in two consecutive cycles, which the top
never issues; the site's own bench reads that way and catches it at the site level.

Release run
-----------

We cloned commit 14f9a55 into a new folder with an empty build folder and ran ``make signoff``
once. It rebuilt both levels from RTL, ECO 1 on the rebuilt top, and the sky130 reference of the
released and of the patched RTL, and took 62 minutes (3,701 s, 8 threads in detailed routing, 4
elsewhere). The layouts came out identical to the ones the figures in ``runs/signoff.csv`` were
recorded on, so the record check compared and passed at every level.

=====================  ==============  ==============  ==============
Check                  dss_site        dss_top         dss_top_eco1
=====================  ==============  ==============  ==============
verdict                SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed          30              31              32
not applicable         4               3               2
setup, slow (ns)       +0.425          +0.547          +0.546
hold, fast (ns)        +0.066          +0.030          +0.029
IR drop                1.19%           0.20%           0.20%
power (mW)             35.14           152.12          152.12
=====================  ==============  ==============  ==============

The project's own checks in the same run:

* site bench at P = 16: BENCH PASS; four-state reset check: BENCH PASS;
* ``make gds-check``: both levels' cells match their definitions, the top places the site four
  times with its geometry; the ECO's GDS passes the same cell check;
* equivalence: the site (function and controls), the top, and the ECO's routed top against the
  patched RTL, all EQUIVALENT;
* scan flush: every chain of both levels and of the ECO's top;
* flat timing: both modes at slow and fast, for release 1.1 and for the ECO's top;
* sky130 reference: +0.18 ns at 10.0 ns (synthesis's estimate), nine bench runs pass on its
  netlist; with the patch +0.23 ns and eleven runs pass; the wrapper map is unchanged.

``signoff run --release`` then gave SIGNOFF PASS for all three configurations, on the same
layouts: 30, 31 and 32 checks, nothing open. At a release the site's extra bench does not count,
so its mutant bar rests on the top's bench alone, which catches 96.7% of 30 (29) and all 20 in
control logic. ``make handoff`` built the views of both levels and ECO 1's top in 2 minutes; the
ECO's pin table and LEF geometry equal release 1.1's, and one LEF antenna area differs
(``runs/eco1.rst``).

Flat timing of release 1.1 (``runs/reports/flat_timing.txt``): setup +0.455 ns in the functional
mode at the slow corner, hold +0.167 ns slow and +0.037 ns fast, shift setup +1.491 ns. The core
clock spreads 0.275 ns over all 11,593 sinks of both levels at slow (limit 0.7 ns), with insertion
up to 2.472 ns (limit 5.1 ns).

Not checked
-----------

* The kit's extra DRC rules are left out at both levels, as a release of over 10,000 cells
  leaves them out.
* The typical corner is judged by sign-off alone; flat timing runs at slow and fast.
* The sky130 reference was synthesised, not placed.
