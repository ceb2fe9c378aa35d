Design review
=============

The plan was reviewed twice before the RTL, each time by readers who had only the requirements
and the plan. They worked concrete cases through it and reported the faults they could show. The
table keeps each fault, its severity, the fix and the test or run that shows it fixed. The result
column names the run or commit that gave it; "open" means that run has not been made yet.

.. review-table

First review
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-01
     - W = 24 with whole samples in a word gives 48 bits a read, ``src_valid`` low 1 cycle in 4
     - high
     - waveform as one W-bit stream across words; packer from any start sample and across the wrap; other ranges one counted bubble a wrap
     - bench: every W from 8 to 24 plays a whole-word range every cycle; a range with one bubble a wrap, counted
     - pass, source
   * - DR-02
     - N = 1,000, M = 401: S = 604, 604 + 604 wraps to 184 in 10 bits; every later address wrong
     - high
     - 11-bit a, N, S; compare a >= N - S, select a + S or a - (N - S)
     - bench: N = 1,000/M = 401, N = 1,020, 1,024, 4, read back in order against the model
     - pass, capture
   * - DR-03
     - read ``u_site0`` at t and ``u_site1`` at t + 2: both answers reach ``up_*`` together
     - high
     - fixed answer latency, inner site delays its own answers by two stages; one read a cycle
     - bench: answers once each, in issue order; back-to-back reads over all four sites
     - pass, readout
   * - DR-04
     - readback credits spent; a register read of ``u_site2`` waits for a credit that never returns: the bus hangs
     - high
     - register answers on their own one-entry path; credits count readback only
     - bench: register reads of every site during a readback stream with the FIFO full
     - pass, readout
   * - DR-05
     - P = 16 with an 8-cycle frame: the sync always meets the same base, HUNT never ends
     - high
     - base rotation in HUNT (corrected in the second review, R2-2); base held in VERIFY and LOCK
     - site bench at P = 16 and the top bench at the chosen P: frame periods that are and are not multiples of 128/P, offsets 0, 31, 64, 127
     - pass, lock
   * - DR-06
     - N = 1,024 back to back: record r + 2 overwrites unread words; lock lost mid-record gives no ``rec_done`` and the sequencer hangs
     - high
     - halves FREE, FILLING, FULL, READING; a start with no FREE half refused and counted; loss of lock ends the record with ``rec_done``
     - bench: starts with both halves unread refused and counted, no word overwritten; lock loss mid-record ends the record
     - pass, refuse
   * - DR-07
     - N = 12, M = 3 writes 4 of 12 words; the rest keep stale data
     - medium
     - a start with gcd(M, N) other than 1 refused and flagged
     - bench: N = 12/M = 3 refused with its flag; N = 12/M = 5 captured
     - pass, refuse
   * - DR-08
     - a band shared by four banks fed through one 60 um gap: about 233 nets against 250 tracks
     - high
     - banks 0 and 1 face the logic; the gap feeds banks 2 and 3 only, about 150 nets
     - first global route of ``dss_site``: no overflow; congestion map of the gap
     - see C-01
   * - DR-09
     - a 0.48 mm north half holds the P = 128 logic at 63%, 72 to 76% after tree and repair
     - medium
     - north part 0.53 mm with 12 and 15 um edge rows (57% at start); P set from the placed count
     - first placement and global route of ``dss_site``: logic-region utilization after repair and overflow
     - reported
   * - DR-10
     - useful skew on the macros spends the 0.7 ns skew budget (0.77 ns)
     - high
     - macro clocks balanced with their registers; hold into macros by delay cells; top trunk buffered about every 500 um
     - slow-corner timing of the SRAM read paths after the tree; own skew and insertion script over all four sites
     - pass
   * - DR-11
     - 3% judged at each level gives 6% from the chip grid to a site cell
     - medium
     - 2% for ``dss_site``, 1% for ``dss_top``
     - IR drop at both levels, fed at the assumed landing points
     - see below

