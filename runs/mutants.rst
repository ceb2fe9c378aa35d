Mutant survivors of releases 1.0 and 2.0
========================================

Both levels of release 1.0 passed the mutant bars, 28 of 30 caught at each level and all 20 in
control logic, but four mutants survived (review item R4-2). We gave each a test written from the
interface, not from the mutant, and ran both mutant checks again on the release RTL with the
mutant draw unchanged.

=====  ======  ============================  ========================================  ========================
Level  Mutant  Place                         Change                                    Answered by
=====  ======  ============================  ========================================  ========================
top    18      ``rtl/ihp/dss_cg.v:10``       clock inverted at pin CLK of the          the site bench, which
                                             read-data clock gate of                   the top cannot reach,
                                             ``u_site1.u_rdb_read.g_bank[2]``          so it still survives
top    27      ``rtl/site/bnk_banks.v:30``   ``u_site1.u_bnk_banks.write_q`` never     run ``test=reset``
                                             reset
site   15      ``rtl/site/bnk_banks.v:30``   ``u_bnk_banks.write_q`` stuck at 1        run ``test=reset``
site   32      ``rtl/site/ctl_bus.v:109``    ``~dn_bcast_q`` stuck at 1 in             the site bench, run as
                                             ``read_here``                             an extra bench
=====  ======  ============================  ========================================  ========================

Write register and reset (15, 27)
---------------------------------

The bank write register writes the macros at the end of the cycle after ``take``. Between
records it holds the last word, and the macro already holds that word, so writing it again in
every cycle (15) changes nothing. A ``write_q`` that keeps its value through reset (27) differs
in the same single case: a reset that falls in the cycle of a bank write. The design drops that
write, and both mutants make it.

The reset run now ends with that case at every site. A record of N 64 fills half 0 and is
released unread. A second record of N 64 (M 3) then fills half 0 again, and the testbench pulls
``rst_n`` low 1 ns into the cycle that writes its aligned word 8 at site 0, a cycle found from
the first record's latency. After the reset a record of N 4 goes into half 0, and a readout of all
64 positions must give that record's four words, the second record's words written before the
reset and the first record's words beyond. Sites 1 to 3 lock at offsets other than 0, where an
aligned word ends one stream word later, so the reset falls on their word 7. The Interface of
roscoelite-dss, section Reset, now states that a bank write due in the cycle of the reset is not
done and that the memories keep their words. The run prints::

    reset in a bank write: cycle 22113, samples written before it 32 28 28 28

Broadcast read (32)
-------------------

A site decodes a broadcast read (``dn_bcast`` high, ``dn_write`` low) as nobody's read, so it
reads nothing and never answers. The bus master never issues one, and answers host reads of the
broadcast region with 0 itself, so no input of ``dss_top`` reaches the term. The Interface of
roscoelite-dss now says so in section Down and up buses. The site bench drives ``dss_site``'s
ports, and at the end of its run it sends a broadcast read in each space. The read must appear
on ``dnx_*`` one cycle later, and ``up_valid`` must stay low for 15 cycles.

The site bench builds at P = 16 for ``make bench-site``. It now takes P from a define that
``tests/run_site_bench.sh`` sets, so without it the same bench builds the site as it stands, at
P = 128, with no parameter override. ``signoff/dss_site.toml`` runs it as an extra bench, which
counts for the mutant and coverage checks but not at a release.

Read-data clock gate (18)
-------------------------

With its clock inverted, the gate clocks a bank's read-data register at the falling edge after
the read instead of the next rising edge. The macro's ``DOUT`` changes only at a read edge, so
the register takes the same word half a cycle early. The answer leaves one cycle after the
capture, and the early capture is seen only when a second read of the same bank follows in the
very next cycle. Then the register holds the second word before the first answer leaves.

