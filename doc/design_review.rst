Design review
=============

The plan was reviewed twice before the RTL, each time by readers who had only the requirements
and the plan. They worked concrete cases through it and reported the faults they could show. The
table keeps each fault, its severity, the fix and the test or run that shows it fixed. The result
column names the run or commit that gave it; "open" means that run has not been made yet.

.. review-table

First review
~~~~~~~~~~~~

=====  ===============================================  ========  ==============================================  ===============================================  ========
Id     Failing case                                     Severity  Fix                                             Test or run                                      Result
=====  ===============================================  ========  ==============================================  ===============================================  ========
DR-01  W = 24 with whole samples in a word gives 48     high      waveform as one W-bit stream across words;      bench: every W from 8 to 24 plays a whole-word   open
       bits a read, ``src_valid`` low 1 cycle in 4      packer from any start sample and across the     range every cycle; a range with one bubble a
                                                        wrap; other ranges one counted bubble a wrap    wrap, counted
DR-02  N = 1,000, M = 401: S = 604, 604 + 604 wraps     high      11-bit a, N, S; compare a >= N - S, select      bench: N = 1,000/M = 401, N = 1,020, 1,024, 4,   open
       to 184 in 10 bits; every later address wrong               a + S or a - (N - S)                            read back in order against the model
DR-03  read ``u_site0`` at t and ``u_site1`` at t + 2:  high      fixed answer latency, inner site delays its     bench: answers once each, in issue order;        open
       both answers reach ``up_*`` together                       own answers by two stages; one read a cycle     back-to-back reads over all four sites
DR-04  readback credits spent; a register read of       high      register answers on their own one-entry path;   bench: register reads of every site during a     open
       ``u_site2`` waits for a credit that never                  credits count readback only                     readback stream with the FIFO full
       returns: the bus hangs
DR-05  P = 16 with an 8-cycle frame: the sync always    high      base rotation in HUNT (corrected in the second  site bench at P = 16 and the top bench at the    open
       meets the same base, HUNT never ends                       review, R2-2); base held in VERIFY and LOCK     chosen P: frame periods that are and are not
                                                                                                                  multiples of 128/P, offsets 0, 31, 64, 127
DR-06  N = 1,024 back to back: record r + 2             high      halves FREE, FILLING, FULL, READING; a start    bench: starts with both halves unread refused    open
       overwrites unread words; lock lost mid-record              with no FREE half refused and counted; loss of  and counted, no word overwritten; lock loss
       gives no ``rec_done`` and the sequencer hangs              lock ends the record with ``rec_done``          mid-record ends the record
DR-07  N = 12, M = 3 writes 4 of 12 words; the rest     medium    a start with gcd(M, N) other than 1 refused     bench: N = 12/M = 3 refused with its flag;       open
       keep stale data                                            and flagged                                     N = 12/M = 5 captured
DR-08  a band shared by four banks fed through one      high      banks 0 and 1 face the logic; the gap feeds     first global route of ``dss_site``: no           open
       60 um gap: about 233 nets against 250 tracks               banks 2 and 3 only, about 150 nets              overflow; congestion map of the gap
DR-09  a 0.48 mm north half holds the P = 128 logic     medium    north part 0.53 mm with 12 and 15 um edge       first placement and global route of              open
       at 63%, 72 to 76% after tree and repair                    rows (57% at start); P set from the placed      ``dss_site``: logic-region utilization after
                                                                  count                                           repair and overflow
DR-10  useful skew on the macros spends the 0.7 ns      high      macro clocks balanced with their registers;     slow-corner timing of the SRAM read paths after  open
       skew budget (0.77 ns)                                      hold into macros by delay cells; top trunk      the tree; own skew and insertion script over
                                                                  buffered about every 500 um                     all four sites
DR-11  3% judged at each level gives 6% from the        medium    2% for ``dss_site``, 1% for ``dss_top``         IR drop at both levels, fed at the assumed       open
       chip grid to a site cell                                                                                   landing points
=====  ===============================================  ========  ==============================================  ===============================================  ========

Second review
~~~~~~~~~~~~~

=====  ===============================================  ========  ==============================================  ===============================================  ========
Id     Failing case                                     Severity  Fix                                             Test or run                                      Result
=====  ===============================================  ========  ==============================================  ===============================================  ========
R2-1   steps loop on CAP_START and WAIT_DONE; the       high      every start ends with ``rec_done``, refused     bench: a looping step table with refused starts  open
       third start is refused for want of a FREE                  ones with ``rec_code`` 2 or 3; WAIT_DONE ends   (no FREE half, and bad N and M) keeps running
       half, no ``rec_done`` follows, WAIT_DONE                   on any code; ``EVENTS`` flags the refusal       and sets ``EVENTS``
       waits for ever
R2-2   P = 64, F = 5: one extra base step a frame       high      at each frame boundary in HUNT the base is      site bench at P = 16 and P = 64 style odd        open
       makes 6 steps a frame, the base meets the                  loaded with its value at the previous           periods (F = 5, 7): every offset found
       sync on one block only; offset 70 never found              boundary plus P
R2-3   readout of site 0 waits for credits; a second    high      the readout is a background job in the bus      bench: readout left waiting with the FIFO full,  open
       readout command blocks the command FIFO; a                 master, so the command FIFO always drains; a    a second readout command refused, then a
       status read behind it hangs the AHB bus                    second readout command is refused and flagged   status read answers
R2-4   W = 16, S0 = 1, L = 8: 128 bits span three       medium    the range's first word is kept in a register    bench: W = 16, S0 = 1, L = 8 repeated plays a    open
       words, so two output words need three reads:              and merged with the last partial word of each   word every cycle
       a bubble every pass                                        pass: k reads for k output words
=====  ===============================================  ========  ==============================================  ===============================================  ========

Changes after the first layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===============================================  ========  ==============================================  ===============================================  ========
Id     Failing case                                     Severity  Fix                                             Test or run                                      Result
=====  ===============================================  ========  ==============================================  ===============================================  ========
C-01   first global route of ``dss_site``: 225 nets     high      gaps 90 um, band 40 um; die stays under         global route of ``dss_site`` with the new gap:   open
       cross the upper bank row through a 60 um gap             7.0 mm2 (site 1.46 x 1.02 mm)                   no overflow
       of 250 tracks, 26 to 36 tracks of overflow
C-02   first global route of ``dss_top``: with the      high      the lower step table moved to the south row     global route of ``dss_top``: no overflow         open
       step tables as a facing pair in the north                  beside the sites' feet, pins up; the logic
       part, about 330 nets between the sequencer                 between the tables is one 638 um region
       and the logic below cross the lower table on
       TopMetal1 alone: 5,338 tracks of overflow
=====  ===============================================  ========  ==============================================  ===============================================  ========

The requirements estimate a capture bank at 0.10 mm2; the kit's two-port macro is 0.151 mm2, so
the 22 macros take 3.31 mm2 of the 7 mm2 outline. This is a correction of an estimate, not a
fault of the plan.
