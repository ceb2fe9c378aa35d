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

The flow's own extractor, in the place-and-route tool, does count the fill. On the same two
databases the total net capacitance of the site rose from 336.76 pF to 345.48 pF (+2.6%). Per net
the median rise was 0.6%, the 90th percentile 4.7% and the largest 28.6%. Its final extraction
does not say in its log how it models the floating fill, and we take its figures as they are.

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

What was not checked
--------------------

* Whether the flow's extractor reads fill as ground or as floating metal was not established.
  Read as ground, fill adds more capacitance than it does in silicon.
* Flat timing uses the flow's nominal extraction at both corners, where sign-off scales its own.
  Its figures are compared with sign-off's in the table, not taken in its place.
* The fill's effect on IR drop and on the antenna ratios is none by construction (fill joins no
  net), and was not run.
