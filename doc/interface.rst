Interface of roscoelite-dss
===========================

This note fixes what is seen at the ports and in the registers of ``dss_top`` and ``dss_site``.
The testbench is written from it. Times are in core cycles (``clk_core``, 8.0 ns) unless a
line says otherwise. Bit 0 is the least significant bit and every multi-bit stream is
packed least significant bit first.

The note covers releases 1.0 to 2.5. Release 1.2 is release 1.1 with ECO 1, the trigger polarity
select, made in metal. Release 2.0 is a new mask set of both levels with the function of release
1.2 and less power on the same work; nothing at the ports or in the registers changes from 1.2,
nor in releases 2.1 and 2.2. Release 2.3 is release 2.2 with ECO 2, a trigger that stops the
source, made in metal at both levels. Release 2.3.1 has release 2.3's layouts and changes only the
flow and its records. Release 2.4 is a new layout of both levels with release 2.3's function and
four repairs, and release 2.5 one with release 2.4's function and two more. Where the releases
differ in function, the text names the release, and section Releases lists the differences. The
rules that the repairs of releases 2.4 and 2.5 set are given as release 2.5 has them.

Ports of dss_top
----------------

Budgets are ``set_input_delay`` and ``set_output_delay`` counted from the mean clock arrival
at the registers. Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF.

================================  =====  ========  ==========  ===================================================
Port                              Dir    Clock     Budget      Edge and use
================================  =====  ========  ==========  ===================================================
``cap{i}_data[127:0]``            in     clk_core  3.0 ns      north, above ``u_site{i}``; capture word
``cap{i}_valid``                  in     clk_core  3.0 ns      north; the word is taken when high
``src{i}_data[63:0]``             out    clk_core  3.2 ns      north, above ``u_site{i}``; source word
``src{i}_valid``                  out    clk_core  3.2 ns      north; the word is new when high
``trig_in``                       in     clk_core  4.0 ns      south centre; trigger, its rising or falling edge counts
``rec_done[3:0]``                 out    clk_core  4.0 ns      south, bit i below ``u_site{i}``; one-cycle pulse
``hsel`` ``haddr[15:0]``          in     hclk      9.0 ns      south centre; AHB-Lite address phase
``htrans[1:0]`` ``hwrite``        in     hclk      9.0 ns      south centre
``hsize[2:0]`` ``hready``         in     hclk      9.0 ns      south centre
``hwdata[31:0]``                  in     hclk      9.0 ns      south centre; AHB-Lite data phase
``hreadyout`` ``hresp``           out    hclk      9.0 ns      south centre
``hrdata[31:0]``                  out    hclk      9.0 ns      south centre
``clk_core``                      in     --        --          south centre; 125 MHz in func, 25 MHz in shift
``hclk``                          in     --        --          south centre; 50 MHz in func, 25 MHz in shift
``rst_n``                         in     async     8.0 ns max  south centre; asynchronous, active low
``scan_en`` ``test_mode``         in     static    --          south centre; 0 in func
``scan_in[19:0]``                 in     both      8.0 ns      south; chains 4i to 4i+3 belong to ``u_site{i}``
``scan_out[19:0]``                out    both      8.0 ns      south; chains 16 to 19 are the top's own
================================  =====  ========  ==========  ===================================================

``u_site2`` and ``u_site3`` are placed mirrored, so the bit order of their north ports runs
east to west (bit 0 at the east end), while that of ``u_site0`` and ``u_site1`` runs west to
east. The abutted neighbours take their pins from the top's LEF.

Ports of dss_site
-----------------

