Metal ECO on a filled top
=========================

From release 2.2 on, both levels carry metal fill on Metal1 to TopMetal1, drawn by the finish
stage (see "Release 2.2 fill" in the record of the kit's extra DRC rules). The next change in metal
on the released top has to take that fill off, route the change and draw the fill again. ECO 1
(release 1.2) was made on a top without fill, and its routing procedures stay as they were. We
wrote the new procedure as a stage of its own, ``make eco-refill``, and ran it on a copy of the
filled top of this branch's flow.

The stage
---------

``make eco-refill`` works on the routed and filled database of the top, named by
``REFILL_SOURCE`` (default the top's ``base`` results), in the flow variant ``refill`` under
``build/eco_refill``, so nothing of the source build is written. Its steps:

* The source DEF is held to the placement digest ``REFILL_DIGEST`` (default
  ``runs/dss_top_placement.digest``), and the stage stops on any difference before it writes.
* ``6_final.odb`` and its SDC are copied in as the start, and the finish stage's fill rules are
  written again by ``scripts/fill_rules.py`` with the same arguments.
* ``eco/refill.tcl`` removes every fill shape on a routing layer. Fill on other layers would stay,
  though the flow draws none. The router is opened for increments, the edits in ``ECO_EDITS`` are
  sourced, the wires of every touched net are removed and those nets are routed again
  (``eco/route.tcl``, as for ECO 1). The stage stops if a net is left unrouted.
* The fill is drawn again with the finish stage's own hooks: the whole die first, then the flow's
  pass over the core, then the top's check that no fill lies over a site.
* The flow's ``do-6_report`` writes ``6_final.odb``, the DEF, the netlist and the parasitics, and
  the GDS is streamed with the project's merge as in the finish stage. ``scripts/gds_cells.py``
  checks its cells, and the digest is held once more on the result.

``eco/reroute_nets.tcl`` is an edit that changes no connection: it marks the nets named in
``ECO_NETS`` as touched, so that their wires are removed and routed again.

Runs
----

Both runs started from a copy of the filled top of commit 4fa4046's flow in
``build/fill_trials/top_filled``. That top does not match the committed digest, which is
release 2.1's top. The filled site's Liberty views differ from release 2.1's (the final
extraction sees the fill), and the top's synthesis reads them, so the flow synthesizes and
places the top again. With the committed digest the stage stopped at its first step, as it must:

::

    placement_digest: FAIL: 10386 cells against 10355; 926 removed, 957 added, 8990 moved or changed
    make: *** [eco/refill.mk:18: eco-refill] Error 1

The two runs below were therefore held to a digest of that copy written into the build folder
(``REFILL_DIGEST=build/fill_trials/top_filled.digest``). At release 2.2, ``make top-digest``
writes the committed digest from the released top.

================================  =====================  ==============================
Figure                            No edit                14 nets routed again
================================  =====================  ==============================
wall time of the whole stage      27 s                   30 s
metal fill removed                152,361                152,361
nets routed again                 0                      14
other nets the router moved       0                      0
router violations                 0                      0
antenna violations                0                      0
fill drawn again                  152,361                152,356
wire length                       898,285 um             898,292 um
vias                              79,354                 79,344
digest before and after           pass, 10,386 cells     pass, 10,386 cells
================================  =====================  ==============================

With no edit, the DEF's nets and its FILLS section are the same as the source's, line for line
once sorted. With 14 nets routed again, ``eco/rerouted.py`` finds those 14 and no other net moved.
Of the source's fill, 386 shapes are gone and 381 new
ones are drawn (11 fewer on Metal3, 3 more on Metal4 and 3 more on Metal5), the rest are in place. The nets were picked from the top's own signal nets with three pins or
more, every 180th by name, leaving out names with brackets:
``_00098_ _01021_ _01893_ _03262_ _04210_ _05501_ net1587 net1838 net2035 net2396 net2588 net2872
net3056 net3387``.

::

    make eco-refill REFILL_SOURCE=$PWD/build/fill_trials/top_filled \
      REFILL_DIGEST=$PWD/build/fill_trials/top_filled.digest NUM_CORES=2 \
      ECO_EDITS=$PWD/eco/reroute_nets.tcl ECO_NETS="_00098_ _01021_ ..."

DRC of the result
-----------------

We ran sign-off's drc and routing checks on the result of the second run, through a copy of
``signoff/dss_top.toml`` in the build folder whose ``files`` entries name the ECO's netlist, DEF
and GDS (``build/fill_trials/dss_top_eco.toml``). The site's GDS is the filled site's, whose own
drc and lvs had passed.

::

    signoff run build/fill_trials/dss_top_eco.toml --only drc,routing --out build/so_top_eco

    PASS  routing      6 of 6 items passed, 493 s
    PASS  drc          3 of 3 items passed, 694 s
    SIGNOFF PARTIAL dss_top (not signed off): 2 passed; ...

The run took 11 minutes 36 seconds. As on the flow's filled top, sign-off's drc leaves out the
extra rules and density, and takes the sites and the step tables as black boxes.

On release 2.2
--------------

We ran the stage once more on a copy of release 2.2's top (top-83, from a build of commit 425be3c
whose top DEF equals the release build's byte for byte), against the committed digest, with the
same 14 nets routed again and no netlist change:

::

    make eco-refill NUM_CORES=2 ECO_EDITS=$PWD/eco/reroute_nets.tcl ECO_NETS="_00098_ _01021_ ..."

    placement_digest: pass: 10625 cells against 10625; 0 removed, 0 added, 0 moved or changed
    eco refill: 151977 metal fill shapes removed, 0 other fill shapes kept
    eco refill: 151944 fill shapes drawn again (Metal1 16131 Metal2 40791 Metal3 24647 Metal4 22538 Metal5 46596 TopMetal1 1241)
    eco refill: 0 spares used, 14 nets rerouted

The stage took 30 s, and the router left no violation. Sign-off's drc and routing checks on its
GDS, through a copy of ``signoff/dss_top.toml`` whose ``files`` name the ECO's results, passed:

::

    PASS  routing      6 of 6 items passed, 554 s
    PASS  drc          3 of 3 items passed, 800 s

Not run
-------

* No change of function was made. The stage was run with no edit and with nets routed again, not
  with spare cells rewired, so ``eco/spares.tcl`` was only loaded.
* Timing, LVS, equivalence and the density deck were not run on the ECO's result. The no-edit run
  gave back the source's fill exactly, and the other run redrew 381 of 152,356 fill shapes.
* The first two runs started from a filled top that was not released; the run on release 2.2's
  top above is the one that counts.
