roscoelite-dss specification
============================

roscoelite-dss is the digital source and capture sequencer of a four-site tester channel chip.
Each site takes 128-bit words from a deserializer, finds a 32-bit frame sync, aligns the stream
to it and writes four 32-bit samples a cycle into capture banks in coherent-sampling order. The
same site plays a stored waveform of 8- to 24-bit samples to a serializer, 64 bits a cycle. A
shared top holds the AHB-Lite slave, a test-step sequencer that starts and stops the sites, and
the bridges between the 50 MHz fabric clock and the 125 MHz core clock.

This is the port of the sky130 part to IHP SG13G2 (kit ihp-sg13g2). Function, register map and
cycle latencies are kept. The ports and registers are specified in "Interface of roscoelite-dss".
This note gives the structure, the clocking, the floorplan and the plan for verification and
sign-off. It describes releases 1.0 to 2.5. Release 1.2 adds one function to release 1.1, the
trigger polarity select of ECO 1, made in metal; section ECO 1 gives how it is built. Release 2.0
is a new mask set of both levels with release 1.2's function in the RTL and less power on the
workload. Releases 2.1 and 2.2 keep its function. Release 2.3 adds a trigger that stops the
source to release 2.2, made in metal at both levels; section ECO 2 gives how it is built.
Release 2.4 is a new layout of both levels with release 2.3's function and four repairs, and
release 2.5 one with release 2.4's function and two more, which "Interface of roscoelite-dss"
lists in section Releases.

Levels
------

=============  ============  ======  ===========================  =================  ==========================
Level          Module        Placed  Own cells, plan              Own cells, placed  SRAMs
=============  ============  ======  ===========================  =================  ==========================
site           ``dss_site``  4       24,000 at P = 128            24,884 (site-02)   4 capture banks, 1 waveform
top            ``dss_top``   1       7,600 (first plan: 20,000)   7,644 (top-01)     2 step tables
=============  ============  ======  ===========================  =================  ==========================

The four sites are ``u_site0`` to ``u_site3``, west to east. ``dss_site`` is hardened once and
placed four times. The requirements count about 116,000 cells and 22 SRAMs for all levels. The
top's planned size is corrected from 20,000 to its placed count; its function is as planned, and
the first plan's estimate had counted far more logic for the bridges and the sequencer than they
take.

Release 2.0 placed 29,264 function cells a site and 10,366 at the top, 127,422 over all levels,
against 116,383 at release 1.1 (no fill, tap, decap or spare). Release 2.1 has the same function
and places 27,232 a site and 10,119 at the top, 119,047 over all levels; section "Sizing" gives
what they are made of. The placed size in the table above stays the plan's figure.

P, the number of sync offsets searched a cycle, is a default parameter of ``dss_site`` and is
never overridden where the site is instantiated. Its range is 16 to 128, a divisor of 128. It is
set once, from the first synthesis and placement of both levels, to bring the placed cells of all
levels (no fill, tap or decap) nearest 116,000. The value and the count it rests on are in
section "Sizing".

Parameters
----------

=========  ==========================================  ==================  ==========================
Name       Meaning                                     Range               Where set
=========  ==========================================  ==================  ==========================
P          sync offsets searched a cycle               16 to 128, divides  ``dss_site`` parameter
                                                       128
N          samples in a record                         4 to 1024, x4       ``CAP_CFG``
M          coherent-sampling step                      1 to N - 1,         ``CAP_CFG``
                                                       gcd(M, N) = 1
F          frame period in capture words               2 to 4095           ``LOCK_CFG``
V          finds in a row that declare lock            1 to 15             ``LOCK_CFG``
X          misses in a row that lose lock              1 to 15             ``LOCK_CFG``
W          source sample width in bits                 8 to 24             ``SRC_CFG``
S0         first source sample                         0 to 32768/W - 1    ``SRC_START``
L          source samples in a range                   1 to 4096           ``SRC_LEN``
R          passes of the range (0: until stopped)      0 to 65535          ``SRC_REPEAT``
=========  ==========================================  ==================  ==========================

Site partition
--------------

The site runs on ``clk_core`` alone. Its units, in data-flow order:

========  =====================================================================  ======  ============
Prefix    Function                                                               Cycles  Cells (est.)
========  =====================================================================  ======  ============
``cfe_``  capture word registered at the pins; 256-bit window {current,          2       1,500
          previous}, both advanced only on ``cap_valid`` behind a clock gate
``fss_``  masked 32-bit compare at P offsets of the window (base to base +       2       12,000
          P - 1); match vector registered; lowest offset encoded and registered
``fll_``  HUNT, VERIFY, LOCK; frame counter; base rotation in HUNT; arms         1       1,000
          records, starts them at a frame boundary, ends them on loss of lock
``aln_``  128 bits of the window at the locked offset: four 32-bit lanes         1       2,000
``reo_``  four lane address generators and the 4x4 crossbar of {data, word       1       1,500
          address}; per-record set-up of a_i(0), S, N - S and gcd(M, N)
``bnk_``  write register at the bank pins, half states, four                     1       800
          ``mem_2p_512x32``
``rdb_``  readback reads on port B, read data registered at the pins             5       700
``ser_``  ``mem_1p_512x64`` waveform memory and the packer                       3       2,500
``ctl_``  site registers, down-bus decode, ``dn``/``dnx``/``upx``/``up``         1 or 2  2,000
          stages, an inner site's acting stage, reset synchroniser
========  =====================================================================  ======  ============

Capture pipeline
~~~~~~~~~~~~~~~~

A word on ``cap_data`` in cycle t is in the pin register in t + 1, in the window in t + 2, in the
aligner's output register in t + 3, in the crossbar's output register in t + 4 and in the bank
write register in t + 5, which writes the banks at the end of that cycle: 5 cycles against the
requirement's 10. Spare stages may be added where the layout asks, never
past 10.