The site is drawn with its inner edge (towards the top's centre) on the east.

=======================================  ======  ============  =================================================
Port                                     Dir     Edge          Use
=======================================  ======  ============  =================================================
``cap_data[127:0]`` ``cap_valid``        in      north         capture word and its valid
``src_data[63:0]`` ``src_valid``         out     north         source word and its valid
``dn_valid`` ``dn_write``                in      inner (east)  down-bus command
``dn_bcast`` ``dn_site[1:0]``            in      inner         destination: every site, or one
``dn_space[1:0]`` ``dn_addr[9:0]``       in      inner         address space and address
``dn_wdata[63:0]``                       in      inner         write data
``dn_stb[4:0]`` ``dn_mask[3:0]``         in      inner         strobes and their site mask
``up_valid`` ``up_site[1:0]``            out     inner         read answer
``up_err`` ``up_rdata[31:0]``            out     inner         read answer
``dnx_*``                                out     outer (west)  the down bus, registered once
``upx_valid`` ``upx_site[1:0]``          in      outer         the outer site's answer
``upx_err`` ``upx_rdata[31:0]``          in      outer
``clk_core`` ``rst_n``                   in      south         clock; raw asynchronous reset
``scan_en`` ``test_mode``                in      south
``scan_in[3:0]`` ``scan_out[3:0]``       in/out  south         four chains, all ``clk_core``
``rec_done`` ``rec_code[1:0]``           out     south         end of a record and how it ended
``site_id[1:0]`` ``site_outer``          in      south         tied at the top
=======================================  ======  ============  =================================================

The site's own budgets follow from the top's and leave the top 0.5 ns for its port buffer and the
edge-row wire: capture inputs 3.5 ns, source outputs 3.7 ns. Bus data, answer and record pins
(``dn_wdata``, ``dn_stb``, ``dn_mask``, ``up_*``, ``upx_*``, their ``dnx_*`` partners and
``rec_*``) get half the period, 4.0 ns, on each side of the boundary. The bus command pins
(``dn_valid``, ``dn_write``, ``dn_bcast``, ``dn_site``, ``dn_space``, ``dn_addr``) arrive within
2.5 ns and their ``dnx_*`` partners leave by 2.5 ns (5.5 ns of output budget), since an outer site
decodes a lock-configuration write from them in the cycle it arrives; the bus master's registers
and the inner site's feed-through registers drive them. ``site_id`` and ``site_outer`` are constant
and get 1.0 ns. Every site output is driven straight from a register.

Reset
-----

``rst_n`` is the only reset input. Its fall resets every domain of every level at once,
asynchronously. Each clock domain of each level releases on its own synchroniser, two edges of
its clock after ``rst_n`` rises. There is no way to reset one domain alone from the ports.
With ``test_mode`` high the synchronisers are bypassed and ``rst_n`` acts directly.

* Minimum length: ``rst_n`` low for 60 ns, three ``hclk`` periods. This covers the two
  synchroniser stages of either clock and the clearing of every handshake between the clocks,
  since both sides of each crossing are cleared together.
* While ``hclk`` logic is in reset, ``hreadyout`` is high and ``hresp`` is OKAY, and no transfer
  is taken.
* After the ``hclk`` side is released and before the core side is (at most about three core
  cycles), a transfer to a core-side address is held in wait states. Transfers to ``hclk``-side
  registers complete at once. An access in the first cycle after release is served normally.
* The core side of the top issues nothing on the down buses for 4 cycles after its release,
  because each site's synchroniser can release one cycle apart from the top's.
* After reset every register holds the reset value in the tables below, both halves of every
  site are FREE, the sequencer is idle on table 0, the source is stopped and the lock loop is
  in HUNT.
* The memories keep their words through a reset. A bank write due at the end of the cycle in
  which ``rst_n`` falls is not done, so a half read out later holds, at positions that no later
  record writes, the words written before the reset. At the waveform memory and the step tables
  the write due when ``rst_n`` falls may be lost. It is done whole or not at all, and no other
  word changes.

AHB-Lite slave
--------------

The slave decodes ``haddr[15:0]``. It takes word accesses only.

* A transfer is taken in the address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high.
  IDLE and BUSY get a zero-wait OKAY.
* ``hsize`` other than 2 (word), or ``haddr[1:0]`` other than 0, gets a two-cycle ERROR
  response and has no effect.
* Writes to core-side addresses are posted into the command bridge and complete with no wait
  state while the bridge has room, else with wait states until it has.
* Reads of core-side addresses hold ``hreadyout`` low until the answer returns. Commands reach
  the core side in the order they were taken, so a read returns after every earlier write has
  taken effect.
* An address that maps nothing reads 0 and ignores writes, with OKAY.

Address map
~~~~~~~~~~~

============================  ======  ======  ========================================================
Byte address                  Side    Access  Contents
============================  ======  ======  ========================================================
0x0000                        hclk    R       ``TOP_ID``: the release, with the values of section Releases
0x0004                        hclk    R       ``RB_LEVEL``
0x0008                        hclk    R       ``RB_DATA``: one readback word, taken from the FIFO
0x0010                        core    R/W     ``SEQ_CTRL``
0x0014                        core    R       ``SEQ_STATUS``
0x0018                        core    W       ``STROBE``
0x001C                        core    R/W1C   ``EVENTS``
0x0020                        core    W       ``RB_CTRL``
0x0024                        core    R       ``RB_STATUS``
0x0028                        core    R/W     ``TOP_CTRL``
0x1000 to 0x1FFF              core    R/W     shadow step table: step j at 0x1000 + 8j (bits 31:0) and + 4 (bits 63:32)
0x4000 + 0x2000 s             core    R/W     site s waveform memory, 0x000 to 0xFFF: word w at 8w (bits 31:0) and 8w + 4 (63:32)
0x5000 + 0x2000 s             core    R/W     site s registers, 0x000 to 0x0FF: register r at 4r
0xC000 to 0xDFFF              core    W       broadcast: as one site's region, to every site; reads return 0
============================  ======  ======  ========================================================

Here s = 0 to 3. A 64-bit word (step, waveform) is written as two word writes: the low half is
held in the slave, and the write of the high half writes all 64 bits. A high-half write with no
low half since the last commit writes the held value (0 after reset) as the low half.

Top registers
~~~~~~~~~~~~~

``RB_LEVEL`` (hclk): bits 4:0 the words in the readback FIFO (0 to 16); bit 31 set when
``RB_DATA`` was read empty since the last read of ``RB_LEVEL`` (cleared by this read).

``RB_DATA`` (hclk): the oldest readback word, removed by the read. Read empty it returns 0 and
sets ``RB_LEVEL[31]``. It never waits.

``SEQ_CTRL`` (core), reset 0:

=====  ======  ==============================================================================
Bit    Name    Effect of a write of 1
=====  ======  ==============================================================================
0      run     starts the sequencer at step 0 of the active table (ignored while running)
1      halt    stops it at the end of the current step; a WAIT, WAIT_TRIG or WAIT_DONE step ends at once
2      swap    requests a swap of active and shadow table; taken at once while idle, else at the next step boundary, where execution goes on at step 0 of the new active table; a request while one is pending adds nothing
=====  ======  ==============================================================================

Reads give 0 in bits 1:0 and the pending swap in bit 2.

``SEQ_STATUS`` (core): bit 0 running; bit 1 active table (0 or 1); bit 2 swap pending;
bits 12:4 the step being run; bits 19:16 the sites still awaited by a ``WAIT_DONE`` step;
bit 20 waiting for a trigger.

``STROBE`` (core, write only): bits 3:0 site mask, bits 8:4 strobe kinds
(bit 4 capture start, 5 capture stop, 6 source start, 7 source stop, 8 trigger). Issued on both
down buses in one cycle, as a step would.

``EVENTS`` (core, write 1 to clear), reset 0. Bits 3:0 record done, 7:4 record ended early
(lock lost or stopped), 11:8 start refused for want of a FREE half, 15:12 start refused for its
N and M; bit i + 4k is site i. Bit 16: a readout command was refused because one was running.
Bit 17: a site answered a read with ``up_err`` (a readback read with no READING half, or a
waveform read while the source plays); the read returned or stored 0.

``RB_CTRL`` (core, write only): bits 1:0 site, bits 26:16 count (1 to 1024; 0 opens and
closes the half with no read). Starts a readout
job: the site opens its oldest FULL half, the bus master reads samples 0 to count - 1 of it in
order as the FIFO has room, then closes the half, which turns FREE. A write while a job runs is
refused and sets ``EVENTS[16]``. The job runs in the background: commands behind it in the
bridge go on while it waits for room.

``RB_STATUS`` (core): bit 0 job running; bits 26:16 samples still to be read by the job.

``TOP_CTRL`` (core), reset 0:

=====  ==============  =======  =======================================================================
Bit    Name            Release  Effect of 1
=====  ==============  =======  =======================================================================
0      ``trig_bcast``  1.0      a taken edge of ``trig_in`` is also sent as a trigger strobe to all four sites
1      ``trig_fall``   1.2      the falling edge of ``trig_in`` is taken in place of the rising edge
=====  ==============  =======  =======================================================================

Both bits are read and written. Bits 31:2 read 0 and ignore writes. In releases 1.0 and 1.1 bit 1
is not built: a write of 1 to it has no effect, it reads 0, and only rising edges are taken.

Step table
~~~~~~~~~~

Two single-port 512 x 64 memories hold the tables. The sequencer runs the active one. The host
reads and writes the shadow one at 0x1000. The host sees the shadow table only, so a swap
exchanges what 0x1000 shows.

A step is 64 bits: opcode in 63:60, site mask in 59:56, argument in 31:0.

======  ===========  =====================================================================
Code    Step         Effect
======  ===========  =====================================================================
0x0     END          the sequencer stops
0x1     CAP_START    capture start strobe to the masked sites; each is marked awaited
0x2     CAP_STOP     capture stop strobe to the masked sites
0x3     SRC_START    source start strobe to the masked sites
0x4     SRC_STOP     source stop strobe to the masked sites
0x5     WAIT         waits argument cycles (0 to 2^32 - 1)
0x6     WAIT_TRIG    waits for the next taken edge of ``trig_in`` whose cycle is the step's first cycle or later
0x7     WAIT_DONE    waits until no masked site is awaited
0x8     LOOP         argument bits 8:0 target step, bits 31:16 count C: jumps to the target C times, then goes on; one loop counter, reloaded when the loop ends, when a run starts and when a swap is taken
0x9     TRIG         trigger strobe to the masked sites
0xA-F   --           taken as END
======  ===========  =====================================================================

A site stops being awaited when it reports the end of a record with ``rec_done``, whatever
``rec_code`` says: a completed record, one ended early, or a refused start. Only a CAP_START
step marks a site awaited; a capture start through ``STROBE`` does not. A step takes 3 cycles,
and a WAIT step 3 + argument cycles. Step 511 is followed by step 0. After a swap at a step
boundary, step 0 of the new table starts 4 cycles after the previous step began. ``SEQ_STATUS``
keeps the last step run while the sequencer is stopped, except that a swap taken where it stops
(at an END step or a halt) shows step 0.

Trigger input
~~~~~~~~~~~~~

``trig_in`` is sampled at every rising edge of ``clk_core``. A change between two successive
samples is an edge, and the cycle after the sample that shows the new level is the cycle of the
edge. The top takes edges of one direction only: rising edges while ``trig_fall`` is 0, falling
edges while it is 1. Releases 1.0 and 1.1 take rising edges only. A taken edge:

* ends the ``WAIT_TRIG`` step that waits for it, in the cycle of the edge if the step is
  executing then;
* with ``trig_bcast`` at 1, becomes a trigger strobe to all four sites, on the down buses in the
  cycle after the cycle of the edge.

Edges of the other direction have no effect. A falling edge taken with ``trig_fall`` at 1 acts in
the same cycles as a rising edge taken with ``trig_fall`` at 0, so the polarity adds no latency.
Note that with ``trig_fall`` at 1 a high pulse is taken where it ends.

An edge is judged by the ``TOP_CTRL`` value held in its cycle. A write of ``TOP_CTRL`` is
performed on the core side in one cycle, and both bits hold their new values from the next cycle
on. A change of ``trig_fall`` is never an edge in itself. The cases where a write meets the pin
are in section Where requests meet.

Down and up buses
-----------------

The bus master drives the west bus into ``u_site1`` and the east bus into ``u_site2``. Each
inner site registers ``dn_*`` at its inner edge and sends the registered copy on as ``dnx_*``
to the outer site. A site takes a command when ``dn_valid`` is high and either ``dn_bcast`` is
high or ``dn_site`` equals its ``site_id``.

``dn_space``: 0 site registers (``dn_addr[5:0]`` = register), 1 waveform memory
(``dn_addr[9:1]`` = word, ``dn_addr[0]`` = half for reads), 2 readback (``dn_addr`` = sample
index of the READING half). A write carries 32 bits in ``dn_wdata[31:0]`` for registers and 64
bits for the waveform memory. A read has ``dn_write`` low, and the bus master never broadcasts
one. A site takes no broadcast read (``dn_bcast`` high, ``dn_write`` low). It reads nothing and
never answers it, while ``dnx_*`` passes the command on like any other. Host reads of the
broadcast region are answered with 0 by the top itself.

Every read that the bus master issues is answered exactly once, on the inner site's ``up_*``,
8 cycles after it is on the bus master's output, whatever site it names. At a site, an outer site (``site_outer`` high)
answers on ``up_*`` 5 cycles after the command is on its ``dn_*``, an inner site 8 cycles after,
and an answer on ``upx_*`` appears on ``up_*`` 2 cycles later. An inner site delays its own answers so that they match those
of the outer site, which pass the ``dnx_*`` and ``upx_*`` registers. The bus master issues at
most one read a cycle over both buses, so answers never meet at a merge and come back in issue
order. A site takes a read in every cycle and answers each with its own data, also readback
reads of one bank on consecutive cycles. The readout job reads positions in order, so from the
top a bank sees at most one readback read in four cycles. ``up_err`` is set on a readback read
with no READING half, and on a waveform read while
the source plays; ``up_rdata`` is then 0, the top stores or returns that 0 and sets
``EVENTS[17]``. Reads of
write-only registers return 0.

Strobes: ``dn_stb`` bit 0 capture start, 1 capture stop, 2 source start, 3 source stop,
4 trigger, each for the sites whose bit is set in ``dn_mask``. A strobe is one cycle. The top
puts a strobe on both buses in the same cycle.

A command, be it a register or waveform write, a read or a strobe, acts at every site in the same
cycle. An outer site acts in the cycle after the command is on its ``dn_*``, and an inner site two
cycles after the command is on its own ``dn_*``, level with the outer site behind the ``dnx_*``
register. This is the command's acting cycle, from which the sections below count. At all four
sites it comes 2 cycles after the command is on the top's down bus. A register write takes effect
at the end of its acting cycle, so a read that acts in a later cycle sees it.

Site registers
--------------

Registers are 32 bits, at word index r of the site region. Unlisted indices read 0.

===  ==============  ======  ===========  ======================================================
r    Name            Access  Reset        Fields
===  ==============  ======  ===========  ======================================================
0    ``SITE_ID``     R       --           bits 1:0 ``site_id``; bit 2 ``site_outer``; bits 15:8 P; bits 31:16 0x5173
1    ``CAP_CFG``     R/W     0x0001_0004  bits 10:0 N; bits 26:16 M
2    ``SYNC_PAT``    R/W     0            sync pattern
3    ``SYNC_MASK``   R/W     0xFFFF_FFFF  compared bits
4    ``LOCK_CFG``    R/W     0x0022_0010  bits 11:0 frame period F in words; bits 19:16 run count V; bits 23:20 miss count X
5    ``HALF_CTRL``   W       --           bit 0 or 1: release half 0 or 1 (FULL or READING turns FREE)
6    ``CAP_STATUS``  R       0            see below
7    ``REFUSED``     R       0            bits 7:0 starts refused for want of a FREE half; bits 15:8 starts refused for N and M (both saturate at 255)
8    ``SRC_CFG``     R/W     0x0000_0008  bits 4:0 W; bit 8 start on trigger; bit 9 ``trig_stop`` (2.3)
9    ``SRC_START``   R/W     0            bits 11:0 first sample
10   ``SRC_LEN``     R/W     1            bits 12:0 L, samples in the range (1 to 4096)
11   ``SRC_REPEAT``  R/W     1            bits 15:0 passes of the range; 0 plays until a stop
12   ``SRC_STATUS``  R       0            bit 0 playing; bit 1 armed, waiting for a trigger; bit 2 a start was refused; bit 3 a waveform write was ignored; bits 31:16 bubbles
13   ``RB_OPEN``     W       --           the oldest FULL half turns READING (bus master only)
14   ``RB_CLOSE``    W       --           the READING half turns FREE (bus master only)
===  ==============  ======  ===========  ======================================================

``CAP_STATUS``: bits 1:0 lock state (0 HUNT, 1 VERIFY, 2 LOCK); bits 8:2 locked offset;
bits 11:10 state of half 0 and 13:12 of half 1 (0 FREE, 1 FILLING, 2 FULL, 3 READING);
bit 14 a record is armed; bits 17:16 last ``rec_code``; bit 18 the last early end was a
loss of lock (0: a stop).

``SRC_CFG`` fields:

=====  =================  =======  ====================================================================
Bits   Name               Release  Use
=====  =================  =======  ====================================================================
4:0    W                  1.0      sample width in bits (8 to 24)
8      start on trigger   1.0      a start arms the source, and the next trigger strobe starts the play
9      ``trig_stop``      2.3      a trigger strobe while the source plays ends the play as a source stop
=====  =================  =======  ====================================================================

The other bits read 0 and ignore writes. In releases before 2.3 bit 9 is not built: a write of 1
to it has no effect and it reads 0.

Capture
-------

Stream and window
~~~~~~~~~~~~~~~~~

Each cycle with ``cap_valid`` high adds the 128 bits of ``cap_data`` to the capture stream:
word t holds stream bits 128t to 128t + 127. Cycles with ``cap_valid`` low add nothing and
count for nothing below.

Frame sync search and lock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sync pattern is found at bit position p of the stream when stream bits p to p + 31, masked
by ``SYNC_MASK``, equal ``SYNC_PAT`` masked alike. A position p is searched once, as offset
o = p mod 128 within word floor(p / 128). The aligned word at offset o is stream bits
128t + o to 128t + o + 127, lane i being its bits 32i to 32i + 31.

The lock loop has three states.

* HUNT: offsets are searched in blocks of P, the block base stepping by P each word. At each
  frame boundary of the loop's own word count (every F words, counted from the release of
  reset), the base is loaded with its value at the previous boundary plus P, modulo 128, so
  every offset is searched within 128/P frames whatever F is. The lowest offset found in a word
  wins. A find starts VERIFY at that offset and position, and the frame count restarts there.
