Port comparison of the site with release 1.2
============================================

Release 2.0 lowers the site's power and keeps its function. The compare array and the aligner
are isolated from the window while their results are not used, and idle registers are
clock-gated. We check that nothing else changes by simulating release 1.2's site RTL and the
site in ``rtl/`` side by side. Both copies get the same stimulus at their ports, and every output
port, ``CAP_STATUS`` and the lock loop's state and offset are compared in every cycle.

The comparison was first built and run while ``rtl/`` still held release 1.2's site, whose diff
from commit 14f9a55 was empty, and it passed there. It was then run on release 2.0's site RTL,
where it also passes (section Runs).

The two copies
--------------

Release 1.2's site is the site's files at commit 14f9a55, since ECO 1 changed the top only.
``tests/port_compare/release12.py`` reads ``rtl/site``, ``rtl/common`` and ``rtl/ihp`` at that
commit with ``git show`` and prefixes ``r12_`` to the 22 modules they define, at each declaration
and instance. Kit cells and SRAM macros (``sg13g2_*``, ``RM_IHPSG13_*``) keep their names, so both
copies run on the same models. The generator stops if a module name is left anywhere else in
the code. Its output, ``tests/port_compare/release12_site.v``, is committed.

``make port-compare-source`` writes the file again into ``build/port_compare`` and fails if it
differs from the committed one. We saw it fail twice on purpose:

* in a clone of depth 1, with ``release12: FAIL commit 14f9a55 cannot be read from this repository``;
* in a full clone with one line of the committed file changed, where ``cmp`` named the line and
  the target printed that the file differs from what its generator writes.

The testbench
-------------

``tests/port_compare/port_compare_tb.sv`` places ``r12_dss_site`` and ``dss_site`` at the same P.
Every input is one net shared by both copies. Inputs change 1 ns after the rising edge, and the
outputs are compared at the falling edge with the four-state operator ``!==``.

=================================  ================================================================
Input                              Drive
=================================  ================================================================
``cap_data`` ``cap_valid``         the capture stream below; random data while ``cap_valid`` is low
``dn_*``                           one command or none a cycle, strobes with their own mask;
                                   address and data random while ``dn_valid`` is low
``upx_*``                          random answers, only where no answer of the site is on its way
``rst_n``                          low for 2 to 6 cycles, at random points and in directed cases
``scan_in``                        random; ``scan_en`` and ``test_mode`` are held at 0
``site_id`` ``site_outer``         set in reset at the start of each segment
=================================  ================================================================

=================================  ================================================================
Compared in every cycle            Source in each copy
=================================  ================================================================
``src_data`` ``src_valid``         ports
``up_valid`` ``up_site``           ports
``up_err`` ``up_rdata``            ports
``dnx_*`` (nine ports)             ports
``rec_done`` ``rec_code``          ports
``scan_out``                       ports
``CAP_STATUS``                     built as the register reads it, from the ``u_ctl_regs`` inputs
                                   ``lock_state``, ``lock_offset``, ``half_state``,
                                   ``record_armed``, ``last_code`` and ``last_loss``
loop state and offset              ``u_fll_loop.state_q``, ``u_fll_loop.offset_q``
=================================  ================================================================

The first cycle with a difference prints one ``MISMATCH`` line for each signal that differs,
with the cycle and both values, and ends the run with ``PORT COMPARE FAIL``. A clean run ends
with ``PORT COMPARE PASS`` and its counts. The counts and the directed cases are taken from
release 1.2's copy, whose internal names are fixed by its commit, so they do not depend on the
RTL under test.

Stimulus
~~~~~~~~

The stream carries a random 32-bit sync pattern under a random mask every F valid words, at a
bit offset from 0 to 127, with random data between. A pattern that crosses a word boundary
carries into the next valid word. To force a miss, a frame carries the pattern with its lowest
compared bit inverted.

A run is a series of segments. Each segment sets ``site_id`` and ``site_outer`` in reset, so that
every ``site_id`` and both values of ``site_outer`` are run, and then runs the directed cases
followed by random stimulus. The random part mixes register writes and reads, waveform writes and
reads, readback reads, ``HALF_CTRL`` releases, ``RB_OPEN`` followed by reads of the half in order
and ``RB_CLOSE``, strobes of every kind, commands for other sites and broadcasts, answers on
``upx_*``, gaps of up to 60% in ``cap_valid``, one-bit slips, blanked frames and resets. Writes
that move the loop (``LOCK_CFG``, ``SYNC_PAT``, ``SYNC_MASK``) are rare and usually agree with the
stream, so the loop locks and records complete between them. There, F stays from 2 to 40, and V
and X from 1 to 4. The stimulus draws from one seeded generator, so a run repeats exactly. The seed is
printed first and can be set with ``PORT_COMPARE_SEED``.

