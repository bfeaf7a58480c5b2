.. ============================================================================
.. specification.rst : Rishikesh-SYNC design specification
.. ============================================================================

=============================
Rishikesh-SYNC specification
=============================

Rishikesh-SYNC synchronizes and zero-suppresses the 48 discriminator outputs
of a muon-chamber front-end board. It samples every input on both edges of a
140.8 MHz clock, delays each channel by its own programmable amount, and
histograms every hit by crossing offset and fine phase in 12 engines, each
with one two-port 256 × 32 SRAM. Each non-empty crossing leaves as one frame
through a derandomizer SRAM on a 16-bit port with a forwarded 70.4 MHz clock.
An SPI slave configures the chip, reads the histograms back and runs the
memory BIST of all 13 macros.

The chip is built in IHP SG13G2 with about 29,000 cells, 13 SRAM macros and
94 pads. Ports, registers and pin timing are specified in the Rishikesh-SYNC
interface. This specification refines the Rishikesh-SYNC architecture and
takes in the findings listed in the Rishikesh-SYNC design review.


1. Timing base
==============

The main clock ``clk`` runs at 140.8 MHz (7.102 ns). Rising edges are named
R\ :sub:`k`, and F\ :sub:`k` is the falling edge between R\ :sub:`k` and
R\ :sub:`k+1`. Cycle k is the interval from R\ :sub:`k` to R\ :sub:`k+1`.
A 2-bit phase counter gives every cycle a phase from 0 to 3. A crossing is
four cycles with phases 0, 1, 2 and 3 (35.2 MHz, 28.41 ns), and a crossing
boundary is the rising edge that starts a phase-0 cycle.

Each cycle holds two slots of 3.551 ns, so a crossing holds slots 0 to 7.
The sample of a slot is the level of the hit input at the end of the slot.
The table below gives the two slots of cycle k with phase p.

======== ============================== ==============
Slot     Interval                       Sampled at
======== ============================== ==============
2p       R\ :sub:`k` to F\ :sub:`k`     F\ :sub:`k`
2p + 1   F\ :sub:`k` to R\ :sub:`k+1`   R\ :sub:`k+1`
======== ============================== ==============

The leading edge of a hit lies in slot s when the sample of slot s is 1 and
the sample of the slot before it is 0. The slot before slot 0 is slot 7 of the
previous crossing. The fine phase of the hit is s. Only the first such
transition in a crossing counts, so a channel gives at most one hit per
crossing. A hit needs a low sample in the slot before its leading edge, so a
pulse that is still high in slot 7 of the previous crossing gives no hit in
slot 0.

A 10-bit crossing number N and a 3-bit crossing offset O both increment at
every boundary. N wraps from 1023 to 0 and O counts modulo 8. In the first
cycle after the internal reset releases, the phase is 0, N is 0 and O is 0.
The fast commands load N and clear O (section 7).


2. Hit labelling
================

Every channel has a tap T, from 0 to 8 · DELAY_DEPTH − 1 slots, and an enable
bit. The sample stream of the channel is delayed by T slots, and the hit of
crossing X is found in the delayed stream by the rule of section 1.

A hit whose leading edge at the pad lies in slot s′ of pad crossing X′ is
reported with fine phase s and with the crossing number and offset that
crossing X had, where

   8 · X + s = 8 · X′ + s′ + T.

The number and offset are the values of N and O during crossing X on the pad
timeline, even where ``fc_bcr`` or ``fc_cal`` has changed the counters since.
The crossing timer keeps a two-crossing history of N and O for this. For
example, with T = 11 a leading edge in slot 6 of pad crossing 100 gives
8 · 100 + 6 + 11 = 8 · 102 + 1, so it is reported with the number and offset
of crossing 102 and with fine phase 1.

The latency from pad to crossing record is fixed at exactly 2 crossings plus
T slots. With T = 0, the record that holds the hits of crossing X is
registered at the boundary that starts crossing X + 2. The testbench relies on
this latency only to bound its waits.

A disabled channel gives no hit anywhere, neither in a histogram nor in a
frame. With ``RUN`` = 0 no hit is histogrammed, and frames are still sent.


3. Data path
============

The pipeline has a fixed length from the pads to the crossing record and from
the record to every bin write-back. In the table below, r is the rising edge
at which the record of crossing X is registered (the boundary that starts
crossing X + 2), and j is the channel of an engine (0 to 3).

.. list-table::
   :header-rows: 1
   :widths: 16 16 52 16

   * - Stage
     - Unit
     - Cycles
     - Rate
   * - Sampler
     - ``hit_sampler`` (48)
     - Slot 2p is sampled at F\ :sub:`k` by a two-flop synchronizer on the
       falling edge, and slot 2p + 1 at R\ :sub:`k+1` by one on the rising
       edge. Both samples of cycle k leave the sampler together in a
       rising-edge register at R\ :sub:`k+3`.
     - 2 samples per cycle and channel
   * - Delay line
     - ``delay_line`` (48)
     - Shift register of 8 · DELAY_DEPTH samples, read at tap T.
     - every cycle
   * - Edge encoder
     - in ``delay_line``
     - First 0-to-1 transition among the 8 delayed samples of the crossing,
       with the previous slot 7 as reference.
     - once per crossing
   * - Crossing record
     - ``front_end``
     - 48 × {hit, fine[2:0]} with the labels N and O of crossing X,
       registered at r.
     - once per crossing
   * - Engine transport
     - ``front_end``
     - Channel j of every engine leaves the front end in a register at
       r + j, placed on the way to the array. Channel 0 is taken from the
       delay lines at the boundary itself. The engine stages the hit on
       entry at r + j + 1.
     - one hit per cycle and engine
   * - Read-modify-write
     - ``hist_engine`` (12)
     - Read through port A at t = r + j + 2, read data registered at t + 1,
       incremented value registered at t + 2, write through port B at
       t + 3.
     - one bin update per cycle and engine
   * - Zero-suppressor
     - ``zero_suppress``
     - Record queued at r + 1. Header and up to 3 hits per cycle from the
       head of a 4-record queue.
     - 3 hits per cycle
   * - Packer
     - ``packer``
     - Header and 9-bit hit words into 16-bit words.
     - up to 2 words per cycle
   * - Derandomizer
     - ``derandomizer``
     - FIFO of 512 16-bit words in one SRAM, written in whole 32-bit rows.
     - 1 row in per cycle, 1 word out per 2 cycles
   * - Output port
     - ``readout_port``
     - Registers at the east pads, one word per ``dout_clk`` period.
     - 70.4 MHz

The last write-back of crossing X (channel 3) is therefore made at r + 8.
A frame has no fixed latency, because it waits in the record queue and the
derandomizer. The header of every frame that is sent reaches ``dout`` within
1,200 cycles of r.


4. Histograms
=============

