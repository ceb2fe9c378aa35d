Kit DRC rules beyond sign-off, release 2.0
==========================================

Sign-off's drc check runs the kit's main KLayout deck (``ihp-sg13g2.drc``, all tables, recommended
rules on) on each level. The kit ships more rules than that, and none of them had been run on
this project. We ran them once on release 2.0's GDS, layouts site-29 (top cell ``dss_site``) and
top-33 (``dss_top``), read from the clean build of commit ec921ef. The release build was only
read, and every output went to ``build/extra_drc_r20/``.

What sign-off leaves out
------------------------

We read ``signoff help decks`` and ``signoff help closing`` and compared them with the kit's
``run_drc.py`` and its rule decks.

=======================  =========================================  ===============================
Deck                     What it checks                             Sign-off
=======================  =========================================  ===============================
``ihp-sg13g2.drc``       main rule set, precheck subset included    run at both levels
``sg13g2_maximal.drc``   the extra rule set (272 rules: wells,      left out, ``extra_rules =
                         implants, fill shapes, latch-up, slits,    false`` at both levels, and a
                         seal ring, pads)                           release over 10,000 cells
                                                                    leaves it out anyway
``density.drc``          global and 800 x 800 um window density     left out, ``[decks] density``
                         of Activ, GatPoly, Metal1 to TopMetal2     is not set
``antenna.drc``          the kit's antenna ratios (``run_drc.py     not run, since sign-off's
                         --antenna``)                               antenna check reads the LEF
stricter antenna copy    a diode counts only where the metal up     not run
                         to the layer in question reaches it
=======================  =========================================  ===============================

Note that at the top, sign-off checks the top's own shapes and the site and SRAM shapes near
them, not the inside of the four sites or of the SRAMs. The runs below read the whole GDS of each
level, SRAMs included.

How it was run
--------------

``make extra-drc`` runs ``scripts/extra_drc.py`` on each level's final GDS. The script runs the
four decks in KLayout's deep mode, one thread each. It fails when a deck does not reach its last
rule, exits with an error, runs past 300 minutes or 14,000 MB, leaves no report or one it cannot
parse, or finds a marker that ``signoff/extra_drc_accepted.csv`` does not list with its rule,
cell, box and reason. A row of that list that matches no marker fails too. The list is empty. The stricter antenna deck is written into the output folder at run time from the kit's
``antenna.drc`` with the four edits given in ``signoff help closing``, and the script fails if any
edit does not match exactly once.

We ran the target's two lines side by side, two decks at a time on each level, so four threads
were busy. ``RELEASE_2_0`` stands for the ``build/`` folder of the clean checkout of commit
ec921ef:

::

    python3 scripts/extra_drc.py RELEASE_2_0/site/results/ihp-sg13g2/dss_site/base/6_final.gds \
        dss_site build/extra_drc_r20/site --accepted signoff/extra_drc_accepted.csv --jobs 2 --minutes 400
    python3 scripts/extra_drc.py RELEASE_2_0/top/results/ihp-sg13g2/dss_top/base/6_final.gds \
        dss_top build/extra_drc_r20/top --accepted signoff/extra_drc_accepted.csv --jobs 2 --minutes 400

Flat mode was ruled out for the top. On the site, the extra rule set in flat mode held 4.6 GB
after 10 minutes, still in its layer derivations. The top's flat layout holds about five times
the site's shapes, which would pass the 16 GB set for these runs.

Times and memory
----------------

Each deck ran on one thread, and each level two decks at a time, so a level took as long as its
extra rule set. Peak memory is the deck's resident peak, read every 2 s.

======================  ======================  ======================
Deck                    ``dss_site``            ``dss_top``
======================  ======================  ======================
extra rule set          4,562 s, 1.5 GB         8,075 s, 2.2 GB
density                 434 s, 1.1 GB           1,945 s, 1.2 GB
antenna                 892 s, 3.1 GB           1,395 s, 4.0 GB
stricter antenna        864 s, 1.9 GB           1,381 s, 2.8 GB
level, wall clock       76 min                  135 min
======================  ======================  ======================

All four decks running together held at most 7.2 GB (sampled every 20 s). Other jobs shared the
machine during these runs, so the times are wall-clock figures under load.

The extra rule set printed no rule in its first 20 minutes at either level, while it derived its
layers, and spent much of the rest in the latch-up rules (LU.*).

Results
-------

Only the density deck found markers, 19 at the site and 71 at the top. The extra rule set ran all
272 of its rules and both antenna decks all 31 of theirs at both levels, and found nothing. The
script's lines, with its verdict:

::

    extra_drc: dss_site maximal: 4562 s, 1505 MB, 272 rules, 0 markers
    extra_drc: dss_site density: 434 s, 1100 MB, 17 rules, 19 markers
    extra_drc: dss_site antenna: 892 s, 3141 MB, 31 rules, 0 markers
    extra_drc: dss_site antenna_strict: 864 s, 1887 MB, 31 rules, 0 markers
    extra_drc: FAIL dss_site: 19 markers, 0 accepted
    extra_drc: dss_top maximal: 8075 s, 2213 MB, 272 rules, 0 markers
    extra_drc: dss_top density: 1945 s, 1160 MB, 18 rules, 71 markers
    extra_drc: dss_top antenna: 1395 s, 3997 MB, 31 rules, 0 markers
    extra_drc: dss_top antenna_strict: 1381 s, 2804 MB, 31 rules, 0 markers
    extra_drc: FAIL dss_top: 71 markers, 0 accepted

The extra rule set's own last line was the same at both levels:
``Number of DRC errors for maximum rule set: 0``. Every output line and marker is in
``runs/reports/extra_drc_release_2_0.txt``.

Density
-------

