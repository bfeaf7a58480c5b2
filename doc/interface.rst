.. ============================================================================
.. interface.rst : Rishikesh-SYNC ports, registers and pin timing
.. ============================================================================

========================
Rishikesh-SYNC interface
========================

Rishikesh-SYNC has 76 signal ports and 18 supply pads on a square pad ring.
Hits enter on 48 asynchronous inputs on the west and north sides. Frames
leave on a 16-bit source-synchronous port on the east side. Clock, reset,
fast commands, SPI and test pins are on the south side. The function behind
the ports is given in the Rishikesh-SYNC specification.


1. Signal ports
===============

The top module is ``rishikesh_sync``. The table below lists its signal ports.
Every input uses ``sg13g2_IOPadIn`` and every output ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 15 31 27

   * - Name
     - Dir.
     - Side
     - Pad cell
     - Function
     - Timing
   * - ``hit_in[23:0]``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - Discriminator outputs of channels 0 to 23. In test mode
       ``hit_in[3:0]`` are the inputs of scan chains 0 to 3.
     - Asynchronous. High and low for at least 5 ns.
   * - ``hit_in[47:24]``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - Discriminator outputs of channels 24 to 47. In test mode
       ``hit_in[27:24]`` are the inputs of scan chains 4 to 7.
     - Asynchronous. High and low for at least 5 ns.
   * - ``clk``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - Main clock. Test clock in test mode.
     - 140.8 MHz, 50% duty cycle at the pad. 20 MHz in shift.
   * - ``rst_n``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - Chip reset, active low.
     - Asynchronous. Low for at least 28.4 ns.
   * - ``fc_bcr``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - Fast command that loads the crossing number.
     - Asynchronous. High for at least 8 ``clk`` cycles, then low for at
       least 8.
   * - ``fc_cal``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - Fast command that clears the crossing offset.
     - As ``fc_bcr``.
   * - ``spi_sclk``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - SPI clock, mode 0, low when idle.
     - At most 10 MHz, asynchronous to ``clk`` (section 5).
   * - ``spi_cs_n``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - SPI select, active low.
     - Section 5.
   * - ``spi_mosi``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - SPI data into the chip.
     - Section 5.
   * - ``spi_miso``
     - out
     - south
     - ``sg13g2_IOPadOut16mA``
     - SPI data out of the chip, driven at all times.
     - Section 5.
   * - ``test_mode``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - Selects test mode when 1.
     - Static. 0 in operation.
   * - ``scan_en``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - Scan shift enable in test mode.
     - Static. 0 in operation.
   * - ``dout[15:0]``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - Frame words. In test mode ``dout[7:0]`` are the outputs of scan
       chains 0 to 7.
     - Section 4.
   * - ``dout_frame``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - 1 on header words.
     - Section 4.
   * - ``dout_clk``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - Forwarded clock of the output port.
     - 70.4 MHz, section 4.


2. Supply pads
==============

The core supply has 5 VDD and 5 VSS pads, at least one of each on every
side. The IO supply has 4 IOVDD and 4 IOVSS pads. The table below gives the
supply pads of each side and the total pad count of the side.

========= ===== ===== ======= ======= ==============
Side      VDD   VSS   IOVDD   IOVSS   Pads on side
========= ===== ===== ======= ======= ==============
west      1     1     0       0       26
north     1     1     0       0       26
east      1     1     2       2       24
south     2     2     2       2       18
========= ===== ===== ======= ======= ==============

The pad cells are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The order of the pads along
each side is given in the Rishikesh-SYNC specification, section 14.3.


3. Hit inputs and fast commands
===============================

Each hit input is sampled on both edges of ``clk``, and a hit is reported by
the label rule of the Rishikesh-SYNC specification, section 2. A pulse of at
least 5 ns is always sampled high at least once, and a low time of at least
5 ns always gives the low sample that a new leading edge needs. Every channel
reports at most one hit per crossing.