Engine e owns channels 4e + j (j = 0 to 3) and one two-port 256 × 32 SRAM.
The bin address is {j[1:0], O[2:0], fine[2:0]}. Bins are 32 bits wide and
saturate at 0xFFFFFFFF. Engine e updates the bin of channel j in cycle j of
a crossing, with the timing of section 3, and a bin update is one write-back.
Every hit whose crossing record is registered while ``RUN`` = 1 is counted,
whether or not its frame is sent.

The two ports of each engine SRAM are used as the table below shows.

============== ================================ ===============================
Port           Counting                          Host access
============== ================================ ===============================
A              bin read at t                     readback read
B              write-back at t + 3               preset write, clear writes
============== ================================ ===============================

A bin recurs no sooner than four cycles after its read. That happens for the
same channel in the next crossing when ``fc_cal`` clears O right after an
offset-0 crossing. The write at t + 3 then lands before the read at t + 4, so
no forwarding is needed. No crossing is shorter than four cycles, not even
the one realigned by the first ``fc_bcr`` (section 7).

Bins are undefined after power-up and are not changed by ``rst_n``. The host
clears them, or runs MBIST, which leaves every bin at 0, before counting.

The host reaches the bins through three requests. Each is served only when
``RUN`` = 0, the engines are drained, no MBIST is busy and no clear is in
progress. Otherwise the request is refused, ``STATUS.HIST_REFUSED`` is set and
no bin changes. The engines count as drained 15 cycles after ``RUN``
falls, once no update or clear is in flight, because the front end still
feeds them for up to three cycles after ``RUN`` falls. An SPI request that
follows the write clearing ``RUN`` with the spacing of section 11.1 therefore
finds them drained.

- Readback. A write of ``HIST_ADDR`` selects the engine and bin. ``HIST_READY``
  clears at the write and sets within 8 cycles, when ``HIST_DATA`` holds the
  bin. Engine numbers 12 to 15 are refused.
- Preset. A write of ``HIST_DATA`` writes its value into the bin selected by
  ``HIST_ADDR`` and clears ``HIST_READY``. It serves the test of saturation.
- Clear. A write of ``HIST_CLEAR`` with bit 0 set makes all 12 engines write 0
  into all 256 bins in 256 cycles. ``STATUS.CLEAR_BUSY`` is 1 meanwhile.

The register fields and the outcome of requests that meet are given in the
Rishikesh-SYNC interface, sections 6 to 8.


5. Zero-suppressor and frames
=============================

5.1 Frame format
----------------

One frame is sent for each non-empty crossing, in crossing order. The frame
is a header word followed by one 9-bit hit word for every hit of the crossing,
in ascending channel order. Hit words are packed most significant bit first
into 16-bit words, and the last word is padded with zeros. The table below
gives the fields.

=========== ============ ===================================================
Word        Bits         Field
=========== ============ ===================================================
header      15:6         crossing number N of the crossing
header      5:0          hit count, 1 to 48 (0 marks a truncated frame)
hit word    8:3          channel, 0 to 47
hit word    2:0          fine phase
=========== ============ ===================================================

A frame of ``count`` hits is L = 1 + ⌈9 · count / 16⌉ words long, at most 28.
The table below gives some lengths.

============ ==== ==== ==== ==== ==== ==== ====
Hit count    1    2    3    6    12   20   48
============ ==== ==== ==== ==== ==== ==== ====
Words (L)    2    3    3    5    8    13   28
============ ==== ==== ==== ==== ==== ==== ====

5.2 Record queue and drop rule
------------------------------

The zero-suppressor holds up to 4 crossing records, the one being extracted
included. A non-empty record is queued at r + 1 if an entry is free. An entry
frees in the cycle after the last hits of its record are extracted. If the
queue is full, the crossing is dropped whole and sends no frame,
``ZS_DROP_COUNT`` increments by one and ``STATUS.ZS_DROP`` is set.

Extraction takes 3 hits per cycle from the head record, found by a prefix
count of the set hit bits. The header goes out in the same cycle as the first
hits. A crossing of n hits takes ⌈n / 3⌉ cycles (16 for 48 hits), and the
next record starts in the following cycle without a bubble. The packer holds
extraction back with its ready signal only where a frame's words would exceed
two per cycle.

The record queue replaces the 12-hit cap and the rotating start group of the
Rishikesh-SYNC architecture, section 2. Under the cap, hits beyond the twelfth
were discarded even with the readout idle. A crossing of 20 hits followed by
10 empty crossings lost 8 hits, although its 13-word frame met 512 free words.
With the queue, a crossing of up to 12 hits keeps pace with the arrivals, and
a larger one takes the cycles of the sparse crossings after it.

A crossing that finds the queue full sends no count-0 header, because such a
header would take an extraction cycle of its own. Under the power virus every
crossing holds 48 hits and three crossings in four find the queue full. Their
headers would take 3 cycles in every 19, and extraction would fall to 48 hits
in 19 cycles (2.53 per cycle), below the 3 hits per cycle that the
specification's limits require.

5.3 Packer
----------

The packer turns the header and hit words into 16-bit words, at most two per
cycle, and passes each to the derandomizer with a mark on header words. A
header leaves as the first word of its cycle, or as the second after the last
word of the frame before it. A frame of 48 hits is 28 words in 16 cycles
(1.75 words per cycle), so the packer sustains 3 hits per cycle. ``PERF_HITS`` counts the hit words the
packer accepts.


6. Derandomizer and output port
===============================

6.1 FIFO
--------

The derandomizer is a FIFO of 512 16-bit words in one two-port SRAM. Rows are
written whole through port A, with the first word in bits 31:16, and read
through port B. An open half row waits in a 16-bit register. When no whole
row is left, the reader takes a lone last word from that register, so a frame
never waits for the next one.

6.2 Admission
-------------

Admission is decided at each header from the frame length L (from the header
count) and the free space. The free space is 512 minus the words accepted and
not yet taken by the output port, counted at the start of the header's cycle
and less the last word of the frame before it where that word arrives with
the header. The table below gives the outcome.

================================= ============================== ==================== ===========
Condition at the header           Written                        Counter              Flag
================================= ============================== ==================== ===========
L ≤ free space                    the whole frame                none                 none
1 ≤ free space < L                header alone, with count 0     ``TRUNC_COUNT``      ``TRUNC``
no free word                      nothing                        ``DROP_COUNT``       ``DROP``
MBIST busy                        nothing                        ``DROP_COUNT``       ``DROP``
================================= ============================== ==================== ===========

A frame whose header arrives while MBIST is busy is dropped whole, even if
its last words arrive after MBIST is done. The frame being written when MBIST
starts is completed.

Under the power virus the packer delivers 1.75 words per cycle and the port
takes 0.5, so the FIFO fills, most frames are truncated and ``TRUNC`` is set.

6.3 Output port
---------------