Directed cases
~~~~~~~~~~~~~~

Each directed case names the bins it aims at, and the monitor marks a bin when release 1.2's
copy is seen in that situation. A run fails if a bin is not reached, or if it completes no
record, reads nothing back, plays no source word, passes no ``upx_*`` answer or arms nothing.
A run that exercises nothing cannot pass. The bench printed ``PORT COMPARE FAIL: the stimulus
did not reach every case`` for a run with no segments.

The write sweeps step the write's cycle over every frame position of the loop, counted from
the boundary word, in VERIFY (V = 8) and in LOCK. Each write keeps the register's value, so it
acts only by returning the loop to HUNT. The start sweeps step a capture start over every
frame position in LOCK, with both halves free, and a bin is reached only when that record starts.
A position is the loop's frame position in the cycle where the write or the start strobe reaches
the register or record logic. The sweeps run at both values of ``site_outer``, because the inner
site takes strobes a cycle later.

The armed-lock case takes a capture start in HUNT under an inverted ``SYNC_PAT``, then writes
the true pattern, so the record waits armed and starts at the first boundary in LOCK. It was
added after two wrong aligner enables passed the runs without it (see below).

Bins reached in the runs recorded here (all of them in every run):

==========================================================  ============  ============  ============
Case                                                        Bins          Hits, short   Hits, long
                                                            short / long  P = 16        P = 16
==========================================================  ============  ============  ============
HUNT to LOCK at F = 2, 5, 12 and 37                         4 / 4         969           8,741
miss ends VERIFY                                            1 / 1         356           6,953
miss in LOCK below X, then a find clears the count          2 / 2         250           4,266
X misses in a row end LOCK (per X drawn)                    2 / 3         89            1,821
loss of lock ends a record                                  1 / 1         185           4,298
one-bit slip of the sync, relocked at the new offset        2 / 2         8             16
write of each lock register at each position,               228 / 672     515           3,749
VERIFY and LOCK, F = 2, 5, 12 (and 37 in the long run)
the same with 25% gaps in ``cap_valid``, F = 12             144 / 144     528           627
capture start at each position in LOCK, F = 2, 5, 12, 37,   224 / 224     294           3,365
offset 0 and another
the same with 25% gaps, F = 12                              24 / 24       48            96
record armed in HUNT or VERIFY, started at the first        20 / 20       20            55
boundary in LOCK, F = 2, 5, 12
reset in VERIFY, in LOCK, while a record fills              3 / 3         16            128
record completed at each segment's site settings            4 / 8         1,168         13,886
``RB_OPEN`` of a FULL half                                  1 / 1         554           6,792
==========================================================  ============  ============  ============

The short run at P = 128 reached the same 660 bins, and the long run at P = 128 the same 1,109
as the long run at P = 16.

Runs
----

The simulator runs the bench in four states through ``four-state-run`` of ``tools/sim.mk``, called
by ``tests/run_port_compare.sh`` with the site RTL folder as an argument. Each run's log goes to
``build/port_compare``. ``make port-compare`` (in ``make ci``) runs the short run at P = 16 and
at 128. ``make port-compare-long`` (in ``make signoff``) runs the long ones. We measured about
30,000 compared cycles a second at both ends of P and sized the runs to that.

=====  ===  ====  ========  ==========  =========  ======  =========  =========  =====
Run    P    Seed  Segments  Cycles      Words      Locks   Records    Readback   Time
                                                           completed  reads
=====  ===  ====  ========  ==========  =========  ======  =========  =========  =====
short  16   1     4         752,093     583,911    1,015   1,168      8,283      25 s
short  128  1     4         680,226     522,298    1,570   1,626      12,031     24 s
long   16   2     8         12,488,385  9,269,938  10,573  13,886     78,917     417 s
long   128  2     8         12,172,119  9,102,054  22,814  25,568     139,131    403 s
=====  ===  ====  ========  ==========  =========  ======  =========  =========  =====