The search runs beside this pipeline. The match vector of the window of cycle t + 2 is registered
in t + 3 and the encoded offset in t + 4, where the lock loop reads it. The aligner uses the
locked offset, which is constant while a record runs, so the search adds no delay to the data.
Because the find is known only two cycles after its window, a record never starts on the word
that was just found. It starts at the next frame boundary, which the frame counter predicts, so
no data delay line is needed.

The reorder recurrence a_i(j + 1) = a_i(j) + S, less N when a_i(j) >= N - S, is one cycle from
registers. Addresses, N and S are 11 bits: a + S reaches 2N - 5 = 2,043, and N = 1,024 needs 11
bits. N - S is computed once a record is armed. The lane starts a_i(0) = iM mod N, S = 4M mod N
and gcd(M, N) come from a small sequential unit after each ``CAP_CFG`` write (compare and
subtract, and a binary GCD of at most 22 steps). A start that finds the unit running is armed at
once on the N and M of its cycle and waits for the unit, and its record begins or is refused
once the unit is done. A ``CAP_CFG`` write during the wait is set up after it.

HUNT search order
~~~~~~~~~~~~~~~~~

Below P = 128 the search covers one block of P offsets a word. In HUNT the block base steps by P
each word, and at each frame boundary of the loop's own count it is loaded with its value at the
previous boundary plus P, modulo 128. With base b_f at the start of frame f, the block searched at
word j of frame f is b_0 + (f + j) P mod 128, so a sync at word j with its offset in block B is
met in the one frame of every 128/P in which f = B/P - b_0/P - j mod 128/P. This holds for every
frame period F. The first plan added one extra step at each boundary instead. The block at word j of frame f
was then b_0 + (f(F + 1) + j) P, which meets only some blocks whenever F is odd, since F + 1 then
shares the factor 2 with 128/P (P = 64 with F = 5 never meets half the offsets). VERIFY and LOCK hold the base
on the found block. A return to HUNT goes on from that block, with the frame count that the find
restarted.

Records and halves
~~~~~~~~~~~~~~~~~~

Each bank is split into two halves of 256 words. A half is FREE, FILLING, FULL or READING. A
start takes a FREE half or is refused. A half turns FREE only when its readout is closed or the
host releases it, so unread data is never overwritten. Port A of a bank writes only the FILLING
half and port B reads only the READING half. The two are never the same half, so the same address
is never written on A while it is read on B.

Every end of a record is reported with ``rec_done`` and ``rec_code``: complete (0), ended early by
loss of lock or a stop (1), refused for want of a FREE half (2), refused for N and M (3). The
sequencer ends a ``WAIT_DONE`` on any of them, so a refused start never leaves it waiting.

Readback and the up bus
~~~~~~~~~~~~~~~~~~~~~~~

A read on the down bus is answered 8 cycles after issue, whatever site it names. The outer site
answers 5 cycles after the command reaches its ``dn_*`` (its pin register, decode, the read
address register, the SRAM and the read-data register at its pins, the ``up`` register). Its
answer passes the inner site's ``upx`` and ``up`` registers. The inner site answers its own reads
after 8 cycles, which matches the 1 cycle of ``dnx`` and the 2 of ``upx`` and ``up``. With one
read a cycle over both buses, two answers can never reach a merge in the same cycle.

Source serializer
~~~~~~~~~~~~~~~~~

The waveform memory holds the samples as one bit stream, so a 64-bit read always gives 64 new
bits at any W. A pass of a range with L x W = 64k bits that starts at bit offset o of a word
spans k + 1 words when o is not 0. The serializer keeps the range's first word in a register and
merges it with the last partial word of each pass, so each pass after the first needs k reads
for k output words and no bubble appears. Any other range has at most one bubble at each pass
boundary, which is counted. Read data is registered at once at the macro pins. The packer keeps a
bit accumulator of at most 127 bits and sends a word whenever 64 bits are held.

A start is judged in its own cycle against a table of the samples held, floor(32768 / W) for
each W. The word addresses, offsets and bit counts of the range come from a set-up unit that
runs for 8 cycles after each ``SRC_CFG``, ``SRC_START`` or ``SRC_LEN`` write. A play that begins
while the set-up of its sampled values still runs waits for it, and only its first slot moves
later. A write during the wait is set up after it.

Top
---

==========  ========  =========================================================================  ============
Prefix      Clock     Function                                                                   Cells (est.)
==========  ========  =========================================================================  ============
``ahb_``    hclk      AHB-Lite slave, address decode, hclk-side registers, low-half holding      2,500
``cmd_``    both      asynchronous FIFO of {address, 64-bit data, read or write}, Gray pointers  2,500
``rbf_``    both      asynchronous FIFO of 16 readback words, Gray pointers; one-entry response  1,500
                      path for register reads (held register and toggle handshake)
``bus_``    clk_core  commands onto the west and east down buses; one read a cycle; answer       3,000
                      routing by an 8-stage record of what was issued; readout job with credits
``seq_``    clk_core  step tables in two ``mem_1p_512x64``, step execution, swap, loop, waits    7,000
``stb_``    clk_core  ``trig_in`` and its previous sample, edge detect (polarity select from       1,000
                      release 1.2), strobes onto both down buses in one cycle
``top_``    both      reset synchronisers, ``EVENTS``, ``TOP_CTRL``                              1,500
==========  ========  =========================================================================  ============

Within one clock a FIFO's flags come from an occupancy counter. Across clocks they come from
Gray-coded pointers through two-stage synchronisers. The readout credit is the FIFO depth less the
words issued and not yet taken by the host, computed on the core side from the synchronised Gray
read pointer. Register-read answers never use the FIFO or its credits. A readout runs as a
background job in ``bus_``, so the command FIFO keeps draining while the job waits for room, and
a second readout command is refused.

Power recovery (release 2.0)
----------------------------

