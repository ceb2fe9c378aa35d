ECO 1: the function of the falling-edge trigger select
======================================================

ECO 1 adds ``trig_fall``, bit 1 of ``TOP_CTRL``, which makes the top take the falling edge of
``trig_in`` where it took the rising one, and ``TOP_ID`` reads 0x0D55_0002 (release 1.2). This
record covers the function only: the patches, the bench, the patched synthesis and its proof, and
the sky130 reference. The change on the released layout is not part of it.

The change
----------

The RTL of the release stays as it is. The change is three patches under ``eco/eco1/``, which
``make eco1-src`` applies to a copy in ``build/eco1/src``:

* RTL: ``trig_fall_q`` with its write multiplexer beside ``trig_bcast_q`` in ``top_ctrl``, read
  back in bit 1 of ``TOP_CTRL``. In ``stb_bcast`` the edge gate becomes
  ``(trig_q ^ trig_fall) & ~(trig_last_q ^ trig_fall)``. ``TOP_ID`` changes in ``ahb_slave``.
  Four files, 19 lines added and 6 removed. ``seq_engine`` and ``bus_master`` are untouched.
* Model: the new ``TOP_ID``, ``TOP_CTRL`` keeping bits 1:0, and the rule that a change of the
  pin is taken when its direction is the one ``trig_fall`` selects.
* Bench: runs ``trig_edges`` and ``trig_writes``, 11 runs in all.

``trig_edges`` drives rising and falling edges and pulses of one and two cycles at each of the
four ``TOP_CTRL`` values, while a looping table waits in ``WAIT_TRIG`` and sites 1 to 3 wait armed
for a trigger strobe. Each outcome is the model's, and every taken edge must reach the first
source word as many cycles after the pin as the first one did. ``trig_writes`` writes
``trig_fall`` both ways with the pin high and low, sweeps a pin edge over 24 cycles across a
write of ``TOP_CTRL``, and resets with ``trig_fall`` set and the pin high.

The cycle in which a write lands on the core side is not seen at the ports. Each sweep therefore
starts its write at the same phase of the two clocks, and the first sweep changes only
``trig_bcast``, whose switch point the released logic fixes. The four sweeps of ``trig_fall``
(0 to 1 and 1 to 0, each with a rising and a falling edge) must switch at that same edge, and
every edge before it must be judged by the old value.

What we ran
-----------

All on the copy made from the patches of commit b1493d5. ``make eco1`` (bench, synthesis,
equivalence, reference and its bench) ran from an empty ``build/eco1`` in 10 minutes, and
coverage and mutants ran on the same copy:

=====================================================  ========================================================
Run                                                    Result
=====================================================  ========================================================
``make eco1-bench`` (design and bench checks)          PASS, design 14 of 14, bench 15 of 15 items, 11 runs
``make eco1-coverage``                                 PASS, lines 99.70% (999 of 1,002), branches 98.47%
                                                       (516 of 524)
