--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -174,8 +174,10 @@
 {channel[5:0], fine[2:0]}, as given in the Rishikesh-SYNC specification,
 section 5.1. ``dout_frame`` is 1 on the header and 0 on the other words. A
 header with count 0 is a truncated frame of one word. With no word to send,
-``dout`` is 0 and ``dout_frame`` is 0, so an idle word and a header with
-N = 0 and count 0 differ only in ``dout_frame``.
+the port sends an idle word with ``dout_frame`` at 0. The idle word is 0
+while ``CONTROL.LINE_TEST`` is 0, as it is after ``rst_n``, so an idle word
+and a header with N = 0 and count 0 differ only in ``dout_frame``. While
+``LINE_TEST`` is 1, idle words carry the line-test pattern of section 4.3.
 
 4.2 Timing
 ----------
@@ -204,6 +206,50 @@
      - All 0. ``dout_clk`` toggles from the first ``clk`` edge after the
        ``clk`` domain leaves reset.
 
+A fall of ``rst_n`` while ``dout_clk`` is high forces ``dout_clk`` low at the
+pin, which is the receiver's sampling edge, while the data registers reset.
+The word sampled at that forced fall is not valid and must be discarded.
+
+4.3 Line test
+-------------
+
+The line test lets the receiver find stuck lines of ``dout``, and shorts
+between neighbouring lines, between frames. It is enabled by
+``CONTROL.LINE_TEST`` (section 6). While ``LINE_TEST`` is 1, the idle words
+alternate between 0xAAAA and 0x5555, so every line toggles at every idle
+word and each line is at the opposite level of its neighbours. The table
+below gives the idle word in each case. ``dout_frame`` is 0 on every idle
+word.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 50 50
+
+   * - Case
+     - Idle word
+   * - ``LINE_TEST`` = 0
+     - 0x0000
+   * - ``LINE_TEST`` = 1, first idle word after ``LINE_TEST`` rises
+     - 0xAAAA
+   * - ``LINE_TEST`` = 1, later idle words
+     - 0x5555 after 0xAAAA, 0xAAAA after 0x5555
+
+Frames are sent unchanged, and their words do not advance the alternation,
+so the idle words on the two sides of a frame continue one sequence. A write
+that clears ``LINE_TEST`` returns the idle word to 0, and the next rise starts
+again at 0xAAAA. Around the point where the write takes effect (section 5.2)
+an idle word can follow either setting. After ``rst_n``, ``LINE_TEST`` is 0
+and idle words are 0 until it is set again. In test mode ``dout`` is as
+given in section 10, whatever ``LINE_TEST`` is.
+
+With ``LINE_TEST`` at 0 the port sends the same words as the previous
+revision (``ID`` 0x5253_0001). The pattern is meant for board checks and not
+for data taking. An idle port with the pattern toggles all 16 lines at every
+word, which takes about 61 mW in the output pads at 10 pF and 3.3 V
+(16 × 10 pF × (3.3 V)² × 35.2 MHz). That is above the 44 mW that the pads
+take under the power virus, which never leaves the port idle (Rishikesh-SYNC
+integration notes, section 7).
+
 
 5. SPI transfers
 ================
@@ -307,13 +353,14 @@
    * - 0x00
      - ``ID``
      - RO
-     - 0x5253_0001
+     - 0x5253_0002
      - 31:0 chip identity.
    * - 0x01
      - ``CONTROL``
      - RW
      - 0x0000_0000
-     - 0 ``RUN``, histogram counting.
+     - 0 ``RUN``, histogram counting. 1 ``LINE_TEST``, idle pattern
+       (section 4.3).
    * - 0x02
      - ``STATUS``
      - R/W1C
@@ -410,7 +457,8 @@
      - Bit 0 is stored as ``RUN``, unless a write of 1 is refused while
        MBIST is busy (section 8.1). A rise of ``RUN`` from 0 to 1 clears the
        live performance counters. A write of 1 while ``RUN`` is 1 leaves them
-       counting.
+       counting. Bit 1 is stored as ``LINE_TEST`` by every write, a write
+       whose ``RUN`` is refused included.
    * - ``STATUS``
      - Each of bits 5:0 written 1 is cleared. Bits written 0 and bits 13:8
        are left.
@@ -612,7 +660,8 @@
      - ``RUN`` = 1, MBIST busy or clear in progress. The results are kept.
      - ``MBIST_REFUSED``
    * - ``CONTROL`` write with ``RUN`` = 1
-     - MBIST busy. ``RUN`` stays 0.
+     - MBIST busy. ``RUN`` stays 0. Bit 1 is still stored as
+       ``LINE_TEST``.
      - ``RUN_REFUSED``
 
 The engines drain within 16 cycles after ``RUN`` falls, so a request after
@@ -724,7 +773,7 @@
    * - FIFO and record queue
      - Empty.
    * - ``dout``, ``dout_frame``, ``dout_clk``
-     - Driven 0.
+     - Driven 0. Idle words are 0 after the release, with ``LINE_TEST`` at 0.
    * - ``spi_miso``
      - Driven 0.
    * - SPI slave
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -323,12 +323,29 @@
 register on ``clk`` (reset 0). ``dout`` and ``dout_frame`` change only at the
 ``clk`` edge at which ``dout_clk`` rises and are held for two cycles, and the
 receiver samples them on the falling edge of ``dout_clk``. ``dout_frame`` is
