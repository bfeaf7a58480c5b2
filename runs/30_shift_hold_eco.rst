.. ===========================================================================
.. 30_shift_hold_eco.rst : shift-mode hold, reset tree and the last repair
.. ===========================================================================

Runs 30 to 32: shift-mode hold, reset tree and the last repair
==============================================================

Runs 30 and 31 took the frozen RTL from synthesis to GDS with the flow of
this record (``make gds``), each from scratch in ``build/flow``. Run 32 is a
global-routing experiment on run 30's clock tree database. Timing figures
are the sign-off command's ``slack`` and ``electrical`` checks
(``signoff run signoff/rishikesh_sync.toml --only timing``) on the routed
DEF before the last repair (``-D variant=base``) and after it.

1. Shift-mode hold
------------------

The whole sign-off run ``full2`` on run 29 failed hold in ``shift`` at about
3,700 endpoints and removal at 485:

::

    fail removal/shift/slow_1p08V_125C: -1.9728 ns, rst_n to u_spi.rd_addr[0]/RESET_B; 485 of 9822 endpoints
    fail hold/shift/slow_1p08V_125C: -2.5682 ns, fc_bcr to u_timer.u_bcr_sync.sync_q[0]/D; 3696 of 31386 endpoints

By start point, 3,634 of the hold misses came from ``scan_en``, 56 from the
hit inputs (the samplers' first stages and the scan inputs of the chain
heads), 4 from ``spi_mosi`` and one each from ``fc_bcr`` and ``fc_cal``. The
tester's budgets count from the ``clk`` pad with a 0 ns minimum, and the
tree reaches the flops 2.3 to 2.8 ns after the pad at the slow corner, so
every input path is short by about the tree's insertion.

The fix puts a chain of ``sg13g2_dlygate4sd3_1`` delay cells right behind
each pad whose input a flop samples in test mode (``flow/input_hold.tcl``,
run after the scan stitch): five behind each hit input and six behind
``scan_en``, ``fc_bcr``, ``fc_cal`` and ``spi_mosi``. One chain at the pad
serves every endpoint behind it, where the flow's hold repair would buffer
each of the 9,822 scan enables. The hit inputs' pad-to-sampler bound moves
from 2 ns to 6 ns in ``func`` and ``mbist``. Every channel has the same
chain, and the shift mode's hold check bounds the same paths from below. The
tester holds ``rst_n`` high in test mode, which ``constraints/shift.sdc`` now
states by case analysis (interface, section 10), so ``rst_n`` needs no
chain.

2. The last repair
------------------

The flow's own repair after routing reads its own extraction, which differs
from sign-off's maximum and minimum RC. Each routed layout kept a few misses
at sign-off (run 29: +0.026 ns setup; run 30: -0.234 ns). A last stage,
``flow/eco.tcl`` (``make layout-eco``), now reads the sign-off command's
parasitics and slack of the routed layout, repairs slew, load, setup and hold
in ``func`` with small margins, puts a ``sg13g2_dlygate4sd1_1`` before every
scan input whose ``shift`` hold slack is under 0.05 ns (a scan input is read
only while ``scan_en`` is high, so no functional path changes), and routes
the touched nets again in a flow variant of its own. ``make gds`` runs the
sign-off timing check on the routed layout and then this stage.

3. Run 30
---------

Run 30 had the chains (five cells on every input) and the last repair.

==========================  ==========================  ==========================
Item                        Before the last repair      After it
==========================  ==========================  ==========================
Setup, func and mbist       -0.234 ns, 1 endpoint       +0.237 ns
Recovery, func              +0.113 ns                   +0.119 ns
Hold, shift, fast corner    -0.013 ns, 5 scan inputs    +0.029 ns
Hold, func, fast corner     +0.067 ns                   +0.083 ns
Electrical                  pass                        pass
==========================  ==========================  ==========================

The repair resized 2 cells, added 167 hold buffers (a 0.03 ns margin) and 18
scan-input delay cells, and left no router or antenna violation. Every slack
item passed. Its placement, however, had pushed the hit inputs' chains out of
the front-end guides, up to 1.5 mm from their pads (``hit_in[25]``'s chain
stood at (1,952, 1,826) um, its pad at (400, 2,403) um), because a guide's
box keeps every other cell out. The same look showed that synthesis left two
inverters between ten hit pads and their samplers, and that the connectivity
guides had put them in the output port's guide in the east.

4. Run 31
---------

Run 31 places each chain, and the buffers between a pad and the cells it
feeds, in those cells' guide. Its first passes each showed one more fault,
and each pass was stopped or judged at the sign-off timing check before the
last repair.