Each segment of a short run has 150,000 random cycles, each of a long run 1,500,000, and the
long run adds the write sweep at F = 37. ``make port-compare`` took 49 s in all. All four runs
passed. The closing lines of the short runs:

::

    P = 16, short run, seed 1: exit 0 after 25 s
    PORT COMPARE PASS: 752093 cycles compared, 583911 words, 1015 locks, 723 misses, 1976 returns to HUNT, 26896 config writes, 5555 arms, 1168 records completed, 8283 readback reads
    P = 128, short run, seed 1: exit 0 after 24 s
    PORT COMPARE PASS: 680226 cycles compared, 522298 words, 1570 locks, 2261 misses, 3926 returns to HUNT, 33836 config writes, 8459 arms, 1626 records completed, 12031 readback reads

and of the long runs:

::

    P = 16, long run, seed 2: exit 0 after 417 s
    PORT COMPARE PASS: 12488385 cycles compared, 9269938 words, 10573 locks, 13645 misses, 21905 returns to HUNT, 763378 config writes, 212572 arms, 13886 records completed, 78917 readback reads
    P = 128, long run, seed 2: exit 0 after 403 s
    PORT COMPARE PASS: 12172119 cycles compared, 9102054 words, 22814 locks, 51374 misses, 60744 returns to HUNT, 680317 config writes, 190882 arms, 25568 records completed, 139131 readback reads

Here a miss is a check that failed in VERIFY or LOCK, a config write is any register write the
site took, and an arm is a start that found a FREE half and a valid ``CAP_CFG``.

The wrong enable
----------------

``make port-compare-fault`` copies ``rtl/`` into ``build/port_compare/fault``, applies
``tests/port_compare/wrong_enable.patch`` and runs the short comparison at both P on the copy.
It passes only if each run ends on a mismatch. A patch that does not apply, a build that fails or
a run that passes fails the target. The patch takes the lock-configuration write decoded at the
pins out of the compare's enable (``search_live`` in ``fss_live``), so a word compared in the
cycle before a ``SYNC_PAT``, ``SYNC_MASK`` or ``LOCK_CFG`` write is isolated although the loop
judges it in HUNT. Both runs failed on the loop state and ``CAP_STATUS``, where the stale match
register gave a find that release 1.2 does not make:

::

    MISMATCH cycle 222109 CAP_STATUS: release 1.2 c4, rtl c5
    MISMATCH cycle 222109 u_fll_loop.state_q: release 1.2 0, rtl 1
    MISMATCH cycle 64 CAP_STATUS: release 1.2 100, rtl 101
    MISMATCH cycle 64 u_fll_loop.state_q: release 1.2 0, rtl 1
    port-compare-fault: the wrong enable was caught at P = 16 and 128

Two more wrong enables of release 2.0's RTL were run the same way, by hand on copies of
``rtl/`` and not committed. Each was caught at both P:

=====================================================  ===========================================
Edit of ``fss_live``                                   First mismatch, P = 16 and P = 128
=====================================================  ===========================================
boundary window without word B - 1                     cycle 59,477 and 21,210, ``up_rdata``
aligner enable without the record term                 cycle 58,296 and 20,080, ``up_rdata``
=====================================================  ===========================================

Before release 2.0's RTL landed, the target ran with a patch that opened the aligned register's
gate one cycle late, which both runs caught on ``up_rdata`` (cycles 59,968 and 21,717).

On the RTL before release 2.0 we also tried other wrong enables of the same kind, each edited by
hand into a copy of ``rtl/`` under ``build/mutants`` and run with the short runs at both P. These
copies are not committed.

=====================================================  ===========================================
Edit                                                   First mismatch, P = 16 and P = 128
=====================================================  ===========================================
``fss_search`` match register loaded only in HUNT      cycle 81 and 64, loop state
the same, and also where its ``position_q`` is 0       cycle 233 and 64, loop state
the same, and also where its ``position_next`` is 0    cycle 71 and 64, loop state
aligned register's gate enabled in LOCK only           cycle 70,095 and 34,989, ``up_rdata``
aligned register's gate enabled outside HUNT only      cycle 70,095 and 34,989, ``up_rdata``
aligned register's gate enabled only while a record    cycle 57,511 and 19,323, ``up_rdata``
is pending, armed or filling
``dnx_addr``, ``dnx_wdata`` loaded only with           cycle 1, ``dnx_addr`` and ``dnx_wdata``
``dn_valid``
=====================================================  ===========================================