-1 on header words. With no word to send, ``dout`` is 0 and ``dout_frame`` is
-0. A receiver finds the length of each frame from its header count. The
-words of a frame leave in consecutive ``dout_clk`` periods. The port sends an
-idle word only when no admitted word waits, and a header admitted while the
-port is idle leaves within 10 cycles. The output registers are placed at the
-east pads on one clock branch.
+1 on header words. With no word to send, the port sends an idle word with
+``dout_frame`` at 0. The idle word is 0, or the line-test pattern of section
+6.4 while ``CONTROL.LINE_TEST`` is 1. A receiver finds the length of each
+frame from its header count. The words of a frame leave in consecutive
+``dout_clk`` periods. The port sends an idle word only when no admitted word
+waits, and a header admitted while the port is idle leaves within 10 cycles.
+The output registers are placed at the east pads on one clock branch.
+
+6.4 Line test
+-------------
+
+The line test puts 0xAAAA and 0x5555 on the idle port in turn, so the board
+can check every ``dout`` line for a stuck wire, and every pair of
+neighbouring lines for a short, between frames. An all-zero idle word shows
+neither. The output port holds one phase flop, which selects the idle word.
+It is held at 0 while ``LINE_TEST`` is 0 and toggles at each idle word that
+the port launches while ``LINE_TEST`` is 1. Frame words leave it where it
+stands, and the first idle word after ``LINE_TEST`` rises is 0xAAAA.
+``LINE_TEST`` is bit 1 of ``CONTROL`` in the ``clk`` domain, and ``rst_n``
+clears it with the phase flop. The pattern, its timing and its pad power are
+given in the Rishikesh-SYNC interface, section 4.3. ``LINE_TEST`` is 0 after
+reset so that a chip at its reset values behaves as the previous revision,
+and ``ID`` reads 0x5253_0002 to tell the two apart.
 
 
 7. Fast commands
@@ -544,6 +561,7 @@
 
 - A write that sets ``RUN`` is refused. ``RUN`` stays 0 and
   ``STATUS.RUN_REFUSED`` is set (Rishikesh-SYNC design review, finding P5).
+  The write still stores ``LINE_TEST``.
 - Readback, preset and clear are refused with ``STATUS.HIST_REFUSED``.
 - Every frame is dropped and counted in ``DROP_COUNT``.
 - The crossing timer, front end, zero-suppressor and packer keep running.
--- a/model/rishikesh_model.py
+++ b/model/rishikesh_model.py
@@ -34,6 +34,8 @@
 * Admission reserves the whole frame at its header. A word can leave on the
   port FIFO_LATENCY cycles after it was written, regardless of row pairing.
   dout changes at the rising edge of dout_clk, which starts every odd cycle.
+  An odd cycle with no word ready sends an idle word: 0, or while LINE_TEST
+  is 1 the line-test words 0xAAAA and 0x5555 in turn, 0xAAAA first.
 * Readback data is ready READBACK_LATENCY cycles after the HIST_ADDR write.
   A clear zeroes the bins at once and keeps CLEAR_BUSY for 256 cycles.
 * MBIST is done MBIST_OPERATIONS + MBIST_OVERHEAD cycles after the cycle in
@@ -66,7 +68,8 @@
 HITS_PER_CYCLE     = 3
 WORDS_PER_CYCLE    = 2
 COUNTER_MAX        = 0xFFFFFFFF
-CHIP_ID            = 0x52530001
+CHIP_ID            = 0x52530002
+LINE_WORDS         = (0xAAAA, 0x5555)
 DEFAULT_DEPTH      = 8
 
 FC_LATENCY         = 2
@@ -260,6 +263,7 @@
 
         # registers
         self.run = 0
+        self.line_test = 0
         self.bcr_value = 0
         self.taps = [0] * CHANNELS
         self.enables = [1] * CHANNELS
@@ -309,6 +313,8 @@
         self.frame_state = {}
         self.admitted = []
         self.port_words = []
+        self.idle_words = []
+        self.line_phase = 0
 
         # memory test
         self.mbist_busy = False
@@ -406,7 +412,7 @@
         if address == ADDRESSES["ID"]:
             return CHIP_ID
         if address == ADDRESSES["CONTROL"]:
-            return self.run
+            return self.run | (self.line_test << 1)
         if address == ADDRESSES["STATUS"]:
             return self.status_word(cycle)
         if address == ADDRESSES["BCR_VALUE"]:
@@ -434,6 +440,11 @@
         data &= 0xFFFFFFFF
 
         if address == ADDRESSES["CONTROL"]:
+            # LINE_TEST is taken even when RUN is refused
+            line_test = (data >> 1) & 1
+            if line_test and not self.line_test:
+                self.line_phase = 0
+            self.line_test = line_test
             wanted = data & 1
             if wanted and self.mbist_busy:
                 self.set_flag("RUN_REFUSED")
@@ -527,6 +538,7 @@
 
         # registers
         self.run = 0
+        self.line_test = 0
         self.bcr_value = 0
         self.taps = [0] * CHANNELS
         self.enables = [1] * CHANNELS
@@ -560,6 +572,7 @@
         self.fifo.clear()
         self.occupancy = 0
         self.frame_state = {}
+        self.line_phase = 0
 
         # memory test
         self.mbist_busy = False