The port sends one word every two ``clk`` cycles. ``dout_clk`` is a toggle
register on ``clk`` (reset 0). ``dout`` and ``dout_frame`` change only at the
``clk`` edge at which ``dout_clk`` rises and are held for two cycles, and the
receiver samples them on the falling edge of ``dout_clk``. ``dout_frame`` is
1 on header words. With no word to send, ``dout`` is 0 and ``dout_frame`` is
0. A receiver finds the length of each frame from its header count. The
words of a frame leave in consecutive ``dout_clk`` periods. The port sends an
idle word only when no admitted word waits, and a header admitted while the
port is idle leaves within 10 cycles. The output registers are placed at the
east pads on one clock branch.


7. Fast commands
================

7.1 Detection and action
------------------------

``fc_bcr`` and ``fc_cal`` are asynchronous and held high for at least two
crossings. Each passes a two-flop synchronizer on ``clk`` and a rising-edge
detector. A command whose input is set up high at R\ :sub:`a` and was low at
R\ :sub:`a−1` is detected in cycle d = a + 2. The synchronizer can add one
cycle when the edge is close to R\ :sub:`a`.

``fc_bcr`` gives the crossing that starts at the first boundary after cycle d
the number ``BCR_VALUE``, as held in the register at that boundary. ``fc_cal``
gives that crossing the offset 0. Both commands may be detected in the same
cycle, and both act. The table below gives the boundary for each phase of
cycle d.

================== =========================== ===========================
Phase of cycle d   Boundary                    Cycles from R\ :sub:`a`
================== =========================== ===========================
0                  R\ :sub:`d+4`                6
1                  R\ :sub:`d+3`                5
2                  R\ :sub:`d+2`                4
3                  R\ :sub:`d+1`                3
================== =========================== ===========================

7.2 Phase alignment by the first fc_bcr
---------------------------------------

The first ``fc_bcr`` detected after each ``rst_n`` also loads the phase
counter, so that cycle d has phase 1. The next cycle then has phase 2 and the
boundary is R\ :sub:`d+3`. ``fc_cal`` never loads the phase, nor does any
later ``fc_bcr``.

The phase counter starts from an asynchronously released reset, so its
relation to the command stream is arbitrary. A command detected in phase 3
acts at the next edge, and one cycle of synchronizer variation would move it
into phase 0 and move the load by a whole crossing. Chips released two cycles
apart would also split the machine crossing differently. After the
alignment, a command sent at the same machine phase is detected in phase 0,
1 or 2 whatever the synchronizer does, and all three act at the same
boundary.

The crossing in progress at the alignment lasts 4 to 7 cycles and keeps its
number. Hits at the pads before the boundary R\ :sub:`d+3` can be lost,
doubled or mislabelled, so the first ``fc_bcr`` is sent before data taking.


8. Resets
=========

8.1 Minimum lengths
-------------------

The table below gives every reset of the chip, its minimum length and what it
clears.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum
     - Clears
   * - ``rst_n`` low
     - 28.4 ns (4 ``clk`` periods)
     - Every flop of the chip, delay lines included, except the SPI bit
       counter, shift register and command, which only ``spi_cs_n`` clears
       in functional mode. SRAM contents are kept.
   * - ``spi_cs_n`` high
     - 100 ns
     - The SPI bit counter and shift register, and ``spi_miso``.
   * - ``fc_bcr`` high
     - 8 ``clk`` cycles, then low for 8 cycles
     - Loads N with ``BCR_VALUE`` (section 7).
   * - ``fc_cal`` high
     - 8 ``clk`` cycles, then low for 8 cycles
     - Clears O (section 7).

``rst_n`` is asserted asynchronously at every flop it clears, at both ends of
every handshake between ``clk`` and ``spi_sclk``, and at the reset
synchronizer itself. No clock edge is needed while it is low, and ``clk`` may
be stopped. Its length only has to cover the spread of the reset network and
the minimum reset pulse of the flops, and four clock periods are well above
both.

The 100 ns of ``spi_cs_n`` cover its asynchronous reset of the bit counter
and shift register and the completion in the ``clk`` domain of the request
issued by the transfer before (6 cycles, 42.6 ns). A fast command held for
8 cycles and then low for 8 reaches the edge detector as exactly one rising
edge, whatever the synchronizer does. The synchronizers reset to 0, so a
command that is high when the ``clk`` domain leaves reset is detected as a
command.

8.2 Reset of one domain
-----------------------

``rst_n`` resets both clock domains at once. They leave reset at different
times, and the three cases below describe what each domain sees while the
other is in reset.

- The ``clk`` domain is released through its two-flop reset synchronizer.
  It leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises
  (the third with synchronizer variation), and it stays in reset while
  ``clk`` is stopped. Until it leaves reset the samplers give no hit, the
  fast commands are not seen and the output pads are driven 0. While
  ``clk`` runs, the SPI domain issues no request in this time, because no
  transfer may start within 100 ns of the release and a request is issued
  at the 8th rising edge of a transfer at the earliest. Where ``clk`` pauses
  after the release, the host issues no request before three rising edges
  of ``clk`` have passed (section 11.1).
- The SPI domain is reset and released by ``rst_n`` directly, with no
  ``spi_sclk`` synchronizer. ``rst_n`` sets a void flag that blocks every
  request and holds ``spi_miso`` at 0. The flag clears at the first
  ``spi_sclk`` rising edge with the bit counter at 0, which is the first
  edge of the next transfer. ``rst_n`` leaves the bit counter alone, so the
  rest of an interrupted transfer keeps counting and never looks like a new
  one. A transfer cut by ``rst_n`` after its first rising edge therefore does
  nothing, and the next one works. A transfer whose first rising edge comes
  after the release is served normally, because nothing of it was lost.
- ``spi_cs_n`` high alone resets the bit counter and shift register and
  nothing else. The request toggles, the held command, address and data, and
  the whole ``clk`` domain are untouched. A transfer cut before its issue
  point (the 8th rising edge of a read, the 40th of a write) does nothing. A
  read cut after its 8th rising edge is still served in the ``clk`` domain,
  which has no side effect, and its data is not shifted out.

Samples taken before ``rst_n`` are never seen after it, because ``rst_n``
clears the delay lines. This holds whatever taps are written after the
release and however few ``clk`` cycles pass before they take effect, so a
record of the first crossings after ``rst_n`` holds only hits whose leading
edge came after the release. A channel that is high at the release gives a
hit in the first crossing, because the cleared delay line reads as low
samples.

The state after ``rst_n`` and the reset value of every register are given in
the Rishikesh-SYNC interface, sections 6 and 9.


9. Memory BIST
==============

9.1 Start and drain
-------------------

A write of ``MBIST_CONTROL`` with bit 0 set starts the BIST. The start is
refused, with ``STATUS.MBIST_REFUSED`` set and nothing started, when ``RUN``
is 1, MBIST is busy or a clear is in progress. An accepted start sets
``MBIST_BUSY``, clears ``MBIST_DONE`` and clears the results.