Every marker is a density marker. Each global rule reads one layer over the level's whole
outline, and each window rule reads 800 x 800 um windows stepped by 400 um. Figures are the
layer's coverage in percent, as the deck reports it. The deck's boundary sanity markers
(DEN.BND.*) were switched on, and none fired.

=========  ==========================================  =====================  =====================
Rule       Limit                                       ``dss_site``           ``dss_top``
=========  ==========================================  =====================  =====================
M1.j       global Metal1 at least 35%                  32.72                  32.81
M2.j       global Metal2 at least 35%                  25.40                  24.53
M3.j       global Metal3 at least 35%                  30.89                  29.72
M4.j       global Metal4 at least 35%                  29.20                  28.80
M5.j       global Metal5 at least 35%                  10.36                  10.90
TM1.c      global TopMetal1 at least 25%               1.03                   2.45
TM2.c      global TopMetal2 at least 25%               0.00                   0.00
AFil.g     global Activ at least 35%                   passed                 34.73
M2Fil.h    Metal2 in every window at least 25%         5 windows, 19.85 to    25 windows, 20.28 to
                                                       24.66                  24.91
M4Fil.h    Metal4 in every window at least 25%         1 window, 23.01        6 windows, 23.09 to
                                                                              24.83
M5Fil.h    Metal5 in every window at least 25%         6 windows, 10.04 to    32 windows, 9.46 to
                                                       13.56                  14.26
Markers                                                19                     71
=========  ==========================================  =====================  =====================

The site's windows, lower left and upper right corners in um:

=========  ======================================  ==============
Rule       Window                                  Coverage
=========  ======================================  ==============
M2Fil.h    (0, 0) to (800, 800)                    24.49
M2Fil.h    (400, 0) to (1200, 800)                 24.66
M2Fil.h    (0, 220.6) to (800, 1020.6)             24.01
M2Fil.h    (400, 220.6) to (1200, 1020.6)          21.38
M2Fil.h    (662.08, 220.6) to (1462.08, 1020.6)    19.85
M4Fil.h    (662.08, 220.6) to (1462.08, 1020.6)    23.01
M5Fil.h    all six windows of the site             10.04 to 13.56
=========  ======================================  ==============

The top has two rows of windows, y from 0 to 800 um and from 247.06 to 1047.06 um, with 16
windows each. Metal5 is short in all 32. Metal2 is short in all 16 upper windows (20.28 to
23.59) and in 9 lower ones at x = 0, 400, 1600, 2000, 3600, 4000, 5200, 5600 and 5675.2 um
(24.08 to 24.91). Metal4 is short in the upper windows at x = 400, 800, 2000, 3600, 4800 and
5200 um. The full list is in ``build/extra_drc_r20/top/markers.csv`` of that run.

None of these markers lies in a cell. They come from the missing metal fill. Neither flow sets
``USE_FILL``, so the flow's fill step copies the routed database unchanged, and the GDS holds
only the cells, the SRAMs, the wires and the grid. Metal5 carries the grid's straps and few
signal routes, so it is the emptiest layer, and neither level draws on TopMetal2. Metal2 is
lowest in the upper windows, which hold the logic and the upper banks.

The global rules (M1.j to M5.j, TM1.c, TM2.c, AFil.g) are rules of the whole die. On a block they
show what the block gives to the chip's total, and the chip's own fill decides them at tape-out.
The window rules hold at every place of the die. The hand-off abstract of ``dss_top`` covers
Metal1 to TopMetal1 whole, so the chip's fill cannot enter the block on those layers, and the
window markers there are the block's to clear. TopMetal2 is open to the chip. The top's
Activ stands 0.27 points under 35%. The flow fills no Activ, and the kit's filler script fills
only inside a seal ring, so we leave Activ to the chip and propose nothing for it.

The kit's antenna deck and the stricter copy found nothing at either level. The help names the
nets that cross a site's edge as the weak spot of the kit's deck. The top places a diode below
each site input on the south edge, and both levels repair antennas with a 30% margin after global
routing, so those nets pass in both readings.

Proposed fill
-------------

We tried the flow's fill step on copies of the routed release databases in ``build/fill*/``.
Each trial ran ``density_fill`` on ``6_final.def`` with the LEF files of the build, then the
project's GDS merge, then the density deck. The first trials ran the command in openroad, and
the last ones in the flow's own place-and-route tool. That tool placed about a sixth fewer fill
shapes at the site and left Metal2's global figure a little higher. The flow scripts were not
changed, and the patch below is not applied, since the flow is changing on the main line.

The platform's fill rules (``fill.json``: 2 x 5 um shapes, 1.2 um apart and 1.0 um from other
metal) leave 10 of the site's 19 markers. Squares of 5, 3 and 1.5 um at the same spacing leave
6. Squares of 5, 3, 1.5 and 1 um placed 0.6 um from each other and from other metal leave only
Metal2's global figure, which the SRAMs hold down. Those squares keep to the kit's filler rules
(width 1 to 5 um, spacing 0.42 um).

================================================  =======  =====  =====  =====  =====  =====  =====  =====  =======
Site GDS                                          Markers  M1.j   M2.j   M3.j   M4.j   M5.j   TM1.c  TM2.c  Windows
================================================  =======  =====  =====  =====  =====  =====  =====  =====  =======
release, no fill                                  19       32.72  25.40  30.89  29.20  10.36  1.03   0.00   12
platform's rules                                  10       34.11  26.80  32.64  33.79  25.51  pass   pass   5
5, 3, 1.5 um at the platform's spacing            6        34.41  27.97  33.23  pass   29.67  pass   pass   2
5, 3, 1.5, 1 um at 0.6 um                         1        pass   31.64  pass   pass   pass   pass   pass   0
the same, TopMetal2 empty, flow's tool (patch)    2        pass   32.14  pass   pass   pass   pass   0.00   0
================================================  =======  =====  =====  =====  =====  =====  =====  =====  =======

