Release 2.3.1
=============

Release 2.3.1 is commit 41cebe1. Its layouts are release 2.3's, site-49 and top-86, and release
2.2's, site-48 and top-83, rebuilt unchanged. No RTL, constraint, floorplan, netlist, DEF or GDS
changes; the release fixes the flow and the records where release 2.3's record listed weaknesses:

* A dry run changes nothing. Make runs a recipe line that names ``$(MAKE)`` even under ``make -n``,
  so a dry run of the flow called ``scripts/stage.sh``, whose inner make only printed, and the
  stage's stamp was then written as if the stage had run. The stage script now reads the dry-run,
  touch and question modes from ``MAKEFLAGS``, says which stages would run and writes nothing; a
  stamp is written only after its command ran and succeeded. One recipe that did more than call
  make on a ``$(MAKE)`` line (the grounded-fill bound's flat timing, which copied files and wrote a
  log under ``-n``) now calls make through ``SUBMAKE``. ``make dry-run-check`` hashes every file
  of ``build/`` and of the checkout, runs ``make -n signoff``, ``make -n handoff`` and
  ``make -n eco2-site``, hashes again and fails on any difference.
* One cell count. The top's floorplan check counted the site from its final DEF without any cell
  named ``spare_*`` and printed 118,823 for release 2.3. It now counts a spare that drives a net
  with a load as a function cell (``scripts/spares.py``), as each level's own check already did
  from the state of its database, and prints the spares in use, the free spares and their ties
  apart. The site's final netlist must give every spare the same state as the DEF. The cell and
  power tables of the records (``scripts/cell_table.py``, ``scripts/power_breakdown.py``) follow
  the same rule.
* The ECO site's surviving mutant 92 (``trig_stop_taken_q`` never reset) is proved equal from
  reset (``runs/mutants.rst``, section ECO site mutant 92, proved).
* The rerouted nets are named: the one net that sign-off counts beyond the change's nets at each
  level is the metal fill, drawn again (``runs/eco2.rst``, section Results).

Results
-------

We cloned commit 41cebe1 into an empty folder, linked ``build/`` to an empty folder outside it
and ran ``make signoff``. It took 133 minutes (7,995 s) and passed, with a CI run of the same commit
on the same machine for the first 24 minutes of it. The verdicts and the project's own checks, in
the order the make ran them, are in ``runs/reports/release_2_3_1/own_checks.txt``; the lines
that are new or changed at this release:

::

    SIGNOFF PASS dss_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dss_top: 31 passed; not applicable: frozen, rebuilt, faults
    rerouted: 28 nets touched by the change; 0 other nets moved (0 clock, 0 supply); fill redrawn
    SIGNOFF PASS dss_site_eco2: 31 passed; not applicable: rebuilt, levels, faults
    rerouted: 7 nets touched by the change; 0 other nets moved (0 clock, 0 supply); fill redrawn
    SIGNOFF PASS dss_top_eco2: 32 passed; not applicable: rebuilt, faults
    floorplan_check: cells: 27117 of the function (9 of them spares in use), 327 free spares, 84 ties of spares
    floorplan_check_top: cells: 10391 of the function (2 of them spares in use), 182 free spares, 46 ties of spares
    floorplan_check_top: site spares: dss_site DEF: 27117 function cells (9 of them spares in use), 327 free spares, 84 ties of spares
    floorplan_check_top: site spares: dss_site netlist: the same state for every spare
    floorplan_check_top: cells over all levels: 118859 (10391 of the top, 4 x 27117 of the site, spares in use counted)
    eco2-mutant-proof: mutant 92 proved equal from reset
    eco2-mutant-check: the committed certificate of mutant 92 passes
    eco2-mutant-fault: mutant 5 ended with exit 1
    eco2-mutant-fault: mutant 5 was told apart, and the certificate does not pass for it
    eco2-cell-count-fault: the used spare counted as free failed the top's check

Every own check of release 2.3 passed again with release 2.3's figures: the fill's power
(23.026 and 100.394 mW on release 2.2, 23.027 and 100.398 mW on the ECO), the fill model and its
fault, the grounded-fill bound, power by site copy, the long comparison with release 1.2 and its
fault, the lock bench's faults, the GDS checks, equivalence of both releases' netlists, the scan
flush, flat timing in both modes at both corners, the sky130 references and their 11 and 12 runs,
the ECO's bench and its three wrong copies, the trigger-to-stop timing (+0.686 ns slow), the
comparisons with release 2.2's site (23,105 and 40,229 predicted stops) and their faults, and the
density deck on both ECO GDS files (Activ 34.5241% and 34.1810%, at their floors).

The top's check on release 2.2's routed top, run on the same tree afterwards
(``make top-check CHECK_DB=.../6_final.odb CHECK_UTILIZATION=0``), reads 118,821:

::

    floorplan_check_top: site spares: dss_site DEF: 27108 function cells (0 of them spares in use), 336 free spares, 84 ties of spares
    floorplan_check_top: cells over all levels: 118821 (10389 of the top, 4 x 27108 of the site, spares in use counted)

``signoff run --release`` then passed at all four configurations, each with its own ``--out``
folder under ``build/signoff/release/``, with nothing open (excerpts in
``runs/reports/release_2_3_1/``):

::

    SIGNOFF PASS dss_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dss_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dss_site_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dss_top_eco2: 32 passed; not applicable: rebuilt, faults

