Mutant survivors of release 1.0
===============================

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