* VERIFY: the pattern must be found at the same offset exactly F words after the previous find.
  After V finds in a row (the first included) the loop is in LOCK. A miss returns it to HUNT.
  With V = 1 the first find locks.
* LOCK: at every frame boundary the pattern is checked at the locked offset. X misses in a row
  return the loop to HUNT; a find clears the miss count.

F ranges from 2 to 4095; V and X from 1 to 15. Values outside take effect as written, and
their behaviour is not specified. A write to ``LOCK_CFG``, ``SYNC_PAT`` or ``SYNC_MASK``
returns the loop to HUNT.

Records
~~~~~~~

A record is N consecutive samples: sample 4u + i is lane i of the u-th aligned word of the
record. A capture start that acts in cycle c while no record is armed or filling is decided in
that cycle, on ``CAP_CFG`` and the half states as they are then. It arms a record when all of
these hold, and is refused otherwise:

* a half is FREE (else ``rec_code`` 2, ``REFUSED[7:0]`` counts it);
* N is a multiple of 4 from 4 to 1024, 1 <= M < N and gcd(M, N) = 1 (else ``rec_code`` 3,
  ``REFUSED[15:8]`` counts it).

A start that fails both conditions takes ``rec_code`` 2. A refused start ends with ``rec_done``
in c + 2. The armed record takes the FREE half with the lower index, which turns FILLING in
c + 1, when ``CAP_STATUS[14]`` turns 1. ``CAP_CFG`` is sampled at the start, and a later write
never changes the record. The record begins at the first frame boundary in LOCK from c + 2 on,
whether the sync is found there or missed. Its first aligned word is the boundary word at the
locked offset, which holds the sync pattern in lane 0 when it is found. It takes every aligned
word from there, across frame boundaries, until N samples are written. Then the half turns FULL
and ``rec_done`` is sent with ``rec_code`` 0.

