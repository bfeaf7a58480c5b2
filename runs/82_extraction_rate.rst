.. ===========================================================================
.. 82_extraction_rate.rst : packer hold-back and hit-input sampling spread
.. ===========================================================================

Runs 82 and 83: the packer's hold-back and the hit inputs' sampling spread
==========================================================================

Two faults of release 1.3 needed changes to the RTL, the constraints and the
flow, so the base was laid out again (runs 82 and 82a) and the release run
built it once more from a clean checkout (run 83), with ECO 1 rebuilt on it
by its unchanged stage. ECO 1's patch was rebased onto the changed documents
and testbench; its RTL hunks are unchanged.

1. Extraction held back after a three-word last group
-----------------------------------------------------

The packer held at most one 16-bit word between cycles, was ready only with
fewer than 16 bits held, and took a header only with nothing held, because
the derandomizer took a header only as the first word of a cycle's pair.
A frame whose padded last group made a third word left two words and held
the third, and the next header waited one cycle while that word left alone.
Every record of 15, 18, 24, 27, 33, 36, 41, 42 or 45 hits therefore cost one
extraction cycle more than ⌈n / 3⌉.

The packer now holds up to three words and is ready while fewer than 32 bits
are held. A header finds 0 or 16 bits held, since every frame ends padded,
and leaves as the first word of its pair or as the second, after the last
word of the frame before it. A model of the packer's bit count over 200,000
random sequences of the frames whose words fit two per extraction cycle
(every count but 2, 3, 6 and 9) found no cycle in which it was not ready,
and at most 27 bits held between cycles. The derandomizer takes a header in
either place, and a closing word of the frame before it takes its word of
the free space before the header's admission.

A header can now be admitted alone, when the frame before it was dropped.
With the FIFO empty, the lone-word path would have sent it to the port
ahead of its body, with an idle word inside the frame. The derandomizer
therefore takes a lone word only once its frame is complete.

The testbench's derandomizer run checks both figures of the fault, with
records of 45 and of 15 hits back to back (310 crossings each, ``SNAPSHOT``
about 1,200 cycles in) and the groups of 15, 15, 15 and 0 hits, and its
MBIST run streams 15-hit records through three BIST runs. A rate passes
when ``PERF_HITS`` lies between 3 × (``PERF_CYCLES`` − 8) and
3 × ``PERF_CYCLES``, because the counting window opens at the first bin
update, when the first record is already being extracted. The table gives what the
checks read before and after the change.

===========================================  ===============  ===============
Check                                        Release 1.3 RTL  Changed RTL
===========================================  ===============  ===============
45-hit records, ``PERF_HITS``                3,342            3,564
45-hit records, ``PERF_CYCLES``              1,188            1,188
45-hit records, hits per cycle               2.813, fails     3.000
15-hit records, ``PERF_HITS``                2,970            3,564
15-hit records, hits per cycle               2.500, fails     3.000
15, 15, 15, 0 hits x 50, ``ZS_DROP_COUNT``   14, fails        0
Stream through three BIST runs               passes           passes
Same, lone word taken before frame's end     not run          8 errors
===========================================  ===============  ===============

The last row is a copy of the changed RTL without the lone-word guard. It
failed in the MBIST run alone, with a hit word 0:0 (the idle word) in one
frame of each BIST run, for example ``frame N=744 count=15 has channels out
of order or out of range``. All twelve runs passed on the changed RTL, in
17.7 s together (17.1 s before). The power virus still gives 12 bin
updates and 3 packer hits per cycle over 20,036 cycles, and the mutant draw
is unchanged at 25 of 30 caught.

2. The hit inputs' sampling spread
----------------------------------

The functional and MBIST constraints bound each hit input to its first
sampler stage at 6 ns and cut the hold check. Their reason said that the
shift mode's hold check bounded the same paths from below. That check
bounds only the rising-edge stages, and no document gave the slot error
budget that the reason named. The specification, section 12, now budgets
the spread of the sampling offsets (data delay from the pad less the clock
arrival from the ``clk`` pad) at an eighth of the slot, 0.444 ns, among the
48 rising-edge and among the 48 falling-edge first stages, at every corner.
``scripts/hit_spread.tcl`` (``make hit-spread``) measures it on sign-off's
parasitics, one timing session per corner, in both levels' sign-off. It was
seen to fail on a bad SPEF (record "The project's own checks").