TopMetal2 belongs to the chip's grid, which the specification keeps off both levels, so the patch
leaves it unfilled at both. At the top, the sites' abstract covers Metal1 to TopMetal1 whole, and
the fill kept out of the sites on those layers (0 fill shapes over a site in every top trial).

================================================================  =======  =================================
Top GDS                                                           Markers  Left
================================================================  =======  =================================
release, no fill                                                  71       as in the table above
top filled, sites as released                                     59       AFil.g, M1.j to M5.j, TM1.c and
                                                                           52 windows
top and sites filled, TopMetal2 too                               2        AFil.g (34.73), M2.j (31.66)
top and sites filled, TopMetal2 empty, flow's tool (patch)        3        AFil.g (34.73), M2.j (32.22),
                                                                           TM2.c (0.00)
================================================================  =======  =================================

The patch (not applied):

* A new ``scripts/fill_rules.py`` writes the closer rules at run time from the platform's
  ``fill.json`` into the level's build folder. Metal1 to Metal5 get squares of 5, 3, 1.5 and 1 um
  placed 0.6 um from fill and from other metal, and ``--drop TopMetal2`` leaves that layer out.
  No copy of the platform's file enters the repository.
* ``flow/site/site.mk`` (``site-finish``) and ``flow/top/top.mk`` (``top-final``) run it with
  ``--drop TopMetal2`` ahead of ``do-finish``, into ``$(SITE_WORK)/fill.json`` and
  ``$(TOP_WORK)/fill.json``.
* ``flow/site/config.mk`` and ``flow/top/config.mk`` set ``USE_FILL = 1`` under FINISHING and
  point ``FILL_CONFIG`` at ``$(WORK_HOME)/fill.json`` with ``override``, because the platform's
  ``config.mk`` sets ``FILL_CONFIG`` outright after the design's file.
* The root ``Makefile`` adds ``scripts/fill_rules.py`` to the inputs of the ``site-finish`` and
  ``top-final`` stamps.

With the patch, only global rules stay. TM2.c (0%) must stand at both levels, because TopMetal2
is the chip's. M2.j and the top's AFil.g are figures of the whole die, which the chip's fill
settles. Each would need a row in ``signoff/extra_drc_accepted.csv`` with that reason before
``make extra-drc`` can pass.

We also checked the fill against the kit's other rules. These copies were filled in openroad
with TopMetal2 filled too, so they hold more fill than the patch would add.

* The extra rule set on the filled site found nothing in 4,954 s. Its rules on fill shapes
  (M1Fil to M5Fil, TM1Fil, TM2Fil) were among the 272.
* The main deck's back-end tables on the filled site, in flat mode (777 s, 3.3 GB), found 1,024
  markers, all ``metal1_pin_Offgrid`` and none on the fill. They sit at the corners of 256 Metal1
  pin shapes inside the site's one ``RM_IHPSG13_1P_512x64_c2_bm_bist``, whose GDS in the kit has
  those shapes off the 5 nm grid (at x = 423.351 um, for example). Sign-off takes the kit's
  SRAMs as black boxes and never reads them, so this is the kit's own matter.
* The main deck's back-end tables on the filled top, in deep mode (68 min, 4.0 GB), found 24
  markers, all ``metal1_pin_Offgrid`` in the same SRAM's cell
  (``RM_IHPSG13_1P_BLDRV``, four corners in each of the six orientations that deep mode kept
  apart), and none on the fill.
* The extra rule set on the filled top found nothing in 9,600 s (2.3 GB).

The target on a bad input
-------------------------

A GDS cut down to one inverter of the kit, with a 0.30 um NWell strip added beside it (NW.a asks
0.62 um), was written for each level by a small KLayout script in ``build/bad_input/`` and given
to the target through ``SITE_RESULTS`` and ``TOP_RESULTS``:

::

    make extra-drc SITE_RESULTS=$PWD/build/bad_input/site TOP_RESULTS=$PWD/build/bad_input/top \
        EXTRA_DRC=build/bad_input/extra_drc EXTRA_DRC_JOBS=1

It failed at both levels in 80 s, with the script of commit 915d4bd. The extra rule set found the
strip, and the density deck found the nearly empty outline:

::

    extra_drc: dss_site maximal NW.a in dss_site: 1 (not accepted)
    extra_drc: FAIL dss_site: 10 markers, 0 accepted
    extra_drc: dss_top maximal NW.a in dss_top: 1 (not accepted)
    extra_drc: FAIL dss_top: 10 markers, 0 accepted
    make: *** [Makefile:187: extra-drc] Error 1

The strip's row in the site's ``markers.csv`` gives its place in um and what lies under it, here
only shapes of the top cell itself:

::

    dss_site,maximal,NW.a,dss_site,5.000,0.000,5.300,5.000,own,

We also saw it fail on a missing GDS (``... 6_final.gds does not exist``), on a report cut short
(``maximal left no readable report: unclosed token``), on a deck stopped at its memory bound, and
on a row of the accepted list that matches no marker. With the extra rule set alone, a row that
matches the strip let that level pass. The first version of the script gave KLayout a relative
report path. KLayout then wrote no report and still exited with 0, and the script failed on the
missing report. That is why the script reads every report and never trusts the exit code alone.

What was not run
----------------

* ``run_drc.py`` itself was not called. The script runs the same decks with the switches that
  ``run_drc.py`` passes, so that each deck's end and report can be checked. Its ``--precheck_drc``
  switch selects a subset of the main rule set, which sign-off already runs.
* The extra rule set ran in deep mode only. Flat mode was stopped after 10 minutes on the site
  (above), and no flat figure exists for either level.
* Nothing was accepted. ``signoff/extra_drc_accepted.csv`` stays empty, so ``make extra-drc``
  fails on release 2.0 until the fill is in, and then needs the rows named above.