On the workload the site spends most of its power on logic whose result is not used. The pin
register and the window take every word, and in release 1.1 the window fed the P masked compares
and the aligner's 128-bit shifter in every cycle, although the loop judges only the boundary word
once it is out of HUNT and a record takes 64 words a round. Registers that hold for thousands of
cycles (configuration, set-up results, bus answers) also took every clock edge. Release 2.0 stops
both without changing any port, latency or register. The breakdown behind each measure and its
measured saving are in the run record of the power work.

Compare array and aligner
~~~~~~~~~~~~~~~~~~~~~~~~~

``cfe_`` ends in an isolation stage: the compare array sees the window ANDed with
``search_live``, and the shifter sees it ANDed with ``align_live``. The match register
(``match_q``, ``match_base_q``) and the aligner's output register are behind clock gates enabled
by ``window_new`` and the same enable, so they hold while isolated. ``fss_live`` makes the two
enables from registers and from one decode at the pins:

=====================================  ===============  ===============  =========================================
Term                                   ``search_live``  ``align_live``   Source
=====================================  ===============  ===============  =========================================
loop in HUNT                           yes              no               ``fll_`` state
word B - 1 to B + 4 of a frame         yes              yes              search position of the compared word
record armed or filling                no               yes              ``bnk_`` record state
miss at a boundary, next cycle         yes              no               held offset's compare, a cycle early
lock-configuration write               yes              no               ``SYNC_PAT``, ``SYNC_MASK`` or
                                                                         ``LOCK_CFG`` decoded a cycle before
                                                                         it acts, and in the next cycle
=====================================  ===============  ===============  =========================================

A word is compared in cycle m and judged in m + 2. Every word whose compare is read is compared
while its enable is on:

* In HUNT every word is judged. A word judged in HUNT was compared in HUNT, or the loop returned
  to HUNT within its two cycles in flight. A return by a miss comes from the judgement of a
  boundary word B, so the words in flight are B + 1 and B + 2, which are in the boundary window.
  A return by a write of ``SYNC_PAT``, ``SYNC_MASK`` or ``LOCK_CFG`` performed in cycle K puts the
  loop in HUNT in K + 1, which judges the words compared in K - 1 and K. The write is decoded in
  K - 1, at the ``dn_*`` pins of an outer site and from the ``dn`` register of an inner one, and
  the decode opens the compare at once. The registered decode holds it open in K. This also
  covers ``any_match``, which steers the base at P below 128.
* In VERIFY and LOCK only the boundary word is judged (``check_hit`` at the held offset), and B is
  in the window.
* A record takes the aligned word in the cycle of its judgement. It starts at a boundary, armed
  as late as B's judgement, when aligned(B) and aligned(B + 1) are already in the aligner's
  register. Both are in the boundary window, and at offset 0, where the aligner takes the word
  after the searched one, B - 1 is too. From its arm to its end the record's own state holds the
  aligner open.

Words that are not judged leave the match and aligned registers as they were. ``found``,
``found_offset`` and ``check_hit`` then carry values of an earlier compare, but the loop reads
them only where the table above keeps the compare live, so ``CAP_STATUS``, the halves,
``rec_code`` and the counts read as in release 1.2 in every cycle. With F at 6 or less every word
is in the boundary window and nothing is isolated.

Idle registers
~~~~~~~~~~~~~~

Registers that load on an enable are clocked through a ``dss_cg`` gate on that enable. Each
gate's enable is the register's own load condition, so no value changes.

==================  =========================================  =======================================
Unit                Registers                                  Gate enable
==================  =========================================  =======================================
``ctl_`` registers  ``SYNC_PAT``, trigger mode, ``SRC_START``  any register write, or reset
``reo_`` set-up     set-up phase, N and M, lanes, step, GCD    not done, a restart after a ``CAP_CFG`` write, or reset
``ser_`` set-up     products and range                         not done, a restart after a source write, or reset
``ser_`` issue      range of the play                          a start taken with the set-up done, or the end of its wait
``reo_`` lanes      record set-up                              arming with the set-up done, or the end of its wait
``reo_`` lanes      four address generators                    arming or a bank write, or reset
``ctl_`` answers    three read-answer stages                   the answer's valid entering the stage
``ctl_`` acting     an inner site's command                    a command to the site
``ctl_`` late       two inner-site delay stages                the delayed valid entering the stage
``ctl_`` up bus     ``upx_*`` registers                        ``upx_valid``
``ctl_`` up bus     ``up_site``, ``up_err``, ``up_rdata``      an answer, the cycle after, or reset
``ser_`` wave       write data                                 a waveform write
``rdb_``            read address                               a readback read
``ser_`` packer     kept first part                            a first chunk
==================  =========================================  =======================================

At the top, each entry of the readback FIFO (16 x 32 bits, ``clk_core``) and of the command
FIFO (4 x 79 bits, ``hclk``) is clocked only when it is written, or in reset.

Answer stages hold stale data where no answer is, and every use of an answer is masked by its
valid, so the ports see no change. The gates of registers with an asynchronous reset are also
open in reset, so that a simulation whose reset is low from time zero, with no edge, still
loads the reset values. The site registers with a bit that resets to 1 (``CAP_CFG``,
``SYNC_MASK``, ``LOCK_CFG``, the width, ``SRC_LEN`` and ``SRC_REPEAT``) stay on the free clock.
The netlist holds such a bit as its complement behind a clear, and with the reset on its clock
gate the equivalence check's rule on clocks and clears found no partner for it in the RTL, so
the proof ended undecided (108 bits, about 0.6 mW). The pin register, the window, the packer's output and the bus feed-through
registers (``dnx_*``) are not gated: they take a new value in every cycle of the workload or are
seen at the ports in every cycle.

