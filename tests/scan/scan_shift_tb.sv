// ============================================================================
// scan_shift_tb.sv : scan flush and capture on the placed netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  MAX_LENGTH   = 4096;
  localparam real PERIOD       = 50.0;
  localparam real INPUT_DELAY  = 10.0;
  localparam real OUTPUT_STROBE = 40.0;

  // Hit pattern at the capture edge, scan inputs included
  localparam logic [47:0] CAPTURE_HITS = 48'hA5C3_0F96_E1B4;

  // ==========================================================================
  // Chip pins
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic [47:0] hit_in    = '0;
  logic        fc_bcr    = 1'b0;
  logic        fc_cal    = 1'b0;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  wire  [15:0] dout;
  wire         dout_frame;
  wire         dout_clk;
  wire         spi_miso;

  rishikesh_sync dut (
    .hit_in     (hit_in),
    .dout       (dout),
    .dout_frame (dout_frame),
    .dout_clk   (dout_clk),
    .clk        (clk),
    .rst_n      (rst_n),
    .fc_bcr     (fc_bcr),
    .fc_cal     (fc_cal),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Chains and pattern
  // ==========================================================================
  int length [CHAINS];
  int shifts;
  int errors [CHAINS];
  int checked [CHAINS];

  function automatic int scan_input(int chain);
    return chain < 4 ? chain : chain + 20;
  endfunction

  // Pseudo-random and aperiodic, so that a chain one flop longer or shorter
  // than its length fails about half of its bits.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] mix;
    mix = (32'h9E37_79B9 * (index + 1)) ^ (32'h85EB_CA6B * (chain + 1));
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // After the flush and one more shift edge, position p holds the bit that
  // entered shifts - 1 - p cycles before.
  function automatic logic loaded_bit(int chain, int position);
    return pattern_bit(chain, shifts - 1 - position);
  endfunction

  task automatic report_error(int chain, string text);
    errors[chain]++;
    if (errors[chain] <= 5) begin
      $display("MISMATCH chain %0d: %s", chain, text);
    end
  endtask

  // ==========================================================================
  // Flush
  // ==========================================================================
  // Every flop starts at X, so each output stays X until the first pattern
  // bit has passed exactly its chain's length of flops.
  task automatic flush();
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(posedge clk);
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        hit_in[scan_input(chain)] = pattern_bit(chain, cycle);
      end

      #(OUTPUT_STROBE - INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        checked[chain]++;
        if (cycle < length[chain]) begin
          if (dout[chain] !== 1'bx) begin
            report_error(chain, $sformatf("cycle %0d shows %b before the first bit can arrive",
                                          cycle, dout[chain]));
          end
        end else if (dout[chain] !== pattern_bit(chain, cycle - length[chain])) begin
          report_error(chain, $sformatf("cycle %0d shows %b, bit %0d was %b", cycle, dout[chain],
                                        cycle - length[chain],
                                        pattern_bit(chain, cycle - length[chain])));
        end
      end
    end
  endtask

  // ==========================================================================
  // Capture
  // ==========================================================================
  // Rules for a flop whose next state is known: 0 takes a 1, 1 copies a
  // loaded flop, 2 inverts its own loaded bit, 3 takes a hit input.
  int    rule_chain [$];
  int    rule_position [$];
  int    rule_kind [$];
  int    rule_source_chain [$];
  int    rule_source [$];
  string rule_name [$];

  task automatic read_rules(string path);
    int    file;
    int    fields;
    int    chain, position, kind, source_chain, source;
    string name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %s\n", chain, position, kind, source_chain, source,
                       name);
      if (fields == 6) begin
        rule_chain.push_back(chain);
        rule_position.push_back(position);
        rule_kind.push_back(kind);
        rule_source_chain.push_back(source_chain);
        rule_source.push_back(source);
        rule_name.push_back(name);
      end
    end
    $fclose(file);
  endtask

  logic [MAX_LENGTH-1:0] unloaded [CHAINS];

  task automatic capture_and_unload();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end

    @(posedge clk);
    #(INPUT_DELAY);
    scan_en = 1'b0;
    hit_in  = CAPTURE_HITS;

    @(posedge clk);
    #(INPUT_DELAY);
    scan_en = 1'b1;
    hit_in  = '0;

    // The last flop shows first, the head last.
    for (int shift = 0; shift < longest; shift++) begin
      #(OUTPUT_STROBE - INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < length[chain]) begin
          unloaded[chain][length[chain] - 1 - shift] = dout[chain];
        end
      end
      @(posedge clk);
      #(INPUT_DELAY);
    end
  endtask

  task automatic check_capture(output int passed);
    passed = 0;
    foreach (rule_kind[index]) begin
      logic expected;
      logic seen;
      int   chain = rule_chain[index];
      case (rule_kind[index])
        0:       expected = 1'b1;
        1:       expected = loaded_bit(rule_source_chain[index], rule_source[index]);
        2:       expected = ~loaded_bit(chain, rule_position[index]);
        default: expected = CAPTURE_HITS[rule_source[index]];
      endcase
      seen = unloaded[chain][rule_position[index]];
      checked[chain]++;
      if (seen !== expected) begin
        report_error(chain, $sformatf("capture into %s (position %0d) gave %b, expected %b",
                                      rule_name[index], rule_position[index], seen, expected));
      end else begin
        passed++;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string rules;
    int    total_errors;
    int    captured;
    int    longest;

    total_errors = 0;
    captured     = 0;
    longest      = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (length[chain] < 1 || length[chain] >= MAX_LENGTH) begin
        $fatal(1, "chain %0d length %0d out of range", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (!$value$plusargs("shifts=%d", shifts)) begin
      shifts = longest + 128;
    end

    // Scan inputs stay X until the flush, so that no known bit enters early.
    for (int chain = 0; chain < CHAINS; chain++) begin
      hit_in[scan_input(chain)] = 1'bx;
    end

    flush();
    $display("FLUSH done after %0d shift cycles at %0t", shifts, $time);

    if ($value$plusargs("rules=%s", rules)) begin
      read_rules(rules);
      capture_and_unload();
      check_capture(captured);
      $display("CAPTURE %0d of %0d rules met", captured, rule_kind.size());
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d checked %0d mismatches %0d", chain, length[chain],
               checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors > 0) begin
      $error("SCAN SHIFT FAIL: %0d mismatches", total_errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