The BIST begins with a drain. The derandomizer admits no new frame, the frame
being written completes, and the FIFO drains through the output port. This
takes at most 1,024 cycles for 512 words, plus a few cycles of pipeline, and
never less than 16 cycles, so that the last write-backs of the engines end
first. Test patterns therefore never leave as data. A start with frames still
in the FIFO would otherwise send the patterns on ``dout`` (Rishikesh-SYNC
design review, finding P4).

9.2 Sequence
------------

After the drain, the sequencer runs the steps below on all 13 macros at once,
with one operation per cycle at each macro.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Step
     - Operation
     - Cycles
   * - Enables rise
     - The BIST enables rise, with both memory enables of every port low in
       this cycle.
     - 1
   * - Pass 1
     - March C− writing through port B and reading through port A.
     - 2,560
   * - Pass 2
     - March C− writing through port A and reading through port B, right
       after pass 1.
     - 2,560
   * - Enables fall
     - One cycle after the last operation, with both memory enables low.
     - 1
   * - Settle and flush
     - The pipeline empties, the FIFO pointers reset, ``MBIST_DONE`` is set
       and ``MBIST_BUSY`` clears.
     - 8

Each pass runs the elements ⇑(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1),
⇓(r1, w0) and ⇑(r0) over the 256 addresses, 10 operations per address. Value
0 is the all-zeros word and value 1 the all-ones word. ``MBIST_DONE`` is set
at most 6,300 cycles (45 us) after the start takes effect.

The sequencer drives one bus through two pipeline stages to a collar at each
macro, and the collar registers the BIST inputs at the macro. The collar
registers the read data one cycle after the read, compares it in the next
cycle and keeps a sticky fail bit.

9.3 Results and interlocks
--------------------------

``MBIST_RESULT`` bits 12:0 hold the fail bit of each macro (bits 0 to 11 the
histogram engines, bit 12 the derandomizer). ``STATUS.MBIST_FAIL`` is their
OR. After a passing BIST every bin and every FIFO word is 0, so counting can
start without a clear.

While MBIST is busy, the interlocks below hold.

- A write that sets ``RUN`` is refused. ``RUN`` stays 0 and
  ``STATUS.RUN_REFUSED`` is set (Rishikesh-SYNC design review, finding P5).
- Readback, preset and clear are refused with ``STATUS.HIST_REFUSED``.
- Every frame is dropped and counted in ``DROP_COUNT``.
- The crossing timer, front end, zero-suppressor and packer keep running.

``rst_n`` during a BIST stops it and clears its results. The contents of the
macros are then undefined, and the bins are cleared before counting.


10. Scan
========

Scan replaces every flip-flop and stitches 8 chains by location in the layout
flow, about 1,100 to 1,200 flops each. They are shifted at 20 MHz from the
``clk`` pad with ``test_mode`` = 1, ``scan_en`` = 1 and ``rst_n`` held high.
The table below gives the entries and exits.

=========== =================== ===========
Chain       Scan input          Scan output
=========== =================== ===========
0 to 3      ``hit_in[k]``       ``dout[k]``
4 to 7      ``hit_in[k + 20]``  ``dout[k]``
=========== =================== ===========

Chain k enters on the core side of its ``hit_in`` pad, after the input's
delay chain and ahead of the sampler, and leaves on ``dout[k]`` through a test
multiplexer in the readout port. The
SRAM macros are not on the chains. They are tested by the BIST.

The rules below keep the shift reliable.

- The falling-edge sampler flops of a chain are stitched as one segment and
  entered through a lockup latch that is transparent while ``clk`` is low, so
  every flop holds one bit per shift cycle.
- No chain ends on the first stage of a synchronizer.
- Every clock gate has its test enable driven by ``test_mode``.
- ``scan_en`` is distributed by a buffer tree.
- In test mode every asynchronous reset comes straight from the ``rst_n``
  pad through a multiplexer after its synchronizer, and the ``spi_cs_n``
  reset is gated off, so shift never fires a reset. (Rishikesh-SYNC design
  review, finding R4.)
- In test mode the ``spi_sclk`` domain is clocked from ``clk`` through the
  test clock multiplexer ``u_spi_clk_mux``, so its flops shift with the rest.

Capture at the test clock is timed in the ``shift`` mode with ``scan_en``
left free and ``rst_n`` held high. A netlist simulation flushes every chain
with ``rst_n`` held high.

The tester's input budgets count from the ``clk`` pad with a minimum of 0 ns,
while the clock tree reaches the flops 2.3 to 2.8 ns after the pad at the slow
corner. Every input that a flop samples in test mode (``scan_en``,
``fc_bcr``, ``fc_cal``, ``spi_mosi`` and every ``hit_in``) therefore passes
five ``sg13g2_dlygate4sd3_1`` delay cells right behind its pad, about 4.5 ns
at the slow corner and 1.5 ns at the fast one. ``rst_n`` needs none, because
it is held high in test mode.


11. Clocks and modes
====================

11.1 Clocks
-----------

The clocks are listed below by their SDC names, which the specification's
limits use.

============ ============================================= ============ ===============
Clock        Source                                        Period       Modes
============ ============================================= ============ ===============
``clk``      pad ``clk``                                   7.102 ns     func, mbist
``clk``      pad ``clk``, test clock                       50 ns        shift
``dout_clk`` port ``dout_clk``, ``clk`` divided by 2       14.204 ns    func, mbist
``spi_sclk`` pad ``spi_sclk``, asynchronous to ``clk``     100 ns       func, mbist
============ ============================================= ============ ===============

No logic is clocked by ``dout_clk``. It is generated on its output port from
the toggle register, and the output data is timed against it at the pins.
Every crossing between ``clk`` and ``spi_sclk`` and every asynchronous input
keeps a bound (set_max_delay with the clock latency ignored, and no hold
check). The longest such bound is 7.102 ns. The hit inputs are bounded to their
first sampler flop at 6 ns, through the same delay chain on every channel
(section 10), and the spread of their sampling offsets is held to the budget
of section 12.

``clk`` may pause, during ``rst_n`` (section 8) and outside it, for example
while a board configures the chip before its clock runs steadily. It may stop
high or low for any time, as long as no high or low phase is shorter than
half the period. A pause stops the ``clk`` domain where it stands, and no
state is lost. The table below gives the consequences of a pause.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - During a pause of ``clk``
   * - Hit inputs, fast commands
     - Not sampled. Hit labels and fast commands are defined only while
       ``clk`` runs at its period, because their rules count ``clk``
       cycles.
   * - Crossing timer, engines, record queue, FIFO, clear, MBIST
     - Held. Every latency and duration given in cycles counts only the
       cycles that ``clk`` runs.
   * - ``dout``, ``dout_frame``, ``dout_clk``
     - Held. ``dout_clk`` stops with ``clk``, so no word is sent.
   * - SPI write
     - Shifted and issued on ``spi_sclk`` alone. It takes effect within 6
       cycles once ``clk`` runs again.
   * - SPI read
     - Valid only with 6 cycles of ``clk`` between its rising edges 8 and 16
       of ``spi_sclk``. It is served later without side effect otherwise.