N and M are checked by the reorder set-up, which runs for at most 35 cycles after each
``CAP_CFG`` write. A start that finds it still running is armed at once and waits for it. The
record then begins at the first frame boundary in LOCK from the cycle after the set-up is done
on, as that of a start acting in the cycle before it is done would, and if the set-up finds
N and M bad, the record ends then as refused, with ``rec_done``, ``rec_code`` 3 and a count in
``REFUSED[15:8]``.

A start while a record is armed or filling is ignored, and so is a start while an earlier one
waits for the set-up. A loss of lock or a capture stop while a record is armed (waiting for the
set-up included) or filling ends it with ``rec_done`` and ``rec_code`` 1, and its half turns
FREE. A capture stop with no record armed or filling does nothing.

Coherent-sampling reorder
~~~~~~~~~~~~~~~~~~~~~~~~~

Sample k of a record is stored at position a = (k x M) mod N of its half. Position a is word
a[9:2] of bank a[1:0], at macro address {half, a[9:2]}. Because N is a multiple of 4 and M is
odd, the four samples of a word land in four different banks.

Readback
~~~~~~~~

``RB_OPEN`` turns the oldest FULL half READING. A readback read of index a returns position a
of the READING half; with no READING half it returns ``up_err``. ``RB_CLOSE`` turns the READING
half FREE. A readout of count N from the top thus returns the record in position order.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

