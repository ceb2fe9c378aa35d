Timing and power with the metal fill
====================================

Release 2.2 draws metal fill on Metal1 to TopMetal1 at both levels, after detailed routing and the
last repair (``runs/extra_drc.rst``, section "Release 2.2 fill"). Floating metal next to a wire adds
capacitance to it, so timing, the clock tree and power move. This record says what sign-off's
extraction does with the fill, how the fill's capacitance was found instead, and what timing and
power are with it.

What sign-off's extraction does with fill
-----------------------------------------

Sign-off reads each level's ``6_final.def``, which holds the fill as its ``FILLS`` section, into
the timer's database and extracts the parasitics afresh with the kit's OpenRCX rules. We ran the
same read and extraction by hand on release 2.1's site (site-38) twice: once on its DEF, and once on
the same DEF with 86,250 fill shapes added by the flow's fill step (the platform's rules):

* the database read back all 86,250 fill shapes;
* the two SPEF files were identical except for their date line.

Sign-off's extraction therefore leaves the fill out, and its timing and power figures carry no
fill. We list this as a ``tool:`` row in ``tb/pending`` (``fill-parasitics``) and let two of the
project's own runs stand in.

We tried it again on release 2.2's site (site-48), this time through sign-off itself (version
1.6d, timer version 26Q2). Its ``parasitics`` check ran twice, each time on a copy of the site's
configuration whose ``[files]`` read a copy of the release DEF, once as it is and once without its
``FILLS`` section, with an output folder of its own:

::

    signoff run build/so_fill/fill/dss_site.toml --only parasitics --out build/so_fill/run_fill
    signoff run build/so_fill/nofill/dss_site.toml --only parasitics --out build/so_fill/run_nofill

Both passed in about 70 s. Sign-off's layout step wrote all 208,539 fill shapes into its database
(``FILLS 208539`` in its ``final.def``), and the three SPEF files of the two runs (slow, typical
and fast) differ only in their date line. The ``tool:`` row still holds. At release 2.3.1 we ran the
same two checks again on the same DEF, with sign-off still at 1.6d: 208,539 fill shapes in its
database, 67 s and 61 s, and the three pairs of SPEF files again equal but for their date line. The small case in the
section "How the flow's extractor counts fill" shows the same in sign-off's extractor. On release 2.4's
new site we ran the same two checks once more, sign-off still at 1.6d: 204,527 fill shapes in its
database, 94 s and 83 s, and the three pairs of SPEF files again equal but for their date line. On
release 2.5's site-58, sign-off still at 1.6d: 203,426 fill shapes in its database, 117 s and
139 s, and the three pairs again equal but for their date line.

The flow's own extractor, in the place-and-route tool, does count the fill. On the same two
databases the total net capacitance of the site rose from 336.76 pF to 345.48 pF (+2.6%). Per net
the median rise was 0.6%, the 90th percentile 4.7% and the largest 28.6%. Its log does not say
how it models the fill, and the section "How the flow's extractor counts fill" finds that it
counts less of it than floating metal would add.

How the fill's capacitance enters
---------------------------------

The flow's final report extracts ``6_1_fill.odb``, the database after the fill stage, into
``6_final.spef``. That file therefore holds the fill's capacitance on every net, clock nets
included, and everything read from it carries the fill:

* the site's timing views (``dss_site_slow.lib``, ``_typ``, ``_fast``) are written from it, and
  the top's flow and its hand-off views read those views;
* ``make flat-timing`` reads both levels' ``6_final.spef``: the site alone, the top with the
  site's views, and both levels flat, in ``func`` and ``shift`` mode at the slow and the fast
  corner, and it holds skew and insertion to their bars;
* ``make fill-power`` extracts each level's routed, filled database twice with sign-off's own
  rules, with and without the fill, times sign-off's workload with each, and adds the difference
  to sign-off's power figure. It first times sign-off's own parasitics and must give sign-off's
  instance powers back within 0.1%. The top adds each site's difference four times.