The spacing of SPI requests is given in time in the Rishikesh-SYNC interface,
section 5.2, and the outcomes of its section 8.2 rest on that spacing counted
in ``clk`` cycles. Around a pause the host therefore counts cycles of ``clk``
as well. Each request follows the one before by at least 6 cycles, counted
between their issue points, a readback or preset by at least 8, the write
clearing ``RUN`` by at least 20, and a clear by at least 256. A read may
follow a clear after 6 cycles and can see ``CLEAR_BUSY`` at 1. The first
request after ``rst_n`` follows its release by at least three rising edges of
``clk``, so that the ``clk`` domain has left reset.

11.2 Modes
----------

The modes are held by the case analysis in the table below.

========== ======================================================= =========================
Mode       Held by case analysis                                   Timed at
========== ======================================================= =========================
func       ``test_mode`` = 0, ``scan_en`` = 0, BIST enables 0      140.8 MHz, SPI 10 MHz
shift      ``test_mode`` = 1, ``rst_n`` = 1                        20 MHz on ``clk``
mbist      ``test_mode`` = 0, ``scan_en`` = 0, BIST enables 1      140.8 MHz, SPI 10 MHz
========== ======================================================= =========================

The BIST enables are set at the enable pins of the macros. In ``shift`` the
clock multiplexer selects ``clk`` for the SPI domain, and ``spi_sclk`` is not
a clock.

11.3 Duty-cycle distortion of the clock pad
-------------------------------------------

At the slow corner the ``clk`` pad passes a rising edge in 0.13 to 0.37 ns
and a falling edge in 0.68 to 0.94 ns. The internal high phase is therefore
about 0.55 ns longer than half the period, about 4.10 ns, and the low phase
is about 3.00 ns.
Half-cycle paths are timed with this distortion, since the pad is part of
the clock path.

If every sampler flop had the same clock branch, the even slots (after a
rising edge) would be 4.10 ns wide at the hit pads and the odd slots 3.00 ns.
The falling-edge sampler flops therefore get a branch about 0.55 ns shorter.
Both sampling edges then reach the sampler at the same delay from their own
pad edge, and each slot is 3.551 ns wide at the hit pads to within the
difference of the two arrivals. That difference is bounded by the clock skew
limit (0.6 ns), so no slot is wider than 4.15 ns, and a pulse of 5 ns or
more is always sampled high at least once. The SPI side has one
falling-edge register (``u_spi.miso_bit``), whose clock inverter takes the
SPI tree's root beside the clock multiplexer for the same reason.

Insertion delay is the arrival of a sink's active edge at its clock pin,
counted from the same edge of the clock at its pad pin, with the tree
propagated and no derates. A flop's active edge is the one at which it
captures. It is the rise at CLK, which for the falling-edge samplers and
``u_spi.miso_bit`` follows the clock's fall. A scan lockup latch is taken
where it closes, at the rise of ``GATE_N``, which follows the rise of
``clk``. The SRAMs are taken at the rise of their clock pins. Clock gates
are cells of the tree and are not sinks, because their enables are timed by
the gating checks. Skew is the spread of these arrivals over all sinks of
one tree. Both limits apply to ``clk`` in ``func``, ``shift`` and ``mbist``
and to ``spi_sclk`` in ``func`` and ``mbist``, at every corner, and the
project's clock report judges them. The sign-off command's
``clock_skew_ns`` takes each register at the edge that starts its arc to
the output, so a lockup latch where it opens, and counts from the port.
It reads about 0.75 ns at the slow corner for that reason, and is not
judged against these limits.


12. Budgets
===========

The budgets below are recomputed from the kit data and the specification's
limits. Figures marked as estimates rest on the typical or Liberty data of
the SRAM and are checked on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Item
     - Budget
     - Provision
   * - SRAM read to read-data register, slow corner
     - 7.102 − 0.21 uncertainty − 5.32 × 1.05 access − 0.10 setup
       = 1.21 ns for wire and clock skew.
     - Register at the ``A_DOUT`` pins. The macro clock may lead by up to
       0.5 ns.
   * - Saturating 32-bit increment
     - One cycle (6.89 ns after uncertainty) across the 665 um over which
       the ``A_DOUT`` pins spread.
     - Carry look-ahead, register at the write pins.
   * - SRAM input hold
     - 0.85 ns at the pins at the slow corner, 0.34 ns at the fast.
     - Hold margin in repair.
   * - Three-hit extraction from 48 bits
     - One cycle.
     - Prefix count of the set bits.
   * - Hit pad to first sampler flop
     - At most 6 ns by set_max_delay, through five delay cells on every
       channel.
     - Samplers at the pads, the same chain on every channel.
   * - Spread of the sampling offsets of the hit inputs, every corner
     - At most 0.444 ns, an eighth of the 3.551 ns slot, among the 48
       rising-edge and among the 48 falling-edge first stages. The offset
       of a stage is its data delay from the pad less its clock arrival
       from the ``clk`` pad. Two channels whose offsets differ by d give
       one instant at their pads different fine phases with a probability
       of d / 3.551 ns, so at most 12.5% at the budget, and a channel's
       own offset from the mean, at most 0.222 ns, adds under 3% to the
       slot's 1.025 ns rms quantization error.
     - The same placement, chain and clock branch for every channel.
       ``make hit-spread`` checks the final layout on sign-off's
       parasitics at each corner.
   * - ``dout``, ``dout_frame`` against ``dout_clk`` at the pads, 10 pF
     - ±1.5 ns, which leaves 7.102 − 1.5 = 5.60 ns of setup and of hold at
       the receiver's falling edge, less the duty-cycle distortion of the
       ``dout_clk`` pad.
     - Same pad type and load, registers on one branch. The last repair
       centres each word between its setup and hold checks (layout run
       83: at least +0.389 ns of setup and +0.563 ns of hold).
   * - ``spi_miso``
     - Launched on the falling edge and valid 40 ns before the next rising
       edge, which leaves 10 ns.
     - Pad about 4.3 ns into 10 pF and clock pad and tree about 2 ns
       (estimates), so about 3.5 ns of margin.
   * - Slew of a data net, slow corner
     - At most 1.0 ns, a seventh of the 7.102 ns period. A receiving gate's
       delay grows by about a quarter of its input slew (``nand2_1`` at
       23 fF: 0.47 ns at 0.64 ns input slew, 0.63 ns at 1.26 ns), so an
       edge of 1.7 ns, as on release 1.2's worst path, costs that path
       about 0.2 ns against one of 1.0 ns. Nets that case analysis holds
       constant in the functional mode switch only under the 50 ns shift
       clock and keep the Liberty's 2.5 ns.
     - Every repair of the flow works to it from the placement's slew
       repair on (``DATA_SLEW_LIMIT``). ``make slew-report`` checks the
       final layout on sign-off's parasitics.
   * - Clock insertion from the ``clk`` pad
     - At most 3.5 ns with skew at most 0.6 ns over all sinks. Rising
       0.37 + 3.0 = 3.37 ns, falling 0.94 + 2.5 = 3.44 ns.
     - Tree about 2.5 ns to the falling-edge samplers and about 3.0 ns
       elsewhere.
   * - Static IR drop under the power virus
     - 2% of 1.2 V (24 mV) at 1.25 times the power, which is 1.6% (19.2 mV)
       at the workload's own power.
     - Fed only from the core supply pads (section 16).
   * - Throughput under the power virus
     - 12 bin updates and 3 packer hits per cycle, counted over 20,000
       cycles from the first bin update.
     - One update per cycle per engine, 3 hits per cycle from the queue.