The top never issues such a pair. The readout job reads positions in order, and consecutive
positions lie in different banks, so a bank sees at most one readback read in four cycles. No
dss_top bench can catch the mutant, and it stays a survivor at the top. The site bench now reads
a record of N 64 bank by bank on consecutive cycles, then one position three times and then
backwards, each answer exactly 5 cycles after its read. The interface's section Down and up
buses states that a site answers such reads, and the extra bench carries the check into the
site's mutant runs.

We saw both site checks fail on a bad input. Copies of ``ctl_bus.v`` (the broadcast term
removed) and ``rdb_read.v`` (bank 2's gate clock inverted) were built with the site bench
outside the repository, at P = 16 and at P = 128:

* broadcast read of space 0 answered on up_valid (both P)
* burst read 32: position 2 is 0x577e5028, expected 0xbabade72 (P = 16, and likewise at 128)

Mutant checks before and after
------------------------------

Before is the run at commit cd72d84 of the main branch, whose RTL differs from the release only
in one header comment line of each file and whose bench only in comments. The draws matched
mutant for mutant. After is the run on the release RTL with the benches of commit dbc9069. Equivalent
counts the mutants proved equivalent in the whole draw and in the control draw. The run times
vary by some 20% with the machine's load.

=====  ======  =============  ================  =================  ===========  =======
Level  Run     All caught     Control caught    Survivors          Equivalent   Time
=====  ======  =============  ================  =================  ===========  =======
top    before  28 of 30       20 of 20          18, 27             2, 1         167 s
top    after   29 of 30       20 of 20          18                 2, 1         137 s
site   before  28 of 30       20 of 20          15, 32             2, 1         89 s
site   after   30 of 30       20 of 20          none               2, 1         93 s
=====  ======  =============  ================  =================  ===========  =======

At the site, the top's bench alone catches 29 of 30 (96.7%), which is what a release judges,
since 32 falls only to the extra bench. One mutant of each draw at the site stays set aside by
rule, as before.

Cost and other checks
---------------------

* ``--only design,bench``: pass at both levels, 20 s at the top and 23 s at the site including
  the build. The nine runs take 4.6 s together (4.1 s before), and the reset run grew from 172
  to 191 us of simulated time.
* ``--only coverage``: pass and unchanged at both levels, site 99.8% of lines and 99.0% of
  branches, top 99.7% and 98.5% (42 s and 38 s).
* ``make bench-site`` at P = 16: BENCH PASS, 149 lock states, 21 records, 451 samples and 1535
  answers compared. The extra bench at P = 128 runs in under 0.1 s.

Not checked
-----------

* Survivor 18 remains at the top, for the reason above. Its check lives in the site bench only.
* Gate-level runs of the new reset case (gatesim) and ``signoff run --release`` were not run,
  since this build folder holds no layouts.
* The faulty copies of ``ctl_bus.v`` and ``rdb_read.v`` were built by hand and not kept.
* The latency that places the reset is measured from the first record at the same offset and
  taken to hold for every word of a record, which the capture pipeline's fixed depth gives.

Survivors of release 2.0
------------------------

Release 2.0's RTL left four mutants of the top's draw alive against the locked testbench, which
caught 27 of 30 and 19 of 20 in control logic. The site's draw was caught whole with the site's
extra bench. Three of the four show only in situations that the testbench never drives, so we
wrote a bench of ``dss_top`` for those situations from the specification and the interface, and
ran both mutant checks again on the same RTL with the draw unchanged.

======  ============================  ================================================  ==========================
Mutant  Place                         Change                                            Now
======  ============================  ================================================  ==========================
7       ``rtl/site/fss_search.v:44``  ``window_new`` of ``u_site3`` stuck at 1 in       survives, changes no
                                      the restart count of the search position          output at P = 128
21      ``rtl/ihp/dss_cg.v:9``        enable of the match register's clock gate of      survives, changes no
                                      ``u_site1`` stuck at 1                            output
22      ``rtl/site/fss_live.v:43``    pin decode of lock-configuration writes of        caught by the lock bench,
                                      ``u_site3`` inverted in ``search_live``           run ``test=lock_writes``
97      ``rtl/site/ctl_bus.v:132``    ``dn_write`` stuck at 0 in the pin decode of      caught by the same run
                                      ``u_site3``, which then never fires
======  ============================  ================================================  ==========================

The lock bench
~~~~~~~~~~~~~~

``tests/lock_bench/dss_lock_tb.sv`` drives ``dss_top`` at its ports and reuses the testbench's
model, AHB host and monitors. Its class extends the testbench's class, and its module is the
testbench's module with the bench's own capture streams. The testbench itself is unchanged. The
bench has two runs.

``test=find_gaps`` puts the loop in HUNT with no pattern in the stream. Each site then gets three
plain words, the sync word S, 0, 1 or 2 gap cycles, word S + 1, and a word or a gap in each of the
two cycles after S + 1. Those two cycles are the ones in which the loop judges S and restarts its
frame count. Words with 25% random gaps follow up to S + F + 1. With X = 1 a frame count that
restarted anywhere but at S loses the lock at the next boundary, so one frame after the find
every site must be in LOCK at its offset, with V = 1 and with V = 2. A record of N = 16 is then
captured from the gapped stream and read back against the model. Twelve rounds give every site
all twelve gap cases, at offsets 0, 31, 97 and 127 (the last two spill into the next word) and
at F = 5, 12 and 37.

``test=lock_writes`` uses marked frames. Every word of a frame carries the pattern, word j at its
own offset (5 + 11j) mod 97, so the offset of a find names the word that was judged. With the loop
in LOCK (V = 1, F = 16) or in VERIFY (V = 15, F = 24, which stays 14 frames), the bench broadcasts
a write of ``SYNC_PAT``, ``SYNC_MASK`` or ``LOCK_CFG`` with the value the register holds. The
write returns the loop to HUNT, and the first word judged there is the one compared while the
write is at the site's pins ("roscoelite-dss specification", section Power recovery). The new
lock therefore sits on that word's mark. After every write the bench reads ``CAP_STATUS`` of all
four sites and requires:

* every site in the sweep's state on a mark of the frame;
* the two inner sites on one mark and the two outer sites on the next, since an outer site takes
  a write one cycle after the inner site ("Interface of roscoelite-dss", section Down and up
  buses);
* every write from an hclk edge of the same phase relocking as many cycles after its edge,
  modulo F, as the first one did;
* every register meeting the pins at every frame position, counted from the boundary of the lock
  before.

The frame position follows from the marks of two successive locks, so the bench needs no
knowledge of the bridge's latency. It learns that latency modulo F from the first write of each
hclk phase and then waits for the hclk edge whose write meets a position not yet met. The sweeps
need one write for each of their 48 and 72 register and frame positions. A write that meets the
pins outside the boundary window (words B - 1 to B + 4) is judged live only through the pin
decode, which gives 30 and 54 positions at which 22 and 97 move the new lock.

The two runs take 83 and 148 us of simulated time, under a second together. ``make lock-bench``
runs them on ``rtl/`` or on a copy, and ``signoff/dss_top.toml`` runs them as an extra bench,
which counts for the mutant and coverage checks and not at a release.

Pin decode of lock-configuration writes (22, 97)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the testbench's stream the pattern stands only in the boundary word. A word compared outside
the boundary window holds no pattern, and the result that an isolated compare keeps (from word
B + 4) has none either, so a write that meets the pins there is judged alike with and without
the pin decode. With marked frames the kept result names another word. Both mutants failed the
LOCK sweep at its sixth write, where ``u_site3`` relocked one mark behind ``u_site0``::

    LOCK sweep, write 6 of register 4: outer sites found marks 7 and 6

The port comparison with release 1.2 catches the same fault with its write sweeps
(``make port-compare-fault``), but it is not part of the mutant check.

Restart count (7)
~~~~~~~~~~~~~~~~~

At a find the search restarts its own frame position behind the words already compared after
the found one: the word in the match register and the word compared in the cycle of the find.
With ``window_new`` stuck at 1 in that count, a find judged in a cycle with no word compared
(a gap in ``cap_valid`` two cycles after word S + 1 reaches the pins) starts the search position
one word ahead of the loop's own count, and it stays ahead until the next find. At P = 128 that
position has one use, the boundary window of ``search_live`` and ``align_live``. The block base
it also steps in HUNT has a single value at P = 128, so the HUNT search is unchanged.

The window then covers words B - 2 to B + 3 of the loop's frame instead of B - 1 to B + 4. No
read outside HUNT needs B + 4:

* in VERIFY and LOCK the loop judges only word B;
* a miss judged at B returns the loop to HUNT with at most B + 1 and B + 2 in flight, with or
  without gaps, since they are the words compared in the two cycles up to that judgement;
* a write returns the loop to HUNT through the pin decode, which does not use the position;
* a record starting at B takes aligned words B and B + 1 (and at offset 0 the word compared
  with B - 1) before its own state holds the aligner open.

So the mutant changes no output of a site built at P = 128, the only P that ``dss_top`` builds,
while F is in its range of 2 to 4095. Below 128 the block base steps at the search's own frame
boundary, one word early, so the HUNT search order changes. The short port comparison at P = 16 with the stuck value patched
into ``fss_search.v`` failed at cycle 18,767 on the loop state and ``CAP_STATUS``. At P = 128
the same copy passed the short comparison (680,226 cycles, with up to 60% gaps) and both runs of
the lock bench, whose run ``test=find_gaps`` drives the case at every site. A gap in the second
cycle after S + 1 is a find judged with no word compared, and a probe in a copy of the bench
counted 6 such finds of 12 at each site.

Match register's gate (21)
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the gate held open the match register and its base load in every cycle. Every reader of
them (``found``, ``found_offset`` and ``check_hit`` in the encoder, ``check_ahead`` in
``fss_live``, the base steering in HUNT) is qualified by ``match_valid``, which is set in the
cycle after a word is compared. The two designs can therefore differ only in a cycle after a
word compared while ``search_live`` was low, when the original keeps an earlier result and the
mutant takes the compare of the isolated window. That compare is not always zero: with
``SYNC_PAT`` and ``SYNC_MASK`` sharing no bit, every offset matches the isolated window.

The argument does not rest on the value. By the table of terms in "roscoelite-dss
specification", section Power recovery, every word whose result the loop reads is compared
while ``search_live`` is high: words judged in HUNT were compared in HUNT, in the cycle after a
boundary miss or during a lock-configuration write, words judged in VERIFY and LOCK are boundary
words, and ``check_ahead`` is read only for a boundary word. The base steering reads the match
register only in HUNT, and a loop in HUNT in cycle c had ``search_live`` high in c - 1 by the
same terms. So all other state stays equal, the five registers that differ are never read where
they differ, and no output changes. The short port comparison passed at P = 16 and 128 with the
gate's enable tied high in a copy of ``fss_search.v``.

The terms rely on ``site_id`` being constant, as it is at the top, where each site's pins are
tied. The pin decode compares ``dn_site`` with ``site_id`` a cycle before the register write
compares the registered ``dn_site`` with it. If ``site_id`` changed in between, a write could be
performed with no decode ahead of it, and the loop would judge an isolated compare in HUNT.

Equivalence runs
~~~~~~~~~~~~~~~~

We also ran the equivalence checker on each of the two mutants, with the mutated RTL of one site
as the reference and release 2.0's routed site netlist as the design, the netlist that the
release's equivalence check proved equal to ``rtl/``. The patches are in ``tests/mutants``. The
third row of the table is ``make -f tools/equiv.mk equiv-mutant`` with ``EQUIV_MUTANT``,
``EQUIV_SITE_ID``, ``EQUIV_SITE_OUTER`` and ``EQUIV_NETLIST`` set. The other rows were run by
hand with the same reference and netlist and differ only in the inputs held or the run mode.
Neither mutant was proved.

===============================  ====================================  ====================================
Inputs held, run mode            ``match_gate_open`` (21)              ``restart_count`` (7)
===============================  ====================================  ====================================
``scan_en``                      difference at ``up_rdata``            difference at ``up_rdata``
``scan_en``, ``test_mode``       difference at ``up_rdata``            difference at ``up_rdata``
both, and the site's ties        no answer after about 6 minutes,      difference at bank 0's write data
                                 no relation found between the         (an earlier run by hand: no answer
                                 registers (``u_site1``: 1, 0)         after 400 s) (``u_site3``: 3, 1)
the same, from a named reset     no answer, budget of 900 s used       not run
the same, registers without      no answer, budget of 1,800 s used     not run
reset free after the reset
===============================  ====================================  ====================================

The checker marks the trace of each difference as incomplete, so we replayed the port values of
each trace on two copies of the site RTL, unmutated and mutated, in simulation from a start of
zeros, and compared their ports, loop state and bank writes:

* In the traces with ``site_id`` free, ``site_id`` changes from cycle to cycle, and the copies
  part after such a change. For 21 the first parting follows a ``SYNC_PAT`` write that named site
  0 at the pins while ``site_id`` was 3 and was performed a cycle later with ``site_id`` at 0,
  the case of the last paragraph above.
* The trace of 7 with the ties held writes ``LOCK_CFG`` with F = 1 and V = 0, both outside their
  ranges. With F = 1 every word is a boundary, so a record armed in HUNT starts at a word
  compared before the find restarted the search position, and the mutant's position closed the
  aligner on a word that the unmutated copy kept open. The copies' first bank write differed at
  cycle 39 of 41. Within F's range of 2 to 4095 the first boundary in LOCK comes after the
  restart, as the argument above takes.

With the ties held, the checker found no difference for 21 but no relation between the two
designs' registers either. The checker's search is not repeatable: the same job for 7 once ran
400 s with no answer and once found the trace above. The replay bench and its vectors were built
by hand under ``build/`` and are not kept. The arguments for 21 and 7 therefore rest on the
reasoning above and on the port comparisons, not on a proof.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Every check of the lock bench failed once on a wrong copy of ``rtl/``. Two of the copies are kept
as patches and ``make lock-bench-fault`` (in ``make signoff``) requires both to fail. The others
were edited by hand into copies under ``build/faults`` and are not kept. Each run stops at its
first failed check, which the table gives, unless a line says otherwise.

================================  ==========================================  ==========================================
Check                             Wrong copy                                  First failure, as the run printed it
================================  ==========================================  ==========================================
``find_gaps``, record read back   a filling record takes a word in a gap      site 1: readback position 1 is
against the model                 (``gap_take.patch``), which the testbench   0x3a7997b5, expected 0x872c230a
                                  passes in all eleven runs
``find_gaps``, state one frame    the loop's frame count steps in every       site 0: F 12 V 2 offset 31, 0 gap cycles
after the find                    cycle (run to its end: 22 such failures)    before S + 1, words after it 01: state 1
                                                                              offset 31 one frame after the find,
                                                                              expected 2 at 31
``find_gaps``, HUNT after the     a lock-configuration write leaves the       site 0: lock state 2 after a LOCK_CFG
``LOCK_CFG`` write                loop's state                                write with no pattern in the stream,
                                                                              F 12, expected 0
``lock_writes``, sweep state on   V ignored, so a find always locks           VERIFY sweep, write 1 of register 2: site
a mark                                                                        0 in state 2 on mark 17, expected state 1
                                                                              on a mark of the frame
``lock_writes``, inner sites on   pin decode dropped at ``site_id`` 2         LOCK sweep, write 6 of register 4: inner
one mark                                                                      sites found marks 6 and 5
``lock_writes``, outer sites on   mutants 22 and 97 of ``u_site3``, in the    LOCK sweep, write 6 of register 4: outer
one mark                          mutant check                                sites found marks 7 and 6
``lock_writes``, outer sites one  pin decode dropped at both outer sites      LOCK sweep, write 6 of register 4 at frame
mark after the inner ones                                                     position 5: outer site 0 found mark 6,
                                                                              the inner sites 6
``lock_writes``, same relock      pin decode dropped at every site            LOCK sweep, write 6 of register 4: lock on
time for one hclk phase           (``wrong_enable.patch`` of the port         mark 5, 9 cycles after its hclk edge
                                  comparison)                                 modulo F, 10 for the writes before it
                                                                              from edges of the same phase
``lock_writes``, every register   the same copy, run to its end               LOCK sweep: 400 writes met 34 of 48
at every position                                                             register and frame positions
================================  ==========================================  ==========================================

Before the relock-time check was added, a pin decode inverted at every site (22 at all four
sites) passed the LOCK sweep, because every site then relocked one word early and the marks
still agreed. That check is the one that sees a fault common to all sites.

Mutant checks before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before is the mutant check of both levels at commit 6eb2ae9, whose RTL is release 2.0's. After is
the top's check at commit ca4a798, the last change to the lock bench, and the site's check from
``make mutants`` at commit f2b5130, which added the lock bench as the top's extra bench. The
site's inputs did not change after it, and the RTL is release 2.0's throughout. The draws
matched mutant for mutant at both levels. Equivalent counts the mutants proved
equivalent in the whole draw and in the control draw, and at the site two more of each stay set
aside by rule.

=====  ======  =============  ================  =========================  ===========  =======
Level  Run     All caught     Control caught    Survivors                  Equivalent   Time
=====  ======  =============  ================  =========================  ===========  =======
top    before  27 of 30       19 of 20          7, 21, 22 (all); 97         2, 2         193 s
                                                (control)
top    after   28 of 30       20 of 20          7, 21                      2, 2         241 s
site   before  30 of 30       20 of 20          none                       5, 3         126 s
site   after   30 of 30       20 of 20          none                       5, 3         130 s
=====  ======  =============  ================  =========================  ===========  =======

The top's figures rose from 90.0% and 95.0% to 93.3% and 100%, against bars of 85% and 70%. The
site's are unchanged, and its own bench alone still catches 96.7% and 100%. The top's own bench
alone still catches 90.0% and 95.0%, which is what a release judges, since an extra bench does
not count there.

Cost and other checks
~~~~~~~~~~~~~~~~~~~~~

* The lock bench's runs take 0.3 to 0.5 s each in the mutant check (83 and 148 us of simulated
  time). The top's mutant check took 240 s, 190 s and 241 s in three runs with the lock bench,
  all with the same result, against 193 s before.