@@ -725,6 +738,14 @@
             _, word, header = self.fifo.popleft()
             self.occupancy -= 1
             self.port_words.append((cycle, word, header))
+            return
+
+        # frame words leave the line-test pattern where it stands
+        word = 0
+        if self.line_test:
+            word = LINE_WORDS[self.line_phase]
+            self.line_phase ^= 1
+        self.idle_words.append((cycle, word))
 
     def step_mbist(self, cycle):
         if not self.mbist_busy:
@@ -835,6 +856,7 @@
             "admitted": self.admitted,
             "records": self.records,
             "port_words": [[cycle, word, int(header)] for cycle, word, header in self.port_words],
+            "idle_words": [[cycle, word] for cycle, word in self.idle_words],
             "histogram": self.bins,
             "counters": dict(self.counters),
             "perf": dict(self.perf),
@@ -886,13 +908,14 @@
         formatter_class=argparse.RawDescriptionHelpFormatter,
         epilog=CASE_FORMAT)
     parser.add_argument("case")
-    parser.add_argument("--brief", action="store_true", help="leave out the histogram and port words")
+    parser.add_argument("--brief", action="store_true", help="leave out the histogram, port and idle words")
     arguments = parser.parse_args(argv)
 
     result = simulate(load_case(arguments.case))
     if arguments.brief:
         result.pop("histogram")
         result.pop("port_words")
+        result.pop("idle_words")
     json.dump(result, sys.stdout, indent=1)
     sys.stdout.write("\n")
     return 0
--- a/rtl/readout_port.sv
+++ b/rtl/readout_port.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        line_test,
   input  logic [7:0]  scan_out,
   input  logic        out_valid,
   input  logic [15:0] out_word,
@@ -20,11 +21,26 @@
   logic [15:0] data;
   logic        frame;
   logic        launch;
+  logic        idle_phase;
+  logic [15:0] idle_word;
 
   // words launch at the edge where dout_clk rises
   assign launch    = ~clock_toggle;
   assign out_ready = launch & out_valid;
 
+  // line test pattern, 0xAAAA first
+  assign idle_word = line_test ? (idle_phase ? 16'h5555 : 16'hAAAA) : 16'h0000;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      idle_phase <= 1'b0;
+    end else if (!line_test) begin
+      idle_phase <= 1'b0;
+    end else if (launch & ~out_valid) begin
+      idle_phase <= ~idle_phase;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clock_toggle <= 1'b0;
@@ -33,7 +49,7 @@
     end else begin
       clock_toggle <= ~clock_toggle;
       if (launch) begin
-        data  <= out_valid ? out_word : 16'h0000;
+        data  <= out_valid ? out_word : idle_word;
         frame <= out_valid & out_header;
       end
     end
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -16,6 +16,7 @@
   output logic           rd_ack_toggle,
   output logic [31:0]    rd_data,
   output logic           run,
+  output logic           line_test,
   output logic [9:0]     bcr_value,
   output logic [48*7-1:0] channel_tap,
   output logic [47:0]    channel_enable,
@@ -44,7 +45,7 @@
 
   localparam int          CHANNELS  = 48;
   localparam int          ENGINES   = 12;
-  localparam logic [31:0] CHIP_ID   = 32'h5253_0001;
+  localparam logic [31:0] CHIP_ID   = 32'h5253_0002;
   localparam logic [6:0]  TAP_LIMIT = 7'(8 * DELAY_DEPTH - 1);
 
   // Register addresses
@@ -272,6 +273,15 @@
     end
   end
 
+  // A CONTROL write refused for RUN still takes LINE_TEST.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_test <= 1'b0;
+    end else if (write_control) begin
+      line_test <= write_data[1];
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bcr_value <= '0;
@@ -581,7 +591,7 @@
     end else begin
       case (read_address)
         ADDR_ID:            read_value = CHIP_ID;