13. Size
========

The design is planned at about 29,000 cells. The specification's ceiling of
58,000 cells is twice that, because synthesis settings alone move the count
by half (Rishikesh-SYNC design review, finding R13). Logic is never added or
cut to reach a size.

``DELAY_DEPTH`` is the sizing parameter. It starts at 8 and may be set from
6 to 10, and it is fixed at the first synthesis to the value that comes
nearest 29,000 cells. It sets only the alignment range, 0 to
8 · DELAY_DEPTH − 1 slots. The first synthesis gave the counts below
(run record "Delay depth at first synthesis").

===== ============ ========== ===================================
Depth Cells (all)  Flops      Alignment range
===== ============ ========== ===================================
6     25,138       7,913      0 to 47 slots (167 ns)
8     26,620       8,681      0 to 63 slots (224 ns)
10    28,350       9,449      0 to 79 slots (281 ns)
===== ============ ========== ===================================

The delay depth is 10, the value nearest 29,000 cells within the accepted
range. The counts include the 94 pads and 13 macros.


14. Floorplan
=============

14.1 Die and core
-----------------

The die is square. It was fixed at RTL freeze by the larger of the pad ring
and a core at 52% starting utilization, and it never grows afterwards. The
RTL was frozen at commit 4ae497c. A later RTL change needs a reason from a
report, a review or a failing test, and the last commit that changes
``rtl/``, 4dafd3b, changed the packer and derandomizer for the failing
extraction-rate checks of the testbench. The table below derives both
sizes from the pad cells' LEF and the synthesized netlist of the frozen
RTL.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Item
     - Size
     - Derivation
   * - Pad cell, corner cell
     - 80 × 180 um, 180 × 180 um
     - Kit IO library.
   * - I/O fillers beside supply pads, west and north
     - 3 × 1 um
     - The kit's supply pads break rule Cnt.b where they abut another pad.
   * - Pad ring, west and north sides (26 pads)
     - 2,723 um
     - 26 × 80 + 3 × 1 + 2 × 180 + 2 × (70 bond pad + 70 seal-ring
       offset).
   * - Core
     - 1,982.9 × 1,980.7 um
     - 50 um inside the pads' inner edge for the supply ring, snapped to
       0.48 um sites and 3.78 um rows.
   * - Core area
     - 3.928 mm²
     - Including the 250 × 250 um keep-out.
   * - Macros
     - 1.251 mm²
     - 13 × 702.83 × 136.97 um.
   * - Cells at synthesis
     - 0.658 mm²
     - 28,690 logic cells, before scan and repair.
   * - Starting utilization in the pad-limited core
     - 48.6%
     - (1.251 + 0.658) / 3.928.
   * - Core at 52%
     - 1,916 um square
     - (1.909 / 0.52) mm², a die of 2,656 um.

The pad ring is the larger, so the die is pad-limited at 2,723 um square.
Scan flops and repair bring the placed utilization to about 53%.

14.2 Placement
--------------

Core coordinates below start at the south-west core corner, which is at
(370.08, 370.44) um on the die. The array of two macro columns is the wall
that shapes the rest, because the SRAMs take every layer up to Metal4 and
leave vertical wires only TopMetal1 over them. Every net between the south
strip and the channels climbs through the gap between the columns or past
the array's ends. The table below derives the array's place and sizes.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Item
     - Size
     - Derivation
   * - Channel between facing rows
     - 120 um
     - Two engines' logic of about 17,000 um² each with scan flops. 120 um
       less two 10 um halos leaves 100 × 703 um, about half full.
   * - Back gap between row pairs
     - 21.8 um
     - 20 um for the supply straps, rounded up to the row grid.
   * - Column gap
     - 109.8 um
     - The nets between the south strip and the channels. At 50 um, global
       routing overflowed there by 390 to 530 tracks (layout runs 31a and
       31b, global routing again on run 31).
   * - Clearance from the keep-out
     - 80 um beyond the halo
     - East and north of the keep-out, so that a band across the core joins
       the south strip to the west front ends and to the channels' west
       ends. With the bottom row beside the keep-out, those wires had a
       60 to 120 um street and overflowed it (layout runs 33 to 35).
   * - South strip
     - 340.2 um
     - 250 um keep-out, 80 um clearance and the 10 um halo.
   * - Array
     - 1,515.5 × 1,225.6 um
     - x from 339.8 to 1,855.3 um, y from 340.2 to 1,565.8 um.
       2 × 702.83 + 109.8 wide, 6 × 136.97 + 3 × 120.07 + 2 × 21.79 high.
   * - East margin
     - 127.6 um
     - What the core leaves east of the array, for the output registers.

- The keep-out is a hard blockage on every metal and for placement, with no
  grid, ring or strap inside it. The core ring runs outside the core and
  passes it.
- Rows alternate MX and R0 from the south, so each pair of rows turns its
  pin edges to a shared channel. The west column holds engines 0 to 5 from
  south to north, which serve the west channels. The east column holds
  engines 6 to 11 from south to north, which serve the north channels.
- Each engine's logic (input staging, read-modify-write pipeline and BIST
  collar) is placed in the half of the channel at its macro's pin edge, with
  the read-data register at the ``A_DOUT`` pins. The register file's readback
  multiplexer of an engine's read data stands with the engine, so that each
  channel sends the multiplexed bits to the south strip rather than every
  engine's raw read data.