The fast commands are detected two cycles after the input is set up high, or
three with synchronizer variation. They act at the crossing boundary given in
the Rishikesh-SYNC specification, section 7. The first ``fc_bcr`` after each
``rst_n`` also aligns the crossing phase, so it is sent before data taking and
to every chip at the same time. A command that is high when the ``clk``
domain leaves reset is detected as a command.


4. Output port
==============

4.1 Words and frames
--------------------

The port sends one 16-bit word per ``dout_clk`` period. A frame is a header
{N[9:0], count[5:0]} followed by ⌈9 · count / 16⌉ words of packed hit words
{channel[5:0], fine[2:0]}, as given in the Rishikesh-SYNC specification,
section 5.1. ``dout_frame`` is 1 on the header and 0 on the other words. A
header with count 0 is a truncated frame of one word. With no word to send,
``dout`` is 0 and ``dout_frame`` is 0, so an idle word and a header with
N = 0 and count 0 differ only in ``dout_frame``.

4.2 Timing
----------

``dout``, ``dout_frame`` and ``dout_clk`` all come from registers on ``clk``
at the east pads. The table below gives their timing at the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - ``dout_clk`` period
     - 14.204 ns (70.4 MHz), 50% duty cycle at the register.
   * - ``dout``, ``dout_frame`` change
     - At the ``clk`` edge at which ``dout_clk`` rises, and held for two
       ``clk`` cycles.
   * - ``dout``, ``dout_frame`` against the rising edge of ``dout_clk`` at
       the pins
     - Within ±1.5 ns, into 10 pF.
   * - Receiver sampling edge
     - Falling edge of ``dout_clk``, with 5.60 ns of setup and of hold at
       the pins, less the duty-cycle distortion of the ``dout_clk`` pad.
   * - State during and after ``rst_n``
     - All 0. ``dout_clk`` toggles from the first ``clk`` edge after the
       ``clk`` domain leaves reset.


5. SPI transfers
================

5.1 Format
----------

The SPI slave works in mode 0 (CPOL = 0, CPHA = 0). ``spi_sclk`` is low when
``spi_cs_n`` falls, the chip samples ``spi_mosi`` on rising edges and
changes ``spi_miso`` on falling edges. Bits are sent most significant first.
A transfer starts with a command byte {read, address[6:0]}. The tables below
count rising edges of ``spi_sclk`` from the fall of ``spi_cs_n``.

A write is 40 bits long and is issued at rising edge 40.

============== ========================================== ============
Rising edges   ``spi_mosi``                               ``spi_miso``
============== ========================================== ============
1              0 (write)                                  0
2 to 8         address[6:0]                               0
9 to 40        data[31:0]                                 0
============== ========================================== ============

A read is 48 bits long. It is issued at rising edge 8, and the read data is
loaded into the shift register at rising edge 16.

============== ========================================== ==========================
Rising edges   ``spi_mosi``                               ``spi_miso``
============== ========================================== ==========================
1              1 (read)                                   0
2 to 8         address[6:0]                               0
9 to 16        ignored (turnaround)                       0
17 to 48       ignored                                    data[31:0]
============== ========================================== ==========================

``spi_miso`` takes bit 31 at the falling edge after rising edge 16 and the
next bit at every later falling edge, so the master samples bit 31 at rising
edge 17 and bit 0 at rising edge 48. ``spi_miso`` returns to 0 at the
falling edge after rising edge 48 and whenever ``spi_cs_n`` is high. Clocks
after rising edge 40 of a write or 48 of a read are ignored until
``spi_cs_n`` rises. A transfer cut by ``spi_cs_n`` before its issue point
does nothing.

5.2 Timing
----------