Both runs are part of ``make signoff``. ``make fill-power`` fails on a layout without fill
(``fill_extract: FAIL dss_site holds no fill`` on release 2.1's site) and over either power goal.

Results
-------

From the release build of commit 425be3c (site-48, top-83; ``runs/release_2_2.rst``). Sign-off's
figures are without the fill; ``make flat-timing`` reads the flow's filled extraction.

=====================================  ======================  ======================
Figure                                 Sign-off, no fill       Flow extraction, fill
=====================================  ======================  ======================
Site setup, slow, ``func``             +0.373 ns               +0.351 ns (site alone)
Site hold, fast                        +0.061 ns               +0.072 ns (site alone)
Top setup, slow, ``func``              +0.804 ns               +0.782 ns (top alone)
Top hold, fast                         +0.027 ns               +0.069 ns (top alone)
Flat setup, slow, ``func``             --                      +0.364 ns
Flat hold, slow and fast               --                      +0.122 ns, +0.069 ns
Flat setup, ``shift``                  --                      +2.016 ns
``clk_core`` skew, all four sites      --                      0.291 ns slow, 0.128 ns fast (bar 0.7)
``clk_core`` insertion                 --                      2.759 ns slow (bar 5.1)
Power, site                            22.837 mW               23.026 mW (+0.189)
Power, top with four sites             99.597 mW               100.394 mW (+0.797)
=====================================  ======================  ======================

Every session of ``make flat-timing`` passed, in both modes at both corners, and so did
``make fill-power``:

::

    fill_power: sign-off 22.837 mW (its own instances 22.837 mW, again 22.837 mW)
    fill_power: flow extraction, own instances: 22.885 mW without fill, 23.074 mW with fill, +0.189 mW
    fill_power: with the fill 23.026 mW against at most 24.2 mW
    fill_power: sign-off 99.597 mW (its own instances 8.247 mW, again 8.247 mW)
    fill_power: flow extraction, own instances: 8.315 mW without fill, 8.357 mW with fill, +0.042 mW
    fill_power: delta 0.0421 mW, with 4 sites at +0.1887 mW
    fill_power: with the fill 100.394 mW against at most 105.6 mW

The fill adds 0.8% to the power of both levels. The site holds 208,539 fill shapes and the top
151,977 of its own.

Release 2.1's flat figures were setup +0.401 ns, hold +0.066 ns fast, skew 0.355 ns and insertion
2.546 ns, on a different placement of both levels, so the differences above are not the fill's
alone.

How the flow's extractor counts fill
------------------------------------

The case
~~~~~~~~

``make fill-model`` extracts a small case in the router with the rules that sign-off reads. One
Metal3 wire, 100 um long and 0.2 um wide, runs between two block pins. Fill squares of 5 um, the
largest that the fill draws, stand 0.6 um from the wire and from each other, 17 to a row. There are
four places: a row on each side of the wire on Metal3 (beside), a row over it on Metal4 (above), a
row under it on Metal2 (below), and the rows beside with the row above. Each place is extracted
four ways:

* without the squares;
* with the squares as fill, in the DEF's ``FILLS`` section, as the flow writes them;
* with the squares as shapes of VSS, which is the grounded model;
* with each square as a net of its own, every coupling kept, between layers too. With the wire
  at 1 V and every square holding no charge, the squares' potentials follow from their
  couplings, and what the wire then sees is the floating model.

Both models are built from the extractor's own capacitances, so they share its tables. The
squares as nets held at 0 V gave the same figure as the squares on VSS in every place.

===================  =======  =========  ========  ========  =========
Squares              Count    As fill    Grounded  Floating  Verdict
===================  =======  =========  ========  ========  =========
beside (Metal3)      34       +1.578     +4.925    +3.804    neither
above (Metal4)       17       +0.000     +3.344    +2.305    ignored
below (Metal2)       17       +0.000     +1.810    +0.794    ignored
beside and above     51       +0.717     +6.236    +4.030    neither
===================  =======  =========  ========  ========  =========

The figures are the capacitance added to the wire's own 7.833 fF, in fF. A place is "ignored"
where the fill adds under 1% of the grounded figure, and "grounded" or "floating" where it lies
within 5% of that model.

The answer
~~~~~~~~~~

The flow's extractor counts fill neither as ground nor as floating metal:

* fill on the wire's own layer adds about a third of the grounded figure and 40% of the floating
  one (+1.578 fF against +4.925 fF and +3.804 fF);
* fill on the layer above or below is left out altogether, though floating metal there would add
  10% to 30% to the wire;
* fill above the wire cuts what the fill beside it adds by more than half (+0.717 fF against
  +1.578 fF).

The flow's figures therefore carry less of the fill than silicon will. They are not a bound. The
target holds the extractor to the verdicts of the table, so a change of the router's extraction
fails it. ``make fill-model-fault`` runs the same case in sign-off's extractor, where the wire is
7.821 fF with and without the fill in every place, and sees it fail:

::

    make fill-model

    fill_model: fill counted as a mix (beside neither, above ignored, below ignored, beside_above neither)
    fill_model: PASS

    make fill-model-fault

    fill_model: fill counted as ignored (beside ignored, above ignored, below ignored, beside_above ignored)
    fill_model: FAIL the record expects beside neither, above ignored, below ignored, beside_above neither
    fill-model-fault: sign-off's extractor, which ignores the fill, failed the test

Each target takes a few seconds. In sign-off's extractor the squares drawn as nets over or under
the wire add nothing either, so its floating figures mean nothing, and its verdict rests on the
fill alone.

What it means for release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Floating fill never adds more to a net than the same fill grounded. ``make fill-bound`` therefore
extracts both levels of release 2.2 again with every fill shape moved onto VSS, times them flat
as ``make flat-timing`` does and powers them on sign-off's workload as ``make fill-power`` does. It
times both levels flat without their fill too. It ran on copies of the release build's layouts and
read the release's sign-off runs, in 3 min 24 s. ``RELEASE_2_2`` stands for the release's clean
build:

::

    make fill-bound FILL_SIGNOFF=RELEASE_2_2/signoff

The router's extraction gave these totals over each level's own nets:

==========================  =========  ===================  ===================
Net capacitance             No fill    Flow's extraction    Fill grounded
==========================  =========  ===================  ===================
``dss_site``, all nets      336.07 pF  351.30 pF (+4.5%)    361.88 pF (+7.7%)
``dss_site``, rise by net   --         median 2.2%, 90th    median 4.3%, 90th
                                       percentile 9.9%      percentile 17.3%
``dss_top``, own nets       144.99 pF  150.94 pF (+4.1%)    157.04 pF (+8.3%)
``dss_top``, rise by net    --         median 3.3%, 90th    median 6.4%, 90th
                                       percentile 18.2%     percentile 37.8%
==========================  =========  ===================  ===================

The flow's extraction gives the fill about 60% of what grounded fill would add at the site, and
about half at the top. The release's flat figures stand in the middle column, and ``make
flat-timing`` and the fill's power script gave them again on the same copies:

========================================  =========  ====================  =====================
Figure                                    No fill    Flow's extraction     Fill grounded
========================================  =========  ====================  =====================
Flat setup, slow, ``func``                +0.381 ns  +0.364 ns             +0.356 ns
Flat hold, slow                           +0.115 ns  +0.122 ns             +0.131 ns
Flat hold, fast                           +0.062 ns  +0.069 ns             +0.075 ns
Flat setup, ``shift``                     +2.108 ns  +2.016 ns             +1.934 ns
``clk_core`` skew, slow (bar 0.7)         0.296 ns   0.291 ns              0.303 ns
``clk_core`` insertion, slow (bar 5.1)    2.735 ns   2.759 ns              2.792 ns
Power, site (goal 24.2 mW)                22.837 mW  23.026 mW (+0.189)    23.154 mW (+0.317)
Power, top (goal 105.6 mW)                99.597 mW  100.394 mW (+0.797)   100.972 mW (+1.375)
========================================  =========  ====================  =====================

Every session of the flat timing passed in both modes at both corners, with the fill grounded and
without it. With the fill grounded, setup in ``func`` lost 8 ps against the release's figure and
hold gained. Power rose by 0.13 mW at the site and 0.58 mW at the top, and both stayed under their
goals. Since floating fill adds to each net at most what grounded fill adds, we expect silicon's
figures between the release's and the grounded ones, and the release's conclusions stand in either
case. The fill's share of setup in ``func`` is 17 ps by the flow's extraction and 25 ps with the
fill grounded.

What was not checked
--------------------

* A floating model of the whole levels was not computed. The grounded extraction bounds it from
  above, and timing was not shown to follow capacitance in every path, so the expectation above
  is not a proof.
* The case has one signal wire. The coupling that floating fill adds between two signal wires is
  in none of the figures here, and no timing run of the project computes crosstalk.
* The case tried 5 um squares at 0.6 um on Metal2 to Metal4 only. The smaller squares, Metal2's
  0.42 um spacing, Metal1, Metal5 and TopMetal1 were not tried.
* The site's Liberty views, which the top view of flat timing reads, keep the flow's extraction
  in the grounded run. The flat view reads both levels' grounded parasitics.
* Flat timing uses the flow's nominal extraction at both corners, where sign-off scales its own.
  Its figures are compared with sign-off's in the table, not taken in its place.
* The fill's effect on IR drop and on the antenna ratios is none by construction (fill joins no
  net), and was not run.