* ``make extra-drc`` is part of neither ``make ci`` nor ``make signoff``. One call takes about
  three and a half hours on this machine, most of it in the top's extra rule set.
* On the filled copies we ran the density deck, the extra rule set and the main deck's back-end
  tables (results above), and no antenna deck, since floating fill joins no gate. Sign-off was
  not run on them. The fill's coupling to the wires, and so the timing, is unchecked, and so is
  LVS with the fill (sign-off checks fill for shorts). The extra rule set and the main deck ran
  on the openroad fill only, not on the flow tool's.

Release 2.1
-----------

We ran the same decks once on release 2.1's GDS, layouts site-38 and top-43, copied from the
build of commit 34ccedf, with the script of commit 4406865 and its later fixes and the same
settings (two decks at a time on each level, 400 minutes a deck at most). They ran beside that
commit's release run, so the times are longer than the machine alone would give.

::

    extra_drc: dss_site maximal: 6387 s, 1508 MB, 272 rules, 0 markers
    extra_drc: dss_site density: 456 s, 1105 MB, 18 rules, 20 markers
    extra_drc: dss_site antenna: 1089 s, 3059 MB, 31 rules, 0 markers
    extra_drc: dss_site antenna_strict: 1141 s, 1876 MB, 31 rules, 0 markers
    extra_drc: FAIL dss_site: 20 markers, 0 accepted
    extra_drc: dss_top maximal: 10463 s, 2084 MB, 272 rules, 0 markers
    extra_drc: dss_top density: 2215 s, 1147 MB, 19 rules, 71 markers
    extra_drc: dss_top antenna: 1999 s, 3881 MB, 31 rules, 0 markers
    extra_drc: dss_top antenna_strict: 1803 s, 2825 MB, 31 rules, 0 markers
    extra_drc: FAIL dss_top: 71 markers, 0 accepted

The extra rule set and both antenna decks again find nothing at either level. The density deck
finds the same kind of markers as at release 2.0, for the same reason, since neither level has
metal fill:

=========  ==========================================  =====================  =====================
Rule       Limit                                       ``dss_site``           ``dss_top``
=========  ==========================================  =====================  =====================
global     Metal1 to Metal5 35%, TopMetal1 and         M1.j to M5.j, TM1.c,   M1.j to M5.j, TM1.c,
           TopMetal2 25%, Activ 35%                    TM2.c and AFil.g       TM2.c and AFil.g
M2Fil.h    Metal2 in every window at least 25%         5 windows              24 windows
M3Fil.h    Metal3 in every window at least 25%         --                     2 windows
M4Fil.h    Metal4 in every window at least 25%         1 window               5 windows
M5Fil.h    Metal5 in every window at least 25%         6 windows              32 windows
Markers                                                20                     71
=========  ==========================================  =====================  =====================

The site's Activ now falls under 35% over the whole outline too (AFil.g), since it holds about
2,000 cells fewer than release 2.0's site. The windows are in
``runs/reports/extra_drc_release_2_1.txt``.
Nothing was accepted, so ``make extra-drc`` fails on release 2.1 as on 2.0, and the proposed fill
above stays unapplied: it would change both levels' GDS, parasitics and timing, which is a new
release of its own with a full sign-off.

Release 2.2 fill
----------------