``make eco1-mutants``                                  PASS, 28 of 30 caught (93.3%), control 20 of 20
``make eco1-synth``                                    6,706 cells, 1,727 registers, clock met by 0.14 ns
                                                       (synthesis's layout estimate)
``make eco1-equiv``                                    EQUIVALENT, exit 0
``make eco1-reference``                                met at 10.0 ns by 0.23 ns (estimate); wrapper map
                                                       equal to ``doc/wrapper_map.csv``, empty diff
``make eco1-reference-bench``                          11 of 11 runs pass on the sky130 netlist at 10 ns
=====================================================  ========================================================

Lines from the bench logs (``build/signoff/eco1.bench``), the same at both values of
``trig_fall``::

    trig_in to the first source word: 14 cycles through WAIT_TRIG, 10 by broadcast
    TOP_CTRL 0x0 to 0x1, pin 0 to 1: the edge 10 cycles after the write starts is the first to see the new value
    TOP_CTRL 0x1 to 0x3, pin 1 to 0: the edge 10 cycles after the write starts is the first to see the new value
    TOP_CTRL 0x1 to 0x3, pin 0 to 1: the edge 10 cycles after the write starts is the first to see the new value
    TOP_CTRL 0x3 to 0x1, pin 1 to 0: the edge 10 cycles after the write starts is the first to see the new value
    TOP_CTRL 0x3 to 0x1, pin 0 to 1: the edge 10 cycles after the write starts is the first to see the new value

On the sky130 netlist at 10 ns every sweep switches at 8 cycles, with the same offsets of 14 and
10 cycles. By the simulator's own wall times the 11 runs took 5.0 to 6.2 s together over our
runs, the two new ones under 0.7 s, against 5.9 s for the release's nine
(``build/signoff/released.bench``), well inside the 40 s that sign-off allows.

Release and ECO side by side:

=========================================  ================================  ================================
Figure                                     Release (rebuilt here)            ECO 1
=========================================  ================================  ================================
bench runs                                 9, PASS                           11, PASS
top synthesis, cells and registers         6,722 and 1,726                   6,706 and 1,727
top synthesis, clock estimate at 8.0 ns    +0.13 ns                          +0.14 ns
sky130 reference, cells and registers      65,360 and 11,729                 65,335 and 11,730
sky130 reference at 10.0 ns (estimate)     +0.18 ns                          +0.23 ns
coverage, lines and branches               99.7% and 98.5% (release 1.0)     99.70% and 98.47%
mutants, all and control                   93.3% and 100% (release 1.0)      93.3% and 100%
=========================================  ================================  ================================

Synthesis spreads the new gates through the neighbouring logic, so its cell count moves by more
than the change itself. The count that matters for the ECO comes from the change on the layout.

Checks seen to fail
-------------------

Each check was run once on a bad input:

* The patched bench on the released RTL fails every new run and ``regs`` (``TOP_ID`` reads
  0x0D55_0001, ``TOP_CTRL`` reads bit 1 as 0).
* Faulty copies of the patched RTL: ``trig_fall`` one cycle late fails ``trig_writes`` ("the new
  value applies from the edge 11 cycles after the write starts, 10 for trig_bcast"). The polarity
  applied to the present sample only, or not at all, fails both new runs.
* No drawn mutant fell in the changed lines, so we ran 15 of our own there: each ``trig_fall``
  term of the edge gate stuck at 0 and at 1, the second term inverted, the write select stuck at
  0 and at 1, the written bit and the held bit inverted, the reset lost and inverted, the
  read-back stuck at 0 and at 1, the register's output inverted, and ``TOP_ID`` bit 0. All 15 are
  caught, 14 of them by the new runs and the ``TOP_ID`` one by ``regs`` and ``reset``.
* The equivalence check of the patched netlist against the released RTL ends NOT-EQUIVALENT with
  one output different.
* ``make eco1-src`` stops on a released file with one line added above a hunk ("does not apply
  cleanly") and on one whose patched line was changed ("does not apply").

The two mutant survivors, a clock gate's inverted clock in ``rtl/ihp/dss_cg.v`` and the lost
reset of ``write_q`` in ``rtl/site/bnk_banks.v``, lie in released code and are those of the
release's draw.

Faults met on the way
---------------------

* The first bench did not build: ``before`` is a keyword of SystemVerilog.
* The first ``trig_edges`` run failed at ``TOP_CTRL`` 0x1: sites 1 to 3 did not start. The
  start that armed them again after a broadcast is a posted write, and it reached the core side
  one cycle after the next edge. The bench now reads ``SRC_STATUS`` back after each start, which
  waits for the write and checks the sites armed.
* The first wrapper map of the patched RTL differed from the committed one in its second line
  alone, which names the folder of the netlists. The reference now runs in the copy with the
  released target's own folders, and the two maps are equal.

Not run, and weaknesses
-----------------------

* The change on the released layout, and with it the whole sign-off of
  ``signoff/dss_top_eco1.toml``: its ``[files]`` names only the synthesized netlist so far, and
  gatesim, equiv, rtl and frozen have no final netlist or layout to read.
* The patches are made against the RTL of release 1.0 on this branch. Release 1.1 is not on it.
  If 1.1 changes a patched file, ``make eco1-src`` stops and the patches must be made again.
* The cycle of a write is checked against ``trig_bcast``, not absolutely, since the ports do not
  show it. A fault that delayed both bits alike would pass the sweep.
* The sweep's switch point rests on the phase alignment of the two bench clocks. At another
  ratio of periods it moves (10 cycles at 8 ns, 8 at 10 ns) and is found again by the
  ``trig_bcast`` sweep.
* The sky130 figures are synthesis's estimates; the reference is not placed.
* The lock check could not compare anything from this work tree (no lock folder beside it, so
  the check reads N/A). The ECO's configuration includes the same limits files as the top's.
