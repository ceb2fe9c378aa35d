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

RESULTS

Checks seen to fail
-------------------

Each new check was seen to fail on a bad input:

* ``make dry-run-check-fault`` sets the site's synthesis stamp to a wrong hash and runs the check
  with release 2.3's stage script, rebuilt from a committed patch and held to its hash: the check
  fails on the stamp that the script wrote under ``make -n`` (on the main build, 1 changed file;
  on a CI tree whose ECO stages were out of date, 2 changed and 4 new). The current script on the
  same stale stamp passes. Every stamp is put back afterwards.
* ``make eco2-cell-count-fault`` gives the top's check a copy of the ECO site's netlist in which
  the output of one used spare, ``spare_17_mux2_1_2`` (it drives ``u_ctl_regs.trig_stop_d``), is
  left open, so the netlist counts it as free: the check fails with "used in the DEF, free in the
  netlist".
* ``make eco2-mutant-fault`` runs mutant 92's job on mutant 5, which the ``trig_stop`` run kills:
  not equivalent (exit 1). Mutant 92's certificate does not pass for mutant 5's job either.
* ``make build-compare-fault`` moves one coordinate in a copy of the site's GDS: the comparison
  fails on that file.