The table below gives the SPI timing at the pins. The input and output delays
are the specification's limits, against the rising edge of ``spi_sclk``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Parameter
     - Value
   * - ``spi_sclk`` period
     - at least 100 ns
   * - ``spi_sclk`` high time and low time
     - at least 50 ns each
   * - ``spi_mosi`` and ``spi_cs_n`` input delay
     - 45 ns, minimum and maximum
   * - ``spi_miso`` output delay
     - 40 ns, valid at least 40 ns before the rising edge that samples it
   * - ``spi_cs_n`` fall to the first rising edge of ``spi_sclk``
     - at least 55 ns
   * - Last rising edge of ``spi_sclk`` to ``spi_cs_n`` rise
     - at least 45 ns
   * - ``spi_cs_n`` high between transfers
     - at least 100 ns
   * - ``rst_n`` rise to the first rising edge of ``spi_sclk``
     - at least 100 ns
   * - Write to register effect
     - within 6 ``clk`` cycles after rising edge 40
   * - Read sampling of the register
     - within 6 ``clk`` cycles after rising edge 8

From these figures, two SPI requests are at least 900 ns (126 ``clk``
cycles) apart. The closest pair is a write followed by a read
(45 + 100 + 55 + 7 × 100 ns). Two writes are at least 4.1 us (577 cycles)
apart.


6. Register map
===============

Registers are 32 bits wide at 7-bit addresses. The table below lists every
register with its access and reset value. Reserved bits read 0 and ignore
writes. Addresses 0x11 to 0x3F and 0x70 to 0x7F are unmapped, and they read
0 and ignore writes. A write to a read-only register is ignored, and no read
has a side effect.

.. list-table::
   :header-rows: 1
   :widths: 10 18 9 14 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5253_0001
     - 31:0 chip identity.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - 0 ``RUN``, histogram counting.
   * - 0x02
     - ``STATUS``
     - R/W1C
     - 0x0000_2000
     - 5:0 sticky flags, 13:8 state (section 7.1).
   * - 0x03
     - ``BCR_VALUE``
     - RW
     - 0x0000_0000
     - 9:0 crossing number loaded by ``fc_bcr``.
   * - 0x04
     - ``CROSSING``
     - RO
     - 0x0000_0000, then live
     - 9:0 N, 18:16 O, 25:24 phase (section 7.2).
   * - 0x05
     - ``HIST_ADDR``
     - RW
     - 0x0000_0000
     - 11:8 engine, 7:0 bin (section 7.3).
   * - 0x06
     - ``HIST_DATA``
     - RW
     - 0x0000_0000
     - 31:0 last readback or preset value.
   * - 0x07
     - ``HIST_CLEAR``
     - WO
     - reads 0
     - 0 clear every bin.
   * - 0x08
     - ``MBIST_CONTROL``
     - WO
     - reads 0
     - 0 start the memory BIST.
   * - 0x09
     - ``MBIST_RESULT``
     - RO
     - 0x0000_0000
     - 12:0 fail bits, 16 done, 17 busy (section 7.4).
   * - 0x0A
     - ``ZS_DROP_COUNT``
     - RW
     - 0x0000_0000
     - 31:0 crossings dropped at the record queue.
   * - 0x0B
     - ``TRUNC_COUNT``
     - RW
     - 0x0000_0000
     - 31:0 frames truncated at the derandomizer.
   * - 0x0C
     - ``DROP_COUNT``
     - RW
     - 0x0000_0000
     - 31:0 frames dropped at the derandomizer, during MBIST included.
   * - 0x0D
     - ``SNAPSHOT``
     - WO
     - reads 0
     - None. Any write copies the live performance counters.
   * - 0x0E
     - ``PERF_CYCLES``
     - RO
     - 0x0000_0000
     - 31:0 snapshot of the cycle counter (section 7.5).
   * - 0x0F
     - ``PERF_UPDATES``
     - RO
     - 0x0000_0000
     - 31:0 snapshot of the bin-update counter.
   * - 0x10
     - ``PERF_HITS``
     - RO
     - 0x0000_0000
     - 31:0 snapshot of the packer hit counter.
   * - 0x40 + c
     - ``CHANNEL[c]``
     - RW
     - 0x0000_0100
     - 6:0 tap, 8 enable of channel c, c = 0 to 47 (section 7.6).