The table gives the widest spread by corner on release 1.3's layout
rebuilt before its last repair and on run 82's final layout, both on
sign-off parasitics.

==========  ========  ============================  =========================
Corner      Stages    Run 75, before last repair    Run 82, final
==========  ========  ============================  =========================
slow        rising    0.399 ns                      0.313 ns
slow        falling   0.366 ns                      0.260 ns
typical     rising    0.224 ns                      0.194 ns
typical     falling   0.195 ns                      0.167 ns
fast        rising    0.131 ns                      0.136 ns
fast        falling   0.095 ns                      0.124 ns
==========  ========  ============================  =========================

On run 82 the data delays lie between 3.226 ns (``hit_in[46]``) and
3.491 ns (``hit_in[26]``) at the slow corner, and the rising stages' clock
arrivals between 2.754 and 2.930 ns, so the clock branch gives about
two-fifths of the spread.

3. Layout runs 82 and 82a
-------------------------

Run 82 built the RTL of commit 4dafd3b with release 1.3's flow. A release
run started on commit 50e34fa and stopped after its base layout gave the
same placed and routed DEF. The new packer adds 35 flops and 145 cells (28,980 cells, 28,835 on release
1.3). Global routing ended its stage 36 tracks over the reserve in 33
gcells (11 in 11 on run 75): 26 horizontal tracks in 24 gcells at the west
ends of the west column's channels, where the engines' write data, collar
and leaf nets meet, 8 single TopMetal1 tracks over the macros and one in
the south strip (``make congestion``). Its first full route was 40 tracks
over, 13 on Metal3, 6 on Metal5 and 21 on TopMetal1. Detailed routing left
no violation.
The RTL moved the global placement there, and no placement or routing
setting was changed. This stays listed with its cause. The spare stage
placed 93 clusters (2,139 cells, 186 flops), one fewer in the south strip,
whose count follows the spread of its flops, and the scan chains hold
1,232 flops each but chain 4 with 1,233 (9,857 in all).

Sign-off's timing of the layout before the last repair gave setup
+0.233 ns and hold -0.009 ns (five scan inputs in the shift mode, which the
last repair mends). After the last repair it gave setup +0.369 ns and one
miss, -0.001 ns in the shift mode at the fast corner, from
``u_spi.wr_toggle`` to the first stage of the SPI write synchronizer, a
data input that the last repair only warned about (+0.001 ns on the
parasitics it repairs on). The last repair now puts a delay cell before a
data input short of hold in shift when a register launches it and its
functional setup slack exceeds 1.5 ns. Run 82a ran the last repair again
so on run 82's routed layout: 21 delay cells (20 scan inputs and that
pin), setup +0.369 ns and hold +0.027 ns (``hit_in[8]`` to its sampler in
the shift mode, fast corner).

4. ECO 1 on the new base
------------------------

ECO 1's stage ran unchanged on run 82a's layout after its last repair,
with the parasitics of that run's timing (run E10). It took the wires off
47 start nets, added 45 cells and changed 59 start nets in all (87 on
release 1.3's run 75). The sign-off command's ``frozen`` check passed, and
its ``goals`` check counted 45 cells added and 104 nets rerouted, within
the ECO's goals of 70 and 150. Global routing's overflow on the new base
therefore does not stand in ECO 1's way.

The release run's stage on run 83 (run E11) gave the same final DEF as
run E10, so the same 45 cells and 104 nets. Its sign-off ``eco1-f`` was
stopped before its report; the release run made again gave ECO 1's stage
on the same base DEF as run E12, whose sign-off ``eco1-g`` ended in
SIGNOFF OPEN with 29 checks passed, ``goals`` counting the same 45 cells
and 104 nets, and the mutant item open (record "Whole sign-off runs",
section 15). ECO 1's two flops end chains 2 and 4 (1,233 and 1,234 flops), and
its 33 gates, 2 flops and 9 of its 10 repair buffers map onto 65 spare
cells of 12 clusters, the worst 101 um from its loads, with no gap.