Every figure of the four release runs equals that of release 2.3's release runs (the
``figures:`` lines are the same to the last digit).

Release 2.3's layouts rebuilt unchanged
---------------------------------------

``scripts/build_compare.py``, which ``make build-compare`` runs from the commit after 41cebe1 on,
compared the new build with the build of release 2.3's release run (commit 351b43d), at the
release tree's root with that build's folder as the first argument:

::

    build_compare: site 6_final.def: byte for byte
    build_compare: site 6_final.v: byte for byte
    build_compare: site 6_final.spef: byte for byte
    build_compare: site 6_final.gds: equal but for dates
    build_compare: top 6_final.def: byte for byte
    build_compare: top 6_final.v: byte for byte
    build_compare: top 6_final.spef: byte for byte
    build_compare: top 6_final.gds: equal but for dates
    build_compare: eco2 site 6_final.def: byte for byte
    build_compare: eco2 site 6_final.v: byte for byte
    build_compare: eco2 site 6_final.spef: byte for byte
    build_compare: eco2 site 6_final.gds: equal but for dates
    build_compare: eco2 top 6_final.def: byte for byte
    build_compare: eco2 top 6_final.v: byte for byte
    build_compare: eco2 top 6_final.spef: byte for byte
    build_compare: eco2 top 6_final.gds: equal but for dates
    build_compare: PASS, 16 files equal

Its fault case (``make build-compare-fault``) was seen to fail on the development build, whose
layouts are release 2.3's too. ``make handoff`` then wrote both releases' views in 3 minutes; the
LEFs, pin tables and netlists of both levels of both releases equal those of release 2.3's
hand-off byte for byte.

After all of these, ``make dry-run-check`` passed on the release tree:

::

    dry-run-check: make -n signoff: exit 0, build/dry_run_check/tree/make_n_signoff.log
    dry-run-check: make -n handoff: exit 0, build/dry_run_check/tree/make_n_handoff.log
    dry-run-check: make -n eco2-site: exit 0, build/dry_run_check/tree/make_n_eco2-site.log
    dry-run-check: PASS, 18645 entries (17683 files) unchanged after make -n signoff handoff eco2-site

It took 95 s. Under the dry run every stage script said "inputs unchanged, kept unless a stage
before it runs", and the checkout was clean after all the runs.

Checks seen to fail
-------------------

Each new check was seen to fail on a bad input:

* ``make dry-run-check-fault`` sets the site's synthesis stamp to a wrong hash and runs the check
  with release 2.3's stage script, rebuilt from a committed patch and held to its hash: the check
  fails on the stamp that the script wrote under ``make -n`` (in the CI run of the release commit:
  the stale stamp rewritten, and two stamps written for ECO synthesis stages that CI never builds).
  The current script on the same stale stamp passes. Every stamp is put back afterwards, and the
  folders that the old script made are removed.
* ``make eco2-cell-count-fault`` gives the top's check a copy of the ECO site's netlist in which
  the output of one used spare, ``spare_17_mux2_1_2`` (it drives ``u_ctl_regs.trig_stop_d``), is
  left open, so the netlist counts it as free: the check fails with "used in the DEF, free in the
  netlist".
* ``make eco2-mutant-fault`` runs mutant 92's job on mutant 5, which the ``trig_stop`` run kills:
  not equivalent (exit 1). Mutant 92's certificate does not pass for mutant 5's job either.
* ``make build-compare-fault`` moves one coordinate in a copy of the site's GDS: the comparison
  fails on that file.

CI
--

``.ci/run`` on a clean clone of 41cebe1 in an empty environment passed in 24 minutes (1,439 s),
with the new targets in ``make ci``: ``eco2-mutant-check`` and ``eco2-mutant-fault``,
``eco2-cell-count-fault``, and ``dry-run-check`` and its fault case on CI's own tree, where the
top's check read 118,821 on release 2.2's routed top. It passed again on e0a9bb8, the commit of
these records, in 23 minutes (1,364 s).

Not run or not checked
----------------------

* Mutant 92's proof holds ``scan_en`` and ``test_mode`` at 0 and a reset of at least seven clock
  ticks; outside those it says nothing. Sign-off's mutant check still lists 92 as a survivor.
* The one extra net in each ``nets_rerouted`` is named from sign-off's own DEFs and from ECO 1's
  figure; sign-off itself names none of the nets it counts.
* The dry-run check covers ``make -n`` of ``signoff``, ``handoff`` and ``eco2-site``. Other targets
  were not run under ``-n``; a recipe line that names ``$(MAKE)`` with other commands on it would
  still run them under ``-n``, and only the three targets' trees are held to it.
* Under a dry run, a stage after one that would run is reported as kept, since its input, the
  earlier stamp, changes only when that stage runs.
* Power by site copy (``make site-power-by-site``) groups the spares by name and was not changed;
  it ran on release 2.2's layouts, where no spare is used.
* The kit's four extra decks were not run again; the layouts are release 2.3's, on which they
  passed (``runs/extra_drc.rst``, section Release 2.3).
* Everything open in ``tb/pending`` stays open with its figures: the hottest gcell (site 105%, top
  102%), the placement seeds, and ``fill-parasitics`` (``tool:``), which we tried again with
  sign-off 1.6d and which still holds (``runs/fill_timing.rst``).