A read returns the register as it stands in the cycle in which the read
samples it, within 6 ``clk`` cycles after rising edge 8 of the transfer. A
write takes effect within 6 ``clk`` cycles after rising edge 40, and its
effects are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Effect of a write
   * - ``CONTROL``
     - Bit 0 is stored as ``RUN``, unless a write of 1 is refused while
       MBIST is busy (section 8.1). A rise of ``RUN`` from 0 to 1 clears the
       live performance counters. A write of 1 while ``RUN`` is 1 leaves them
       counting.
   * - ``STATUS``
     - Each of bits 5:0 written 1 is cleared. Bits written 0 and bits 13:8
       are left.
   * - ``BCR_VALUE``
     - Bits 9:0 are stored. They act at the next ``fc_bcr`` (section 3).
   * - ``HIST_ADDR``
     - Bits 11:0 are stored and ``HIST_READY`` clears. If accepted, the bin
       is read back into ``HIST_DATA`` (section 7.3).
   * - ``HIST_DATA``
     - ``HIST_READY`` clears. If accepted, the value is written into the bin
       selected by ``HIST_ADDR`` and stored in ``HIST_DATA``.
   * - ``HIST_CLEAR``
     - With bit 0 set, every bin is cleared if accepted. With bit 0 at 0,
       nothing happens.
   * - ``MBIST_CONTROL``
     - With bit 0 set, the BIST starts if accepted. It clears
       ``MBIST_RESULT`` and ``MBIST_DONE``. With bit 0 at 0, nothing happens.
   * - ``ZS_DROP_COUNT``, ``TRUNC_COUNT``, ``DROP_COUNT``
     - The counter clears, whatever the data.
   * - ``SNAPSHOT``
     - The three live performance counters are copied into ``PERF_CYCLES``,
       ``PERF_UPDATES`` and ``PERF_HITS`` in one cycle, whatever the data.
   * - ``CHANNEL[c]``
     - Tap and enable are stored. A tap above the largest is stored as the
       largest (section 7.6).
   * - Read-only, write-only reads, unmapped
     - Nothing.


7. Register fields
==================

7.1 STATUS
----------

Bits 0 to 5 are sticky. Each is set by its event and cleared by writing 1 to
it, and writing 0 leaves it. Bits 8 to 13 are read-only state. The table
below gives the fields.

===== ================== ======== =====================================================
Bit   Name               Access   Meaning
===== ================== ======== =====================================================
0     ``ZS_DROP``        W1C      a crossing was dropped at the record queue
1     ``TRUNC``          W1C      a frame was truncated
2     ``DROP``           W1C      a frame was dropped at the derandomizer
3     ``HIST_REFUSED``   W1C      a readback, preset or clear was refused
4     ``MBIST_REFUSED``  W1C      an MBIST start was refused
5     ``RUN_REFUSED``    W1C      a write setting ``RUN`` was refused
8     ``HIST_READY``     RO       ``HIST_DATA`` holds the bin of the last readback
9     ``CLEAR_BUSY``     RO       a clear is in progress
10    ``MBIST_BUSY``     RO       MBIST runs, from the accepted start to done
11    ``MBIST_DONE``     RO       the last MBIST has finished
12    ``MBIST_FAIL``     RO       OR of ``MBIST_RESULT`` bits 12:0
13    ``DRAINED``        RO       ``RUN`` = 0 for 15 cycles, no update or clear in flight
===== ================== ======== =====================================================

The flags and the three loss counters record their events whatever ``RUN``
is. ``HIST_READY`` clears at every ``HIST_ADDR`` or ``HIST_DATA`` write,
accepted or refused, and sets when a readback completes. ``MBIST_DONE``
clears at an accepted start and at ``rst_n``. ``DRAINED`` is 1 after reset,
so ``STATUS`` reads 0x0000_2000.

7.2 CROSSING
------------