ECO 1: trigger polarity (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds ``trig_fall``, bit 1 of ``TOP_CTRL``, with which the top takes the falling edge
of ``trig_in`` wherever it took the rising edge. Its function is given in "Interface of
roscoelite-dss", sections Top registers, Trigger input and Where requests meet. Nothing else of
release 1.1 changes.

The change comes after release, when the base layers are fixed, so every gate of it must later be
made from spare cells and new wires. We keep it as small as the function allows, at the two
trigger registers of ``stb_``. ``trig_q`` holds the pin's sample and ``trig_last_q`` the one
before, and the polarity is applied to both ahead of the edge gate::

    trig_rise = (trig_q ^ trig_fall) & ~(trig_last_q ^ trig_fall)

With the pin steady the two terms are complements whatever ``trig_fall`` is, so a write makes no
edge. With ``trig_fall`` at 1 the gate sees both samples inverted, and their rising edge is the
pin's falling edge in the same cycle, so no latency changes. The sequencer's ``WAIT_TRIG`` term
and the strobe merge behind ``trig_rise`` keep their logic. A select placed in either of them
would change a register's next-state cone, and rebuilding such a cone in spare cells would take
far more than the few gates here.

The change in full:

* In ``stb_``, the two samples each pass an exclusive-or with ``trig_fall`` ahead of the edge
  gate.
* In ``top_``, the register ``trig_fall_q`` (``clk_core``, reset 0) with its write multiplexer
  stands beside ``trig_bcast_q``, and its output joins bit 1 of the ``TOP_CTRL`` read path.
* In ``ahb_``, two constant bits of ``TOP_ID`` change on the ``hclk`` read path.

Release 1.2 was built from release 1.1's RTL with ECO 1 kept as patches to the RTL, the
reference model and the testbench, applied to a copy, and the change made on the released top's
spare cells; it rebuilds from its own commit. Release 2.0, a full mask set, takes the change into
``rtl/`` and ``tb/``. Its function is release 1.2's, and ``TOP_ID`` stays 0x0D55_0002. The
procedures for spare cells and incremental routing stay under ``eco/`` for the next change in
metal, which will be made on release 2.0.

ECO 2: trigger stop (release 2.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 adds ``trig_stop``, bit 9 of ``SRC_CFG``, with which a trigger strobe ends a play.
Test programs use it to play a waveform until an external event. Its function is given in
"Interface of roscoelite-dss", sections Site registers, Source and Where requests meet, and
``TOP_ID`` reads 0x0D55_0003 so that software can tell that the bit is built. Nothing else of
release 2.2 changes.

=====================================================  ==================  ==============================================
Case                                                   Release 2.2         Release 2.3
=====================================================  ==================  ==============================================
``SRC_CFG[9]``                                         reads 0             reset 0, read and written, sampled at the start
trigger strobe while playing, ``trig_stop`` sampled 1  no effect            ends the play as a source stop in that cycle
trigger strobe that starts an armed source             starts it           starts it; a later trigger strobe stops it
trigger and source stop in one cycle                   stop                one stop
trigger with the bit at 0, or while not playing        as specified        unchanged
four sites, same strobes                               same cycles         every site that plays ends in the same cycle
``TOP_ID``                                             0x0D55_0002         0x0D55_0003
=====================================================  ==================  ==============================================

The change is made on the released layouts of both levels, so every gate of it is a spare cell.
In ``ctl_regs`` the register ``trig_stop_q`` (``clk_core``, reset 0) is written with the other
fields of ``SRC_CFG`` and read at bit 9, and its copy ``trig_stop_taken_q`` is loaded when a start
is accepted. In ``dss_site`` the source stop that ``ser_issue`` and the packer see becomes::

    source_stop = strobe[3] | (strobe[4] & trig_stop_taken & source_playing)

``source_playing`` is the net that already drives ``SRC_STATUS[0]``, so no new decode is needed,
and the OR sits on the stop net at its driver, so every unit that sees a source stop sees the
trigger's stop alike. The strobes reach every site aligned by the down bus, so the sites that play
end in the same cycle. The trigger strobe that starts an armed source finds the source armed, not
playing, so it starts the play and does not end it. Both new registers stay on the free clock,
since the spare flops that hold them hang on the ungated tree. At the top, one constant bit of
``TOP_ID`` changes on the ``hclk`` read path.

Release 2.3 was built as release 1.2 was: the RTL, model and testbench changes were patches
under ``eco/eco2``, applied by ``make eco2-src`` to a copy of release 2.2's ``rtl/`` and ``tb/``.
The change was made on release 2.2's routed and filled layouts (site-48, top-83) on their spare
cells. Each level's metal fill was taken off, the touched nets were routed again incrementally
and the fill was drawn again with release 2.2's rules. The ECO's results are written to
``build/eco2`` only, and the top's ECO stage reads the ECO site's GDS, LEF and timing views. Each
level has a sign-off configuration of its own with a freeze on the released routed DEF. Release
2.4 takes the change into ``rtl/`` and ``tb/`` and lays out both levels anew.

Unit latencies
--------------

The cycle counts inside the units, where the tables above give only a unit's total, are these.
They are part of the design, and every later change keeps the latencies they add up to at the
ports.

==================  ==========  ==============================================================
Unit                Clock       Latency
==================  ==========  ==============================================================
SRAM wrappers       clk_core    read data on DOUT one cycle after the read edge, not registered
                                inside the wrapper; the consuming unit registers it at the pins
``ctl_`` registers  clk_core    a command acts while in the ``dn`` register of an outer site and
                                1 cycle later at an inner site; a write takes effect at the end
                                of that cycle
``reo_`` set-up     clk_core    done at most 35 cycles after a ``CAP_CFG`` write, counted from
                                the end of the wait of a start that the write meets
``rdb_``, ``ser_``  clk_core    3 cycles from a read request to the registered read data
memory access
``ser_`` set-up     clk_core    done 8 cycles after a ``SRC_CFG``, ``SRC_START`` or ``SRC_LEN``
                                write, counted from the end of the wait of a start that the
                                write meets
``ser_`` packer     clk_core    3 cycles from a slot's issue to its read data, then 2 (cut and
                                pack) to ``src_data``
``cmd_`` bridge     hclk to     an entry is visible 2 ``clk_core`` cycles after its push
                    clk_core
``bus_``            clk_core    a command leaves 2 cycles after it reaches the bridge head
``rbf_`` bridge     clk_core    a word is visible 2 ``hclk`` cycles after its push; a register
                    to hclk     answer is seen 2 to 3 ``hclk`` cycles after its load
``stb_``            clk_core    a strobe is on both buses 1 cycle after its request, later
                                only where it waits for another request ("Interface of
                                roscoelite-dss", section Where requests meet); a ``trig_in``
                                edge is seen 2 cycles after the pin
``ahb_``            hclk        no wait states, except for core-side reads and a full bridge
==================  ==========  ==============================================================

Clocks, resets and modes
------------------------

=============  ====================  ===================  ========================
Clock          func                  shift                Uncertainty setup / hold
=============  ====================  ===================  ========================
``clk_core``   8.0 ns (125 MHz)      40.0 ns (25 MHz)     0.24 / 0.05 ns func, 1.20 / 0.05 ns shift
``hclk``       20.0 ns (50 MHz)      40.0 ns (25 MHz)     0.60 / 0.05 ns func, 1.20 / 0.05 ns shift
=============  ====================  ===================  ========================

The two clocks are asynchronous in both modes. Each crossing has ``set_max_delay 8.0
-ignore_clock_latency`` and ``set_false_path -hold``, one core period, so a Gray pointer settles
within one destination cycle. The crossings are the command FIFO's data and pointers, the
readback FIFO's data and pointers, the response toggle and its held register, and the core-reset
release flag seen by the slave. ``rst_n`` is bounded the same way. No clock groups, no full false
path, no multicycle or half-cycle path.

Modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1). Each clock domain
of each level has its own reset synchroniser, bypassed by ``test_mode``. The reset rules are in
"Interface of roscoelite-dss", section Reset.

Derates are 5% early and late on cells and nets. Corners: slow_1p08V_125C for setup and hold,
typ_1p20V_25C, fast_1p32V_m40C for hold; the SRAMs' fast view is fast_1p32V_m55C.

Memories
--------

===================  ===================================  ====================  =======================  =====
Wrapper              IHP macro                            Size (um)             Use                      Count
===================  ===================================  ====================  =======================  =====
``mem_2p_512x32``    ``RM_IHPSG13_2P_512x32_c2_bm_bist``  685.49 x 219.77       capture banks            16
``mem_1p_512x64``    ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.48 x 191.34       waveform (4), steps (2)  6
===================  ===================================  ====================  =======================  =====

The 22 macros take 3.31 mm2. The requirements estimate a capture bank at 0.10 mm2; the kit's
macro is 0.151 mm2. The wrappers tie the delay inputs to 1, the BIST inputs to 0 and the bit masks
to all ones. Read data is registered by the consuming unit at once, with no logic between the
DOUT pins and the register, which stands within about 30 um of its pin: the read leaves 0.87 ns
of the period after the macro's clock to DOUT, and a longer wire would spend it.

At the slow corner the macros' clock to DOUT is 6.56 ns (two-port) and 6.42 ns (single-port),
6.89 ns with 5% derate, against 7.76 ns of period after uncertainty. The SRAM read is the binding
path of both levels. Macro clock pins are balanced with their registers (no useful skew), and hold
into the macros (about 1 ns at slow) is repaired with delay cells.

Clock-gate wrapper ``dss_cg`` maps to ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.

Floorplan
---------

The die is a strip between the pin-electronics row (north) and the fabric row (south),
6475.20 x 1047.06 um (6.78 mm2, 6.2:1), within the whole outline's goal of 6.80 mm2 and its limit
of 7.0 mm2. West to east: ``u_site0``, a channel, ``u_site1``, the top's centre, ``u_site2``, a
channel, ``u_site3``. ``u_site2`` and ``u_site3`` are mirrored (MY), so every site's inner edge
faces the centre. A plain channel carries only the straight Metal3 wires between the facing
``dnx``/``upx`` and ``dn``/``up`` pins of its two sites, which stand at the same heights, so it is
two row heights (7.68 um), far under the 30 um limit; it holds no rows and no supply strap. An
11.34 um row (3 rows) along the north edge holds the capture and source port buffers, each below
its port. A 15.12 um row (4 rows) along the south edge holds the south port buffers, the clock
trunk on Metal5 with large buffers about every 500 um, and the ``rst_n``, ``scan_en`` and
``test_mode`` trees to the sites' south pins. Beyond each outer site, 8.64 um of margin reach
the ties of its unused ``upx`` inputs.

Site, about 1.46 x 1.02 mm:

* South part, the bank block (1.46 x 0.48 mm). Banks 0 and 1 in a row, orientation FS (pins up),
  facing the logic; their write, readback and read-data registers lie along the logic's south
  edge. A 40 um band below them. Banks 2 and 3 below the band, also FS, facing the band, which
  holds their registers. A 90 um gap between banks 0 and 1 carries the lanes and readback of banks
  2 and 3 and the south pins: 225 nets on 375 Metal2 and Metal4 tracks (60%). The same gap between
  banks 2 and 3 brings the south pins in. No bank's Metal4 is crossed. The gaps and the band form
  one corridor kept free of cells but for the lower banks' registers, which a fence holds in the
  band.
* The first plan had 60 um gaps and a 60 um band. The first global route counted 225 nets through
  the gap, not the 150 the plan estimated, and overflowed by 26 to 36 tracks on 250. The gap was
  widened to 90 um and the band narrowed to 40 um, which keeps the die under 7.0 mm2. The band
  still holds the lower banks' write and read registers and their hold buffers at about 30%.
* North part, the logic (1.43 x 0.53 mm, 0.59 mm2 free of macros). The waveform SRAM sits against
  the north edge on the outer side (orientation N, pins down), the serializer below it, the
  ``src_*`` pins beside it. Capture front end, search and aligner lie under the ``cap_*`` pins on
  the inner side. Lock loop and reorder lie above the gap.

Top centre, 594.24 x 1020.60 um, west to east:

* a logic strip of 52.80 um beside ``u_site1``, which holds the west half of the bus master next
  to the site's ``dn``/``up`` pins (y 504 to 835 um);
* step table 0 upright (R90, 191.34 um wide), its pins east;
* a band of 105.60 um between the tables' pin edges, which holds both tables' read and write
  registers and the sequencer's table port;
* step table 1 upright (MXR90), its pins west;
* a logic strip of 53.16 um beside ``u_site2`` for the bus master's east half.

The tables are centred on the sites' height (y 132.30 to 916.78 um), which leaves the whole width
of the centre free for 117 um below them and 119 um above. The AHB slave and the bridges lie below
the tables, next to the south-centre ports, which are spread between the tables' outer edges:
the chains of ``u_site0`` and ``u_site1`` at the west end, then the trigger, the AHB inputs, the
top's own chains, clocks, reset and test controls, the AHB outputs, and the chains of ``u_site2``
and ``u_site3`` at the east end.

Every data net of both tables runs along the band to the logic above and below them, about 300 in
all, so the band needs more vertical tracks than its share of cells: global placement fills it to
30% at most. Release 1.0 used 40%; with five spare groups and more hold buffers on the tables'
inputs in the band, 40% left its south half a track over at global route (runs top-28 to top-30,
``runs/release_1_1.rst``). With the tables flat the centre would be 784 um wide and the die 6.92 mm2. With the
tables hanging from the north edge the band opened only to the south, and the first global route
overflowed there (runs top-17 to top-23, ``runs/top_floorplan.rst``). At placement the top's own
cells take 58% of the centre's 0.281 mm2 of rows (release 1.1, spares included). The first plan stacked both tables as a facing
pair in the north part, which overflowed by 5,338 tracks (change C-02 of the design review).

The top has no east-west track over a site: sites route Metal1 to Metal5, TopMetal1 runs
north-south and TopMetal2 is the chip's. The centre therefore reaches ``u_site0`` and ``u_site3``
only through ``u_site1`` and ``u_site2``, whose ``dnx``/``upx`` stages carry the buses on. The
south row carries only the clock, reset, test and ``rec_done`` nets.

Area budget. Macros 3.31 mm2. Cells at the 62% starting utilization: 116,000 cells at 15 um2
take 2.81 mm2. Halos, channels and edge rows 0.6 to 0.85 mm2. In all 6.7 to 7.0 mm2. An average
placed cell over 16 um2 breaks 7 mm2 at 62%. The first placement measures it. The floorplan is
then tightened, the utilization rises above 62% up to what routes, and P follows only the cell
count.

Layers and power
----------------

A site routes signals on Metal1 to Metal5. Its grid has Metal1 rails joined by via stacks to
TopMetal1 straps (north-south), and Metal5 stripes across each SRAM's Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) joined to the TopMetal1 straps. Metal5 carries no strap over
the logic: the rails run east-west like Metal5, so such a strap could only reach them through the
via stacks that TopMetal1 already has. Its supply pins are on TopMetal1.

The top routes signals up to TopMetal1. Over the sites its TopMetal1 straps continue those of
the sites, joined by Metal5 in the edge rows and the centre, so each supply is one grid with
TopMetal1 pins. The top draws its own strap over each full-height strap of a site and on through
both edge rows to the die's edges, with a via onto every Metal5 strap of its net that it crosses
in the edge rows, so the chip grid feeds the sites and the edge rows where it lands. In the
centre, three pairs of TopMetal1 straps cross each upright step table, 10, 90 and 170 um from its
west edge, and run the full height of the die. The table's Metal4 supply bars run east-west
there: ``VSS!`` across the table, ``VDD!`` within 38.8 um of its pin edge and ``VDDARRAY!`` beyond
45.5 um, so each group meets a strap of its net whichever edge carries the pins, and via stacks
join them. The grid builder adds pairs of its own in the strips and the band. TopMetal2 belongs
to the chip grid and is not drawn here.

Metal fill. From release 2.2 each level draws its own fill on Metal1 to TopMetal1 after detailed
routing and the last repair, and none on TopMetal2. The kit's density rules then hold in every
800 um window of either level. Activ and GatPoly are device layers and get no fill, so Activ's
whole-die figure stays just under the kit's 35% (34.18% over ``dss_top``) and is left to the
chip's fill with TopMetal2's. The top draws no fill over its sites. The timing of both levels is
judged with the fill's capacitance on every net.

Static IR drop is at most 3% of the supply per rail from the chip grid to any cell. A site cell
sees the top's drop to the site's pins plus the site's own, so the budget is split: 2% in
``dss_site`` and 1% in ``dss_top``.

Chip-grid landing assumption. The chip's TopMetal2 straps are taken to run east-west, VDD and VSS
alternating, 100 um apart, so each net has a strap every 200 um. Power is fed to each level only
where a strap of its net crosses a TopMetal1 strap of that net. Sign-off's IR check is fed at
those points, not over every strap.

Scan
----

Full scan at both levels. Flip-flops are swapped for scan flip-flops after the floorplan and
stitched by location after the first global placement. A chain holds registers of one clock
domain, so no lockup latch is needed, and no chain ends on a synchroniser's first stage.
``scan_en`` is also every clock gate's test enable and gets a buffer tree.

=========  ======  ============================================  ====================
Level      Chains  Domain                                        Ports
=========  ======  ============================================  ====================
site       4       ``clk_core``                                  ``scan_in[3:0]``
top        4       2 ``clk_core``, 2 ``hclk``                    ``scan_in[19:16]``
=========  ======  ============================================  ====================

The sites' chains reach the top's ``scan_in[15:0]`` and ``scan_out[15:0]``. Each chain end, in
a site and at the top, passes an AND gate with ``scan_en``, so the functional mode, which holds
``scan_en`` at 0, has no path from a scan input or to a scan output, and the ports' 8 ns budget is
one of the 40 ns shift period. A site's timing views are written with ``scan_en`` free, so they
carry the scan arcs that the top's shift mode times; the top's own gates on the sites' chain ends
hold those arcs off in the functional mode.

Spare cells
-----------

Both levels carry spare cells from the first placement on, so that a later fix can be made in
metal alone. They are placed in groups after the scan chains are stitched and before the clock
tree is built. Every input of a spare is tied through the group's own tie cells and every output
is left open. There are two kinds of group, each of eight spares and one ``sg13g2_tielo`` and one
``sg13g2_tiehi``, and each tie drives at most 8 inputs, the kit's fanout limit:

============  ===================================================================  ===============
Group         Spares                                                               Inputs low/high
============  ===================================================================  ===============
gates         NAND2, NOR2, AND2, OR2, XOR2, XNOR2, MUX2, inverter                  8 / 8
register      scan flop with reset (``sg13g2_sdfrbpq_1``), MUX2, XOR2, NAND2,      8 / 7
              inverter, buffer, delay cell (``sg13g2_dlygate4sd3_1``), antenna
              diode (``sg13g2_antennanp``)
============  ===================================================================  ===============

The spare flop's D, SCD and SCE are tied low and its reset is held inactive. Its clock pin is on
``clk_core``, so that the tree builder balances it with the function's registers. At the top the
two register groups with the most ``hclk`` flops within 100 um (both below the tables, by the
AHB slave) take ``hclk`` instead. A flop added later in metal would have to hang on a leaf that
already drives the limit of 8, and its scan link would get no hold repair. The spare flops stay
out of the scan chains, and they carry no dont_touch, since the tree builder stops on a
dont_touch flop. The spare gates and ties carry dont_touch, so that the repairs leave them alone.

Pitch. Every function cell must have a group within 100 um. Each area of rows where logic
stands is given the fewest rows and columns of an even grid whose cells have a half-diagonal of
at most 100 um, with one group at the centre of each grid cell and the two kinds in checkerboard
order. Every logic cell then has a group within 100 um and both kinds within about 200 um.

===========================================  =================  =======  ==================  ======
Area                                         Size (um)          Groups   Grid cell (um)      Reach
===========================================  =================  =======  ==================  ======
site, logic part below the waveform SRAM     1461.12 x 327.04   2 x 13   112.39 x 163.52     99.2
site, logic part beside the waveform SRAM    672.86 x 206.46    2 x 4    168.22 x 103.23     98.7
site, band (each side of the gap)            689.27 x 21.10     1 x 4    172.32 x 21.10      86.8
top, centre below the tables                 594.24 x 117.18    1 x 4    148.56 x 117.18     94.6
top, centre above the tables                 594.24 x 118.94    1 x 4    148.56 x 118.94     95.2
top, west strip                              52.80 x 784.48     5 x 1    52.80 x 156.90      82.8
top, east strip                              53.16 x 784.48     5 x 1    53.16 x 156.90      82.8
top, band between the tables                 105.60 x 784.48    5 x 1    105.60 x 156.90     94.6
===========================================  =================  =======  ==================  ======

The site thus has 42 groups (336 spares with 21 flops, 84 ties) and the top 23 (184 spares with
10 flops, 46 ties). The requirements ask for about 1% of a level's cells, and the 100 um rule
asks for more. Against the function's cells of site-27 and top-27 (26,541 and 10,479), the
site's spares are 1.3% (1.6% with their ties). The top's centre is three narrow columns beside
and between the tables and two short bands, each of which needs its own line of groups, so its
spares are 1.8% (2.2% with ties). Groups of all twelve kinds at the same points would have taken
1.9% at the site and 2.6% at the top; the two kinds save a third of that, at the price of a walk
of about 200 um to the other kind. The edge rows of the top are left out of the rule: their port buffers
stand under their ports by design, far from the centre, and the ties of the outer sites' unused
inputs lie in the die's end margins.

Spares are counted apart from the function's cells in every cell figure. A free spare is told by
its state, not its name: every input but the clock on a tie net, a flop's clock on a clock net,
and no load on any output. The floorplan checks of both levels hold at least 7 free spares for
each of the groups above, every group still present (spares within 20 um of each other), and
every function cell within 100 um of a free spare (at the top, every cell of the centre). A
fix that takes about ten spares from one or two groups leaves these met.

Timing intent
-------------

Port budgets are those of "Interface of roscoelite-dss". A site's own budgets follow from the
top's. Clock tree targets: core skew at most 0.7 ns across all four sites, registers and macro
clock pins together; insertion delay at most 5.1 ns. The path from the clock port to the far
corner of ``u_site0`` is about 4.3 mm. At 0.93 ns/mm with buffers every 200 um it would take 5.1
to 5.4 ns, so the top's trunk uses large buffers about every 500 um (about 0.45 ns/mm) and the
inner sites' branches are delayed to match.

Scan flops, clock gates, 5% derates and uncertainty are in every timing run from the first
placement on.

Sizing
------

P is set from the first synthesis and placement of both levels (runs site-02 and top-01 in the
runs table). At P = 128 the site places 24,884 cells and the top 7,644, so all levels come to
4 x 24,884 + 7,644 = 107,180 cells. P = 128 is the top of its range and gives the count nearest
116,000; every lower P gives fewer cells (P = 16 synthesizes to 13,176 site cells against 22,150
at 128). P is therefore set to 128. The routed layouts of release 1.0 (site-25, top-23) hold
26,415 site cells and 10,308 top cells, no fill, tap or decap: 4 x 26,415 + 10,308 = 115,968
cells in all. The spare cells (section "Spare cells") come on top of these counts. With them
(site-27, top-27) the function has 26,541 site cells and 10,479 top cells, and the spares with
their ties add 420 to each site and 230 to the top.

Release 2.0's power recovery brought the site to 29,264 function cells and the top to 10,366.
Release 2.1 takes out what no function or timing needed and places 27,232 cells a site and 10,119
at the top, 4 x 27,232 + 10,119 = 119,047 over all levels (layouts site-38 and top-43). Against
release 1.1's 26,541 cells a site, the 691 more are the power recovery's own: 537 synthesized
logic cells (the isolation stage, which synthesis merges into the first level of the compare and
the shifter, the two enables and the gates' logic), 357 fanout and slew buffers for the second
fan-out tree of each window bit, 76 clock tree cells for 27 clock gates against 9, with 279 fewer
repair, rebuilt and hold cells. The goals are 27,400 a site and 120,000 over all levels, from
release 2.0's synthesized netlists at release 1.1's ratio of placed to synthesized cells with
the second window trees and the enable trees.

Release 2.4's repairs add function to the site. We synthesized and placed release 2.3's RTL with
release 2.4's flow: 21,816 synthesized and 26,919 placed function cells a site, a ratio of 1.234.
Release 2.4's site synthesizes to 22,138 cells, 322 more, which at that ratio place about 397
more. The goals grew by that much, by the same method as release 2.1's, to 27,790 a site and
121,580 over all levels (4 x 395 more).

Release 2.5's site synthesizes to 22,615 cells, 477 more than release 2.4's, and places 28,533
function cells (site-58); its top places 10,639 (top-100), so all levels hold 124,771. The
repairs' own cells are few: the reorder set-up's second sum and its register place 135 more a
site and the strobe unit 9 more at the top. The rest is synthesis and repair drawing unchanged units anew:
synthesis gave 783 more buffers and 306 fewer logic cells, the serializer's packer 228 more, and
timing repair placed 546 more buffers in the search array. Placements at seeds 4 and 5 hold
27,683 and 27,845 function cells after the clock tree, against 27,859 at the release's seed, so the
count does not come from the seed; release 2.4's two builds of the search array apart (site-51,
site-52) placed 28,445 and 28,423. The level is off its estimate, so its planned size is
corrected to the release's figures rounded up: 28,600 a site and 125,000 over all levels (an
earlier top of the release, top-94, placed 10,824 and all levels 124,956). The
floorplan checks hold them.