* Capture latency: the last word of a record enters at ``cap_data`` in cycle t; it is written
  into its banks in cycle t + 5 at most; ``rec_done`` at the site pin is high in the cycle after
  that write, and at the top's ``rec_done`` port in the same cycle as at the site pin. The
  bench measures latency as the ``rec_done`` cycle at the top port minus t minus 1.
* Throughput: with ``cap_valid`` high every cycle a record takes N/4 cycles, four samples a
  cycle.
* All four sites, given the same stream, the same configuration and one strobe, raise
  ``rec_done`` in the same cycle.

Source serializer
-----------------

The waveform memory holds a stream of W-bit samples, W from 8 to 24: sample s is memory bits
sW to sW + W - 1, memory bit b being bit b mod 64 of word floor(b / 64). It holds
floor(32768 / W) samples.

A source start that acts in cycle c while the source is stopped is decided in that cycle, on
``SRC_CFG``, ``SRC_START``, ``SRC_LEN`` and ``SRC_REPEAT`` as they are then. It plays the range of
L samples from sample S0, R times (``SRC_REPEAT``). The played stream is the range's bits, pass
after pass with no gap, packed into 64-bit words: output word n carries played bits 64n to
64n + 63. After the last pass a partial last word is filled with zeros.

A start is refused when W is outside 8 to 24, L is 0, or S0 + L is over the samples held. A refused
start sets ``SRC_STATUS[2]`` from c + 1 and does nothing else. An accepted start clears
``SRC_STATUS`` bits 2 and 3 from c + 1 and samples the four registers, so later writes never change
the play. With ``SRC_CFG[8]`` clear the source plays from c + 1 (``SRC_STATUS[0]``). With the bit
set it is armed from c + 1 (``SRC_STATUS[1]``), and the next trigger strobe, which may act as early
as c + 1, starts the play. A trigger strobe while the source is stopped does nothing, and a start
while it is armed or playing is ignored.