=====  =================================================  =================================================
Pass   Change                                             Result
=====  =================================================  =================================================
a      chains join the guide of the pad's first load      stopped: that load was the inverter in the east
b      chains and pad buffers join the samplers' guide    setup -0.398 ns; slew 2.73 ns at 9 pins
c      scan enable leaf groups within 80 um               recovery -0.188 ns at 514 reset pins
d      planned reset tree, built after the scan stitch    stopped at the tree stage, -1.91 ns on the reset
e      reset tree built on the final global placement     slew 3.00 ns at 8 scan enables
f      scan enable buffers join their loads' guide        see below
=====  =================================================  =================================================

In pass b the last repair met setup but could not mend the slew: the scan
enable leaf net ran from engine 7 to engine 8, 350 um apart, because its
eight loads were consecutive in chain order. Pass c ends a leaf group where
the chain jumps further than 80 um. Its synchronized reset then reached the
flops through a string of about forty buffers, 6.4 ns at the slow corner,
which placement and timing repair had built on the 9,800-load net:

::

    fail recovery/func/slow_1p08V_125C: -0.18765 ns, u_rst_sync.sync_q[1] to u_fe.g_chan[42].u_delay.history[10][0]/RESET_B; 514 of 9822 endpoints

``flow/reset_tree.tcl`` now removes those buffers (4,354 in pass e) and
builds the tree by location: leaf buffers of up to eight flops within 80 um,
in bands of 40 um swept in turn, then levels of eight, 1,476 buffers in four
levels, with buffers and nets kept from repair. Built before the final global
placement (pass d), it no longer matched the flops' places. Built in the
resize stage on the final global placement (pass e), the reset met recovery,
but a scan enable leaf buffer stood 1 mm from its loads, again pushed out of
an engine's guide. In pass f every scan enable buffer joins the guide of most
of its loads.

Pass f is run 31. Before the last repair its only miss was hold into six
scan inputs in ``shift`` at the fast corner (-0.034 ns), and global routing
left 1,270 tracks of overflow, a third of run 30's, since the 4,354 repair
buffers on the reset net were gone. The last repair mended one slew, resized
4 cells for setup, added 172 hold buffers and 20 scan-input delay cells, and
left no router or antenna violation.

==========================  ==========================  ==========================
Item                        Before the last repair      After it
==========================  ==========================  ==========================
Setup, func and mbist       +0.020 ns                   +0.116 ns
Recovery, func              pass                        +0.177 ns
Hold, shift, fast corner    -0.034 ns, 6 scan inputs    +0.053 ns
Hold, func, fast corner     pass                        +0.085 ns
Electrical                  pass                        pass
==========================  ==========================  ==========================

After the repair the chains leave these hold slacks in ``shift`` on the paths
from the inputs, and the hit inputs reach their first sampler stage within
the bound of 6 ns in ``func``:

==========================  ==============  ==============
Input                       Slow corner     Fast corner
==========================  ==============  ==============
hit inputs, worst           +0.251 ns       +0.070 ns
``fc_bcr``                  +0.861 ns       +0.339 ns
``fc_cal``                  +0.783 ns       +0.323 ns
``scan_en``                 +2.020 ns       +0.807 ns
==========================  ==============  ==============

The hit inputs arrive at their first sampler stages between 4.57 and 5.03 ns
after the pad at the slow corner, a spread of 0.46 ns over the 96 stages. The
clock report gives an insertion of 2.683, 1.677 and 1.135 ns and a skew of
0.417, 0.241 and 0.168 ns at the slow, typical and fast corners, with the
output registers within 0.007 ns of each other.

5. Run 32: routing over the keep-out
------------------------------------

Global routing ends with overflow in the corridor between the keep-out and
the first macro and in the column gap, which the detailed router clears.
Run 32 took run 30's clock tree database, removed the obstructions over the
keep-out on Metal4 to TopMetal2, and ran global routing alone.

The table gives the overflow in tracks, summed over tiles of 200 um from
the global router's congestion report. Of run 30's report only the twelve
largest tiles were noted before a later run replaced it, so its figures by
area are lower bounds.

========================================  ==============  ==============
Area                                      Run 30          Run 32
========================================  ==============  ==============
Whole die                                 4,138           1,678
Within 800 um of the south-west corner    1,228 or more   63
Between x = 1,200 and 1,400 um            1,126 or more   649
========================================  ==============  ==============

The rest lies in and beside the column gap, where the clock trunk runs. The change was
not taken into the flow. The keep-out is held for the monitor that is added
at tapeout review, whose own wiring and supply needs are not known, and the
requirement names no routing over it, so it stays closed on every metal. The
detailed router cleared the overflow in every run.