Verification
------------

The reference model (SystemVerilog classes in the testbench) and the self-checking top-level
testbench are written from this specification and "Interface of roscoelite-dss". All four site
copies are exercised where they stand. A small site testbench builds the site at P = 16 for the
search order below 128. A lock bench drives ``dss_top`` at its ports for two cases that the
testbench never drives: finds that meet gaps in ``cap_valid``, and writes of ``SYNC_PAT``,
``SYNC_MASK`` and ``LOCK_CFG`` that meet the pins at every frame position in VERIFY and LOCK.
Sign-off runs it with the top's mutant and coverage checks.

The testbench prints three figures, bounded in the top's limits:

* ``site_samples_per_cycle``: the least, over sites and records captured while a half was free, of
  samples written per cycle (at least 4.0).
* ``capture_latency_cycles``: the most, over records, from the capture port to the bank write-in
  (at most 10).
* ``start_skew_cycles``: the most, over starts, of the spread between sites (0).

From release 1.2 on the testbench has two more runs, each against the model. The
first takes rising and falling edges and short pulses at every value of ``trig_fall`` and
``trig_bcast``, while a ``WAIT_TRIG`` step waits and three sites wait armed for a trigger strobe.
Every taken edge must reach the sources in the same number of cycles, whatever its direction. The
second writes ``trig_fall`` while the pin is steady, moves a pin edge one cycle at a time across a
write of ``TOP_CTRL``, and resets with ``trig_fall`` set. The cycle in which a write is performed
is not seen at the ports, so the bench finds it from the released bit: ``trig_bcast``, written at
the same moment, marks the first edge that sees the new value, and ``trig_fall`` must switch at
the same edge.