``CROSSING`` shows the crossing timer as it stands in the cycle in which the
read samples it. It reads 0 in the first cycle after the ``clk`` domain
leaves reset and counts on from there. The table below gives the fields.

======== ======= ========================================
Bits     Name    Meaning
======== ======= ========================================
9:0      N       current crossing number
18:16    O       current crossing offset
25:24    phase   phase of the sampling cycle
======== ======= ========================================

7.3 Histogram access
--------------------

``HIST_ADDR`` selects a bin for readback and preset. The bin of channel c,
crossing offset O and fine phase f is in engine c / 4 (rounded down) at bin
address 64 · (c mod 4) + 8 · O + f. The table below gives the fields.

======== ========= ==============================================
Bits     Name      Meaning
======== ========= ==============================================
11:8     engine    0 to 11. 12 to 15 are refused.
7:0      bin       {channel j[1:0], O[2:0], fine[2:0]}
======== ========= ==============================================

Every ``HIST_ADDR`` write stores bits 11:0, which read back as written, and
clears ``HIST_READY``. An accepted write also reads the bin, and within 8
cycles ``HIST_DATA`` holds the bin and ``HIST_READY`` is 1. A ``HIST_DATA``
write is a preset. When accepted, it writes its value into the bin selected
by ``HIST_ADDR``, and ``HIST_DATA`` then reads that value with ``HIST_READY``
at 0. A ``HIST_CLEAR`` write with bit 0 set clears all 12 × 256 bins in 256
cycles, with ``CLEAR_BUSY`` at 1 meanwhile. ``HIST_DATA`` is kept by a clear
and by every refused request. All three requests are accepted only under the
conditions of section 8.1.

7.4 MBIST_CONTROL and MBIST_RESULT
----------------------------------

A write of ``MBIST_CONTROL`` with bit 0 set starts the BIST if accepted, and
a write with bit 0 at 0 does nothing. The table below gives the fields of
``MBIST_RESULT``.

======== ========= ===========================================================
Bits     Name      Meaning
======== ========= ===========================================================
11:0     fail      sticky fail bit of histogram engines 0 to 11
12       fail      sticky fail bit of the derandomizer
16       done      the last MBIST has finished (``STATUS.MBIST_DONE``)
17       busy      MBIST runs (``STATUS.MBIST_BUSY``)
======== ========= ===========================================================

The fail bits are cleared by an accepted start and by ``rst_n``. They read 0
while MBIST runs and take the results when done sets. A read sees busy or
done set from the accepted start on, never neither. After a passing BIST
every bin and every FIFO word is 0. ``MBIST_DONE`` is set at most 6,300
cycles (45 us) after the start takes effect.

7.5 Counters
------------

``ZS_DROP_COUNT``, ``TRUNC_COUNT`` and ``DROP_COUNT`` are 32-bit counters
that saturate at 0xFFFF_FFFF. Any write clears the counter written, whatever
its data. ``ZS_DROP_COUNT`` counts crossings, and the other two count frames.

Three live performance counters measure throughput. They clear when ``RUN``
rises from 0 to 1 and count while ``RUN`` is 1, from the cycle of the first
bin update after ``RUN`` rose, that cycle included. When ``RUN`` falls they
stop and hold, so a snapshot taken afterwards gives the whole window. They
are 32 bits wide and wrap. A write of ``SNAPSHOT`` copies all three in one
cycle into the registers below, which keep their values until the next
snapshot or ``rst_n``.

================= ===========================================================
Register          Count in the window
================= ===========================================================
``PERF_CYCLES``   ``clk`` cycles
``PERF_UPDATES``  bin write-backs of all 12 engines
``PERF_HITS``     hit words accepted by the packer
================= ===========================================================

7.6 CHANNEL
-----------

Each channel has one register with the fields below.

======== ========= ==========================================================
Bits     Name      Meaning
======== ========= ==========================================================
6:0      tap       delay in slots, 0 to 8 · DELAY_DEPTH − 1 (reset 0)
8        enable    1: the channel gives hits (reset 1)
======== ========= ==========================================================