Second review
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R2-1
     - steps loop on CAP_START and WAIT_DONE; the third start is refused for want of a FREE half, no ``rec_done`` follows, WAIT_DONE waits for ever
     - high
     - every start ends with ``rec_done``, refused ones with ``rec_code`` 2 or 3; WAIT_DONE ends on any code; ``EVENTS`` flags the refusal
     - bench: a looping step table with refused starts (no FREE half, and bad N and M) keeps running and sets ``EVENTS``
     - pass, refuse
   * - R2-2
     - P = 64, F = 5: one extra base step a frame makes 6 steps a frame, the base meets the sync on one block only; offset 70 never found
     - high
     - at each frame boundary in HUNT the base is loaded with its value at the previous boundary plus P
     - site bench at P = 16 with odd periods (F = 5, 7): every offset found
     - pass
   * - R2-3
     - readout of site 0 waits for credits; a second readout command blocks the command FIFO; a status read behind it hangs the AHB bus
     - high
     - the readout is a background job in the bus master, so the command FIFO always drains; a second readout command is refused and flagged
     - bench: readout left waiting with the FIFO full, a second readout command refused, then a status read answers
     - pass, readout
   * - R2-4
     - W = 16, S0 = 1, L = 8: 128 bits span three words, so two output words need three reads: a bubble every pass
     - medium
     - the range's first word is kept in a register and merged with the last partial word of each pass: k reads for k output words
     - bench: W = 16, S0 = 1, L = 8 repeated plays a word every cycle
     - pass, source

Changes after the first layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - C-01
     - first global route of ``dss_site``: 225 nets cross the upper bank row through a 60 um gap of 250 tracks, 26 to 36 tracks of overflow
     - high
     - gaps 90 um, band 40 um; die stays under 7.0 mm2 (site 1.46 x 1.02 mm)
     - global route of ``dss_site`` with the new gap: no overflow
     - pass, site-25 (R3-3)
   * - C-02
     - first global route of ``dss_top``: with the step tables as a facing pair in the north part, about 330 nets between the sequencer and the logic below cross the lower table on TopMetal1 alone: 5,338 tracks of overflow
     - high
     - the lower step table moved to the south row beside the sites' feet, pins up; the logic between the tables is one 638 um region; later both tables upright, facing a band (R3-1)
     - global route of ``dss_top``: no overflow
     - pass, top-05 and top-23

Review of the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After both levels first signed off (site-24, top-16), what had landed was read again against the
requirements. The findings and what answers them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R3-1
     - top-16: the centre, sized from the step table's flat width (784 um), holds the top's cells at 31% of its rows, and the channels were widened until the die reached 7.0 mm2, over the outline's goal of 6.80 mm2
     - high
     - tables upright and facing a band, logic strips beside the inner sites, tables centred on the sites' height; channels sized by the wires that cross them (7.68 um); a placement region for the centre's logic; the band filled to 40% at most
     - top-17 to top-23 judged at placement and global route, top-23 routed and signed off (``runs/top_floorplan.rst``)
     - pass, top-23: 6.78 mm2, centre at 57% at placement, no overflow
   * - R3-2
     - the sky130 reference misses 10.0 ns by 0.22 ns at ss_100C_1v60: the LOOP count's zero test, a 14-gate chain before the step-table address, and the WAIT compare behind the active-table select
     - high
     - the loop count tested a cycle ahead (one register), the WAIT count compared per table; a 3% layout margin in the reference's synthesis for the sites' paths timed as part of the whole
     - ``make reference``, then every bench run on the sky130 netlist (``make reference-bench``); ``runs/reference_timing.rst``
     - pass: +0.18 ns, nine runs pass
   * - R3-3
     - site-24's global route ends with one gcell edge over by one track (the runs table said two), at the waveform SRAM's south-east corner, while the detailed route is clean
     - medium
     - the global route's Metal2 hold-back for pin access no longer covers a macro's side halo, where no cells stand, and cuts a gcell only once
     - global route of the rebuilt site (site-25); ``runs/site_overflow.rst``
     - pass, site-25: no overflow, 0 router violations
   * - R3-4
     - the top's fast-corner hold at sign-off is +0.006 ns, on ``table_wdata_q[0]`` into step table 1's ``A_DIN[0]``; it crosses no site boundary
     - medium
     - in the re-floorplanned top the write-data registers stand in the band beside both tables' pins
     - top sign-off, fast corner
     - +0.039 ns on ``table_wdata_q[11]`` into ``A_DIN[11]`` (site-25: +0.042 ns); not the 0.05 ns asked
   * - R3-5
     - CI holds only ``dss_site`` to its floorplan and scan targets
     - medium
     - ``scripts/floorplan_check_top.tcl`` in ``make ci``: sites, channels, tables, edge rows, port sides, centre utilization, routing layers, chains
     - seen to fail on top-16 (tables, 32.8%) and on DEFs with a site turned and moved; passes on top-23
     - pass
   * - R3-6
     - flow scripts, constraints, checks and RTL headers cite an architecture note that the repository does not hold
     - low
     - every script, constraint and document cites the specification's or the interface's sections; the RTL headers of ``rbf_resp``, the IHP wrappers and ``dss_sync`` keep theirs until their RTL changes for a reason of its own
     - read of every file
     - pass but for those five RTL headers
   * - R3-7
     - ``make signoff`` builds neither the sky130 reference netlist nor its bench
     - medium
     - ``make signoff`` depends on ``make reference`` and ``make reference-bench``, which fail on any miss
     - ``make signoff`` from a clean checkout
     - pass