Release 2.4
-----------

On release 2.4's layouts (site-55, top-93) the same runs give, with the flow's extraction:

=======================================  ==========  ==========  =========
Figure                                   Site        Top         Goal
=======================================  ==========  ==========  =========
Sign-off power, no fill                  23.592 mW   102.751 mW
With the fill (``make fill-power``)      23.794 mW   103.600 mW  24.2, 105.6 mW
With the fill grounded (``fill-bound``)  23.928 mW   104.196 mW  24.2, 105.6 mW
Flat setup, slow, with the fill          +0.377 ns               met
Flat setup, slow, fill grounded          +0.368 ns               met
Flat hold, fast, fill grounded           +0.095 ns               met
=======================================  ==========  ==========  =========

The flow's extraction found 204,414 fill shapes in the site and 148,876 in the top. The fill raised
the site's total net capacitance by 4.6% (7.8% grounded) and the top's by 4.1% (8.3%).

Release 2.5
-----------

On release 2.5's layouts (site-58, top-100) the release run of commit 9e3e8bc gives, with the flow's
extraction:

=======================================  ==========  ==========  =========
Figure                                   Site        Top         Goal
=======================================  ==========  ==========  =========
Sign-off power, no fill                  22.970 mW   100.20 mW
With the fill (``make fill-power``)      23.164 mW   101.019 mW  24.2, 105.6 mW
With the fill grounded (``fill-bound``)  23.298 mW   101.611 mW  24.2, 105.6 mW
Flat setup, slow, with the fill          +0.475 ns               met
Flat setup, slow, fill grounded          +0.470 ns               met
Flat hold, fast, fill grounded           +0.097 ns               met
=======================================  ==========  ==========  =========
