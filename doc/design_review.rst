.. ============================================================================
.. design_review.rst : architecture review findings and their fixes
.. ============================================================================

============================
Rishikesh-SYNC design review
============================

The Rishikesh-SYNC architecture was reviewed against the requirements before
design work, by working concrete cases through it and recomputing its
budgets. Findings R1 to R13 are those of the Rishikesh-SYNC plan review.
Findings P1 to P5 come from a second review of the same architecture. Each of
them holds for the architecture and is fixed in the design as specified in
the Rishikesh-SYNC specification. Findings L1 to L6 are the project's own,
from reading the RTL against the specification, from the testbench and from
the placed layout; each was fixed in the RTL. Findings L7 to L15 come from
the routed layout and its sign-off runs, and were fixed in the flow or are
listed as open; L16 to L20 from the layout of release 1.3 and the runs
after it. Findings E1 to E4 come from the review of the plan of ECO 1
(the line test and revision 2), made before its work started, and each is
covered by the ECO's own tests and runs. Findings S1 to S5 come from the
review of the plan of release 1.3 (spare cells and the full rule deck), and
S6 was found while the spare cell stage was written.


1. Findings
===========

The table below gives every finding with its failing case, its severity, the
fix or the reason for none, and the testbench run, layout run or script that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 11 31 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - ``spi_cs_n`` reset the whole SPI slave, request toggle included.
       After a write left the toggle at 1, the rise of ``spi_cs_n`` returned
       it to 0, and the ``clk`` side took a second request with reset
       address and data (a write of 0 to address 0).
     - blocks a requirement
     - ``spi_cs_n`` resets only the bit counter and shift register. The
       request toggles and the held command, address and data are reset by
       ``rst_n`` alone.
     - ``reset_spi``, ``histogram``
   * - R2
     - A reset synchronizer on ``spi_sclk`` released the SPI side only after
       two edges of the first transfer, so the command byte was shifted by
       two bits (a write to 0x05 became one to 0x14).
     - blocks a requirement
     - No ``spi_sclk`` synchronizer. ``rst_n`` resets the SPI side directly,
       and the first ``spi_sclk`` edge comes at least 100 ns after its
       release.
     - ``reset_spi``
   * - R3
     - Readback and clear shared the engine ports with the read-modify-write.
       A clear at t + 1 was overwritten by the write-back at t + 3, a
       readback at t + 3 met a write to the same address, two writes met on
       port B, and under the power virus no free cycle ever came.
     - blocks a requirement
     - Readback, preset and clear are served only with ``RUN`` = 0, the
       engines drained and no MBIST or clear busy. Otherwise they are
       refused with a status flag. Access is indirect with a ready bit.
     - ``histogram``
   * - R4
     - Scan shift passed a 0 through the output flop of the reset
       synchronizer, which cleared about 9,000 flops in mid-shift.
       ``spi_cs_n`` high held the SPI segment in reset.
     - blocks the scan hand-off
     - In test mode every asynchronous reset comes from the ``rst_n`` pad
       through a multiplexer after its synchronizer, and the ``spi_cs_n``
       reset is gated off.
     - Netlist scan-shift simulation, a flush of all 8 chains with ``rst_n``
       high.
   * - R5
     - MBIST could meet a readback (BIST data returned as a bin), a clear
       (ignored), live frames (FIFO pointers moved over unwritten rows) and
       the SRAM rule of no access in the cycles around a change of
       ``BIST_EN``.
     - blocks a requirement
     - A start is refused with ``RUN`` set. The BIST enables rise one cycle
       before the first operation and fall one cycle after the last, with
       the memory enables low. No frame is admitted, readback and clear are
       refused, and the FIFO is emptied at done.
     - ``mbist``, and the netlist MBIST simulation.
   * - R6
     - A workload whose fine phase rose by one slot a crossing lost the
       slot-0 hit after each slot-7 hit, because the pulse was still high in
       the reference slot. It gave 10.5 updates and 2.625 hits a cycle, and
       averaging over the pipeline fill also fell below 12.0.
     - blocks the workload figures
     - The workload phase steps down (7 − n mod 8) with pulses of 5 ns or
       more, and the figures are counted over 20,000 cycles from the first
       bin update. A hit needs a low sample in the slot before its leading
       edge.
     - ``workload``, and the encoder case of slot 7 then slot 0 in
       ``crossing``.
   * - R7
     - The pad ring was sized without the 70 um bond pads and the 70 um
       seal-ring offset outside the pad cells. It needs
       26 × 80 + 2 × 180 + 2 × 140 = 2,720 um, not 2.45 mm, and the die
       never grows after freeze.
     - blocks a requirement
     - The die is computed at freeze from the pad LEF, the bond pads and the
       seal ring. It is at least 2,720 um and pad-limited.
     - The die computation of the RTL-freeze record, and the floorplan check
       in CI (pad sides, die and core).
   * - R8
     - The falling edge of the ``clk`` pad takes 0.68 to 0.94 ns at the slow
       corner against 0.13 to 0.37 ns for the rising edge. Falling-edge
       samplers start about 0.55 ns late, which is 0.55 ns of skew before
       any tree and about 4.1 ns of insertion at a far sampler.
     - risks sign-off
     - Insertion and skew are measured at the active edge of each sink. The
       falling-edge sampler flops get a branch about 0.55 ns shorter. The
       effect on the slot widths is stated in the specification.
     - The project's clock script at every corner on the routed layout.
   * - R9
     - SRAM power was taken as 37.7 uW/MHz once per macro (69 mW). Each
       histogram macro reads and writes every cycle (8.4 mW), so the SRAMs
       take about 106 mW and the power virus 190 to 240 mW.
     - risks sign-off
     - Power re-estimated. The grid is planned for about 250 mA per rail at
       1.25 times the power, densest over the array.
     - The first power and IR run of the routed layout.
   * - R10
     - The 10 pF board load exceeds the Liberty capacitance limit of every
       output pad (0.66, 2.1 and 2.6 pF), so the electrical check fails. A
       4 mA pad on ``spi_miso`` needs 10.4 ns of its 10 ns.
     - risks sign-off
     - 16 mA pads on every output. Each outer pad pin is listed as a macro
       pin of the sign-off configuration with the board-load reason. The pad
       delay (about 4.3 ns) is in the budgets.
     - The sign-off electrical and port-budget checks.
   * - R11
     - Frames of an odd number of 16-bit words left a half-filled 32-bit
       row. Either the last word waited for the next frame, or a masked
       rewrite of the row met a read of it.
     - blocks a requirement
     - An open half row is held in a 16-bit register, only whole rows are
       written, and the reader takes a lone last word from the register.
     - ``derandomizer``, with isolated frames of 2, 3 and 6 hits.
   * - R12
     - The 12-hit cap dropped hits silently, and always from channels 12 to
       47 under overload.
     - risks a requirement
     - First fixed by a flag, a counter and a rotating start group. Now
       superseded by the fix of P2, which removes the cap. A crossing that
       is dropped is dropped whole and counted.
     - ``traffic`` (a crossing of 48 hits against the model), ``workload``
       (``ZS_DROP_COUNT`` after the run).
   * - R13
     - A ceiling of 58,000 cells with the size check's 1.5 allowance admits
       87,000 cells against about 29,000.
     - none taken
     - The specification's ceiling is twice the estimate, because synthesis
       settings alone move the count by half. The size is held by the count
       at first synthesis and by ``DELAY_DEPTH``. Logic is never added or cut
       to reach a size.
     - The first-synthesis cell count in the run records.
   * - P1
     - The crossing phase counter runs free from an asynchronously released
       reset. If the ``fc_bcr`` edge is detected in phase 3, one cycle of
       synchronizer variation moves the load by a whole crossing, and chips
       released two cycles apart split the machine crossing differently.
     - blocks a requirement
     - The first ``fc_bcr`` after reset also loads the phase counter, so
       that command edges are detected in mid-crossing (specification,
       section 7.2).
     - ``crossing``
   * - P2
     - Hits beyond the twelfth were discarded even with the readout idle. A
       crossing of 20 hits followed by 10 empty crossings lost 8 hits,
       although its frame needed 13 words and 512 were free.
     - blocks a requirement
     - A queue of 4 crossing records in the zero-suppressor. Each crossing
       takes the cycles it needs. A crossing that finds the queue full is
       dropped whole and counted, without a count-0 header (specification,
       section 5.2).
     - ``derandomizer`` (an isolated crossing of 20 hits leaves whole with
       the FIFO otherwise empty), ``traffic``.
   * - P3
     - ``rst_n`` during an SPI transfer reset the held command and address
       to 0 while the bit counter kept counting, so the rest of the transfer
       issued a false write to register 0.
     - blocks a requirement
     - ``rst_n`` sets a void flag that blocks SPI requests until the next
       transfer starts (specification, section 8.2).
     - ``reset_spi``
   * - P4
     - MBIST started with frames in the FIFO sent test patterns as data.
     - blocks a requirement
     - At a start, admission stops, and the frame in progress and the FIFO
       drain through the port (at most about 1,024 cycles) before the BIST
       enables rise (specification, section 9.1).
     - ``mbist``
   * - P5
     - ``RUN`` could be set while MBIST owned the histogram memories.
     - blocks a requirement
     - A write that sets ``RUN`` between MBIST start and done is refused and
       flagged in ``STATUS.RUN_REFUSED`` (specification, section 9.3).
     - ``mbist``
   * - L1
     - The first ``fc_bcr`` detected in a phase-3 cycle skipped a crossing
       boundary, but the front end still registered a record on phase 3, so
       two records came 3 cycles apart and an engine read a bin in the cycle
       of its own write-back.
     - blocks a requirement
     - Records follow the timer's crossing-end strobe, and a counter walks
       each record's channels 1 to 3 once (specification, section 7.2).
     - ``crossing``, and the engines' assertion that no read meets a
       write-back in flight, in every run
   * - L2
     - ``spi_miso`` stayed at 1 through ``rst_n`` when ``spi_sclk`` stopped
       inside a read.
     - risks a requirement
     - The pin is gated by the void flag, which ``rst_n`` sets at once.
     - ``reset_spi``
   * - L3
     - ``DRAINED`` ignored hits still in the front end for up to three cycles
       after ``RUN`` fell, so the interlock of R3 rested on SPI spacing alone.
     - risks a requirement
     - The engines count as drained 15 quiet cycles after ``RUN`` falls.
     - ``histogram``
   * - L4
     - The falling-edge sampler flops saw the rising-edge reset release with
       half a cycle across the strips (recovery missed by 1.16 ns); a
       synchronizer with two falling-edge stages then released them half a
       cycle after the rest of the domain and lost slot 0 of the first
       crossing.
     - risks sign-off
     - A synchronizer from the pad whose first stage is on the rising edge
       and second on the falling edge releases them half a cycle ahead.
     - ``reset_chip``, layout runs 07 to 12
   * - L5
     - The tap decode ran from the register file across the core into each
       tap multiplexer, 3.66 ns over the period after placement.
     - risks sign-off
     - Each delay line registers its tap before the decode.
     - layout run 12
   * - L6
     - ``STATUS`` read neither MBIST busy nor done for one cycle at the end of
       a test, which a polling host can take for an idle start.
     - cosmetic
     - The done cycle still reads busy.
     - ``mbist``
   * - L7
     - In ``shift`` every input path missed hold by up to 2.57 ns, and
       ``rst_n`` missed removal by 1.97 ns, because the tester's budgets
       count from the ``clk`` pad and the tree reaches the flops about
       2.7 ns later.
     - blocks sign-off
     - Delay chains behind the inputs that flops sample in test mode, and
       ``rst_n`` held high in test mode (specification, section 10).
     - layout runs 30 and 31
   * - L8
     - Timing repair built the synchronized reset into a string of about
       forty buffers, 6.4 ns at the slow corner, and missed recovery at 514
       flops.
     - blocks sign-off
     - A planned reset tree, built by location and kept from repair
       (specification, section 15).
     - layout run 31
   * - L9
     - Global routing left 1,243 tracks of overflow for the detailed router.
       Half crossed the pad cells, where the port nets joined to their bond
       pads by abutment were led anyway. The rest climbed the 50 um column
       gap, the only passage through the array below TopMetal1 for the
       south strip's nets, and squeezed through 13 um between the keep-out
       and the first macro.
     - risk to routing
     - Port nets kept out of routing, a 110 um column gap, the array 80 um
       clear of the keep-out, each channel's registers with its front end
       and the west strip above the array's bottom (specification, section
       14.2). 10 tracks in 7 gcells remained (finding L13).
     - layout runs 33 to 45
   * - L10
     - Sign-off extracts the DEF, which holds no metal fill. With the fill as
       grounded shapes, setup of layout run 31 fell from +0.116 to
       -0.120 ns.
     - blocks sign-off
     - The last repair repairs setup on parasitics with the fill, and
       ``make signoff`` fails where a slack with the fill is below 0.
     - layout run 44, record "Metal fill and timing margin"
   * - L11
     - The layout had no decoupling cells, because the kit's decap cells
       break rule M1.b when they go in as fillers after routing.
     - degrades supply noise
     - Decap cells placed before detailed routing in the channels, the
       strips and around the clock root, 798.8 pF (specification, section
       16.2).
     - layout run 44, sign-off DRC and LVS
   * - L12
     - The north core supply pads carry 62 mA (VDD) and 61 mA (VSS) at the
       workload's power and 78 and 76 mA at 1.25 times it, against the 50 mA
       a pad that the specification plans, while the west pair carries under
       10 mA.
     - note
     - None in the layout, since the pad order is fixed. The static drop
       stays within its limit, and the integration notes give each pad's
       current.
     - IR report of sign-off run full6
   * - L13
     - Global routing still left 10 tracks of overflow (layout run 44). The
       band between the west strip and the array carried 3.1 tracks a
       micron against about 3.2 free: the north channels' record registers
       stood there, so a third of the wires across the west strip served
       the north channels; the readback multiplexers stood at the channels'
       west mouths with every engine's raw read data; and a TopMetal1 strap
       pair's via stacks stood on the west column's edge.
     - risk to routing
     - The north channels' records join their front ends, the readback
       multiplexers their engine and the logic between the records and the
       zero-suppressor the zero-suppressor; the TopMetal1 pairs start 53 um
       from the core's edge (specification, sections 14.2 and 16.2).
       Global routing ends with no overflow.
     - layout runs 49 to 69
   * - L14
     - The grid's current density was never judged. The sign-off command's
       IR check solves the grid but leaves its currents unjudged, and the
       north supply pads carry 76 and 77 mA at 1.25 times the power against
       the 50 mA a pad of the plan.
     - risk to reliability
     - The project's current density check judges every wire and via of
       both rails against the technology LEF's DC limits at 1.25 times the
       power, and each supply pad against the capacity of its pins
       (specification, section 16.3). Nothing is over: worst ratio 0.55,
       pads under 8% of about 1 A. The grid was not changed.
     - ``make current-density`` in ``make signoff``, sign-off runs full10
       and full12
   * - L15
     - Two skew figures disagreed on release 1.1: 0.293 ns from the
       project's report, which measured only ``clk`` in func, and 0.754 ns
       from the sign-off command, which takes a lockup latch where it
       opens. At the active edges ``spi_sclk`` spread 0.735 ns and ``clk``
       in shift 0.641 ns, above 0.6 ns, because ``u_spi.miso_bit``, the SPI
       side's one falling-edge register, hung on a leaf of its tree behind
       the pad's slower falling edge.
     - blocks a requirement
     - The clock report measures every tree of every mode at each sink's
       active edge and fails on a miss. The falling-edge SPI register's
       inverter takes the SPI tree's root (0.389 and 0.288 ns). The
       specification, section 11.3, says which pins and edges each figure
       takes.
     - ``make clock-report``, layout runs 70 and 71
   * - L16
     - The kit's extra rules, run for the first time on release 1.2's GDS,
       found 10 markers of ``Slt.c.TM1`` and ``Slt.c.TM2``: each core supply
       pad's strap into the ring was one 60 um wide shape of top metal,
       where the rule wants a slit above 30 um outside the pad.
     - blocks sign-off
     - Each strap is drawn as two 27 um stripes 6 um apart.
     - the drc check of both levels with the extra rules, layout runs 73
       and 74
   * - L17
     - A data-net slew limit set before a setup repair made that repair
       string three to four times its buffers, and global routing ended
       435 tracks over (layout run 72).
     - risks a target
     - The limit is set after each setup repair and a slew repair follows
       it. Global routing still ends 11 tracks over, against release 1.2's
       7, and the item is listed open; L20 gives its cause.
     - layout runs 72 to 74, ``make congestion``
   * - L18
     - The spares and the slew repair's buffers took free sites from the
       decoupling cells, which fell to 767.7 pF, under the 800 pF that the
       grid is planned with (layout run 73).
     - risks a target
     - The decoupling cells take 56% of each free gap rather than half:
       874.6 pF on layout run 74.
     - layout runs 73 and 74
   * - L19
     - The last repair's hold repair pads endpoints whose hold it judges
       narrow, and put a delay cell or buffer on every readout path but
       one: ``dout[5]``'s setup fell to +0.098 ns at sign-off with +1.07 ns
       of hold (layout run 74), where the repairs before it had left every
       word with at least +0.42 ns of setup and +0.54 ns of hold.
     - risks a target
     - After its hold repair, the last repair takes out or shortens the
       delay cells of each readout path while that raises the smaller of
       the port's two slacks, judged by the worse of its own and
       sign-off's view (``flow/readout_window.tcl``): +0.430 ns of setup
       and +0.644 ns of hold at worst on run 74w and on run 75 of the
       release.
     - layout runs 74w and 75, ``make readout-probe``
   * - L20
     - Global routing's 15% reserve on TopMetal1 is taken in whole tracks:
       it counts two tracks in a gcell of 7.2 um (the layer's line-to-via
       pitch of 3.21 um), so the reserve takes 40% of the layer and leaves
       one track a gcell over the macros,
       where TopMetal1 is the only vertical layer. Nine of the eleven
       gcells where layout run 75 ended over its reserve are such single
       tracks at the macros' edges.
     - risks a target
     - Without the reserve (commit d4e4be7, layout run 76) global routing
       ended its stage with no overflow, but ECO 1 on that base moved 185
       nets against its goal of 150, so commit 561dcc3 gives the reserve
       back and the item stays open. The reserve on one gcell column in
       three (layout run 77) closed global routing, but ECO 1's stage on
       it changed 163 start nets (87 on layout run 75); the reserve lifted
       at the macros' edges (layout run 77b) moved the overflow into the
       macros. With the reserve there are at most 56 vertical tracks
       across a macro, and 51 to 55 base nets cross each of the west
       column's five lower macros: fewer crossings of the west column,
       or more TopMetal1 between its straps, is the next step. Leading the
       nets to the column gap by placement moved the crossings to the east
       column (layout run 79) or overflowed the gap by thousands of tracks
       (layout run 79b). The MBIST nets held below TopMetal1 ended global
       routing 4 tracks over (layout runs 80 and 81), but ECO 1 on that
       base rerouted 167 nets (run E8), so the change was taken back.
     - ``make grt-probe``, layout runs 75t, 76, E5, 77, E6, 77b, 78, 79,
       79b, 80, E8 and 81, ``make congestion``
   * - E1
     - A new flip-flop appended to a chain makes it 1,229 flops long, while
       the final-netlist scan shift read the chain report of placement, so
       every bit of that chain would arrive one shift late. The netlist X
       bench and the model's tests expected an idle word of 0 and ``ID``
       0x5253_0001. A plain flip-flop off the chains fails the floorplan
       check's scan item.
     - blocks a requirement
     - Both new flip-flops are scan flip-flops appended to the ends of their
       nearest chains (2 and 5); the ECO writes its own chain report and
       order, and every final-layout check of the ECO's level reads the
       ECO's results; the patch covers the model, its tests, the testbench
       and the netlist X bench.
     - scan shift, X and MBIST simulations on the ECO's final netlist; the
       floorplan check on its routed DEF
   * - E2
     - Removing fillers under the new cells was said to fail the frozen
       placement item, and a script copied from the last repair would strip
       and put back every filler of the die. Fillers and decap cells carry
       no signal pins and the frozen check counts only logic cells, so only
       the second half stands.
     - risks sign-off (second half)
     - Only the fillers where new cells land are removed (73 on release
       1.2), start cells are locked around legalization, and no start logic
       cell was replaced; cells added counts logic cells.
     - the ECO level's frozen check and its goals on cells added and nets
       rerouted
   * - E3
     - A ``rst_n`` that falls while ``dout_clk`` is high forces the pin low,
       the receiver's sampling edge, while the data registers reset; with
       0xAAAA idle words the sampled word is a random mix, and the board's
       line check would raise a false alarm at every such reset.
     - minor
     - The line test is opt-in (``LINE_TEST``, reset 0). The interface says
       that the word sampled at a reset-forced fall is invalid and that the
       test restarts at 0xAAAA once ``LINE_TEST`` is set again.
     - testbench, the line test phase of run ``derandomizer`` (a reset with
       ``LINE_TEST`` set and the port idle, then the first idle words after
       it is set again)
   * - E4
     - An idle port with the pattern toggles all 16 lines every word,
       16 x 10 pF x 3.3 V squared x 35.2 MHz, about 61 mW of pad power,
       above the 44 mW of all pads under the power virus, which never idles
       the port. The IO supply figures handed over would be low.
     - minor
     - Opt-in line test. The integration notes give its pad power as the IO
       supply's worst case, and state that the core's power and IR figures
       stand.
     - integration notes; the ECO level's power run
   * - S1
     - The plan's first draft listed the spares' constant outputs under
       an ``[[allow]]`` entry for constant outputs. That finding covers
       only output ports whose net is constant, and open spare outputs
       drive no port, so the entry would match nothing, which fails the
       structure check at both levels.
     - blocks sign-off
     - No ``[[allow]]`` entry for spares. Tied inputs and open outputs are
       no finding of the structure check.
     - the structure check of both levels' whole sign-off runs
   * - S2
     - Spare flops with their clock tied low would leave their clock pins
       reached by no clock, so the clock report fails in every mode, and
       the placed-layout check would list their data, scan and enable pins
       as unconstrained.
     - blocks CI and the release
     - Spare flops are clocked (S4). The placed-layout check counts the
       pins that a spare's own tie cell holds against four per cluster and
       fails on any other register pin held by a tie. The clock report
       counts the spare flops among the ``clk`` sinks.
     - ``make layout-check`` and ``make clock-report``, each seen failing
       on bad inputs (record "The project's own checks on bad inputs")
   * - S3
     - At one cluster per 800 logic cells the east margin got one cluster,
       while ECO 1 needs 16 OR gates, one at each output data register
       spread along the margin. One cluster holds about five OR functions
       and stood up to 900 um from the farthest register.
     - blocks the purpose
     - Clusters along the east margin every 150 um of the registers' span
       (10 clusters), and ECO 1 mapped gate by gate onto named spares with
       distances as the acceptance check.
     - the specification's spare table, ``make eco-spare-map`` in
       ``make signoff``
   * - S4
     - Nothing gave a cluster a free place on a clock, reset and
       scan-enable leaf nearby. The trees fill their leaves to 8, and
       ECO 1 found every leaf of ``u_regs.run``'s branch full. A miss found
       after the base layers are made cannot be fixed in metal.
     - risks the purpose
     - Spare flops' clock, reset and scan-enable pins join their trees when
       these are built, so each spare flop has its own leaves. Only ``D``
       and ``SCD`` are tied.
     - the floorplan check's spare flop items, the clock report, the spare
       table's leaves
   * - S5
     - The budget of no global-route overflow had no step behind it. Run 71
       ended 7 tracks over with the same clock plan, three of them in the
       south strip, where clusters are required.
     - risks a target
     - Clusters keep a gcell away from run 71's overflow gcells, and
       ``make congestion`` is compared before and after the spares.
     - layout runs 72a, 72e and 73 (record "Runs 72 to 74: spare cells,
       the data-net slew limit and the full rule deck")
   * - S6
     - A cluster's 34 tied pins on one tie-low cell break the Liberty's
       fanout limit of 8, which sign-off's electrical check applies to
       every net.
     - blocks sign-off
     - Five tie-low cells per cluster, each holding at most 8 pins.
     - the floorplan check's spare input item, the electrical check

R7, R8 and R9 are covered by the layout flow, whose floorplan check, clock
script and power and IR run follow the first layout. R4 and the netlist part
of R5 are covered by the netlist simulations delivered at hand-off.