-        ADDR_CONTROL:       read_value = {31'd0, run};
+        ADDR_CONTROL:       read_value = {30'd0, line_test, run};
         ADDR_STATUS:        read_value = status_word;
         ADDR_BCR_VALUE:     read_value = {22'd0, bcr_value};
         ADDR_CROSSING:      read_value = crossing_word;
--- a/rtl/rishikesh_sync.sv
+++ b/rtl/rishikesh_sync.sv
@@ -51,6 +51,7 @@
 
   // Configuration
   logic            run;
+  logic            line_test;
   logic [9:0]      bcr_value;
   logic [48*7-1:0] channel_tap;
   logic [47:0]     channel_enable;
@@ -416,6 +417,7 @@
     .clk        (clk_core),
     .rst_n      (rst_n_sync),
     .test_mode  (test_mode_core),
+    .line_test  (line_test),
     .scan_out   (scan_out),
     .out_valid  (out_valid),
     .out_word   (out_word),
@@ -461,6 +463,7 @@
     .rd_ack_toggle    (rd_ack_toggle),
     .rd_data          (rd_data),
     .run              (run),
+    .line_test        (line_test),
     .bcr_value        (bcr_value),
     .channel_tap      (channel_tap),
     .channel_enable   (channel_enable),
--- a/tb/rishikesh_sync_tb.sv
+++ b/tb/rishikesh_sync_tb.sv
@@ -201,7 +201,7 @@
   // ==========================================================================
   string test_names [] = '{"traffic", "workload", "reset_chip", "reset_spi", "crossing", "histogram",
                            "derandomizer", "mbist", "hist_clear", "reset_clock_stop", "mbist_fault",
-                           "reset_state"};
+                           "reset_state", "line_test"};
   bit    test_selected = 1'b0;
 
   initial begin : main
@@ -259,7 +259,7 @@
 
   initial begin : run_derandomizer
     wait (test_selected);
-    if (test_name == "derandomizer") begin test_derandomizer(); end_test(); end
+    if (test_name == "derandomizer") begin test_derandomizer(); test_line_test(); end_test(); end
   end
 
   initial begin : run_mbist
@@ -287,4 +287,10 @@
     if (test_name == "reset_state") begin test_reset_state(); end_test(); end
   end
 
+  // The line test also runs as the last phase of the derandomizer run
+  initial begin : run_line_test
+    wait (test_selected);
+    if (test_name == "line_test") begin start_chip(); test_line_test(); end_test(); end
+  end
+
 endmodule
--- a/tb/rishikesh_sync_tb_monitor.svh
+++ b/tb/rishikesh_sync_tb_monitor.svh
@@ -25,6 +25,12 @@
   logic [15:0]  port_words [MAX_FRAME_WORDS];
   int unsigned  port_header_cycle;
 
+  // Idle words: LINE_TEST as last written, and what the port shows
+  bit           line_test;
+  bit           idle_pattern;
+  logic [15:0]  idle_next;
+  int unsigned  line_test_settled;
+
   function automatic void monitor_reset();
     expected.delete();
     frames_whole      = 0;
@@ -36,6 +42,10 @@
     skip_window_end   = 32'hFFFF_FFFF;
     track_matches     = 1'b0;
     matched_ends.delete();
+    line_test         = 1'b0;
+    idle_pattern      = 1'b0;
+    idle_next         = LINE_WORD_FIRST;
+    line_test_settled = 0;
   endfunction
 
   // ==========================================================================
@@ -87,6 +97,31 @@
   endfunction
 
   // ==========================================================================
+  // Idle words
+  // ==========================================================================
+  // Called at the issue edge of a CONTROL write. The write acts within 6
+  // cycles, and the word launched after it is sampled up to 3 cycles later.
+  function automatic void control_issued(logic [31:0] data);
+    if (data[CONTROL_LINE_TEST] == line_test) return;
+    line_test         = data[CONTROL_LINE_TEST];
+    line_test_settled = cycle + 10;
+    if (line_test) idle_next = LINE_WORD_FIRST;
+  endfunction
+
+  // Until the write has settled, an idle word may still follow the old setting
+  function automatic void check_idle_word(logic [15:0] word);
+    logic [15:0] expected;
+    if (idle_pattern != line_test &&
+        (cycle > line_test_settled || word === (line_test ? idle_next : 16'h0000)))
+      idle_pattern = line_test;
+    expected = idle_pattern ? idle_next : 16'h0000;
+    if (word !== expected)
+      fail($sformatf("idle port word 0x%04h, expected 0x%04h with LINE_TEST %0d", word, expected, line_test));
+    else if (idle_pattern)
+      idle_next = ~idle_next;
+  endfunction
+
+  // ==========================================================================
   // Frame decoding
   // ==========================================================================
   function automatic void take_whole_frame();
@@ -141,8 +176,8 @@
           port_words_left = frame_words(port_count) - 1;
           port_word_index = 0;
         end
-      end else if (word !== 16'h0000) begin
-        fail($sformatf("idle port word 0x%04h is not 0", word));
+      end else begin
+        check_idle_word(word);
       end
     end else begin
       port_words[port_word_index] = word;
--- a/tb/rishikesh_sync_tb_pkg.sv
+++ b/tb/rishikesh_sync_tb_pkg.sv
@@ -28,7 +28,12 @@
   localparam logic [6:0] REG_PERF_HITS     = 7'h10;
   localparam logic [6:0] REG_CHANNEL       = 7'h40;
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5253_0002;
+
+  // CONTROL bit and idle words of the line test
+  localparam int          CONTROL_LINE_TEST = 1;
+  localparam logic [15:0] LINE_WORD_FIRST   = 16'hAAAA;
+  localparam logic [15:0] LINE_WORD_SECOND  = 16'h5555;
 
   // STATUS bits
   localparam int STATUS_ZS_DROP       = 0;
--- a/tb/rishikesh_sync_tb_spi.svh
+++ b/tb/rishikesh_sync_tb_spi.svh
@@ -14,6 +14,10 @@
   int unsigned spi_issue_cycle;
   bit          spi_jitter     = 1'b1;
   bit          spi_check_miso = 1'b1;
+  bit          spi_voided     = 1'b1;
+
+  // rst_n voids the transfer in progress, up to the next one's first edge
+  always @(negedge rst_n) spi_voided = 1'b1;
 
   // One process drives the SPI pins and serves the requests below in turn
   bit          spi_busy = 1'b0;
@@ -50,8 +54,11 @@
           fail($sformatf("spi_miso not 0 at rising edge %0d of a %s", i + 1, spi_request_read ? "read" : "write"));
         spi_sclk  = 1'b1;
         spi_edges = i + 1;
+        if (spi_edges == 1) spi_voided = 1'b0;
         if (spi_edges == 8) spi_command_cycle = cycle;
         if (spi_edges == length) spi_issue_cycle = cycle;
+        if (spi_edges == 40 && !spi_request_read && !spi_voided && spi_request_address == REG_CONTROL)
+          control_issued(spi_request_data);
         #(SCLK_HALF_NS);
         spi_sclk = 1'b0;
         #(5.0);
@@ -101,9 +108,9 @@
   // ==========================================================================
   // Register access
   // ==========================================================================
-  task automatic set_run(input bit run);
+  task automatic set_control(input bit run, input bit line_test_value);
     if (!run) counting = 1'b0;
-    spi_write(REG_CONTROL, {31'b0, run});
+    spi_write(REG_CONTROL, {30'b0, line_test_value, run});
     if (run) begin
       counting           = 1'b1;
       model_updates      = 0;
@@ -112,6 +119,11 @@
     end
   endtask
 
+  // LINE_TEST is kept as it stands
+  task automatic set_run(input bit run);
+    set_control(run, line_test);
+  endtask
+
   task automatic set_bcr(input logic [9:0] value);
     spi_write(REG_BCR_VALUE, {random_word() & 32'hFFFF_FC00 | 32'(value)});
     bcr_value = value;
--- a/tb/rishikesh_sync_tb_tests.svh
+++ b/tb/rishikesh_sync_tb_tests.svh
@@ -842,10 +842,11 @@
       end
     join
 
-    // Interlocks while busy: RUN, readback and a second start are refused
+    // Interlocks while busy: RUN, readback and a second start are refused,
+    // and the refused CONTROL write still takes LINE_TEST
     spi_expect(REG_MBIST_RESULT, 32'h1 << RESULT_BUSY, '1, "MBIST_RESULT while busy");
-    spi_write(REG_CONTROL, 32'h1);
-    spi_expect(REG_CONTROL, 32'h0, '1, "RUN written while MBIST is busy");
+    spi_write(REG_CONTROL, 32'h3);
+    spi_expect(REG_CONTROL, 32'h2, '1, "RUN and LINE_TEST written while MBIST is busy");
     spi_write(REG_HIST_ADDR, {20'b0, 4'd2, 8'd17});
     spi_write(REG_MBIST_CONTROL, 32'h1);
     interlocks = (32'h1 << STATUS_RUN_REFUSED) | (32'h1 << STATUS_HIST_REFUSED) | (32'h1 << STATUS_MBIST_REFUSED);
@@ -1200,3 +1201,241 @@
     set_run(1'b0);
     check_frame_counters("after rst_n with clk paused");
   endtask
+
+  // ==========================================================================
+  // Line test: idle words at the pins, LINE_TEST and ID over SPI
+  // ==========================================================================
+  typedef enum int {IDLE_ZERO, IDLE_PATTERN, IDLE_RISE, IDLE_FALL} idle_rule_t;
+
+  typedef struct packed {
+    logic [31:0] cycle;
+    logic [15:0] word;
+    logic        frame;
+    logic        in_reset;
+  } pin_word_t;
+
+  pin_word_t   pin_words [$];
+  bit          pin_logging = 1'b0;
+  logic [15:0] line_next;
+  bit          line_cut_after_first;
+  bit [28:1]   framed_between;
+  bit [28:1]   framed_before_idle;
+
+  // Every word as the receiver takes it, at the falling edge of dout_clk
+  always @(negedge dout_clk) begin
+    pin_word_t entry;
+    if (pin_logging) begin
+      entry.cycle    = cycle;
+      entry.word     = dout;
+      entry.frame    = dout_frame;
+      entry.in_reset = !rst_n;
+      pin_words.push_back(entry);
+    end
+  end
+
+  // Idle words of pin_words[first] to pin_words[last - 1] under one rule.
+  // Frames are skipped by their header count.
+  function automatic void judge_idle(int first, int last, idle_rule_t rule, string what);
+    pin_word_t   entry;
+    logic [15:0] expected;
+    bit          pattern;
+    bit          idle_before;
+    bit          frame_after_idle;
+    int          frame_length;
+    int          left;
+    int          pattern_words;
+    int          zero_words;
+
+    pattern          = (rule == IDLE_PATTERN || rule == IDLE_FALL);
+    idle_before      = 1'b0;
+    frame_after_idle = 1'b0;
+    frame_length     = 0;
+    left             = 0;
+    pattern_words    = 0;
+    zero_words       = 0;
+    for (int i = first; i < last; i++) begin
+      entry = pin_words[i];
+      if (entry.in_reset) begin
+        fail($sformatf("bench: line test, %s: a word sampled in reset at cycle %0d", what, entry.cycle));
+        continue;
+      end
+
+      // Frame words
+      if (left > 0) begin
+        left--;
+        continue;
+      end
+      if (entry.frame) begin
+        frame_length     = (entry.word[5:0] == 0) ? 1 : frame_words(int'(entry.word[5:0]));
+        frame_after_idle = idle_before;
+        left             = frame_length - 1;
+        idle_before      = 1'b0;
+        continue;
+      end
+
+      // Idle words
+      if (frame_length >= 1 && frame_length <= MAX_FRAME_WORDS) begin
+        framed_before_idle[frame_length] = 1'b1;
+        if (frame_after_idle) framed_between[frame_length] = 1'b1;
+      end
+      frame_length = 0;
+      if (rule == IDLE_RISE && !pattern && entry.word !== 16'h0000) begin
+        pattern   = 1'b1;
+        line_next = LINE_WORD_FIRST;
+      end
+      if (rule == IDLE_FALL && pattern && entry.word === 16'h0000) begin
+        pattern = 1'b0;
+        if (line_next == LINE_WORD_SECOND) line_cut_after_first = 1'b1;
+      end
+      expected = pattern ? line_next : 16'h0000;
+      if (entry.word !== expected)
+        fail($sformatf("line test, %s: idle word 0x%04h at cycle %0d, expected 0x%04h", what, entry.word,
+                       entry.cycle, expected));
+      if (pattern) begin
+        line_next = ~line_next;
+        pattern_words++;
+      end else begin
+        zero_words++;
+      end
+      idle_before = 1'b1;
+    end
+
+    if (rule == IDLE_RISE && pattern_words == 0)
+      fail($sformatf("line test, %s: no idle pattern after LINE_TEST was set", what));
+    if (rule == IDLE_FALL && pattern)
+      fail($sformatf("line test, %s: the idle pattern went on after LINE_TEST was cleared", what));
+    if (left != 0 || pattern_words + zero_words == 0)
+      fail($sformatf("bench: line test, %s: the span ends inside a frame or holds no idle word", what));
+    note($sformatf("line test, %s: %0d pattern and %0d zero idle words", what, pattern_words, zero_words));
+  endfunction
+
+  // One frame at a time, each with idle words before and after it
+  task automatic line_frames(input int counts [$], input string what);
+    foreach (counts[i]) begin
+      script[crossing_index + 2] = count_plan(counts[i]);
+      wait_crossings(3);
+      wait_frames(64 + 2 * frame_words(counts[i]), $sformatf("%s, frame of %0d hits", what, counts[i]));
+      wait_cycles(random_range(3, 12));
+    end
+  endtask
+
+  // Full crossings, one in four, fill the FIFO until it truncates frames to
+  // their header. The burst length makes the last frame a header-only one.
+  task automatic line_burst(input int frames, input string what);
+    int unsigned base;
+    strict_frames = 1'b0;
+    base = crossing_index + 2;
+    for (int i = 0; i < frames; i++) script[base + 4 * i] = count_plan(CHANNELS);
+    while (crossing_index < base + 4 * frames) @(cycle_done);
+    drain_frames(what);
+    check_frame_counters(what);
+    if (truncated == 0) fail($sformatf("bench: %s truncated no frame", what));
+    clear_frame_counters();
+    strict_frames = 1'b1;
+  endtask
+
+  // A CONTROL write that starts 3 ns after a rise of dout_clk, so that every
+  // such write acts at the same point of a port word
+  task automatic control_at_rise(input int rises, input bit run, input bit line_test_value);
+    spi_jitter = 1'b0;
+    repeat (rises) @(posedge dout_clk);
+    #(3.0);
+    set_control(run, line_test_value);
+    spi_jitter = 1'b1;
+  endtask
+
+  task automatic test_line_test();
+    int counts [$];
+    int first;
+    int middle;
+    int reset_index;
+
+    traffic = TRAFFIC_NONE;
+    wait_frames(1200, "before the line test");
+    pin_words.delete();
+    pin_logging          = 1'b1;
+    line_cut_after_first = 1'b0;
+    framed_between       = '0;
+    framed_before_idle   = '0;
+
+    // Reset default: idle words 0 between frames
+    spi_expect(REG_ID, 32'h5253_0002, '1, "ID");
+    spi_expect(REG_CONTROL, 32'h0, '1, "CONTROL before the line test");
+    line_frames('{1, 48, 7}, "LINE_TEST 0");
+    judge_idle(0, pin_words.size(), IDLE_ZERO, "LINE_TEST at its reset value");
+
+    // Pattern from 0xAAAA, between frames of 2 to 28 words in random order
+    first = pin_words.size();
+    set_control(1'b0, 1'b1);
+    spi_expect(REG_CONTROL, 32'h2, '1, "CONTROL with LINE_TEST set");
+    counts.delete();
+    for (int count = 1; count <= CHANNELS; count++) counts.insert(random_range(0, counts.size()), count);
+    line_frames(counts, "LINE_TEST 1");
+    judge_idle(first, pin_words.size(), IDLE_RISE, "frames of 1 to 48 hits");
+
+    // Header-only frames, one and three at the end of a burst
+    first = pin_words.size();
+    line_burst(26, "line test burst of 26");
+    line_burst(28, "line test burst of 28");
+    judge_idle(first, pin_words.size(), IDLE_PATTERN, "bursts ending in header-only frames");
+    for (int length = 2; length <= MAX_FRAME_WORDS; length++)
+      if (!framed_between[length]) fail($sformatf("bench: no frame of %0d words between idle words", length));
+    if (!framed_before_idle[1]) fail("bench: no header-only frame followed by an idle word");
+
+    // Cleared: idle words 0 again between frames
+    first = pin_words.size();
+    set_control(1'b0, 1'b0);
+    spi_expect(REG_CONTROL, 32'h0, '1, "CONTROL with LINE_TEST cleared");
+    line_frames('{3, 30, 48}, "LINE_TEST cleared");
+    judge_idle(first, pin_words.size(), IDLE_FALL, "LINE_TEST cleared");
+
+    // Set and cleared twice, one word apart, so that the pattern stops once
+    // after 0xAAAA and once after 0x5555; every rise starts at 0xAAAA
+    for (int round = 0; round < 2; round++) begin
+      first = pin_words.size();
+      control_at_rise(1, 1'b0, 1'b1);
+      middle = pin_words.size();
+      control_at_rise(6 + round, 1'b0, 1'b0);
+      wait_cycles(40);
+      judge_idle(first, middle, IDLE_RISE, $sformatf("set in round %0d", round));
+      judge_idle(middle, pin_words.size(), IDLE_FALL, $sformatf("cleared in round %0d", round));
+    end
+    if (!line_cut_after_first) fail("bench: the pattern never stopped right after an 0xAAAA word");
+
+    // rst_n with LINE_TEST set and the port idle, falling while dout_clk is
+    // high; the word at the fall that rst_n forces is not judged
+    first = pin_words.size();
+    control_at_rise(1, 1'b0, 1'b1);
+    wait_cycles(30);
+    @(posedge dout_clk);
+    #(3.0);
+    reset_index = pin_words.size();
+    pulse_reset(RESET_CYCLES * period_ns);
+    if (pin_words.size() <= reset_index || !pin_words[reset_index].in_reset)
+      fail("bench: rst_n did not force a fall of dout_clk");
+    judge_idle(first, reset_index, IDLE_RISE, "LINE_TEST set before rst_n");
+    wait_after_reset();
+    spi_expect(REG_CONTROL, 32'h0, '1, "CONTROL after rst_n");
+    line_frames('{5, 17}, "after rst_n");
+    judge_idle(reset_index + 1, pin_words.size(), IDLE_ZERO, "after rst_n");
+
+    first = pin_words.size();
+    set_control(1'b0, 1'b1);
+    line_frames('{11, 2}, "LINE_TEST set after rst_n");
+    judge_idle(first, pin_words.size(), IDLE_RISE, "LINE_TEST set after rst_n");
+    pin_logging = 1'b0;
+    pin_words.delete();
+
+    // Both CONTROL bits read back, reserved bits dropped
+    set_control(1'b1, 1'b1);
+    spi_expect(REG_CONTROL, 32'h3, '1, "CONTROL with RUN and LINE_TEST set");
+    set_control(1'b1, 1'b0);
+    spi_expect(REG_CONTROL, 32'h1, '1, "CONTROL with RUN set alone");
+    set_control(1'b0, 1'b0);
+    spi_write(REG_CONTROL, 32'hFFFF_FFFE);
+    spi_expect(REG_CONTROL, 32'h2, '1, "CONTROL after a write of 0xFFFF_FFFE");
+    spi_write(REG_CONTROL, 32'hFFFF_FFFC);
+    spi_expect(REG_CONTROL, 32'h0, '1, "CONTROL after a write of 0xFFFF_FFFC");
+    wait_frames(300, "line test");
+    check_frame_counters("line test");
+  endtask
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -230,7 +230,7 @@
 # ============================================================================
 
 RESET_VALUES = {
-    "ID":            0x52530001,
+    "ID":            0x52530002,
     "CONTROL":       0x00000000,
     "STATUS":        0x00002000,
     "BCR_VALUE":     0x00000000,
@@ -320,3 +320,73 @@
     result = model.simulate(delay_line_case(300, False))
     assert [record for record in result["records"] if record["cycle"] >= 300] != []
     assert result["perf"]["PERF_UPDATES"] > 0
+
+
+# ============================================================================
+# Line test
+# ============================================================================
+
+def line_test_case(control_writes):
+    """Frames of 2 to 5 words around CONTROL writes, with one rst_n."""
+    case = {
+        "cycles": 420,
+        "crossing_pulses": {
+            "0": [[6, 2, 2], [14, 5, 2], [40, 1, 2], [70, 3, 2], [90, 6, 2]],
+            "1-2": [[14, 6, 2], [50, 0, 2]],
+            "3-9": [[25, 4, 2]],
+        },
+        "spi": [{"cycle": cycle, "write": "CONTROL", "data": data} for cycle, data in control_writes],
+        "resets": [300],
+    }
+    case["spi"] += [{"cycle": 150, "read": "CONTROL"}, {"cycle": 301, "read": "CONTROL"}]
+    return case
+
+
+def idle_between(result, first, last):
+    return [word for cycle, word in result["idle_words"] if first <= cycle < last]
+
+
+def pattern(count):
+    return [model.LINE_WORDS[index % 2] for index in range(count)]
+
+
+def test_line_test_idle_words():
+    writes = [(41, 2), (201, 0), (251, 2), (341, 2)]
+    result = model.simulate(line_test_case(writes))
+    plain = model.simulate(line_test_case([]))
+
+    # frames are unchanged and some fall while the pattern runs
+    assert result["port_words"] == plain["port_words"]
+    assert result["frames"] == plain["frames"]
+    assert [f for f in result["frames"] if 41 < f["cycle"] < 201 and f["words"] % 2]
+    assert all(word == 0 for word in idle_between(plain, 0, 420))
+
+    # 0xAAAA first after every rise, frames never advance the alternation
+    for first, last in ((0, 41), (201, 251), (300, 341)):
+        assert set(idle_between(result, first, last)) == {0}
+    for first, last in ((41, 201), (251, 300), (341, 420)):
+        words = idle_between(result, first, last)
+        assert words == pattern(len(words))
+    assert [read["value"] for read in result["reads"]] == [2, 0]
+
+
+def test_line_test_taken_when_run_is_refused():
+    case = {
+        "cycles": 40,
+        "spi": [
+            {"cycle": 1, "write": "MBIST_CONTROL", "data": 1},
+            {"cycle": 5, "write": "CONTROL", "data": 3},
+            {"cycle": 6, "read": "CONTROL"},
+            {"cycle": 7, "read": "STATUS"},
+            {"cycle": 10, "write": "CONTROL", "data": 0xFFFFFFFE},
+            {"cycle": 11, "read": "CONTROL"},
+            {"cycle": 12, "write": "CONTROL", "data": 0xFFFFFFFC},
+            {"cycle": 13, "read": "CONTROL"},
+            {"cycle": 14, "read": "ID"},
+        ],
+    }
+    control, status, wide, cleared, identity = [read["value"] for read in model.simulate(case)["reads"]]
+    assert control == 2
+    assert status >> model.STICKY_BITS["RUN_REFUSED"] & 1
+    assert status >> model.STATE_BITS["MBIST_BUSY"] & 1
+    assert (wide, cleared, identity) == (2, 0, 0x52530002)
--- a/tests/netlist/xcheck_tb.sv
+++ b/tests/netlist/xcheck_tb.sv
@@ -16,6 +16,9 @@
   localparam logic [6:0] CONTROL = 7'h01;
   localparam logic [6:0] STATUS  = 7'h02;
 
+  localparam logic [15:0] LINE_FIRST  = 16'hAAAA;
+  localparam logic [15:0] LINE_SECOND = 16'h5555;
+
   // ==========================================================================
   // Pin monitor
   // ==========================================================================
@@ -25,6 +28,12 @@
   int unsigned pin_errors     = 0;
   int unsigned dout_clk_rises = 0;
 
+  // Line test
+  bit          line_test    = 1'b0;
+  bit          line_started = 1'b0;
+  logic [15:0] line_next    = LINE_FIRST;
+  int unsigned line_words   = 0;
+
   function automatic void pin_fail(string message);
     pin_errors++;
     if (pin_errors <= REPORT_MAX) fail(message);
@@ -40,8 +49,9 @@
       if ($isunknown({dout, dout_frame, dout_clk, spi_miso}))
         pin_fail($sformatf("unknown at the pins: dout %b dout_frame %b dout_clk %b spi_miso %b",
                            dout, dout_frame, dout_clk, spi_miso));
-      else if (dout !== 16'h0000 || dout_frame !== 1'b0)
-        pin_fail($sformatf("idle port not 0: dout %h dout_frame %b", dout, dout_frame));
+      else if (dout_frame !== 1'b0 ||
+               (dout !== 16'h0000 && !(line_test && (dout === LINE_FIRST || dout === LINE_SECOND))))
+        pin_fail($sformatf("idle port neither 0 nor a line-test word: dout %h dout_frame %b", dout, dout_frame));
       else if (!rst_n && dout_clk !== 1'b0)
         pin_fail("dout_clk not 0 during rst_n");
     end
@@ -49,6 +59,19 @@
 
   always @(posedge dout_clk) if (checking && rst_n) dout_clk_rises++;
 
+  // With LINE_TEST set, the words taken at the falling edges of dout_clk are
+  // 0 until the write acts, then 0xAAAA and 0x5555 in turn
+  always @(negedge dout_clk) begin
+    #0.001;
+    if (checking && rst_n && line_test && (line_started || dout !== 16'h0000)) begin
+      if (dout !== line_next)
+        pin_fail($sformatf("line-test word %h, expected %h", dout, line_next));
+      line_started = 1'b1;
+      line_next    = ~line_next;
+      line_words++;
+    end
+  end
+
   // ==========================================================================
   // Sequence
   // ==========================================================================
@@ -72,14 +95,20 @@
     if (dout_clk_rises < (cycle - release_cycle) / 2 - 3)
       fail($sformatf("dout_clk rose %0d times in %0d cycles", dout_clk_rises, cycle - release_cycle));
 
-    expect_register(ID, 32'h5253_0001);
+    expect_register(ID, 32'h5253_0002);
     expect_register(STATUS, 32'h0000_2000);
-    spi_write(CONTROL, 32'h0000_0001);
-    expect_register(CONTROL, 32'h0000_0001);
+    expect_register(CONTROL, 32'h0000_0000);
+
+    // RUN and LINE_TEST
+    line_test = 1'b1;
+    spi_write(CONTROL, 32'h0000_0003);
+    expect_register(CONTROL, 32'h0000_0003);
     repeat (RUN_CYCLES) @(posedge clk);
+    if (line_words < RUN_CYCLES / 2)
+      fail($sformatf("%0d line-test words on the idle port", line_words));
 
-    $display("pin checks %0d, dout_clk rises %0d, unknown or wrong %0d",
-             pin_checks, dout_clk_rises, pin_errors);
+    $display("pin checks %0d, dout_clk rises %0d, line-test words %0d, unknown or wrong %0d",
+             pin_checks, dout_clk_rises, line_words, pin_errors);
     finish_bench("xcheck");
   end
 