Review of release 1.0
~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was read as a hand-off reader reads it: README, records, constraints, floorplan
scripts, pictures, sign-off excerpts. The layouts and constraints held; what follows was fixed
before the first ECO started from the database.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R4-1
     - every RTL file's second line summarises its clock, latency and a document section, eight of them an architecture note the repository does not hold; about 28 script and constraint comments point to document sections
     - low
     - the second lines deleted; facts stated nowhere else moved to the specification, section Unit latencies; the comments keep their facts without the pointers
     - both levels rebuilt with this change alone and compared with a rebuild of release 1.0 (``runs/release_1_1.rst``)
     - pass: netlists, DEFs and SPEF identical byte for byte
   * - R4-2
     - four mutants survive release 1.0: top 18 (inverted clock of a bank read-data clock gate), top 27 (``write_q`` never reset), site 15 (``write_q`` stuck at 1), site 32 (a broadcast read answered)
     - medium
     - reset run: a reset in the cycle of a bank write, read back at every site; site bench: broadcast reads and reads of one bank on consecutive cycles, also the site's extra bench; the interface states both bus cases and the memories through reset
     - mutant checks of both levels before and after (``runs/mutants.rst``)
     - top 29 of 30 (18 cannot be reached from the top's ports, argued in the record), site 30 of 30
   * - R4-3
     - CI runs no coverage although the RTL is frozen
     - medium
     - ``make coverage`` at both levels in ``make ci``
     - CI
     - pass: coverage at both levels in ``make ci`` (site 99.8% of lines, 99.0% of branches; top 99.7%, 98.5%)
   * - R4-4
     - the top's GDS holds 196 cells twice over: the flow's merge adds a cell's shapes for each file that defines it
     - medium
     - the project's merge (``scripts/gds_merge.py``) takes each cell from the first file that defines it, at both levels; the step tables take the kit's SRAM views as the site does; ``make gds-check`` compares every cell with its definitions
     - ``make gds-check``: release 1.0's GDS fails (72 site and 384 top definitions), the rebuilt ones pass
     - pass
   * - R4-5
     - ``TOP_SCAN_EXCLUDE`` repeats the synchroniser patterns of the top's scan swap
     - low
     - set once in the top's flow settings, read by the scan swap and the top's check
     - top rebuilt; ``make top-check``
     - pass
   * - R4-6
     - the README counts 30 checks for ``dss_top`` (31 ran) and gives no figure for ``hclk``; R3-4's 0.05 ns hold margin still listed as open
     - low
     - README corrected from the release run; R3-4 closed: hold at the fast corner is met with the 50 ps uncertainty already in the check (+0.039 ns at the top, +0.066 ns flat in release 1.0)
     - release 1.1 record
     - pass
   * - R4-7
     - no spare cells: any change of function needs every mask again
     - high
     - spare groups at both levels as a scripted stage after scan stitching and before the tree, every logic cell within 100 um of a group; flops on the tree; checks count and space free spares by state
     - both levels re-closed with spares (site-27, top-30); floorplan checks seen to fail on release 1.0 and on a top with a group removed
     - pass: site-27 and top-30 signed off; 336 spares a site, 184 at the top; top-30 routes with no overflow

Review of the spare-cell and first-ECO plans
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - E1-1
     - copying each changed register's fan-in cone drags in both WAIT compares, the pc increment and the loop count of the sequencer: far more cells than the spares hold
     - high
     - the RTL patch sits at ``trig_q`` and ``trig_last_q`` (polarity ahead of the edge gate), so the sequencer's cones keep their logic
     - ECO's frozen check (cells added, moved, removed 0); equivalence of the routed netlist with the patched RTL
     - pass: 14 spares, 0 cells added, moved or removed; EQUIVALENT
   * - E1-2
     - a spare flop joined to a leaf of 8 sinks breaks the fanout limit, and behind a spare buffer it clocks late and loses hold on its scan link
     - high
     - spare flops created after scan stitching and before the tree, on ``clk_core`` (two on ``hclk``), without dont_touch
     - release 1.1 sign-off (electrical, clocks); ECO sign-off hold at fast
     - pass: electrical and clocks pass at both levels; ECO hold at fast +0.029 ns
   * - E1-3
     - a spacing rule over the edge rows fails on the release (port buffers 2.9 mm from the centre), and a spare told by name fails once the ECO uses it
     - medium
     - spacing held over the logic areas, edge rows left out with the reason; a free spare told by its state
     - floorplan checks on release 1.1, and the same check on the ECO's database
     - pass: the same check passes on release 1.1 and on the ECO's database (170 spares left free, farthest cell 87.6 um)
   * - E1-4
     - routing the ECO adds diode cells through antenna repair, and the router moves neighbouring wires and the hand-balanced trunk
     - medium
     - diode and delay cells among the spares; only touched nets rerouted; every other moved net listed; site clock-pin arrivals recorded before and after
     - ECO sign-off (antenna, frozen, clocks) and the arrival table (``runs/eco1.rst``)
     - pass: 0 antenna violations without repair; 48 other nets moved, one an ``hclk`` tree net; site clock-pin arrivals unchanged
   * - E1-5
     - an ECO script among the top's hooks rebuilds the released top on each edit, and nothing compares the rebuilt start with the release
     - medium
     - ECO script and rules under ``eco/``, stamped on the top's final stage; the start held to the committed placement digest
     - ECO stage stops on a changed start (seen to stop on one moved cell)
     - pass

Review of the release 2.0 power plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan to isolate the compare array and the aligner's shifter was read against the RTL of the
capture front end, the search, the loop, the aligner and the record control, and against the
workload run. Three faults and one wrong statement were found; each is fixed in the plan and in
the RTL, and each has its test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - P2-1
     - a front end gated on the record's arm misses the record's first words: at F = 37 and offset 31 in the outer site, the arm lands at the judgement of the boundary word B, when aligned(B) and aligned(B + 1) are already in the aligner's register, so samples 0 to 3 and 7 would be stale while the record still ends with ``rec_code`` 0
     - high
     - the aligner's enable comes from the frame position, open for words B - 1 to B + 4 of every frame, and from the record's own state while it is pending, armed or filling; never from the arm alone
     - port comparison of release 1.2 and 2.0 with arms in every cycle from before to after a boundary, and records armed before the loop locks, at F = 2, 5, 12 and 37; the locked bench
     - pass (``runs/port_compare.rst``); the comparison fails on the aligner enable without the record term, or without word B - 1
   * - P2-2
     - held search results are judged after a return to HUNT: a ``LOCK_CFG`` write in cycle K puts the loop in HUNT in K + 1, which judges the words compared in K - 1 and K; a held match vector gives a find at once, a lock a frame late and ``CAP_STATUS`` 1 for 0, and at P = 16 a stale ``any_match`` holds the base off the HUNT order
     - high
     - the pin register and window take every word; only the compare array and the shifter are isolated; the compare is open in HUNT, for words B - 1 to B + 4, in the cycle after a miss seen at the held offset, and from a write of ``SYNC_PAT``, ``SYNC_MASK`` or ``LOCK_CFG`` decoded at the ``dn_*`` pins in the cycle it is seen and the next
     - port comparison at the ports, ``CAP_STATUS`` and the loop state: writes in every cycle of a frame in VERIFY and LOCK, misses ending VERIFY and reaching X, a one-bit slip, P = 16 and 128
     - pass; the comparison fails at both P when the pin decode is taken out of the enable (``make port-compare-fault``)
   * - P2-3
     - the two power goals do not fit: the top counts each site at the site run's figure, so its own share is 152.12 - 4 x 35.14 = 11.56 mW, and sites at 26.3 mW give a top of 116.76 mW, over a top goal of 114.0 mW
     - medium
     - the top's goal is 20% below release 1.1, 121.7 mW; the site's goal follows from it with the top's own share held, 27.5 mW
     - sign-off power goals at both levels; the breakdown of the top's own share in ``runs/power.rst``
     - pass: site 23.70 mW (goal 27.5), top 103.09 mW (goal 121.7), of which the top's own 8.28 mW
   * - P2-W
     - the plan first counted the crossbar and bank write registers among the measures and said that compare results off the boundary are never read
     - low
     - both registers already idle without a pending record (``u_lane_cg`` on ``aligned_valid & active``, enable duty 0.027, and ``u_write_cg`` on ``take``, 0.018 on the workload), so they are left as they are; the results off the boundary are read after a return to HUNT (P2-2)
     - the breakdown's clock-gate table (``runs/power.rst``)
     - pass

Review of the release 2.1 plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan to recover release 2.0's cells and routing margin was read against the requirements, the
RTL of release 2.0, ``runs/power.rst``, the runs table, the sign-off record and the top's run
records. Five faults and six wrong statements were found; each is fixed in the plan, and each has
its run or test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - A1-1
     - a search of the RTL for cells would break the function or the mutant bar: the answer registers of ``ctl_bus`` became plain vectors because, as arrays, the mutant prover took them as memories (site-28: 70% against 85%); ``u_config_cg`` opens on ``write | ~rst_n`` for several registers, so dropping ``pattern_q``'s own load condition makes a ``CAP_CFG`` write of 0x0001_0400 load the pattern and lose lock
     - high
     - the plain vectors stay; a load condition in a data path goes only where it equals its gate's enable; the RTL stays as released unless the cell table names it as the cause
     - the cell table by unit and kind (``runs/cells.rst``); the port comparison with release 1.2; the mutant bars
     - pass: the table names timing repair, not the RTL, so the RTL is release 2.0's; port comparison and mutant bars as in release 2.0
   * - A1-2
     - the cell targets lay below the plan's own sum: 26,541 + 500 = 27,041 a site, over 27,000, and synthesis grew by 96 cells a site, so "release 1.1 plus what the function needs" is a question for after placement
     - medium
     - targets from release 2.0's synthesized netlists at release 1.1's ratio of placed to synthesized cells, with the second window trees and the enable trees: 120,000 over all levels, 27,400 a site; a lower floor is stated where the table shows one
     - the floorplan checks' function-cell counts at both levels, which fail over these goals
     - pass: site 27,232, all levels 119,047 (site-38, top-43)
   * - A1-3
     - the two power goals left the top 0.12 mW: 105.2 - 4 x 24.2 = 8.40 mW against the top's own 8.28 mW, while top-30 to top-33 moved its input, hold, rebuffer and fanout buffers by 0.26 mW with no change of function
     - medium
     - the top's goal is four sites at 24.2 mW, its own 8.28 mW and 0.5 mW of spread from a new placement: 105.6 mW
     - sign-off power goals at both levels
     - pass: site 22.84 mW (goal 24.2), top 99.49 mW (goal 105.6)
   * - A1-4
     - nothing in the plan acted on the top's overflow: the band's global route ended 0, 2, 3, 2, 1, 3, 5, 0, 1 edges over from top-23 to top-33, a new site view alone took it from 0 to 3 (top-25), and the band is already at 30% fill
     - medium
     - a measure of the top's own aimed at the band's south half, judged at global route, else a pending row with its cause; the south half held to 20% gave 5 edges, and the tightest gcells lay over the east step table on TopMetal1, where the AHB read data crossed it; those registers are now fixed above their ports
     - the flow gate's global-route overflow item at both levels
     - pass: no edge over at either level (site-38, top-43); weaker at other placement seeds (``runs/cells.rst``)
   * - A1-5
     - the second window trees were counted as waste: bits 1 to 158 feed both the ``search_live`` and the ``align_live`` gates, and one tree ahead of a single gate toggles on 98.3% of words, about 2.4 mW a site (26.1 mW against 24.2)
     - medium
     - the second trees and the enable trees count as the function's own cells in the target
     - the cell table; the site's power goal
     - pass: fanout and slew buffers 887 a site (530 at release 1.1); site 22.84 mW
   * - A1-W
     - wrong as first stated: two new clock gates on the compare and the aligner (only ``u_match_cg`` is new, ``u_aligned_cg`` was widened); about 40 idle-register gates (27 site gates against 9, 17 on idle registers); about 500 cells a site for the function (the synthesized netlists differ by 96); site-m1 as the isolation alone (its build held measure 2's gates, open); 125 MHz in both modes (scan shift runs at 25 MHz); a target on the gated groups' spread (reported only)
     - low
     - each statement corrected in the plan
     - the cell table and ``runs/power.rst``
     - pass

Review of the release 2.2 plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan to fill both levels and to widen the routing margin was read against the requirements,
the sign-off command's notes on decks, layout and closing, and the project as released at 2.1
(``runs/release_2_1.rst``, ``runs/extra_drc.rst``, ``runs/cells.rst``, the flow configurations).
Five faults and four wrong statements were found; each is fixed in the plan, and each has its run
or test. The results are those of the release build of commit 425be3c (``runs/release_2_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - F1-1
     - the fill stage cannot draw Activ or GatPoly: the flow's fill step reads the platform's fill rules, which cover Metal1 to TopMetal2 only, and the cells' and SRAMs' LEFs draw no GatPoly, so a GatPoly fill would lie over every cell, which the decks forbid and LVS would extract as devices; site-38's AFil.g fires too, so a bar that accepts only TopMetal2 and SRAM-held metal cannot be met
     - high
     - metal fill on Metal1 to TopMetal1 in each level's finish stage, rules written at run time from the platform's file; no Activ or GatPoly is drawn, and AFil.g stands as a whole-die row with its figure (site 34.55%, top 34.20%) and the area that an Activ fill could take outside every outline
     - the density deck on the filled release GDS; sign-off's drc and lvs
     - pass: sign-off's drc and lvs pass on both filled levels (site-48, top-83); the density deck leaves no window marker, and AFil.g (34.52%, 34.18%) and TM2.c stand as whole-die rows
   * - F1-2
     - the timing bound covered two paths, not the design: the worst setup paths are SRAM reads within 30 um, which fill hardly touches, while Metal5 needs the most fill and carries the top's clock trunk and buses, so insertion, skew and every hold path move; the flow's fill step writes into the database and DEF that sign-off extracts, so "parasitics hold no fill" was an untested assumption
     - high
     - the record states what sign-off's extraction does with fill (it leaves it out: the same SPEF with and without 86,250 fill shapes), a ``tool:`` row says so, and the flow's extraction after the fill stage, which counts the fill, feeds flat timing in both modes at both corners, the site's views and a power run on sign-off's workload
     - ``make flat-timing`` and ``make fill-power`` in ``make signoff`` (``runs/fill_timing.rst``)
     - met by the project's runs: flat setup +0.364 ns, hold +0.069 ns, skew 0.291 ns, insertion 2.759 ns; power 23.03 and 100.39 mW; sign-off's own figures stay without fill (open, ``tool:``)
   * - F1-3
     - a metal ECO would run on the filled database: the next change in metal reroutes through fill on Metal1 to TopMetal1, with blocked tracks or shorts to fill, and the fill is never drawn again
     - medium
     - ``make eco-refill``: the start held to the placement digest, the metal fill removed, the touched nets routed again, the metal fill drawn again with the finish stage's rules and check, and the GDS streamed as the flow does
     - the stage run once on a copy of the release with no netlist change, and sign-off's drc and routing on its result (``runs/eco_fill.rst``)
     - pass: 14 nets routed again on a copy of top-83, fill drawn again, sign-off's drc and routing pass
   * - F1-4
     - the seed bar chose with the seeds it judged with: measures kept when seeds 2 and 3 route clean are chosen by them; top-40's seed runs were placed at 4 threads while ``make flow`` routes at 8, and results differ by thread count; the hottest gcell's use had no bar
     - medium
     - measures chosen on the release seed and seeds 2 and 3, judged on seeds 4 and 5 at ``make flow``'s thread counts; the flow gate holds the router's tightest-area figure to 100% on the release seed
     - global route of seeds 4 and 5 at both levels; the flow gate's hottest-gcell item (``runs/routing_margin.rst``, ``runs/routing_margin_top.rst``)
     - open: seeds 4 and 5 end with 0 and 0 edges over at the top and 0 and 1 at the site; the tightest areas are 105% and 102% (listed in ``tb/pending``)
   * - F1-5
     - the density check did not fit a working session: ``make extra-drc`` ran the levels one after the other, 6,387 s and 10,463 s for the slowest decks at 2.1, and every fill trial would cost a whole call
     - low
     - fill trials judged by the density deck alone (``EXTRA_DRC_DECKS=density``); the target runs the two levels side by side
     - the release's extra DRC run with its times (``runs/extra_drc.rst``)
     - pass: density trials 510 s at the site and about 1,850 s at the top; all four decks on the release GDS side by side in 168 minutes, nothing but the four whole-die rows
   * - F1-W
     - wrong as first stated: the fill trials ran on release 2.1's layouts (they ran on release 2.0's, site-29 and top-33); the top's 34.73% was Activ fill (it is plain Activ coverage, as no trial filled Activ); the extra rule set and the back-end tables found nothing on the proposed fill (they ran on a fill with TopMetal2 filled, and the back-end tables found ``metal1_pin_Offgrid`` markers inside the kit's 512x64 SRAM); the top's tightest gcells lie in the band (they lie over the step tables)
     - low
     - each statement corrected in the plan and in the records
     - ``runs/extra_drc.rst``, ``runs/routing_margin_top.rst``
     - pass

Review of the release 2.3 plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan for ECO 2, a trigger that stops the source, made in metal at both levels of release 2.2,
was read against the requirements, the plan and the project as released at 2.2 (the interface,
``ser_issue.v``, ``ctl_regs.v``, ``ctl_bus.v``, ``ser_packer.v``, ``runs/eco1.rst``,
``runs/eco_fill.rst``, ``runs/spares.rst``, ``eco/refill.mk``, ``flow/top/config.mk`` and the
Makefile's stage rules). The function held in every case traced: the starting trigger, a trigger
with a stop, a trigger in DRAIN, inner against outer sites, a write of ``SRC_CFG`` at the accept,
and reset. Four faults and five wrong statements were found; each is fixed in the plan, and each
has its run or test. The results are those of the release build of release 2.3
(``runs/release_2_3.rst``, ``runs/eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - E2-1
     - the top's ECO stage took release 2.2's site unseen: the top's configuration defaults ``SITE_GDS``, ``SITE_LEF`` and ``SITE_LIB_*`` to the base site's results, so ``make eco-refill`` with the ``TOP_ID`` edit would merge site-48's GDS, the GDS cell check would compare with the base site and pass, and sign-off's DRC and LVS take the sites as black boxes; writing the ECO site's views where the base flow reads them would instead rerun the top's synthesis stamp, stop the stage at the digest and break the rebuild of release 2.2
     - high
     - the ECO's results in ``build/eco2`` only; the top's ECO stage points the site variables at the ECO site after its digest check and stops on missing views or changed LEF geometry; the GDS checks, flat timing, the ``[[macro]]`` entries and the hand-off read the ECO results; ``gds_sites.py`` compares every placement inside the site, vias and fill included
     - ``make eco2-top-sites`` and its failing run ``make eco2-top-sites-fault``; ``make signoff`` rebuilding release 2.2 beside the ECO, with the base stamps checked by the ECO stages
     - pass: the ECO top carries the ECO site; site-48's GDS fails against the ECO top and the ECO site's against release 2.2's top; release 2.2's DEFs rebuilt byte for byte
   * - E2-2
     - no sky130 reference of the patched RTL: the requirements hand off a sky130 netlist of the same RTL passing the same bench, and the patched bench on release 2.2's reference reads ``TOP_ID`` 0x0D55_0002 and bit 9 of ``SRC_CFG`` as 0
     - high
     - the released reference targets run in the patched copy: synthesis at 10.0 ns, the wrapper map compared with ``doc/wrapper_map.csv``, every run of the patched bench on the netlist; the hand-off of release 2.3 carries it
     - ``make eco2-reference``, ``make eco2-reference-bench``
     - pass: +0.09 ns at synthesis's layout estimate, wrapper map equal, all 12 runs pass
   * - E2-3
     - a bound on rerouted nets equal to the change's own count fails on routine cleanup: ECO 1 touched 45 nets and the router moved 48 neighbours; the site's hottest gcell is 105%
     - medium
     - the bound is the touched nets plus the neighbours that ``eco/rerouted.py`` lists as moved, stated in each ECO configuration and judged by timing
     - sign-off's frozen check of both ECO configurations
     - pass: site 28 touched and 0 moved, top 7 and 0; sign-off counts one more at each level, the fill drawn again (29 and 8, the bounds)
   * - E2-4
     - "no difference at every port" fails at ``scan_out`` and is never exercised with the bit unset: the RTL ties ``scan_out`` low while the routed netlist shows each chain's last flop through the scan enable, and a spare flop at a chain end would show ``trig_stop``; the comparison's stimulus writes random data to every register, bit 9 included
     - medium
     - RTL against RTL and netlist against netlist; the used spare flops join chains away from their ends; run A masks bit 9 on every write to index 8, broadcast included; run B adds a source stop to release 2.2 wherever the rule predicts a trigger stop and allows only bit 9 of ``SRC_CFG`` reads to differ; the netlist run A ends with both netlists shifting their chains out, since ``scan_out`` reads 0 while the scan enable is low
     - ``make eco2-compare-long``, ``make eco2-compare-netlist`` and the failing runs ``make eco2-compare-fault`` and ``make eco2-compare-netlist-fault``
     - pass: no difference in run A, only predicted ones in run B, RTL at P = 16 and 128 and routed netlists; a late stop, an untaken bit, run A without its mask and site-48's netlist in run B each fail
   * - E2-W
     - wrong as first stated: 315 spare gates serve logic (21 are antenna diodes, 21 delay cells and 21 buffers, and no kind is AND-OR or three-input, so the stop term takes at least two AND2 and an OR2); a new decode of "playing" (the released net ``playing`` drives ``SRC_STATUS[0]``); the fill redrawn around the changed nets (the stage redraws the whole level and differs only near them); the site's LEF unchanged (its geometry is; antenna figures may change); the top reading the site's new timing views (only the ECO's sign-off and flat timing do)
     - low
     - each statement corrected in the plan and in the specification's section ECO 2
     - ``runs/eco2.rst``
     - pass: the site used 9 spares (two flops, two MUX2, two AND2, one NAND2, two OR2), the fill differs from the release only near the change, and the site's LEF is unchanged at this change

Results
~~~~~~~

The bench results name the run of the sign-off bench that shows them. Every run passed on the
RTL of commit 32ecc28 with the bench of commit 0debfcb, also in the whole sign-off of layout
site-24 (``runs/signoff_dss_site.rst``), where the bench also passed on both netlists (gatesim),
and again on the RTL of release 1.0 (commit 76c98bb) and of release 1.1 (commit 14f9a55) in
both levels' sign-off.
R2-2 and DR-05 below P = 128 rest on the site bench at P = 16, which passed at F = 5, 7, 8, 9 and
16 at offsets 0, 31, 64 and 127, and at all 128 offsets at F = 5.

* DR-08 and C-01: with 90 um gaps and the global route's Metal2 hold-back kept off the macros'
  side halos, the global route of site-25, and of site-27 with its spares, ends with no overflow and the detailed route with 0
  violations. site-24 had ended with one edge over by one track (R3-3).
* DR-09: utilization of the logic part 64.8% after repair (site-11); the whole placeable area
  63.9% routed (site-23). Reported, with the congestion pictures in ``runs/pictures``.
* DR-10: the SRAM read paths meet setup at sign-off: the site's bank read registers at +0.425 ns
  and the top's step-table read registers at +0.547 ns (release 1.1, layouts site-27 and top-30,
  ``runs/release_1_1.rst``). Flat over all four sites, registers and macro clock pins, the core
  clock spreads 0.275 ns at slow (limit 0.7) and its insertion is 2.472 ns (limit 5.1), from
  ``make flat-timing`` in the same run. Release 1.0 gave +0.388 ns, +0.244 ns, 0.374 ns and
  2.627 ns.
* DR-11: fed at the assumed chip-grid landing points (``scripts/power_sources.py``), the site's
  static drop is 1.19% (limit 2%, site-27) and the top's 0.20% (limit 1%, top-30): pass.

The requirements estimate a capture bank at 0.10 mm2; the kit's two-port macro is 0.151 mm2, so
the 22 macros take 3.31 mm2 of the 7 mm2 outline. This is a correction of an estimate, not a
fault of the plan.