Release 2.2 draws metal fill at both levels. We applied the proposed fill above as part of each
level's finish stage, after detailed routing and the last repair, tried the spacing once more and
judged every trial with the density deck alone. The layouts below come from ``make flow`` of
commit 4fa4046 (``NUM_CORES=4``) in the branch's own build folder, which held a copy of release
2.1's build. The site's flow up to routing is unchanged (``5_route.odb`` is byte for byte release
2.1's), so only its finish stage and views change.

The fill stage
~~~~~~~~~~~~~~

* ``scripts/fill_rules.py`` writes ``fill.json`` into the level's build folder from the
  platform's file at every run of the finish stage. Metal1 to Metal5 get squares of 5, 3, 1.5 and
  1 um, 0.6 um from other fill and from metal, with Metal2 at the kit's least spacing of 0.42 um.
  TopMetal1 keeps the platform's rule (10 x 5 um, 3.0 um from fill and 4.9 um from metal).
  TopMetal2 is dropped. The script refuses sizes outside 1 to 5 um and any spacing under 0.42 um.
* Both ``config.mk`` files set ``USE_FILL = 1`` and point ``FILL_CONFIG`` at that file, with
  ``override``, because the platform's ``config.mk`` sets it after the design's.
* The fill tool fills the core unless it is given an area, and the core leaves a bare ring (0.48 um
  at the site's sides and 3.78 um at its bottom and top, 8.64 um at the top's ends). A hook ahead
  of the flow's fill fills the whole die first, and the flow's pass over the core then adds where
  room is left. On the site this drew more fill on each of Metal1 to Metal5 than either pass
  alone, and as much on TopMetal1. 6,134 fill shapes at the site and 5,619 at the top reach
  beyond the core.
* At the top a hook after the fill counts the fill shapes over each site's outline and stops the
  stage on any. It counted 0 over each of the four sites. Given a copy of the filled top with one
  Metal3 fill shape added inside ``u_site0``, it stopped with exit code 1
  (``fill check: 1 top fill shapes over the sites``).
* The stamps of ``site-finish`` and ``top-final`` include the generator and the hook, so a change
  of either redoes the stage.

The filled site's timing views differ from release 2.1's, since the final extraction sees the
fill. The top's synthesis reads those views, so it gave a different netlist, and the top was
synthesized and placed again (10,386 placed cells against release 2.1's 10,355). The
``top-synth`` stamp now has the site's views as an input, which it lacked. The whole flow of both
levels took about 3 minutes.

Where the fill lands
~~~~~~~~~~~~~~~~~~~~

The flow writes the fill into the database as ``dbFill`` shapes, into ``6_final.def`` as its
``FILLS`` section and into ``6_final.gds`` as a cell of its own (``dss_site_DEF_FILL``,
``dss_top_DEF_FILL``) placed once in the level's top cell, on the kit's filler datatype 22. The
counts are the same in all three:

===========  ============  ============  ===========
Layer        GDS layer     ``dss_site``  ``dss_top``
===========  ============  ============  ===========
Metal1       8/22          31,491        16,115
Metal2       10/22         49,026        41,299
Metal3       30/22         26,094        24,237
Metal4       50/22         30,638        23,298
Metal5       67/22         51,608        46,337
TopMetal1    126/22        13,728        1,075
TopMetal2    134/22        0             0
All                        202,585       152,361
===========  ============  ============  ===========

Trials
~~~~~~

Each trial ran the density deck alone (``scripts/extra_drc.py --decks density``, one thread) on
the level's GDS. Figures are the deck's coverage in percent, and a dash marks a rule that passed.
The first two site trials differ only in the spacing on every lower metal, and the chosen rules
take 0.42 um on Metal2 alone. The first and the last are the flow's own finish stage. The second
filled a copy of the routed site with the same hook and command outside the flow, and streamed
it with the project's merge.

===========================  =======  =====  =====  =====  =====  =====  =====  =====  ======  =======  =====
Site GDS                     Markers  M1.j   M2.j   M3.j   M4.j   M5.j   TM1.c  TM2.c  AFil.g  Windows  Time
===========================  =======  =====  =====  =====  =====  =====  =====  =====  ======  =======  =====
release 2.1, no fill         20       fail   fail   fail   fail   fail   fail   0.00   fail    12       456 s
all at 0.6 um                3        --     33.64  --     --     --     --     0.00   34.55   0        488 s
all at 0.42 um               2        --     --     --     --     --     --     0.00   34.55   0        530 s
0.6 um, Metal2 at 0.42 um    2        --     --     --     --     --     --     0.00   34.55   0        510 s
===========================  =======  =====  =====  =====  =====  =====  =====  =====  ======  =======  =====

The coverage of the metal layers in the three filled trials, against a minimum of 35% (25% on the
top metals) and a maximum of 60% (70%):

===========================  ======  ======  ======  ======  ======  =========  =========
Site GDS                     Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
===========================  ======  ======  ======  ======  ======  =========  =========
all at 0.6 um                40.16   33.64   37.52   42.46   55.79   47.03      0.00
all at 0.42 um               40.94   36.61   38.72   45.13   58.97   47.03      0.00
0.6 um, Metal2 at 0.42 um    40.16   36.61   37.52   42.46   55.79   47.03      0.00
===========================  ======  ======  ======  ======  ======  =========  =========

Metal2 needs the closer spacing, since the SRAMs' own Metal2 holds its figure down. On every
layer, 0.42 um also brings Metal5 to 58.97%, close to the 60% maximum, so the other layers keep
0.6 um. With all layers at 0.6 um, Metal2 ended at 33.64% where the trials on release 2.0's
site gave 32.14%. Both the site and the filled area differ between the two, and we did not tell
their shares apart.

The top with its four filled sites, under the chosen rules, took 1,851 s and left two markers:

======================  =======  ==================================================================
Top GDS                 Markers  Left
======================  =======  ==================================================================
release 2.1, no fill    71       every global rule and 63 windows
0.6 um, Metal2 at 0.42  2        AFil.g (34.20), TM2.c (0.00); Metal1 40.15, Metal2 37.19, Metal3
                                 37.52, Metal4 42.51, Metal5 54.03, TopMetal1 43.86
======================  =======  ==================================================================

No window marker is left at either level, and every metal up to TopMetal1 meets its global
minimum.

Activ
~~~~~

Activ is a device layer, which the flow's fill step cannot draw (it skips every layer below
Metal1). We computed how much Activ could be added at most, outside every cell, SRAM and site
outline (fill cells count as cells), keeping 1.1 um from each outline (AFil.c) and at least 1 um
wide (AFil.a1), at the densest packing the kit allows (5 um squares 0.42 um apart, 85%):

==========  =========  ===========  ===================  ===============  ==================
Level       Activ      Short of     Area outside the     After keep-out   Activ at most
                       35%          outlines                              added
==========  =========  ===========  ===================  ===============  ==================
dss_site    34.55%     6,715 um2    124,721 um2 (8.36%)  108,293 um2      about 92,000 um2
                                                                          (6.2 points)
dss_top     34.20%     54,240 um2   157,097 um2 (2.32%)  93,771 um2       about 80,000 um2
                                                                          (1.2 points)
==========  =========  ===========  ===================  ===============  ==================

By area, Activ could reach 35% at both levels. It would not be cheap. The shapes would have to be
added to the GDS alone, outside the database, by a script of our own at both levels. They would
have to keep 1.0 um from NWell and from TRANS (AFil.d, AFil.e) and meet AFil.i and AFil.j. The rules
that judge their size and spacing are only in the extra rule set, which takes 75 minutes at the
site and over two hours at the top. Sign-off's LVS extracts with Magic, and bare Activ in the
substrate was not tried there. We drew none. AFil.g is a rule of the whole die, and the chip's
fill settles it at tape-out.

Rows that stand
~~~~~~~~~~~~~~~

Four rows in ``signoff/extra_drc_accepted.csv`` cover the markers left, each with its level's
whole outline as the box:

==========  ======  ==========  ================================================================
Level       Rule    Coverage    Reason
==========  ======  ==========  ================================================================
dss_site    TM2.c   0.00%       TopMetal2 is the chip grid's, and neither level draws or fills
                                on it
dss_site    AFil.g  34.55%      Activ is a device layer, as above
dss_top     TM2.c   0.00%       as at the site
dss_top     AFil.g  34.20%      as at the site
==========  ======  ==========  ================================================================

The target
~~~~~~~~~~

``make extra-drc`` now runs the two levels side by side, each in a background process of its
own with its log in the output folder, joins both, prints both verdicts and fails if either
level fails. ``EXTRA_DRC_DECKS`` picks decks by name (default all four), and each level runs two
decks at a time (``EXTRA_DRC_JOBS``). With the four rows, the density deck alone passes on both
filled levels of this branch's flow in 31 minutes:

::

    make extra-drc EXTRA_DRC_DECKS=density EXTRA_DRC=build/extra_drc_fill

    extra_drc: dss_site density: 542 s, 928 MB, 9 rules, 2 markers
    extra_drc: dss_site density AFil.g in dss_site: 1 (accepted)
    extra_drc: dss_site density TM2.c in dss_site: 1 (accepted)
    extra_drc: PASS dss_site: 2 markers, 2 accepted
    extra_drc: dss_top density: 1865 s, 1083 MB, 9 rules, 2 markers
    extra_drc: dss_top density AFil.g in dss_top: 1 (accepted)
    extra_drc: dss_top density TM2.c in dss_top: 1 (accepted)
    extra_drc: PASS dss_top: 2 markers, 2 accepted

On release 2.1's unfilled GDS, read from its clean build, the same target failed at both levels
in 35 minutes, and make exited with 2:

::

    make extra-drc EXTRA_DRC_DECKS=density EXTRA_DRC=build/extra_drc_r21 \
        SITE_RESULTS=RELEASE_2_1/site/results/ihp-sg13g2/dss_site/base \
        TOP_RESULTS=RELEASE_2_1/top/results/ihp-sg13g2/dss_top/base

    extra_drc: dss_site density: 484 s, 1105 MB, 18 rules, 20 markers
    extra_drc: FAIL dss_site: 20 markers, 2 accepted
    extra_drc: dss_top density: 2077 s, 1147 MB, 19 rules, 71 markers
    extra_drc: FAIL dss_top: 71 markers, 2 accepted

The markers not accepted are the metal ones of the release 2.1 table above: M1.j to M5.j and
TM1.c, and the windows (site 5 M2Fil.h, 1 M4Fil.h and 6 M5Fil.h; top 24 M2Fil.h, 2 M3Fil.h,
5 M4Fil.h and 32 M5Fil.h). Note that the rows of TM2.c and AFil.g accepted the release's markers
of those rules too. At that time a row covered its rule over the whole outline whatever the
figure, and the section "Floors on the whole-die rows" below holds each figure to a bound.

Sign-off on the filled levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran sign-off's drc, lvs and routing checks on both filled levels from this branch's flow, one
level at a time:

::

    signoff run signoff/dss_site.toml --only drc,lvs,routing --out build/so_site_fill
    signoff run signoff/dss_top.toml --only drc,lvs,routing --out build/so_top_fill

========  ===================  ===================  ===================  ==========
Level     drc                  lvs                  routing              Wall clock
========  ===================  ===================  ===================  ==========
site      PASS, 3 of 3, 533 s  PASS, 11 of 11,      PASS, 6 of 6, 308 s  8 min 55 s
                               510 s
top       PASS, 3 of 3, 977 s  PASS, 11 of 11,      PASS, 6 of 6, 725 s  16 min 20 s
                               876 s
========  ===================  ===================  ===================  ==========

The routing check traces the fill with the wires and found no short, at the top none into a
site's obstruction either. Sign-off's drc reads no density and leaves the extra rules out, as
its notes say, and it takes the sites and SRAMs at the top as black boxes.

Not run on the fill
~~~~~~~~~~~~~~~~~~~

* The antenna decks were not run on this trial fill, and the extra rule set not at the top; all
  four decks ran on release 2.2's layouts (section Release 2.2 below). On the
  filled site the extra rule set ran once (``scripts/extra_drc.py ... --decks maximal``, one
  thread) and found nothing, its rules on fill shapes (M1Fil to M5Fil, TM1Fil, TM2Fil) among its
  272. Sign-off's drc holds the main deck's fill rules (MFil.a2, MFil.c) on both levels.

  ::

      extra_drc: dss_site maximal: 5524 s, 1525 MB, 272 rules, 0 markers
      extra_drc: PASS dss_site: 0 markers, 0 accepted

* Timing and power with the fill were not run on the trials. Release 2.2's are in the record of
  timing and power with the metal fill.

Release 2.2
-----------

We ran all four decks once on release 2.2's GDS, layouts site-48 and top-83, the two levels side
by side and all four decks of a level at once (``--jobs 4``), eight threads in all, beside that
commit's ``make signoff``. The GDS came from a build of commit 425be3c made on the way and equals
the release build's once the date fields of its library and cell records are set aside; the
release build's own files were only read. The top's decks were started again at 11:45 on the
final top, after a first top with moved supply straps had been dropped.

::

    extra_drc: dss_site maximal: 5228 s, 1528 MB, 272 rules, 0 markers
    extra_drc: dss_site density: 516 s, 929 MB, 9 rules, 2 markers
    extra_drc: dss_site antenna: 963 s, 3036 MB, 31 rules, 0 markers
    extra_drc: dss_site antenna_strict: 828 s, 1845 MB, 31 rules, 0 markers
    extra_drc: dss_site density AFil.g in dss_site: 1 (accepted)
    extra_drc: dss_site density TM2.c in dss_site: 1 (accepted)
    extra_drc: PASS dss_site: 2 markers, 2 accepted
    extra_drc: dss_top maximal: 10075 s, 2119 MB, 272 rules, 0 markers
    extra_drc: dss_top density: 1995 s, 1079 MB, 9 rules, 2 markers
    extra_drc: dss_top antenna: 1699 s, 3879 MB, 31 rules, 0 markers
    extra_drc: dss_top antenna_strict: 1637 s, 2834 MB, 31 rules, 0 markers
    extra_drc: dss_top density AFil.g in dss_top: 1 (accepted)
    extra_drc: dss_top density TM2.c in dss_top: 1 (accepted)
    extra_drc: PASS dss_top: 2 markers, 2 accepted

The site's decks took 87 minutes of wall clock and the top's 168, most of it in the top's extra
rule set, which ran on one thread as at release 2.1 (10,463 s there, 10,075 s here). Read again
with the committed accepted list (``--report-only``), both levels gave the same verdicts.

The extra rule set with its fill rules (M1Fil to M5Fil, TM1Fil) and both antenna decks find
nothing on the filled levels. The density deck leaves the two whole-die rules that the accepted
list names, and no window marker. Its whole-outline figures:

==========  ============  ===========  ==========
Layer       ``dss_site``  ``dss_top``  Minimum
==========  ============  ===========  ==========
Activ       34.52%        34.18%       35%
GatPoly     17.26%        17.47%       15%
Metal1      40.14%        40.13%       35%
Metal2      36.33%        36.92%       35%
Metal3      37.64%        37.56%       35%
Metal4      42.14%        42.17%       35%
Metal5      56.13%        54.32%       35% (at most 60%)
TopMetal1   47.03%        44.01%       25%
TopMetal2   0.00%         0.00%        25%
==========  ============  ===========  ==========

The accepted rows' reasons now give these release figures for Activ.

Floors on the whole-die rows
----------------------------

Until now a row of the accepted list covered its rule over the whole outline at any figure, so a
lower Activ coverage would have passed unseen. Each row whose marker carries a figure now holds it
to a bound, in the list's new columns ``floor_pct`` and ``ceiling_pct``:

* the script reads the figure from the marker's own lines in the density report, as the layer's
  area over the outline's (or window's) area, and the result must agree with the deck's printed
  ``ratio_percent`` within 0.001 points;