A tap written above 8 · DELAY_DEPTH − 1 stores 8 · DELAY_DEPTH − 1, which is
79 at the chip's depth of 10, and reads back as stored. Taps and enables are
meant to be written before data taking. A record registered within
DELAY_DEPTH + 2 crossings after the write takes effect may lose or repeat one
hit of the channel written, and later records follow the label rule. A tap
never brings back samples taken before ``rst_n``, which clears the delay
lines.


8. Refusals and requests that meet
==================================

8.1 Refusals
------------

A refused request changes no bin, no BIST state and no ``RUN``. It sets its
flag, and its other effects are given in the table below, which lists every
refusal.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Request
     - Refused when
     - Flag
   * - ``HIST_ADDR`` write (readback)
     - ``RUN`` = 1, engines not drained, MBIST busy, clear in progress, or
       engine 12 to 15. No bin is read and ``HIST_DATA`` is kept.
       ``HIST_ADDR`` still stores the value and ``HIST_READY`` still clears.
     - ``HIST_REFUSED``
   * - ``HIST_DATA`` write (preset)
     - ``RUN`` = 1, engines not drained, MBIST busy, clear in progress, or
       ``HIST_ADDR`` naming engine 12 to 15. No bin changes and
       ``HIST_DATA`` is kept. ``HIST_READY`` still clears.
     - ``HIST_REFUSED``
   * - ``HIST_CLEAR`` write with bit 0 set
     - ``RUN`` = 1, engines not drained, MBIST busy or clear in progress.
     - ``HIST_REFUSED``
   * - ``MBIST_CONTROL`` write with bit 0 set
     - ``RUN`` = 1, MBIST busy or clear in progress. The results are kept.
     - ``MBIST_REFUSED``
   * - ``CONTROL`` write with ``RUN`` = 1
     - MBIST busy. ``RUN`` stays 0.
     - ``RUN_REFUSED``

The engines drain within 16 cycles after ``RUN`` falls, so a request after
the write clearing ``RUN`` finds them drained when it keeps the spacing of
section 8.2.

8.2 Requests that meet
----------------------