The play takes one slot a cycle, each a memory word or the first part of the range kept from the
first pass. Its first slot is in c + 2, or in t + 1 where a trigger strobe that acts in t starts an
armed source. ``src_valid`` rises 5 cycles after the slot that completes the first word or ends the
play. For a range of 64 bits or more that is c + 7 (t + 6) when the range begins on a word boundary
(S0 x W a multiple of 64) and c + 8 (t + 7) when it begins inside a word. Counted from the strobe
on the top's down bus, a start thus takes 9 or 10 cycles and a trigger 8 or 9. Given the same
configuration and one strobe, every site raises ``src_valid`` in the same cycle.

``src_valid`` is high in each cycle that carries a new word. From the first word to the last:

* when L x W is a multiple of 64, every cycle carries a word, at any S0 and W;
* otherwise at most one cycle per pass boundary carries none. Each such cycle counts in
  ``SRC_STATUS[31:16]`` (a bubble).

The bubble count is cleared when the play begins: at its start, or at the trigger strobe that
starts an armed source, whether or not the play waits for the set-up. It reads 0 from the next
cycle, and an armed source still shows the last play's count. The count saturates at 65535. ``src_data`` holds
its last value while ``src_valid`` is low.

The serializer sets up a range for 8 cycles after each ``SRC_CFG``, ``SRC_START`` or ``SRC_LEN``
write. A play that begins while the set-up of the values sampled at its start still runs waits
for it, and only its first slot moves later, to 9 cycles after the last such write before the
start acted. The source counts as playing while it waits.