* a row that bounds a figure fails where its marker gives none that can be read;
* a row whose marker carries a figure fails where it gives neither bound;
* a figure under its floor or over its ceiling leaves the marker open, so the level fails.

The floors are release 2.2's Activ figures rounded down, as the accepted reasons state them. A floor
on TopMetal2 would mean nothing, since coverage cannot fall under 0%. Both levels leave TopMetal2
to the chip's grid, so any shape there is a change that the row must not cover, and its bound is a
ceiling of 0%. Because the figure is taken from the layer's area rather than from the printed
ratio, a single small shape fails it. Coverage of 25% or more would drop the marker, and the row
would then match no marker, which fails already.

==========  ======  ============  =================
Level       Rule    Bound         Release 2.2
==========  ======  ============  =================
dss_site    AFil.g  floor 34.52%  34.5241%
dss_site    TM2.c   ceiling 0%    0.0000%
dss_top     AFil.g  floor 34.18%  34.1810%
dss_top     TM2.c   ceiling 0%    0.0000%
==========  ======  ============  =================

Note that the top's Activ stands 0.001 points over its floor, about 70 um2 of Activ. A metal-only
change keeps it, and any change of cells at the top or in a site must be judged against it.

We ran the density deck on release 2.2's GDS of both levels (site-48 and top-83, copied from the
release build) with the new list. Both passed in 32 min 50 s of wall clock, the top's deck being
the longer:

::

    make extra-drc EXTRA_DRC_DECKS=density

    extra_drc: dss_site density: 568 s, 940 MB, 9 rules, 2 markers
    extra_drc: dss_site density AFil.g in dss_site: 34.5241% (floor 34.52%)
    extra_drc: dss_site density TM2.c in dss_site: 0.0000% (ceiling 0%)
    extra_drc: PASS dss_site: 2 markers, 2 accepted
    extra_drc: dss_top density: 1967 s, 1087 MB, 9 rules, 2 markers
    extra_drc: dss_top density AFil.g in dss_top: 34.1810% (floor 34.18%)
    extra_drc: dss_top density TM2.c in dss_top: 0.0000% (ceiling 0%)
    extra_drc: PASS dss_top: 2 markers, 2 accepted

``make extra-drc-fault`` runs the density deck on the site's GDS with a 2 x 2 um TopMetal2 square
added in its middle, against a copy of the list whose site Activ floor is raised by 0.1 points to
34.62%. Both rows refused their markers. The deck printed the square's coverage as 0.000, and the
layer's area of 4 um2 gave 0.0003%. The same report, read again with the committed list after its
``layer_area_um2`` lines were taken out, failed on both rows as unreadable. The target passed in
9 min 54 s:

::

    extra_drc: dss_site: build/extra_drc/fault/accepted.csv:3 (AFil.g in dss_site): 34.5241% is under its floor of 34.62%
    extra_drc: dss_site: build/extra_drc/fault/accepted.csv:2 (TM2.c in dss_site): 0.0003% is over its ceiling of 0%
    extra_drc: FAIL dss_site: 2 markers, 0 accepted
    extra_drc: dss_site: signoff/extra_drc_accepted.csv:3 (AFil.g in dss_site) bounds a figure, and its marker gives none that can be read
    extra_drc: dss_site: signoff/extra_drc_accepted.csv:2 (TM2.c in dss_site) bounds a figure, and its marker gives none that can be read
    extra-drc-fault: the lower Activ, the TopMetal2 square and the unreadable figures were refused

Reading the site's report again by hand (``--report-only``), a row without a bound and a floor
that is no number (``about 34.5``) failed too. The fault target covers the site only, and the
other three decks were not run again, since neither their inputs nor their part of the script
changed.

Release 2.3
-----------

We ran all four decks once on release 2.3's GDS, layouts site-49 and top-86 (``make
eco2-extra-drc``), the two levels side by side, two decks of a level at once, beside commit
351b43d's ``make signoff``. The GDS came from a build of that commit made on the way; both equal
the release build's once the date fields of their library and cell records are set aside, and the
DEFs equal it byte for byte.