* ``make coverage``: pass at both levels and unchanged, site 99.6% of lines and 96.2% of
  branches, top 99.5% and 96.4% (58 s and 59 s). The lock bench reaches no line or branch that
  the testbench misses.
* ``make bench``: pass at both levels, 15 items at the top and 14 at the site, with the figures
  of the release (capture latency 5 cycles, 4.00 samples a cycle, start skew 0).
* ``make lock-bench`` and ``make lock-bench-fault``: pass, 23 s to build and under 2 s to run.

Not checked
~~~~~~~~~~~

* 7 and 21 stay survivors of the top's check. Their arguments are reasoned and backed by the port
  comparison, and the equivalence checker proved neither.
* 7 changes outputs with F = 1, outside F's range, where the behaviour is not specified. The
  argument does not cover a site written with such a value.
* The design relies on ``site_id`` being constant, as the top ties it. A changing ``site_id`` can
  make the loop judge an isolated compare in the unmutated design too. No test drives it, since
  no port of ``dss_top`` reaches it.
* The lock bench runs only at P = 128, the P of ``dss_top``. Below 128 the port comparison at
  P = 16 is the check that sees 7.
* The relock-time check takes the bridge's latency from an hclk edge to the site's pins as fixed
  for each phase of hclk against ``clk_core``, which holds with no other traffic on the bridge,
  as in these runs. A change that made it vary would fail the check with no fault in the sites.