A source stop ends a play at once, one that waits for the set-up included, and disarms an armed
source. The source is then stopped. Waveform writes while the source is armed or playing are
ignored and set ``SRC_STATUS[3]``. A waveform read is answered with ``up_err`` only while the
source plays; while it is armed the read returns the word.

From release 2.3, ``trig_stop`` (``SRC_CFG[9]``) lets a trigger strobe end a play. The bit is
sampled at the start with the rest of ``SRC_CFG``. While the source plays (``SRC_STATUS[0]``) and
the sampled bit is 1, a trigger strobe ends the play exactly as a source stop strobe in the same
cycle would: the same last word on ``src_valid`` and ``src_data``, the same state after and the
same effect on a later start. The trigger strobe that starts an armed source starts it and does
not stop it; a later one stops it. With the sampled bit at 0, a trigger strobe while the source
plays does nothing. Every site that plays and sees the same strobes ends its play in the same
cycle.

Where requests meet
-------------------

A strobe on the down buses carries one set of kinds to one set of sites. A step, a ``STROBE`` write
and, with ``trig_bcast``, a taken edge of ``trig_in`` (a trigger to all four sites) each ask for a
strobe. Requests whose strobes fall in one cycle share one strobe only where every site then gets
exactly what each request names, which is where they have the same kinds or the same sites. A
site takes a start and a stop of one unit in one strobe as the stop alone, so requests on the same
sites do not share where one brings a capture start and the other a capture stop, or one a source
start and the other a source stop. A trigger is neither, also where it ends a play. Otherwise
they go in this order:

* the edge's trigger, in its usual cycle
* the step's strobe, in the first later cycle in which it can go (at most 2 cycles late)
* the ``STROBE`` write's strobe, in the first cycle in which it can go alone or share, and never
  ahead of a waiting step's strobe. The bus master holds every command behind the write until its
  strobe is out, so commands keep their order.

A request that names no kind or no site asks for nothing, and a strobe that meets no other goes
in its usual cycle. At a site, a write and a strobe meet when they act in the same cycle.