::

    extra_drc: dss_site maximal: 5252 s, 1531 MB, 272 rules, 0 markers
    extra_drc: dss_site density: 602 s, 930 MB, 9 rules, 2 markers
    extra_drc: dss_site antenna: 1177 s, 3038 MB, 31 rules, 0 markers
    extra_drc: dss_site antenna_strict: 952 s, 1846 MB, 31 rules, 0 markers
    extra_drc: dss_site density AFil.g in dss_site: 34.5241% (floor 34.52%)
    extra_drc: dss_site density TM2.c in dss_site: 0.0000% (ceiling 0%)
    extra_drc: PASS dss_site: 2 markers, 2 accepted
    extra_drc: dss_top maximal: 9987 s, 2052 MB, 272 rules, 0 markers
    extra_drc: dss_top density: 2173 s, 1087 MB, 9 rules, 2 markers
    extra_drc: dss_top antenna: 1497 s, 3880 MB, 31 rules, 0 markers
    extra_drc: dss_top antenna_strict: 1441 s, 2845 MB, 31 rules, 0 markers
    extra_drc: dss_top density AFil.g in dss_top: 34.1810% (floor 34.18%)
    extra_drc: dss_top density TM2.c in dss_top: 0.0000% (ceiling 0%)
    extra_drc: PASS dss_top: 2 markers, 2 accepted

The site's decks took 88 minutes and the top's 167. The extra rule set and both antenna decks find
nothing on the changed and filled levels, and the density deck leaves only the two whole-die rows
at each level, within their bounds. The fill drawn again moved no whole-outline figure by more
than 0.03 points: the site's Metal2, Metal3 and Metal4 read 36.32%, 37.63% and 42.11% (release
2.2: 36.33%, 37.64% and 42.14%), the top's 36.91%, 37.55% and 42.15% (36.92%, 37.56% and 42.17%),
and every other layer reads as at release 2.2. The release build's ``make signoff`` ran the
density deck again on its own GDS (``make eco2-density``) with the same figures.

Release 2.4
-----------

Release 2.4's layouts are new (site-55, top-93), so we ran the decks again on the development
build, whose GDS the release run reproduced apart from dates, the two levels side by side:

::

    extra_drc: dss_site density AFil.g in dss_site: 34.6684% (floor 34.52%)
    extra_drc: dss_site density TM2.c in dss_site: 0.0000% (ceiling 0%)
    extra_drc: PASS dss_site: 2 markers, 2 accepted
    extra_drc: dss_top density AFil.g in dss_top: 34.3069% (floor 34.18%)
    extra_drc: dss_top density TM2.c in dss_top: 0.0000% (ceiling 0%)
    extra_drc: PASS dss_top: 2 markers, 2 accepted
    extra_drc: dss_site maximal: 6024 s, 1469 MB, 272 rules, 0 markers
    extra_drc: dss_site antenna: 966 s, 3081 MB, 31 rules, 0 markers
    extra_drc: dss_site antenna_strict: 876 s, 1858 MB, 31 rules, 0 markers
    extra_drc: PASS dss_site: 0 markers, 0 accepted

The density deck took 606 s at the site and 2,023 s at the top, and found no window marker. The
site also passes the extra rule set with no marker. At the top both antenna decks wrote reports
with no marker; its extra rule set had passed 235 of its 272 rules with no error when this record was
written, and its verdict is not recorded.

Release 2.5
-----------

Release 2.5's layouts are new, so we ran the decks again on the development build: the density
deck on both levels side by side, then the extra rule set and both antenna decks at the site and
both antenna decks at the top, side by side. The site is site-58, which the release keeps; the top
was then top-94, which the release replaced with top-100:

::

    extra_drc: dss_site density AFil.g in dss_site: 34.7261% (floor 34.52%)
    extra_drc: dss_site density TM2.c in dss_site: 0.0000% (ceiling 0%)
    extra_drc: PASS dss_site: 2 markers, 2 accepted
    extra_drc: dss_top density: 2265 s, 1087 MB, 9 rules, 2 markers
    extra_drc: dss_top density AFil.g in dss_top: 34.3591% (floor 34.18%)
    extra_drc: dss_top density TM2.c in dss_top: 0.0000% (ceiling 0%)
    extra_drc: PASS dss_top: 2 markers, 2 accepted
    extra_drc: dss_site maximal: 5628 s, 1516 MB, 272 rules, 0 markers
    extra_drc: dss_site antenna: 914 s, 3087 MB, 31 rules, 0 markers
    extra_drc: dss_site antenna_strict: 854 s, 1874 MB, 31 rules, 0 markers
    extra_drc: PASS dss_site: 0 markers, 0 accepted
    extra_drc: dss_top antenna: 1465 s, 3964 MB, 31 rules, 0 markers
    extra_drc: dss_top antenna_strict: 1515 s, 2824 MB, 31 rules, 0 markers
    extra_drc: PASS dss_top: 0 markers, 0 accepted

The density deck found no window marker at either level. The site passes the extra rule set with
no marker, and both levels pass both antenna decks. On top-100, the release's top, we ran the density deck and both antenna decks
again:

::

    extra_drc: dss_top density: 1813 s, 1093 MB, 9 rules, 2 markers
    extra_drc: dss_top antenna: 1180 s, 3947 MB, 31 rules, 0 markers
    extra_drc: dss_top antenna_strict: 1210 s, 2836 MB, 31 rules, 0 markers
    extra_drc: dss_top density AFil.g in dss_top: 34.3602% (floor 34.18%)
    extra_drc: dss_top density TM2.c in dss_top: 0.0000% (ceiling 0%)
    extra_drc: PASS dss_top: 2 markers, 2 accepted

The density deck finds no window marker and both antenna decks are clean. The top's extra rule
set was not run.