The two enables that follow the loop state (LOCK only, and outside HUNT) first passed every run.
At offset 0 and F = 2, a record armed before the loop locks starts in the cycle after the loop
enters LOCK. It takes the aligned word loaded in the cycle of the lock, while the state register
still read HUNT or VERIFY, which is where these enables are closed. No case had such a record.
With the armed-lock case added, both fail in its first run (F = 2, offset 0, V = 1), at cycle
70,095 of the short run at P = 16, 90 cycles after the case begins.

Release 2.4's repair
--------------------

Release 2.4 changes the site's function on purpose (starts decided at their strobe, an inner site
acting with the outer one, the bubble count cleared when a play begins), so the comparison with
release 1.2 as it was fails at cycle 63 of the first segment. ``tests/port_compare/release12.py``
now applies ``tests/port_compare/release12_repair.patch`` to the files it reads at commit 14f9a55
before it renames them. The patch is the repair written on release 1.2's own versions of the seven
files it touches: ``bnk_record.v`` takes release 2.4's diff as it is, ``reo_setup.v``,
``ser_setup.v``, ``ser_issue.v`` and ``ser_packer.v`` are release 2.4's files without their clock
gates, ``ctl_bus.v`` gains the inner command stage with release 1.2's own strobe register, and
``dss_site.v`` the wiring. A diff of each patched file against ``rtl/site`` shows only the clock
gates, so the comparison still shows that the power work changes no function. It shows nothing
about the repair itself, whose rules the project's benches check. Every hunk must apply at its
own line, or the generator stops.

Two changes to the testbench came with it. Release 1.2 has no ``trig_stop``, and the random writes
of ``SRC_CFG`` and the broadcast register writes set bit 9 some 23 to 37 times a short run, so the
stimulus clears the bit and a check stops the run if a write still carries it; the comparison of
release 2.3 with release 1.2 had already failed on it (``up_rdata`` 0x2 against 0x202). And the
wrong clock-gate enable of ``make port-compare-fault`` was no longer caught at P = 16: it shows
only when a word compared just before a lock-configuration write matches where the open compare
did not, and the sweep's next write had dropped that find. A new sweep of lock-configuration
writes on a stream with a sync every 2 words (F = 12), with 3 cycles after each write, catches it
in the first segment again (cycle 57,673 at P = 16, 20,091 at P = 128). A directed case writes
``CAP_CFG`` and ``SRC_START`` while a start waits for its set-up and starts again on the new
values.

=================  ============================================  =========
Run                Result                                        Time
=================  ============================================  =========
P = 16, short      PASS, 762,680 cycles, 807 of 807 cases        28 s
P = 128, short     PASS, 690,732 cycles, 808 of 808 cases        65 s
P = 16, long       PASS, 12,351,918 cycles, 1,257 of 1,257       298 s
P = 128, long      PASS, 12,153,792 cycles, 1,257 of 1,257       910 s
=================  ============================================  =========

On bad inputs the short runs fail at both P: release 2.3's RTL, release 2.4's first RTL without
the bubble change, an inner-only and an outer-only broken lock-write enable, and the range, the
serializer set-up, the reorder set-up and the inner command gates enabled on the wrong term.

What is not checked
-------------------

* An X in both copies compares equal. Registers without reset and the memories start unknown in
  both, so a difference that shows only as a known value against another X is seen, but not one
  hidden under X in both.
* Scan is not run, since ``scan_en`` and ``test_mode`` are 0 throughout, so the gates'
  ``test_en`` paths and ``scan_out`` after stitching are left to the scan checks.
* F, V and X stay within 2 to 40, 1 to 8 and 1 to 4. Values outside the specified ranges, whose
  behaviour the specification leaves open, are not driven, so a change there would not be seen.
* Answers on ``upx_*`` never meet the site's own answers, as the bus master guarantees, so the
  merge is not driven outside its protocol.
* Each length runs one seed at each P. A run stops at the first cycle with a difference, so later
  differences of the same run are not reported.
* Counts and bins come from release 1.2's copy. The copy under test is seen only at its ports,
  in ``CAP_STATUS`` and in the loop state and offset.