* The VERIFY sweep needs its four reads after a write to end within the 14 frames of VERIFY
  (336 cycles). The longest gap between two writes was 198 cycles.
* The site's mutant check does not run the lock bench, which is a bench of ``dss_top``. The site's
  draw holds no fault of the pin decode or of the restart count.
* Gate-level runs of the lock bench and ``signoff run --release`` were not run, since this build
  folder holds no layouts, and a release does not run an extra bench.
* Apart from the two kept patches, the wrong copies, the replay bench and the probe were built by
  hand and not kept.

ECO site mutant 92, proved (release 2.3.1)
==========================================

Release 2.3's ECO site draw left one survivor in control logic, mutant 92:
``u_ctl_regs.trig_stop_taken_q`` never reset (``rtl/site/ctl_regs.v`` of the patched RTL). The
taken copy of ``SRC_CFG.trig_stop`` is read only in the source stop term, and only while the
source plays. A play starts only from an accepted start, directly or through ARMED, and the same
clock edge that accepts the start loads the copy. So the copy's reset value should never reach a
port.

A bench case first
------------------

We went through the cases that a bench written from the specification could drive to tell the
mutant from the design: a reset in the middle of a play with ``trig_stop`` taken, then a trigger
before any start; a start refused by the setup check; a trigger in ARMED with a start pending. In
every one the source does not play until a start is accepted, and that acceptance loads the copy,
so none of them can part the two. This was reasoning on the RTL, not simulation. We wrote no new
run into the testbench and went to the equivalence checker, which settles the question.