============================================================  ====================================================================================================
Case                                                          Outcome
============================================================  ====================================================================================================
capture start and capture stop in one strobe                  the stop wins: the start has no effect, also no refusal, and a record armed or filling ends early
source start and source stop in one strobe                    the stop wins: the start has no effect, also no refusal
source start and trigger in one strobe, ``SRC_CFG[8]`` set    the source is armed, and a later trigger strobe starts it
source start and trigger in one strobe, ``SRC_CFG[8]`` clear  the play starts and the trigger does nothing
capture start while a record is armed (waiting) or filling    ignored
register or waveform write and a strobe in one acting cycle   the strobe sees the registers as they were before the write; a waveform write or read is judged by the source state before the strobe
``HALF_CTRL`` on a FILLING or FREE half                       ignored
``HALF_CTRL`` on the READING half                             it turns FREE; later readback reads return ``up_err``
record ends (FULL) and ``RB_OPEN`` in one cycle               ``RB_OPEN`` sees the half as FULL
two FULL halves at ``RB_OPEN``                                the one filled first is opened
second ``RB_CTRL`` while a job runs                           refused, ``EVENTS[16]``; the running job goes on
step write and swap request in the bridge                     taken in bridge order; a write before the swap lands in the old shadow
step table access while a swap waits                          goes to the shadow as it is until the swap is taken
``EVENTS`` set and cleared in one cycle                       the set wins
command read and readout read in one cycle                    the command read goes first; the readout read waits a cycle
``trig_in`` edge and a ``TRIG`` step                          one trigger strobe to all four sites
``trig_in`` edge and a ``CAP_START`` step                     one strobe if the step is to all four sites; else the trigger, then the step's strobe
``trig_in`` edge and a ``CAP_STOP`` step                      one strobe if the step is to all four sites; else the trigger, then the step's strobe
``trig_in`` edge and a ``SRC_START`` step                     one strobe if the step is to all four sites, a start and a trigger at each; else the trigger, then the step's strobe
``trig_in`` edge and a ``SRC_STOP`` step                      one strobe if the step is to all four sites, where the stop wins; else the trigger, then the step's strobe
``trig_in`` edge and a ``STROBE`` write                       one strobe if the write asks for a trigger alone or for all four sites; else the trigger, then the write's strobe
``STROBE`` write and a step                                   one strobe if they have the same kinds, or the same sites and no start of a unit against a stop of it; else the step's strobe, then the write's
a step and a ``STROBE`` write, a capture start and a stop     two strobes, the step's, then the write's: the start is refused (``rec_done``, ``rec_code`` 2 or 3) or armed, and a record that the step armed ends early at the write's stop (``rec_code`` 1)
a step and a ``STROBE`` write, a source start and a stop      two strobes, the step's, then the write's: a start whose range does not fit sets ``SRC_STATUS[2]``, and a play that the step began ends at the write's stop
``SEQ_CTRL`` run and swap in one write, idle                  the swap is taken first, then the run
``SEQ_CTRL`` run and halt in one write, idle                  the run starts, the halt is ignored
``SEQ_CTRL`` halt and swap in one write, running              the sequencer stops at the end of the step and takes the swap there; ``SEQ_STATUS[12:4]`` shows step 0
``trig_fall`` written while ``trig_in`` is steady             no edge: a waiting ``WAIT_TRIG`` step goes on waiting and no strobe is sent; the next change of the pin in the new direction is taken
``TOP_CTRL`` written in the cycle of an edge                  the edge is judged by the value before the write, the next edge by the new value
trigger and source stop in one strobe, playing                one stop (``trig_stop`` sampled at 1, from release 2.3)
trigger strobe that starts an armed source                    the play starts and is not stopped (``trig_stop`` at 1, from release 2.3)
``SRC_CFG[9]`` written while the source plays                 the running play keeps the value sampled at its start (from release 2.3)
============================================================  ====================================================================================================

Releases
--------

=======  ===========  ==============================================================================
Release  ``TOP_ID``   Change at the ports and in the registers
=======  ===========  ==============================================================================
1.0      0x0D55_0001  first release
1.1      0x0D55_0001  none
1.2      0x0D55_0002  ECO 1: ``TOP_CTRL[1]`` (``trig_fall``) selects the falling edge of ``trig_in``
2.0      0x0D55_0002  none: release 1.2's function in a new mask set
2.1      0x0D55_0002  none: cells and routing margin recovered
2.2      0x0D55_0002  none: metal fill at both levels
2.3      0x0D55_0003  ECO 2: ``SRC_CFG[9]`` (``trig_stop``) lets a trigger strobe end a play
2.3.1    0x0D55_0003  none: release 2.3's layouts
2.4      0x0D55_0004  new layouts of both levels with release 2.3's function and four repairs:

                      * a start is decided in its acting cycle, on the registers of that cycle
                      * every strobe request reaches the sites it names and no other
                      * writes and strobes act at all four sites in the same cycle
                      * a reset during a step-table write changes no other step
2.5      0x0D55_0005  new layouts of both levels with release 2.4's function and two repairs:

                      * a start and a stop of one unit from a step and a ``STROBE`` write to the
                        same sites go in two strobes, so the start is decided and reported
                      * the reorder set-up is done in release 2.3's cycles again, at most 35
                        after its ``CAP_CFG`` write
=======  ===========  ==============================================================================

Release 1.2 keeps the ports of release 1.1, their pins and order, the sites, every cycle latency
and the reset values of the other registers. Release 2.0 keeps all of release 1.2 as seen from
outside: ports, pins and their order, registers, reset values and every cycle latency. Software
sees no change, so ``TOP_ID`` stays 0x0D55_0002. Releases 2.1 and 2.2 keep release 2.0's
function. Release 2.3 keeps the ports of release 2.2, their pins and order, every cycle latency
and the reset values of the other registers, and ``TOP_ID`` changes so that software can tell
that ``trig_stop`` is built. Release 2.4 keeps the ports of release 2.3, their pins and order,
the registers and their reset values, the cycles from a strobe that waits for no set-up to
``src_valid`` and ``rec_done``, and the cycles from a read to its answer, and ``TOP_ID`` changes
so that software can tell that the repairs are built. Release 2.5 keeps the ports of release 2.4,
their pins and order, the registers and their reset values and every cycle latency but the
reorder set-up's, which is release 2.3's, and ``TOP_ID`` changes for the same reason.