Release 2.3's testbench, the released one with ECO 2's patch, has one more run, ``trig_stop``,
against the patched model. Sequencer tables put the strobes in known cycles. A trigger strobe is
compared with a source stop strobe in the same cycle at 19 places from before the first word to
past the end of a play, on all four sites, which must end in the same cycle. The starting trigger
of an armed source must not stop it, and a later one must. Triggers while stopped or while a
start waits for the serializer's set-up, a stop and a trigger in one strobe, and writes of bit 9
during a play and while armed are covered too, and the bit's reset, write and read. Release 2.3
is also compared with release 2.2's site at every port in every cycle, RTL and routed netlists,
with the bit never set and with it set.

From release 2.5 the ``trig_edges`` run also moves a step and a ``STROBE`` write that bring a
start and a stop of one unit to one site across their meeting, for the capture and the source,
one cycle at a time, and checks each start's outcome against the model: its refusal, ``rec_done``
and ``REFUSED`` count, ``SRC_STATUS``, and the end of a ``WAIT_DONE`` behind it. The site bench
starts a record one cycle after a ``CAP_CFG`` write of N 1024 and M 1023, the longest set-up, and
another 34 cycles into a program of the same frame phase with that set-up long done. Over all
eight phases of an 8-word frame, the record that waited may begin no later than the other.

The sky130 reference port uses the same RTL with the wrappers of ``rtl/sky130``: each
``mem_2p_512x32`` on a ``sky130_sram_2kbyte_1rw1r_32x512_8`` (its rw port writes, its r port
reads), each ``mem_1p_512x64`` on two of them side by side, and ``dss_cg`` on
``sky130_fd_sc_hd__sdlclkp_1``. It is synthesized on sky130hd at 10.0 ns.

Design review
-------------

.. include:: design_review.rst
   :start-after: .. review-table