Equivalence from reset
----------------------

``make eco2-mutant-proof`` patches the mutant into a copy of the patched RTL
(``tests/mutants/trig_stop_taken_reset.patch``), writes it as the checker's reference with
``gatesyn ref``, and runs ``tests/mutants/eco2_reset.yaml`` against the ECO's routed site netlist:

* mode ``reset``: both designs from a reset, registers free rather than paired;
* ``rst_n`` held low for 7 ticks of ``clk_core``, the fewest that the Interface of roscoelite-dss,
  section Reset, allows (60 ns at 8 ns);
* ``unset_registers: chosen_after_reset``: a register that no reset sets may hold any value after
  the reset, the mutant's copy among them;
* ``scan_en`` and ``test_mode`` held at 0, one clock, the SRAMs compared at their pins.

The checker takes a word-level reference only as the first design, and refuses the mutant's
reference as the second ("candidate-unparsable: parameters on an instance"). The patched RTL
therefore stands in the job as the ECO's routed netlist, which ``make eco2-site-equiv`` proves
equal to the patched RTL in every release run. Together the two proofs say that, from the
specification's reset on, the mutant and the patched RTL give the same ports.

Results (4 threads, budget 1,800 s; the times are those of the first runs on the development
build, and release 2.3.1's ``make signoff`` gave the same verdicts):

==============================================  ==============  ========================================
Job                                             Time            Verdict
==============================================  ==============  ========================================
mutant 92 against the ECO netlist               about 60 s      EQUIVALENT (exit 0); the Lean checker
                                                                accepted the certificate
mutant 5 (the stop term stuck at 0) against     about 100 s     NOT-EQUIVALENT (exit 1), first
the ECO netlist, the same job                                   difference at the waveform macro's
                                                                address
mutant 92's certificate checked with no         1.4 s           EQUIVALENT (exit 0)
search (``--check``)
mutant 5's job checked against 92's             1 s             INCONCLUSIVE (exit 2): the certificate
certificate                                                     is refused
==============================================  ==============  ========================================

Mutant 5 is the one that the ``trig_stop`` run catches, so the same job fails where the bench
kills. ``make eco2-mutant-certificate`` writes the certificate to
``tests/mutants/trig_stop_taken_reset.cert`` (9.4 MB, as the checker writes it). ``make ci`` runs
``eco2-mutant-check``, which checks the committed certificate against the job's inputs as CI
builds them, and ``eco2-mutant-fault``; ``make signoff`` runs the proof, the check and the fault.

What this does and does not say:

* Signoff's mutant check still reports 92 as survived: it runs the benches, and no bench can kill
  an equivalent mutant. The ECO site's mutant figures are unchanged.
* The proof holds inputs that the job holds: ``scan_en`` and ``test_mode`` at 0 and a reset of at
  least seven clock ticks. In test mode, or after a shorter reset, it says nothing.
* The pass line names what it lets off: registers free, not paired, and ``control_rule: off``,
  so glitches on clocks and resets are not looked for.
* Mutants 7 and 21 of the top keep their record above; they were not tried again.

Release 2.4
-----------

The repaired RTL draws new mutants at both levels. Sign-off's mutant check on the development
build, before the release run:

=====  ====================================  =============  ===============  ==========================
Level  Run                                   All caught     Control caught   Survivors
=====  ====================================  =============  ===============  ==========================
site   the site bench as it was              29 of 30       17 of 20         35, 91, 93, 108
site   with the lock bench at the site too   30 of 30       17 of 20         91, 93, 108
site   with the start-after-a-wait cases     30 of 30       18 of 20         91, 93
top    the release's benches                 27 of 30       19 of 20         8, 21
=====  ====================================  =============  ===============  ==========================

A release judges the design's own bench alone: 96.7% and 85% at the site, 90% and 95% at the top.

* 35 held the inner site's write-ahead decode of a lock-configuration write off. The top's lock
  bench, which sweeps such writes over the frame at all four sites, catches it, so the site's
  sign-off now runs that bench too (``signoff/dss_site.toml``).
* 108 inverted the term that remembers a write held by a waiting start, so the serializer's
  set-up started again after a wait with no write behind it, and a later start waited when it
  should not. The site bench now starts again after a start that waited, with no write between,
  over the window after the wait, and holds its first word to the fixed 9 cycles; the same case
  on the reorder set-up holds a refusal's ``rec_done`` to 4 cycles. Both fail on a copy of
  ``rtl/`` with the term inverted by hand.
* 91 sets ``site_outer`` to 0 in the inner command stage's valid, which an outer site never reads,
  since its commands take the ``dn`` register; no output changes, and the check did not prove it.
* 93 is ECO 2's ``trig_stop_taken_q`` without reset, proved equal from reset at release 2.3.1 as
  mutant 92 (section ECO site mutant 92, proved).
* The top's 8 and 21 are release 2.3's 7 and 21 under new numbers (``window_new`` stuck at 1 in
  the search's restart count, the match register's gate held open), with the record above.

Release 2.5
-----------

Sign-off's mutant check on the development build of release 2.5's RTL, counted with every bench
of the check:

=====  ====================================================  ==========  ==============  ====================
Level  Run                                                   All caught  Control caught  Survivors
=====  ====================================================  ==========  ==============  ====================
site   the site bench as release 2.4 left it                 29 of 30    18 of 20        8, 91, 93
site   with the later starts after a wait (cases a, b, b')   30 of 30    18 of 20        91, 93
top    the release's benches                                 28 of 30    20 of 20        7, 21
=====  ====================================================  ==========  ==============  ====================

A release judges the design's own bench alone: 93.3% and 85% at the site, 90% and 95% at the top.
The check now proves some drawn mutants equivalent and counts them apart from the draw: 5 and 2 at
the site, 2 and 2 at the top in the recorded run; 3 more at the site were set aside by its rule.

* 8 left the deferred write out of the reorder set-up's clock-gate enable, which release 2.5
  opens on any write or deferred write. The set-up of a write held behind a waiting start then
  never ran, since its restart came in the set-up's last phase with the gate shut, and a later
  start was judged on the old N and M. No case started again after such a wait. The site bench's
  cases a, b and b' now do, and check that the later start takes the written values; copies of
  ``rtl/`` with the term taken out of the reorder or the serializer set-up's enable fail them.
* 91 and 93 are release 2.4's survivors of the same numbers, with the record above.
* The top's 7 and 21 are release 2.4's 8 and 21 under new numbers (``window_new`` stuck at 1 in
  the search's restart count, the match register's gate held open).