The outcomes below rest on the spacing of requests in ``clk`` cycles
(section 5.2). Around a pause of ``clk`` the host keeps the spacing of the
Rishikesh-SYNC specification, section 11.1, in cycles of ``clk``, and the
outcomes below hold with it. The table below gives the outcome wherever a request can meet another request
or the chip's own activity on one address or resource, or states that the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Two SPI requests
     - Never overlap. One transfer runs at a time, and requests are at least
       126 cycles apart (section 5.2).
   * - A read after a write of the same register
     - Returns the written value, or what the chip made of it since. The
       write has taken effect before the read samples.
   * - Counter write and counter event in the same cycle
     - The write wins and clears the counter, and the event is lost.
   * - W1C write and a new event on the same ``STATUS`` bit in the same cycle
     - The bit stays set.
   * - ``SNAPSHOT`` and counting
     - The three copies cover the same cycles, and counting goes on.
   * - ``CONTROL`` write setting ``RUN`` while ``RUN`` is 1
     - ``RUN`` stays 1 and the live performance counters go on counting.
   * - Readback, preset or clear and counting
     - Never meet, because each is refused while ``RUN`` = 1 or an update
       is in flight.
   * - Readback or preset during a clear
     - Refused.
   * - Clear, preset or a new ``HIST_ADDR`` write while a readback is in
       flight
     - Cannot occur. A readback completes within 8 cycles, and the next
       request comes at least 126 cycles later. A read of ``HIST_DATA``
       after an accepted readback always finds ``HIST_READY`` at 1.
   * - A write after ``HIST_CLEAR``
     - Meets no clear, so a write setting ``RUN`` never starts counting
       into bins being cleared. The clear takes 256 cycles and the next
       write comes at least 577 cycles later. A read of ``STATUS`` can see
       ``CLEAR_BUSY`` at 1.
   * - Readback, preset or clear and MBIST
     - Refused while MBIST is busy.
   * - MBIST start and ``RUN``
     - A start is refused while ``RUN`` = 1, and a write setting ``RUN`` is
       refused while MBIST is busy. A write clearing ``RUN`` is always
       accepted.
   * - MBIST start and a clear
     - The start is refused while the clear is in progress. A clear is
       refused while MBIST is busy.
   * - A read of ``STATUS`` or ``MBIST_RESULT`` as MBIST finishes
     - Busy or done is set, never neither. The fail bits are final once done
       reads 1.
   * - MBIST start and a frame at the derandomizer
     - A frame whose header comes before the cycle in which the start takes
       effect is completed. A header in that cycle or later is dropped until
       MBIST is done.
   * - Output port read and admission in the same cycle
     - The free space is counted at the start of the header's cycle, so the
       word read in that cycle is not yet free.
   * - ``fc_bcr`` and ``fc_cal`` in the same cycle
     - Both act at the same boundary.
   * - ``fc_bcr`` and a ``BCR_VALUE`` write
     - The value held at the load boundary is loaded. Within the few cycles
       around it the order is free.
   * - ``CHANNEL[c]`` write and hits of channel c
     - Order free, with the bound of section 7.6.
   * - Transfer cut by ``spi_cs_n``
     - Before the issue point, nothing happens. A read cut after rising edge
       8 is served without side effect and its data is not shifted out.
   * - Transfer cut by ``rst_n``
     - Nothing happens. The void flag blocks the rest of the transfer, and
       the next transfer works.
   * - ``rst_n`` and a request in flight to the ``clk`` domain
     - Every register takes its reset value, whichever comes first.
   * - A request issued while ``clk`` pauses
     - Waits in its handshake and takes effect within 6 cycles once ``clk``
       runs again. A read needs 6 cycles of ``clk`` between its rising edges
       8 and 16, and shifts out no valid data otherwise.


9. Reset state
==============

``rst_n`` resets the chip as given in the Rishikesh-SYNC specification,
section 8. The table below gives what the pins and the chip show after it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State after ``rst_n``
   * - Registers
     - The reset values of section 6. ``STATUS`` reads 0x0000_2000.
   * - Crossing timer
     - Phase 0, N = 0 and O = 0 in the first cycle after the ``clk`` domain
       leaves reset. The first ``fc_bcr`` will align the phase.
   * - FIFO and record queue
     - Empty.
   * - ``dout``, ``dout_frame``, ``dout_clk``
     - Driven 0.
   * - ``spi_miso``
     - Driven 0.
   * - SPI slave
     - Void flag set until the first rising edge of the next transfer. No
       request is issued and ``spi_miso`` stays 0 while it is set.
   * - MBIST
     - Idle, with done 0 and results 0.
   * - SRAM contents
     - Unchanged. Undefined after power-up, and after a reset during a
       clear, a BIST or counting.


10. Test mode at the pins
=========================

With ``test_mode`` = 1 the chip is a scan design, clocked at 20 MHz on
``clk``. ``scan_en`` = 1 shifts and ``scan_en`` = 0 captures. Chain k enters
on ``hit_in[k]`` (k = 0 to 3) or ``hit_in[k + 20]`` (k = 4 to 7) and leaves on
``dout[k]``. Every asynchronous reset follows the ``rst_n`` pad, which must be
held high in test mode, through shift and capture, and ``spi_cs_n`` resets
nothing. Inputs may change from 0 to 10 ns after a rising edge at the ``clk``
pad and are sampled at the next one. Outputs change after a rising edge
and are valid from 10 ns before the next one. The other outputs
are not specified in test mode.


11. Integration notes
=====================

Power-up, clocks, board loads, SPI and test timing, the monitor keep-out, the
IO supply and the known limits of the layout are given in the Rishikesh-SYNC
integration notes. ``clk`` may pause outside reset with the rules of the
Rishikesh-SYNC specification, section 11.1.