- The samplers and delay lines of channels 0 to 23 form a strip 173.6 um deep
  along the west core edge, from the level of the array's bottom halo to the
  north edge. The band above the keep-out stays free for the wires that turn
  round its corner, which global routing found crowded with the strip
  starting at the keep-out (layout runs 38 and 41). Channels 24 to 47 form a strip
  173.7 um deep along the north edge. Each channel takes a slice in pad
  order, with its registers of the register file (enable, taps and their
  clock gate), so that only the shared write bus runs from the south strip
  to the strips. A north channel's slice also holds its registers of the
  front end's crossing record: placed with the west channels' records, in
  the band between the west strip and the array, they sent every north
  channel's hits down the west strip and back up to the zero-suppressor
  (layout runs 44 and 62). The hit streams of each engine (4 bits a cycle) run to the
  array through the pipeline register of section 3.
- The readout is in the north-east. The derandomizer macro lies under the
  north strip, 20 um from the east edge, in R0 with its pin edge facing
  south, and its logic in the 80 um below it. The zero-suppressor and packer
  sit west of it, between the west strip and the derandomizer and between
  the array and the north strip, with the logic between the front ends'
  records and the zero-suppressor.
- The output registers and their clock branch run along the east core edge,
  in the east margin, each at its pad.
- The SPI slave, register file, MBIST sequencer and reset synchronizers sit
  in the south strip, from the west column's line to the east core edge.
- Soft placement blockages keep logic out of the column gap, from the south
  core edge to the array's top, and out of the street between the keep-out
  and the west column's line, for the wires that climb past the array and
  round the keep-out.
- Decoupling cells (``sg13g2_decap_8``, 35.5 fF between VDD and VSS at the
  typical corner) take the middle 56% of each free gap in the engines'
  channels, the front-end strips, the control strip and around the clock
  root, before detailed routing, and at least 800 pF in all. Layout run 83
  placed 24,553 of them, 871.6 pF (section 16.2). At half of each gap, as
  up to release 1.2, the spare cells and the slew repair's buffers left
  767.7 pF (layout run 73).

Global routing of layout run 69 ends with no overflow, from 1,243 tracks in
layout run 31 and 10 in layout run 44; the layout run records "Runs 33 to
47: floorplan for routing, decap and the fill margin" and "Runs 49 to 69:
the west strip's routes and a global route without overflow" give the
steps. Layout run 71 of release 1.2, with the same placement and a changed
SPI clock branch, ends global routing with 7 tracks over the pin-access
reserve in 7 gcells, all with free tracks, which detailed routing clears
(record "Run 70: skew of every clock tree at its active edges"). Layout
runs 74 and 75 (release 1.3), with the spare cells and the data-net slew
limit, end it with 11 tracks over in 11 gcells, all with free tracks; the
spares alone left 1 to 6
and the slew repair's buffers the rest (record "Runs 72 to 74: spare cells,
the data-net slew limit and the full rule deck"). Nine of the eleven are
single TopMetal1 tracks over the macros, where global routing counts two
tracks a gcell and the 15% reserve, taken in whole tracks, leaves one.
Layout run 83 (release 1.4), whose changed packer moved the global
placement, ends it with 36 tracks over in 33 gcells: 26 horizontal tracks
at the west ends of the west column's channels, 8 single TopMetal1 tracks
over the macros and one in the south strip (record "Runs 82 and 83: the
packer's hold-back and the hit inputs' sampling spread").
Without that reserve layout run 76 ended global routing with no overflow,
but ECO 1 on it moved 185 nets, over its goal of 150, so TopMetal1 keeps
its reserve (same record, sections 7 and 8). Holding the MBIST nets below
TopMetal1 ended it 4 tracks over (layout run 81), but ECO 1 on that base
rerouted 167 nets, and the MBIST nets stay free to use TopMetal1 (same
record, section 10). The routed core
utilization of layout run 69 is 56.0% without the decap and filler cells,
and 55.9% in layout run 71. The sign-off command's own figure, which
counts differently, is 56.1% for layout run 71 and 57.2% for layout runs 74
and 75; the routed figure without decap and fillers is 57.1% on run 75.

14.3 Pad order
--------------

The pads of each side are placed in the order below, with filler cells in the
remaining space. The Rishikesh-SYNC pinout gives every pad's place, generated
from the layout.

- West: the VDD and VSS pair at the south end, beside the keep-out, then
  ``hit_in[0]`` to ``hit_in[23]`` from the south end to the north end, so
  that each hit pad faces its channel's slice of the west strip.
- North: ``hit_in[24]`` at the west end to ``hit_in[47]`` at the east end,
  with the VDD and VSS pair in the middle of the side.
- East: ``dout``, ``dout_frame`` and ``dout_clk``, with ``dout_clk`` in the
  middle of the outputs and the IO supply pads among them.
- South: 18 pads at an even pitch of 111 um, from the west end: IOVSS,
  ``test_mode``, ``scan_en``, ``rst_n``, VSS, ``fc_bcr``, ``fc_cal``, VDD,
  ``clk``, VSS, ``spi_sclk``, ``spi_cs_n``, VDD, ``spi_mosi``, IOVDD,
  ``spi_miso``, IOVSS, IOVDD. The ``clk`` pad is in the middle of the side,
  between a VDD and a VSS pad. The first three pads stand in front of the
  keep-out, and their inputs reach the core round it.


14.4 Spare cells
----------------

The base carries clusters of spare cells, so that a later fix can be made
in the metal layers alone. Each cluster stands in two abutting rows of
42.7 um and holds the cells below. The tie-low cells are as many as the
Liberty's fanout limit of 8 needs for the 34 tied pins.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Connection in the base
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``CLK``, ``RESET_B`` and ``SCE`` on leaves of the clock, synchronized
       reset and scan-enable trees; ``D`` and ``SCD`` tied low; ``Q`` open.
       On no scan chain.
   * - ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``
     - 2 each
     - Inputs tied low, output open.
   * - ``xor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_4``
     - 1 each
     - Inputs tied low, output open.
   * - ``inv_2``
     - 2
     - Input tied low, output open.
   * - ``tielo``
     - 5
     - Each holds at most 8 of the cluster's tied pins.
   * - ``tiehi``
     - 1
     - Output open, the cluster's constant one for a change (an OR built
       from the multiplexer, for example).

Cells are named ``spare_<region>_<n>_<cell>_<k>``, where the region is
``west``, ``north``, ``channel1w`` to ``channel3e`` (the three logic
channels from the south, each split at the column gap), ``south``,
``readout`` or ``east``, ``n`` counts the region's clusters and ``k`` the
repeats of a cell. The flow places the clusters on its first global
placement, as fixed cells, by query of the placement guides:

- One cluster for each 800 logic cells of a region, and at least one in
  each, in equal slices of the region's long side where the placed cells
  are sparsest.
- In the control strip and the readout, which hold the register file and
  the output logic, more clusters until every flop there has two within
  150 um. A register's decode can take more gates than one cluster holds.
- Along the east margin, one cluster for each 150 um of the output data
  registers' span. Each of the 16 registers needs a gate of its own for a
  change of the output data path, and up to six of them gather where the
  margin ends below the derandomizer.
- None in the keep-out, over a macro, in the column gap or the street
  beside the keep-out, or within a gcell of the 7 gcells where global
  routing of layout run 71 ended over its reserve.

Spare flops join the trees when these are built, so that each already has
a clock, reset and scan-enable leaf of its own. Spare cells are kept from
timing repair and buffering. A change that uses a spare flop stitches it to
the end of a chain by metal, and re-ties the cells it leaves unused. The
integration notes, section 8, say how a metal-only change finds and uses the
spares. The tables below are generated from the final layout.

.. include:: spare_cells.rst


15. Clock tree
==============

The tree serves about 9,800 flops and 52 macro clock pins. The trunk starts
at the ``clk`` pad in the middle of the south side and runs straight north
at the die's middle (x 1,361.5 um), over the east end of the west macro
column, 51 um west of the gap between the columns. Its buffers stand in the
south strip, in each of the three logic channels and north of the array.
The gap is left to the nets that climb through it: with the trunk in the
gap's middle, global routing ended with 92 tracks of overflow instead of 10
(layout runs 47 and 44). On
its way it feeds each channel of both columns, east and west. At the north edge of the array it branches to
the readout, to the north strip and to the west strip. The control logic in
the south strip takes its branch from the foot of the trunk, and the output
registers take one branch along the east margin.

The falling-edge sampler flops of both strips are on their own, shorter
branches (section 11.3). Clock buffers spread to relieve hot spots over the
array must still meet the insertion delay and skew limits.

The synchronized reset and ``scan_en`` have buffer trees of their own, built
by location and kept from timing repair. Each leaf buffer drives up to eight
flops within 80 um, and each level above it up to eight buffers. The
synchronized reset must reach every flop within one clock period of its
release, less the recovery time, so its tree uses ``sg13g2_buf_4`` leaves and
``sg13g2_buf_8`` and ``sg13g2_buf_16`` above them.


16. Power
=========

16.1 Power estimate
-------------------

The power virus is estimated at 190 to 240 mW at the typical corner. Every
histogram macro reads through port A (26.0 pJ) and writes through port B
(33.4 pJ) every cycle, which is 8.36 mW at 140.8 MHz and 100.4 mW for the 12
engines. The derandomizer macro takes at most 5.6 mW, with a write every
cycle (4.70 mW) and a read every fourth cycle (0.92 mW). The SRAMs therefore
take about 106 mW, 44 to 56% of the total.

At 240 mW and 1.2 V each rail carries 200 mA, and the grid is planned for
about 250 mA per rail at 1.25 times that power. Most of the current is drawn
over the array. With 5 core VDD and 5 VSS pads, each pad carries about 50 mA
at 1.25 times the power on average. This is a share, not a limit. As built,
the north pair carries 76 and 77 mA at 1.25 times the power and the west
pair 10 and 12 mA, and a core supply pad can carry about 1 A (section 16.3).

The IR budget is 2% of 1.2 V at 1.25 times the power. Static drop is linear
in current, so the same budget at the workload's own power is 1.6%
(19.2 mV), which is the specification's limit. The grid may show at most
24 mV / 250 mA = 0.096 ohm from the supply pads to the worst point of each
rail. Sign-off run ``full6`` measured the power virus at 252.6 mW on layout
run 46, 12.6 mW above the estimate's top, and a static drop of 0.62% on VDD
and 0.69% on VSS; the record "Power and static IR drop under the power virus" gives the groups and each
pad's current.

16.2 Power grid
---------------

The grid is fed only from the core supply pads. Its layers and rules are
listed below.

- Core ring on TopMetal1 (vertical sides) and TopMetal2 (horizontal sides),
  5 um outside the core, VSS and VDD lines 16 um wide and 5 um apart. The
  lines are wider than the straps because the ring carries the west pads'
  current round the keep-out, which has no grid.
- TopMetal1 vertical straps in VDD and VSS pairs every 75.6 um (20 rows),
  the first 53 um from the core's west edge, and TopMetal2 horizontal straps
  in pairs every 37.8 um, lines 10 um wide and 5 um apart. The TopMetal1
  offset keeps the pair nearest the west macro column 25 um clear of its
  halo: the via stacks of a pair on the column's edge took Metal2 to Metal5
  tracks where the wires between the south strip and the north pass the
  array's corners (layout runs 66 and 67).
- A Metal5 macro grid of horizontal straps, 2 um wide every 20 um, across the
  vertical Metal4 supply pins of each SRAM, joined to the TopMetal1 straps
  above.
- Metal1 follow-pins along the standard-cell rows, joined up to the
  TopMetal1 straps through stacks of at most 10 cuts.
- No grid, ring or strap over the keep-out.
- Decoupling cells between the rails in the channels, the front-end strips,
  the control strip and around the clock root (section 14.2): 23,257
  ``sg13g2_decap_8`` cells, 825.6 pF, in layout run 69, 24,638 cells,
  874.6 pF, in layout runs 74 and 75, and 24,553 cells, 871.6 pF, in layout
  run 83. Their capacitance, 35.5 fF a cell (17.9 fF
  for ``sg13g2_decap_4``), comes from an AC
  simulation of the kit's cell netlist at 1.2 V and 27 °C with the kit's
  typical models (``scripts/decap_capacitance.sp``). It acts between VDD
  and VSS, so each rail sees the same capacitance.

Signals and clocks route on Metal2 to TopMetal1, and only the grid and the
pad ring use TopMetal2. Wherever two TopMetal2 lines wider than 5 um run side
by side for more than 50 um, they are kept at least 5 um apart. This holds in
the ring, between the lines of a strap pair, and between a strap and the
ring side parallel to it, and the project's own layout check measures it.


16.3 Current density
--------------------

Every wire and via of both rails must stay within the technology LEF's DC
current density limit at 1.25 times the power-virus power. The limits are
1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5, 15 and 16 mA/um on
TopMetal1 and TopMetal2, and 0.4, 1.4 and 10 mA a cut on Via1 to Via4,
TopVia1 and TopVia2. The kit gives them for 105 °C (SG13G2 Process
Specification, section 2.15). A via array counts as its cuts. The project's
current density check judges the sign-off run's grid model against them
(record "Power and static IR drop under the power virus", section 11). On
release 1.2 the worst ratio is 0.55 (a Metal1 cell pin stub) and 0.45 in
the TopMetal1 ring, and every via layer stays under 0.33.

A core supply pad is rated by its core-side supply pins, since the kit gives
no current for the cell. The VDD pad leaves on a 65 um TopMetal2 landing
(1,040 mA) and the VSS pad on an 80 um TopMetal1 rail (1,200 mA). The
narrowest strap from a pad, at the west VDD pad, is 41.6 um of TopMetal2
drawn as two stripes of 17.8 um, since the kit's extra rules want a slit in
top metal wider than 30 um; its 35.6 um take 570 mA. The largest pad current at 1.25 times the power is 77.4 mA.