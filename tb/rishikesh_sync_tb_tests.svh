// ============================================================================
// rishikesh_sync_tb_tests.svh : test sequences of the chip-level testbench
// ============================================================================

  // ==========================================================================
  // Normal traffic, configuration read back, performance counters
  // ==========================================================================
  task automatic test_traffic();
    logic [31:0] value;
    logic [9:0]  number;
    logic [47:0] chosen;
    int          channel;
    int          tap;
    int unsigned run_off;
    longint      low;
    longint      high;

    start_chip();

    // Identity, reset values and unmapped addresses
    spi_expect(REG_ID, ID_VALUE, '1, "ID");
    spi_expect(REG_CONTROL, 32'h0, '1, "CONTROL after reset");
    spi_expect(REG_STATUS, 32'h1 << STATUS_DRAINED, '1, "STATUS after reset");
    spi_expect(REG_MBIST_RESULT, 32'h0, '1, "MBIST_RESULT after reset");
    spi_expect(REG_CHANNEL + 7'd21, 32'h100, '1, "CHANNEL21 after reset");
    spi_expect(7'h11, 32'h0, '1, "unmapped address 0x11");
    spi_expect(7'h7F, 32'h0, '1, "unmapped address 0x7F");
    spi_expect(REG_MBIST_CONTROL, 32'h0, '1, "MBIST_CONTROL reads 0");

    // Configuration read back, reserved bits dropped
    number = 10'(random_word());
    set_bcr(number);
    spi_expect(REG_BCR_VALUE, 32'(number), '1, "BCR_VALUE");

    // A tap above the range stores the largest tap, 8 * DELAY_DEPTH - 1
    spi_write(REG_CHANNEL + 7'd7, 32'hFFFF_FFFF);
    spi_read(REG_CHANNEL + 7'd7, value);
    max_tap = value[6:0];
    if (value[31:9] != 0 || value[7] != 1'b0 || value[8] != 1'b1 || max_tap != 8 * DELAY_DEPTH - 1)
      fail($sformatf("CHANNEL7 reads 0x%08h after writing all ones, expected enable 1 and tap %0d", value,
                     8 * DELAY_DEPTH - 1));
    channel_tap[7] = max_tap;
    note($sformatf("largest tap %0d slots, DELAY_DEPTH %0d", max_tap, (max_tap + 1) / 8));

    chosen = 48'h80;
    for (int i = 0; i < 6; i++) begin
      do channel = random_range(0, CHANNELS - 1); while (chosen[channel]);
      chosen[channel] = 1'b1;
      tap = random_range(1, max_tap);
      set_channel(channel, tap, i < 4);
      if (i == 0 || i == 5)
        spi_expect(REG_CHANNEL + 7'(channel), {23'b0, i < 4, 1'b0, 7'(tap)}, '1, $sformatf("CHANNEL%0d", channel));
    end

    // Counting with fast commands in the traffic
    clear_histograms();
    spi_expect(REG_HIST_CLEAR, 32'h0, '1, "HIST_CLEAR reads 0");
    align_crossings(random_range(600, 6500) / 1000.0);
    set_run(1'b1);
    traffic_per_mille = 20;
    traffic           = TRAFFIC_RANDOM;
    wait_crossings(40);
    check_crossing_register("CROSSING in traffic");

    wait_phase(random_range(0, 3));
    fast_command(1'b0, 1'b1, random_range(600, 6500) / 1000.0);
    wait_crossings(10);
    set_bcr(10'(random_word()));
    wait_phase(random_range(0, 3));
    fast_command(1'b1, 1'b0, random_range(600, 6500) / 1000.0);
    wait_crossings(10);
    wait_phase(random_range(0, 3));
    fast_command(1'b1, 1'b1, random_range(600, 6500) / 1000.0);
    wait_crossings(30);
    check_crossing_register("CROSSING after fast commands");

    traffic = TRAFFIC_NONE;
    wait_crossings(QUIET_CROSSINGS);
    set_run(1'b0);
    run_off = spi_issue_cycle;

    // Performance counters against the model
    spi_write(REG_SNAPSHOT, 32'h0);
    spi_read(REG_PERF_UPDATES, value);
    if (value != model_updates)
      fail($sformatf("PERF_UPDATES %0d, expected %0d bin updates", value, model_updates));
    spi_read(REG_PERF_HITS, value);
    if (value > model_updates || value + early_counted_hits < model_updates)
      fail($sformatf("PERF_HITS %0d, expected %0d less at most the %0d hits of the first records",
                     value, model_updates, early_counted_hits));
    spi_read(REG_PERF_CYCLES, value);
    low  = longint'(run_off) - longint'(first_counted_end) - 24;
    high = longint'(run_off) - longint'(first_counted_end) + 8;
    if (value < low || value > high)
      fail($sformatf("PERF_CYCLES %0d, expected %0d to %0d", value, low, high));

    // Bins of every third of the chip and of a disabled channel
    check_busiest_bin(48'h0000_0000_FFFF & channel_enable, "counted bin, engines 0 to 3");
    check_busiest_bin(48'h0000_FFFF_0000 & channel_enable, "counted bin, engines 4 to 7");
    check_busiest_bin(48'hFFFF_0000_0000 & channel_enable, "counted bin, engines 8 to 11");
    if (~channel_enable != '0) check_busiest_bin(~channel_enable, "bin of a disabled channel");

    wait_frames(1200, "traffic");
    check_frame_counters("traffic");
  endtask

  // ==========================================================================
  // Power-virus workload
  // ==========================================================================
  task automatic test_workload();
    logic [31:0] cycles_value;
    logic [31:0] updates_value;
    logic [31:0] hits_value;
    int unsigned start_cycle;
    real         updates_rate;
    real         hits_rate;

    start_chip();
    clear_histograms();
    strict_frames = 1'b0;
    set_run(1'b1);

    // Every channel in every crossing, fine phase 7 - n mod 8
    @(cycle_done);
    workload_crossing = 0;
    traffic           = TRAFFIC_WORKLOAD;
    start_cycle       = cycle;
    $display("FIGURE workload_start_ns %0.1f", $realtime);

    // The write issues at its 40th rising edge, about 40 cycles past 20,000
    // cycles from the first bin update
    spi_jitter = 1'b0;
    while (cycle < start_cycle + 20_000 + 50 - int'((CS_LEAD_NS + 39 * 2 * SCLK_HALF_NS) / period_ns)) @(cycle_done);
    spi_write(REG_SNAPSHOT, 32'h0);
    spi_jitter = 1'b1;
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    traffic = TRAFFIC_NONE;
    wait_crossings(QUIET_CROSSINGS);
    set_run(1'b0);
    spi_read(REG_PERF_CYCLES, cycles_value);
    spi_read(REG_PERF_UPDATES, updates_value);
    spi_read(REG_PERF_HITS, hits_value);
    updates_rate = (cycles_value == 0) ? 0.0 : real'(updates_value) / real'(cycles_value);
    hits_rate    = (cycles_value == 0) ? 0.0 : real'(hits_value) / real'(cycles_value);
    $display("FIGURE workload_cycles %0d", cycles_value);
    $display("FIGURE hist_updates_per_cycle %0.4f", updates_rate);
    $display("FIGURE packer_hits_per_cycle %0.4f", hits_rate);

    if (cycles_value < 20_000 || cycles_value > 20_100)
      fail($sformatf("PERF_CYCLES %0d, expected 20,000 to 20,100 from the first bin update to SNAPSHOT", cycles_value));
    if (updates_rate < 12.0 || updates_value > 12 * cycles_value)
      fail($sformatf("%0d bin updates in %0d cycles: every engine must update in every cycle", updates_value, cycles_value));
    if (hits_rate < 3.0 || hits_value > 3 * cycles_value)
      fail($sformatf("%0d packer hits in %0d cycles: the packer must take 3 hits in every cycle", hits_value, cycles_value));
    if (updates_value > model_updates)
      fail($sformatf("PERF_UPDATES %0d above the %0d updates of the whole run", updates_value, model_updates));

    // Every engine updated in four consecutive cycles of every crossing
    for (int engine = 0; engine < channel_total / 4; engine++)
      check_busiest_bin(48'hF << (4 * engine), $sformatf("workload bin, engine %0d", engine));
    drain_frames("workload");
    check_frame_counters("workload");
  endtask

  // ==========================================================================
  // rst_n in mid-traffic, first accesses after it
  // ==========================================================================
  task automatic test_reset_chip();
    logic [383:0] first_plan;
    logic [383:0] last_plan;
    int unsigned  base;
    int           tapped;
    int           disabled;
    real          release_offsets [4];

    release_offsets = '{0.9, 3.2, 3.9, 6.6};

    // Every channel hits in slot 0 or 1 of the first crossing after power-up
    first_plan = '0;
    first_plan[48 * 0 +: 48] = 48'h5555_5555_5555;
    first_plan[48 * 1 +: 48] = 48'hAAAA_AAAA_AAAA;
    script[crossing_index + 1] = first_plan;
    start_chip();
    wait_frames(300, "first crossing after power-up");

    // A random state: configuration, counts, a loaded FIFO
    clear_histograms();
    set_bcr(10'(random_word()));
    tapped   = random_range(0, 23);
    disabled = random_range(24, 47);
    set_channel(tapped, random_range(1, 40), 1'b1);
    set_channel(disabled, 0, 1'b0);
    align_crossings(random_range(600, 6500) / 1000.0);
    set_run(1'b1);
    traffic_per_mille = 25;
    traffic           = TRAFFIC_RANDOM;
    wait_crossings(30);
    // One large crossing in six keeps the record queue from filling
    for (int i = 0; i < 8; i++) script[crossing_index + 2 + 6 * i] = count_plan(random_range(40, 48));
    wait_crossings(50);

    // Hits stop so that every count is settled, frames still leave the port
    traffic = TRAFFIC_NONE;
    wait_crossings(QUIET_CROSSINGS);
    counting = 1'b0;
    if (port_words_left == 0) note("port idle when rst_n falls");

    // rst_n at its minimum length while every channel is high, then hits on
    // every channel in the first crossing after it
    last_plan = '0;
    last_plan[48 * 5 +: 48] = '1;
    base = crossing_index + 1;
    script[base]     = last_plan;
    script[base + 1] = first_plan;
    script[base + 2] = random_plan(80, '1, 1'b1);
    while (!(crossing_index == base && phase == 3)) @(cycle_done);
    #(2.1);
    pulse_reset(RESET_CYCLES * period_ns);

    // The earliest SPI access after rst_n
    spi_jitter = 1'b0;
    wait_after_reset();
    spi_expect(REG_CONTROL, 32'h0, '1, "CONTROL read at the earliest time after rst_n");
    spi_jitter = 1'b1;
    spi_expect(REG_BCR_VALUE, 32'h0, '1, "BCR_VALUE after rst_n");
    spi_expect(REG_CHANNEL + 7'(tapped), 32'h100, '1, "tapped channel after rst_n");
    spi_expect(REG_CHANNEL + 7'(disabled), 32'h100, '1, "disabled channel after rst_n");
    spi_expect(REG_MBIST_RESULT, 32'h0, '1, "MBIST_RESULT after rst_n");
    wait_frames(300, "crossings right after rst_n");
    check_frame_counters("after rst_n");

    // Bins keep their counts through rst_n
    check_busiest_bin(48'h0000_00FF_FFFF, "bin kept through rst_n, west channels");
    check_busiest_bin(48'hFFFF_FF00_0000, "bin kept through rst_n, north channels");

    // More resets in traffic, released in the high and the low phase of clk,
    // each with hits in slots 0 and 1 of the first crossing
    foreach (release_offsets[i]) begin
      traffic_per_mille = 30;
      traffic           = TRAFFIC_RANDOM;
      wait_crossings(20);
      traffic = TRAFFIC_NONE;
      @(cycle_done);
      #(release_offsets[i]);
      first_plan = '0;
      first_plan[48 * 0 + 2 * i]     = 1'b1;
      first_plan[48 * 1 + 2 * i + 1] = 1'b1;
      script[crossing_index + 1] = first_plan;
      pulse_reset(RESET_CYCLES * period_ns);
      wait_crossings(4);
      wait_frames(300, $sformatf("first crossing after rst_n released %0.2f ns after a rising edge", release_offsets[i]));
    end

    // Reset released in the low phase of clk, then both fast commands rise
    // in the first cycle out of reset
    traffic_per_mille = 30;
    traffic           = TRAFFIC_RANDOM;
    wait_crossings(20);
    traffic = TRAFFIC_NONE;
    reset_chip(5.9);

    while (!active) @(cycle_done);
    #(1.0);
    fast_command(1'b1, 1'b1, 0.0);
    if (!first_bcr_done) fail("bench: fc_bcr right after reset was not detected by the model");
    wait_crossings(1);
    traffic = TRAFFIC_RANDOM;
    wait_crossings(40);
    traffic = TRAFFIC_NONE;
    check_crossing_register("CROSSING after reset and fast commands");
    wait_frames(1200, "traffic after the last rst_n");
    check_frame_counters("after the last rst_n");
  endtask

  // ==========================================================================
  // spi_cs_n and rst_n against SPI transfers
  // ==========================================================================
  task automatic test_reset_spi();
    logic [31:0] value;
    logic [9:0]  kept;
    int          cut_points [6];
    int          channel;

    start_chip();
    traffic_per_mille = 10;
    traffic           = TRAFFIC_RANDOM;
    kept = 10'h2C5;
    set_bcr(kept);

    // spi_cs_n cuts a write short, the next transfer follows at the minimum gap
    cut_points = '{1, 7, 8, 9, 23, 39};
    foreach (cut_points[i]) begin
      spi_transfer(1'b0, REG_BCR_VALUE, 32'h155 ^ 32'(i), value, cut_points[i]);
      spi_jitter = 1'b0;
      spi_expect(REG_BCR_VALUE, 32'(kept), '1, $sformatf("BCR_VALUE after a write cut at %0d clocks", cut_points[i]));
      spi_jitter = 1'b1;
    end
    spi_transfer(1'b1, REG_ID, 32'h0, value, 30);
    spi_jitter = 1'b0;
    spi_expect(REG_ID, ID_VALUE, '1, "ID after a read cut at 30 clocks");
    spi_jitter = 1'b1;

    // Clocks past the last bit are ignored
    spi_transfer(1'b0, REG_BCR_VALUE, 32'h3A7, value, 45);
    kept      = 10'h3A7;
    bcr_value = kept;
    spi_transfer(1'b1, REG_BCR_VALUE, 32'h0, value, 53);
    if (value != 32'h3A7) fail($sformatf("BCR_VALUE reads 0x%08h with extra clocks, expected 0x3A7", value));

    // rst_n after the command byte of a write: nothing is written
    fork
      spi_write(REG_BCR_VALUE, 32'h0000_02AB);
      begin
        wait (spi_edges == 12);
        #(20.0);
        pulse_reset(RESET_CYCLES * period_ns);
      end
    join
    spi_expect(REG_BCR_VALUE, 32'h0, '1, "BCR_VALUE after rst_n cut its write");
    spi_expect(REG_CONTROL, 32'h0, '1, "CONTROL after rst_n cut a write");
    spi_expect(REG_ID, ID_VALUE, '1, "ID after rst_n cut a write");
    spi_expect(REG_CHANNEL + 7'h2B, 32'h100, '1, "CHANNEL43 after rst_n cut a write");
    set_bcr(10'h155);
    spi_expect(REG_BCR_VALUE, 32'h155, '1, "BCR_VALUE written after the cut write");

    // The same with a write that would set RUN
    fork
      spi_write(REG_CONTROL, 32'h0000_0001);
      begin
        wait (spi_edges == 9);
        #(20.0);
        pulse_reset(RESET_CYCLES * period_ns);
      end
    join
    spi_expect(REG_CONTROL, 32'h0, '1, "CONTROL after rst_n cut a write of RUN");

    // rst_n inside a read, spi_miso 0 while it is low
    fork
      begin
        spi_check_miso = 1'b0;
        spi_read(REG_ID, value);
        spi_check_miso = 1'b1;
      end
      begin
        wait (spi_edges == 20);
        #(30.0);
        pulse_reset(RESET_CYCLES * period_ns);
      end
    join
    spi_expect(REG_ID, ID_VALUE, '1, "ID after rst_n cut a read");

    // rst_n and spi_cs_n together
    set_bcr(10'h0F0);
    fork
      spi_transfer(1'b0, REG_BCR_VALUE, 32'h333, value, 20);
      begin
        wait (spi_edges == 20);
        #(100.0);
        pulse_reset(RESET_CYCLES * period_ns);
      end
    join
    spi_jitter = 1'b0;
    wait_after_reset();
    spi_expect(REG_BCR_VALUE, 32'h0, '1, "BCR_VALUE after rst_n and spi_cs_n together");
    spi_jitter = 1'b1;

    // rst_n in every clk cycle of a write's handshake
    for (int offset = -3; offset <= 9; offset++) begin
      channel = 11 + offset;
      fork
        spi_write(REG_CHANNEL + 7'(channel), 32'h0000_0005);
        begin
          if (offset < 0) begin
            wait (spi_edges == 39);
            #(100.0 + offset * period_ns);
          end else begin
            wait (spi_edges == 40);
            repeat (offset) @(cycle_done);
            #(1.3);
          end
          pulse_reset(RESET_CYCLES * period_ns);
        end
      join
      spi_jitter = 1'b0;
      wait_after_reset();
      spi_expect(REG_CHANNEL + 7'(channel), 32'h100, '1,
                 $sformatf("CHANNEL%0d after rst_n %0d cycles from the write's issue", channel, offset));
      spi_jitter = 1'b1;
    end

    traffic = TRAFFIC_NONE;
    wait_frames(1200, "traffic during SPI resets");
    check_frame_counters("SPI resets");
  endtask

  // ==========================================================================
  // Fast commands: first fc_bcr alignment, later commands, labels with taps
  // ==========================================================================
  function automatic logic [383:0] boundary_plan();
    logic [383:0] result;
    result = '0;
    result[48 * 7 + 0] = 1'b1;
    result[48 * 0 + 1] = 1'b1;
    result[48 * 7 + 2] = 1'b1;
    result[48 * 1 + 3] = 1'b1;
    for (int c = 44; c < 48; c++) result[48 * random_range(0, 7) + c] = 1'b1;
    return result;
  endfunction

  task automatic test_crossing();
    real          first_offsets [4];
    real          release_offsets [4];
    real          offset;
    logic [31:0]  value;
    int unsigned  base;
    int           detect_phase;
    int           kind;

    first_offsets   = '{period_ns - 0.05, 0.05, period_ns / 2.0 - 0.05, period_ns / 2.0 + 0.05};
    release_offsets = '{1.7, 1.1, 2.9, 5.3};

    // First fc_bcr after each of four resets, at sub-cycle offsets
    start_chip();
    for (int round = 0; round < 4; round++) begin
      if (round > 0) reset_chip(release_offsets[round]);
      if (round == 2) set_bcr(10'd1021);
      traffic_per_mille = 30;
      traffic           = TRAFFIC_RANDOM;
      wait_crossings(12 + 5 * round);
      traffic = TRAFFIC_NONE;
      wait_crossings(4);
      @(cycle_done);
      fast_command(1'b1, 1'b0, first_offsets[round]);
      if (!first_bcr_done) fail("bench: the first fc_bcr was not detected by the model");
      wait_crossings(1);
      if (round == 1) check_crossing_register("CROSSING after the first fc_bcr");
      traffic = TRAFFIC_RANDOM;
      wait_crossings(25);
    end
    traffic = TRAFFIC_NONE;
    wait_frames(1200, "first fc_bcr after reset");

    // Encoder: a pulse still high from slot 7 or 6 gives no hit in slot 0,
    // one that fell in slot 7 does
    base = crossing_index;
    script[base + 2] = '0;
    script[base + 2][48 * 7 + 20] = 1'b1;
    script[base + 2][48 * 6 + 21] = 1'b1;
    script[base + 2][48 * 5 + 22] = 1'b1;
    script[base + 3] = '0;
    script[base + 3][48 * 0 + 20] = 1'b1;
    script[base + 3][48 * 0 + 21] = 1'b1;
    script[base + 3][48 * 0 + 22] = 1'b1;
    wait_crossings(5);
    wait_frames(200, "slot 7 then slot 0");

    // Taps across crossings, the largest tap on channel 47
    spi_write(REG_CHANNEL + 7'd47, 32'h0000_01FF);
    spi_read(REG_CHANNEL + 7'd47, value);
    max_tap = value[6:0];
    channel_tap[47] = max_tap;
    set_channel(44, 9, 1'b1);
    set_channel(45, 17, 1'b1);
    set_channel(46, 40, 1'b1);
    set_bcr(10'd700);
    clear_histograms();
    set_run(1'b1);

    // Every detection phase for fc_bcr, fc_cal and both, with hits on both
    // sides of the boundary where each acts
    traffic_per_mille = 15;
    traffic_channels  = 48'h0FFF_FFFF_FFF0;
    traffic           = TRAFFIC_RANDOM;
    for (int round = 0; round < 12; round++) begin
      detect_phase = round % 4;
      kind         = round / 4;
      base         = crossing_index;
      for (int i = 1; i <= 4; i++) script[base + i] = boundary_plan();
      while (!(crossing_index == base + 1 && phase == (detect_phase + 1) % 4)) @(cycle_done);
      // Near a clk edge only where one cycle of synchronizer delay keeps the boundary
      if (detect_phase == 3) offset = random_range(1000, 6000) / 1000.0;
      else case (random_range(0, 3))
        0:       offset = 0.05;
        1:       offset = period_ns - 0.05;
        2:       offset = period_ns / 2.0 - 0.05;
        default: offset = period_ns / 2.0 + 0.05;
      endcase
      fast_command(kind != 1, kind != 0, offset);
      if (round % 4 == 3) set_bcr(10'(random_word()));
      wait_crossings(random_range(0, 3));
    end

    traffic          = TRAFFIC_NONE;
    traffic_channels = '1;
    wait_crossings(QUIET_CROSSINGS);
    set_run(1'b0);
    check_bin(1, 0, "channel 1, offset 0, fine 0");
    check_busiest_bin(48'h1, "busiest bin of channel 0");
    check_busiest_bin(48'h4, "busiest bin of channel 2");
    check_busiest_bin(48'hF000_0000_0000, "busiest bin of the tapped channels");
    wait_frames(1200, "fast commands");
    check_frame_counters("fast commands");
  endtask

  // ==========================================================================
  // Histogram access: saturation, consecutive crossings, refusals, readback
  // ==========================================================================
  task automatic test_histogram();
    logic [383:0] crossing_hits;
    logic [31:0]  value;
    logic [47:0]  preset_mask;
    int           preset_channel [ENGINES];
    int           preset_index [ENGINES];
    int unsigned  base;

    start_chip();
    align_crossings(2.0);
    clear_histograms();

    // Engine numbers above 11 are refused
    spi_write(REG_HIST_ADDR, {20'b0, 4'd13, 8'd5});
    spi_expect(REG_STATUS, 32'h1 << STATUS_HIST_REFUSED, STATUS_STICKY | (32'h1 << STATUS_CLEAR_BUSY),
               "HIST_ADDR with engine 13");
    spi_write(REG_STATUS, 32'h1 << STATUS_HIST_REFUSED);

    // One bin of every engine preset so that the increment carries through
    // all 31 low bits, and the bin of channel 9 just below saturation
    preset_mask = '0;
    for (int engine = 0; engine < channel_total / 4; engine++) begin
      preset_channel[engine] = (engine == 0) ? 0 : (engine == 2) ? 9 : 4 * engine + random_range(0, 3);
      preset_index[engine]   = random_range(0, 63);
      value                  = (engine == 2) ? 32'hFFFF_FFFE : 32'h7FFF_FFFF;
      preset_mask[preset_channel[engine]] = 1'b1;
      spi_write(REG_HIST_ADDR, {20'b0, 4'(engine), 2'(preset_channel[engine] % 4), 6'(preset_index[engine])});
      spi_write(REG_HIST_DATA, value);
      bin_count[preset_channel[engine]][preset_index[engine]] = value;
    end
    spi_expect(REG_HIST_DATA, 32'h7FFF_FFFF, '1, "HIST_DATA after a preset");
    spi_expect(REG_STATUS, 32'h0, STATUS_STICKY | (32'h1 << STATUS_HIST_READY), "HIST_READY cleared by the preset");

    // Four hits on every preset bin, more on channel 0, background on engines 4 to 11
    set_run(1'b1);
    base = crossing_index + 2;
    for (int i = 0; i < 32; i++) begin
      crossing_hits = random_plan(20, 48'hFFFF_FFFF_0000, 1'b0);
      for (int engine = 0; engine < channel_total / 4; engine++)
        if ((crossing_offset + 2 + i) % 8 == preset_index[engine] / 8)
          crossing_hits[48 * (preset_index[engine] % 8) + preset_channel[engine]] = 1'b1;
      if (i % 3 == 0) crossing_hits[48 * random_range(0, 7)] = 1'b1;
      script[base + i] = crossing_hits;
    end
    wait_crossings(36);

    // The same bin in consecutive crossings: fc_cal right after an offset-0 crossing
    do @(cycle_done); while (!(phase == 0 && crossing_offset == 3'd6));
    crossing_hits = '0;
    crossing_hits[48 * 4 +: 48] = 48'h0000_0000_F000;
    script[crossing_index + 2] = crossing_hits;
    script[crossing_index + 3] = crossing_hits;
    wait_cycles(6);
    fast_command(1'b0, 1'b1, 2.0);
    wait_crossings(4);

    // Requests while RUN is 1 are refused and change nothing
    traffic_channels  = (48'hFFFF_FFFF_0000 | 48'hE) & ~preset_mask;
    traffic_per_mille = 20;
    traffic           = TRAFFIC_RANDOM;
    spi_write(REG_HIST_ADDR, {20'b0, 4'd0, 8'd0});
    spi_write(REG_HIST_DATA, 32'h0000_1234);
    spi_write(REG_HIST_CLEAR, 32'h1);
    spi_write(REG_MBIST_CONTROL, 32'h1);
    spi_write(REG_STATUS, 32'h0);
    spi_expect(REG_STATUS, (32'h1 << STATUS_HIST_REFUSED) | (32'h1 << STATUS_MBIST_REFUSED),
               STATUS_STICKY | (32'h1 << STATUS_HIST_READY) | (32'h1 << STATUS_MBIST_BUSY) | (32'h1 << STATUS_CLEAR_BUSY),
               "refusals while RUN is 1");
    spi_expect(REG_MBIST_RESULT, 32'h0, '1, "MBIST_RESULT after the refused start");
    spi_expect(REG_HIST_DATA, 32'h7FFF_FFFF, '1, "HIST_DATA after refused requests");
    spi_expect(REG_HIST_ADDR, 32'h0, '1, "HIST_ADDR stored by a refused write");
    spi_write(REG_STATUS, 32'h1 << STATUS_HIST_REFUSED);
    spi_expect(REG_STATUS, 32'h1 << STATUS_MBIST_REFUSED, STATUS_STICKY, "sticky flags after clearing one");
    spi_write(REG_STATUS, STATUS_STICKY);
    spi_expect(REG_STATUS, 32'h0, STATUS_STICKY, "sticky flags after the write of ones");

    // RUN falls while engine 0 still counts channels 1 to 3
    set_run(1'b0);
    check_bin(preset_channel[0], preset_index[0], "preset bin of engine 0 read right after RUN fell");
    spi_expect(REG_STATUS, (32'h1 << STATUS_HIST_READY) | (32'h1 << STATUS_DRAINED),
               STATUS_STICKY | (32'h1 << STATUS_HIST_READY) | (32'h1 << STATUS_DRAINED) | (32'h1 << STATUS_CLEAR_BUSY),
               "HIST_READY and DRAINED after a readback");
    traffic          = TRAFFIC_NONE;
    traffic_channels = '1;
    for (int engine = 1; engine < channel_total / 4; engine++)
      check_bin(preset_channel[engine], preset_index[engine], $sformatf("preset bin of engine %0d", engine));
    check_busiest_bin(48'h1, "busiest bin of channel 0");
    check_bin(13, 4, "bin hit in consecutive crossings");
    spi_expect(REG_HIST_ADDR, 32'h0000_0344, 32'h0000_0FFF, "HIST_ADDR read back");

    // Preset and readback of the last bin
    value = random_word();
    spi_write(REG_HIST_ADDR, {20'b0, 4'd11, 8'hFF});
    spi_write(REG_HIST_DATA, value);
    bin_count[47][63] = value;
    check_bin(47, 63, "preset bin read back");

    // Bit 0 clear: neither a clear nor a BIST start
    spi_write(REG_HIST_CLEAR, 32'hFFFF_FFFE);
    spi_write(REG_MBIST_CONTROL, 32'hFFFF_FFFE);
    spi_expect(REG_STATUS, (32'h1 << STATUS_DRAINED) | (32'h1 << STATUS_HIST_READY), '1, "STATUS after writes with bit 0 clear");
    check_bin(9, preset_index[2], "saturated bin after a HIST_CLEAR write with bit 0 clear");

    clear_histograms();
    check_bin(9, preset_index[2], "saturated bin after HIST_CLEAR");
    wait_frames(1200, "histogram traffic");
    check_frame_counters("histogram");
  endtask

  // ==========================================================================
  // Derandomizer: isolated frames, congestion, truncation and drops
  // ==========================================================================
  task automatic test_derandomizer();
    int          counts [8];
    int unsigned base;
    int          next;
    int          followers;

    start_chip();
    align_crossings(4.4);

    // Isolated frames of odd and even length leave whole, each with the FIFO otherwise empty
    counts = '{2, 3, 6, 1, 20, 48, 12, 5};
    foreach (counts[i]) begin
      script[crossing_index + 2] = count_plan(counts[i]);
      wait_crossings(3);
      wait_frames(64 + 2 * frame_words(counts[i]), $sformatf("isolated frame of %0d hits", counts[i]));
      wait_crossings(2);
    end

    // Non-empty crossings back to back
    for (int i = 0; i < 10; i++) script[crossing_index + 2 + i] = count_plan(random_range(3, 9));
    wait_crossings(13);
    wait_frames(400, "crossings back to back");

    // Congestion: large crossings fill the FIFO, followers ones behind them meet a
    // full FIFO, and a run of full crossings overflows the record queue
    strict_frames = 1'b0;
    base = crossing_index + 2;
    next = 0;
    for (int group = 0; group < 64; group++) begin
      script[base + next] = count_plan(random_range(40, 48));
      followers = random_range(1, 3);
      for (int i = 1; i <= followers; i++) script[base + next + i] = count_plan(random_range(1, 2));
      next += random_range(4, 5);
    end
    // A full FIFO and headers in consecutive cycles: four records queue behind
    // a full crossing and leave one per cycle
    for (int group = 0; group < 40; group++) begin
      script[base + next]     = count_plan(CHANNELS);
      script[base + next + 1] = count_plan(random_range(9, 15));
      script[base + next + 2] = count_plan(1);
      script[base + next + 3] = count_plan(1);
      next += 6;
    end
    for (int i = 0; i < 10; i++) script[base + next + i] = count_plan(CHANNELS);
    next += 10;
    while (crossing_index < base + next + 1) @(cycle_done);
    drain_frames("congestion");
    check_frame_counters("congestion");
    if (zs_drop == 0 || truncated == 0 || dropped == 0)
      fail($sformatf("congestion left ZS_DROP_COUNT %0d, TRUNC_COUNT %0d, DROP_COUNT %0d: each should be above 0",
                     zs_drop, truncated, dropped));

    // Any write clears a counter, ones clear the flags
    clear_frame_counters();
    check_frame_counters("after clearing the counters");

    // The FIFO is back to normal
    strict_frames = 1'b1;
    script[crossing_index + 2] = count_plan(7);
    wait_crossings(3);
    wait_frames(64 + 2 * frame_words(7), "isolated frame after congestion");

    test_extraction_rate();
  endtask

  // ==========================================================================
  // Extraction rate: records of 45 hits back to back, groups of 15-hit records
  // ==========================================================================
  // As count_plan, with each rise at least four slots after the channel's rise
  // in the crossing before, so that every pulse is low for 5 ns or more
  function automatic logic [383:0] spaced_plan(int count, logic [383:0] previous);
    logic [383:0] result;
    logic [47:0]  used;
    int           channel;
    int           earliest;
    result = '0;
    used   = '0;
    while ($countones(used) < count) begin
      channel = random_range(0, CHANNELS - 1);
      if (!used[channel]) begin
        used[channel] = 1'b1;
        earliest      = 0;
        for (int slot = 4; slot < 8; slot++) if (previous[48 * slot + channel]) earliest = slot - 4;
        result[48 * random_range(earliest, 7) + channel] = 1'b1;
      end
    end
    return result;
  endfunction

  task automatic test_extraction_rate();
    int           record_sizes [2] = '{45, 15};
    int           full_hits;
    int           full_crossings  = 310;
    int           snapshot_cycles = 1200;
    int           start_cycles    = 8;
    int           groups          = 50;
    int           group_counts [4];
    logic [383:0] previous;
    logic [31:0]  cycles_value;
    logic [31:0]  hits_value;
    int unsigned  base;
    int unsigned  start_cycle;
    int unsigned  snapshot_issue;
    int           next;
    real          hits_rate;
    longint       low;
    longint       high;

    // Full crossings of each size from a quiet line, counted into cleared bins
    foreach (record_sizes[size]) begin
      full_hits = record_sizes[size];
      traffic   = TRAFFIC_NONE;
      clear_histograms();
      set_run(1'b1);
      strict_frames = 1'b0;
      base     = crossing_index + 2;
      previous = '0;
      for (int i = 0; i < full_crossings; i++) begin
        previous         = spaced_plan(full_hits, previous);
        script[base + i] = previous;
      end

      // SNAPSHOT issued about 1,200 cycles into the full crossings
      while (crossing_index < base) @(cycle_done);
      start_cycle = cycle;
      spi_jitter  = 1'b0;
      while (cycle < start_cycle + snapshot_cycles - int'((CS_LEAD_NS + 39 * 2 * SCLK_HALF_NS) / period_ns)) @(cycle_done);
      spi_write(REG_SNAPSHOT, 32'h0);
      spi_jitter     = 1'b1;
      snapshot_issue = spi_issue_cycle;
      if (snapshot_issue + 6 > start_cycle + 4 * full_crossings)
        fail("bench: SNAPSHOT took effect after the last full crossing");

      while (crossing_index < base + full_crossings) @(cycle_done);
      wait_crossings(QUIET_CROSSINGS);
      set_run(1'b0);
      if (model_updates != longint'(full_hits * full_crossings))
        fail($sformatf("bench: %0d hits in the full crossings, expected %0d", model_updates, full_hits * full_crossings));

      // Window of the snapshot
      spi_read(REG_PERF_CYCLES, cycles_value);
      spi_read(REG_PERF_HITS, hits_value);
      hits_rate = (cycles_value == 0) ? 0.0 : real'(hits_value) / real'(cycles_value);
      note($sformatf("%0d-hit crossings: PERF_HITS %0d, PERF_CYCLES %0d, %0.4f hits per cycle", full_hits, hits_value,
                     cycles_value, hits_rate));
      low  = longint'(snapshot_issue) - longint'(first_counted_end) - 24;
      high = longint'(snapshot_issue) - longint'(first_counted_end) + 8;
      if (longint'(cycles_value) < low || longint'(cycles_value) > high)
        fail($sformatf("PERF_CYCLES %0d after the %0d-hit crossings, expected %0d to %0d", cycles_value, full_hits,
                       low, high));

      // The window opens at the first bin update, 5 to 8 cycles after the first
      // full record is registered, when that record is already being extracted.
      // Only the first 8 cycles of the window may go without 3 hits each.
      low  = 3 * (longint'(cycles_value) - start_cycles);
      high = 3 * longint'(cycles_value);
      if (longint'(hits_value) < low || longint'(hits_value) > high)
        fail($sformatf("%0d-hit crossings: PERF_HITS %0d in PERF_CYCLES %0d (%0.4f a cycle), expected %0d to %0d at 3 hits a cycle",
                       full_hits, hits_value, cycles_value, hits_rate, low, high));

      drain_frames($sformatf("%0d-hit crossings", full_hits));
      check_frame_counters($sformatf("%0d-hit crossings", full_hits));
      if (zs_drop == 0) fail("bench: no full crossing found the record queue full");
      clear_frame_counters();
    end

    // Groups of 15, 15, 15 and 0 hits take 15 extraction cycles in every 16
    group_counts = '{15, 15, 15, 0};
    base     = crossing_index + 2;
    next     = 0;
    previous = '0;
    for (int group = 0; group < groups; group++)
      foreach (group_counts[i]) begin
        previous            = spaced_plan(group_counts[i], previous);
        script[base + next] = previous;
        next++;
      end
    while (crossing_index < base + next + 1) @(cycle_done);
    drain_frames("groups of 15 hits");
    check_frame_counters("groups of 15 hits");
    if (zs_drop != 0)
      fail($sformatf("ZS_DROP_COUNT %0d after %0d groups of crossings with 15, 15, 15 and 0 hits, expected 0",
                     zs_drop, groups));
    clear_frame_counters();
    strict_frames = 1'b1;
  endtask

  // ==========================================================================
  // MBIST: refusals, frames in the FIFO at the start, interlocks, results
  // ==========================================================================
  task automatic test_mbist();
    logic [31:0] value;
    int unsigned base;
    int unsigned last_busy;
    int unsigned drop_start;
    int          polls;
    logic [31:0] interlocks;

    start_chip();
    align_crossings(1.7);

    // A start with RUN set is refused
    set_run(1'b1);
    spi_write(REG_MBIST_CONTROL, 32'h1);
    spi_expect(REG_STATUS, 32'h1 << STATUS_MBIST_REFUSED,
               STATUS_STICKY | (32'h1 << STATUS_MBIST_BUSY) | (32'h1 << STATUS_MBIST_DONE), "MBIST start while RUN is 1");
    spi_expect(REG_MBIST_RESULT, 32'h0, '1, "MBIST_RESULT after the refused start");
    set_run(1'b0);
    spi_write(REG_STATUS, STATUS_STICKY);

    // Fourteen full crossings fill the FIFO just before the start issues; frames
    // of crossings after the start are dropped until MBIST is done
    strict_frames = 1'b0;
    fork
      spi_write(REG_MBIST_CONTROL, 32'h1);
      begin
        wait (spi_edges == 1);
        wait_cycles(290);
        base = crossing_index + 2;
        for (int i = 0; i < 14; i++) script[base + 4 * i] = count_plan(CHANNELS);
        wait (spi_edges == 40);
        skip_window_start = cycle - 20;
        drop_start        = cycle + 8;
        track_matches     = 1'b1;
        traffic_per_mille = 10;
        traffic           = TRAFFIC_RANDOM;
      end
    join

    // Interlocks while busy: RUN, readback and a second start are refused
    spi_expect(REG_MBIST_RESULT, 32'h1 << RESULT_BUSY, '1, "MBIST_RESULT while busy");
    spi_write(REG_CONTROL, 32'h1);
    spi_expect(REG_CONTROL, 32'h0, '1, "RUN written while MBIST is busy");
    spi_write(REG_HIST_ADDR, {20'b0, 4'd2, 8'd17});
    spi_write(REG_MBIST_CONTROL, 32'h1);
    interlocks = (32'h1 << STATUS_RUN_REFUSED) | (32'h1 << STATUS_HIST_REFUSED) | (32'h1 << STATUS_MBIST_REFUSED);
    spi_expect(REG_STATUS, interlocks | (32'h1 << STATUS_MBIST_BUSY),
               interlocks | (32'h1 << STATUS_MBIST_BUSY) | (32'h1 << STATUS_MBIST_DONE), "interlocks while MBIST is busy");
    last_busy = spi_command_cycle;

    // Wait for done
    polls = 0;
    do begin
      spi_read(REG_MBIST_RESULT, value);
      if (value[RESULT_BUSY]) last_busy = spi_command_cycle;
      polls++;
    end while (!value[RESULT_DONE] && polls < 12);
    if (value !== (32'h1 << RESULT_DONE))
      fail($sformatf("MBIST_RESULT 0x%08h after MBIST, expected done with no macro failing", value));
    skip_window_end = spi_command_cycle + 16;
    bins_zero();
    spi_expect(REG_STATUS, 32'h1 << STATUS_MBIST_DONE,
               (32'h1 << STATUS_MBIST_BUSY) | (32'h1 << STATUS_MBIST_DONE) | (32'h1 << STATUS_MBIST_FAIL), "STATUS after MBIST");

    // Frames resume, none of those admitted before the start was lost
    wait_crossings(60);
    traffic = TRAFFIC_NONE;
    drain_frames("MBIST");
    track_matches = 1'b0;
    foreach (matched_ends[i])
      if (matched_ends[i] >= drop_start && matched_ends[i] + 10 <= last_busy)
        fail($sformatf("a frame of a crossing that ended in cycle %0d, during MBIST, left the port", matched_ends[i]));
    if (frames_truncated != 0) fail($sformatf("%0d frames truncated around MBIST without a full FIFO", frames_truncated));
    if (frames_skipped == 0) fail("no frame was dropped during MBIST");
    check_frame_counters("MBIST");
    strict_frames     = 1'b1;
    skip_window_start = 0;
    skip_window_end   = 32'hFFFF_FFFF;

    // RUN was refused, so the hits after MBIST left every bin at 0
    check_busiest_bin('1, "bin after RUN was refused");

    // Counting from the zeros that MBIST leaves
    set_run(1'b1);
    traffic_per_mille = 30;
    traffic           = TRAFFIC_RANDOM;
    wait_crossings(60);
    traffic = TRAFFIC_NONE;
    wait_crossings(QUIET_CROSSINGS);
    set_run(1'b0);
    check_busiest_bin(48'h0000_00FF_FFFF, "counted bin after MBIST, west channels");
    check_busiest_bin(48'hFFFF_FF00_0000, "counted bin after MBIST, north channels");
    wait_frames(1200, "traffic after MBIST");

    // rst_n stops a BIST and clears its results; the bins are undefined after it
    spi_write(REG_MBIST_CONTROL, 32'h1);
    wait_cycles(random_range(200, 4000));
    reset_chip(2.6);
    spi_jitter = 1'b0;
    wait_after_reset();
    spi_expect(REG_MBIST_RESULT, 32'h0, '1, "MBIST_RESULT after rst_n stopped a BIST");
    spi_jitter = 1'b1;
    spi_expect(REG_STATUS, 32'h1 << STATUS_DRAINED, '1, "STATUS after rst_n stopped a BIST");
    traffic_per_mille = 20;
    traffic           = TRAFFIC_RANDOM;
    wait_crossings(40);
    traffic = TRAFFIC_NONE;
    wait_frames(1200, "traffic after rst_n stopped a BIST");
    check_frame_counters("after rst_n stopped a BIST");

    test_mbist_stream();
  endtask

  // ==========================================================================
  // MBIST in a stream of 15-hit crossings, frames resuming mid-stream
  // ==========================================================================
  // The record queue never empties, so a header mostly shares its cycle with
  // the last word of the frame before. The first header after each BIST
  // therefore finds that frame dropped and the FIFO empty, and is admitted
  // alone. It must still leave with its body, without an idle word between.
  task automatic test_mbist_stream();
    int           starts  = 3;
    int           hits    = 15;
    int           horizon = 2500;
    logic [383:0] previous;
    int unsigned  next;

    strict_frames = 1'b0;
    traffic       = TRAFFIC_NONE;
    next          = crossing_index + 2;
    previous      = '0;

    for (int round = 0; round < starts; round++) begin
      // Crossings planned past the longest BIST and its polls
      while (next < crossing_index + horizon) begin
        previous     = spaced_plan(hits, previous);
        script[next] = previous;
        next++;
      end

      // Start at a random point of a record
      if (round == 0) wait_crossings(random_range(10, 30));
      wait_cycles(random_range(0, 23));
      mbist_expect(13'h0, $sformatf("MBIST %0d in a stream of %0d-hit crossings", round + 1, hits));
      wait_crossings(random_range(40, 60));
    end

    // Stream stops, frames drain
    script.delete();
    drain_frames("MBIST in a stream");
    check_frame_counters("MBIST in a stream");
    if (dropped == 0) fail("MBIST in a stream: DROP_COUNT 0, expected the frames during each BIST dropped");
    bins_zero();
    strict_frames = 1'b1;
  endtask

  // ==========================================================================
  // Histogram clear: low bins of every engine, the last bin, a second clear
  // ==========================================================================
  task automatic test_hist_clear();
    logic [383:0] crossing_hits;

    start_chip();

    // Bins 0x01 and 0x10 of channel 0 of every engine count on top of their
    // power-up contents, so neither is 0 before the clear
    set_run(1'b1);
    do @(cycle_done); while (!(phase == 0 && crossing_offset == 3'd6));
    crossing_hits = '0;
    for (int engine = 0; engine < channel_total / 4; engine++) crossing_hits[48 * 1 + 4 * engine] = 1'b1;
    script[crossing_index + 2] = crossing_hits;
    crossing_hits = '0;
    for (int engine = 0; engine < channel_total / 4; engine++) crossing_hits[48 * 0 + 4 * engine] = 1'b1;
    script[crossing_index + 4] = crossing_hits;
    wait_crossings(8);
    set_run(1'b0);
    wait_frames(300, "hits before the first clear");

    // The first clear after rst_n
    clear_histograms();
    for (int engine = 0; engine < channel_total / 4; engine++) begin
      check_bin(4 * engine, 8'h01, $sformatf("bin 0x01 of engine %0d after the first clear", engine));
      check_bin(4 * engine, 8'h10, $sformatf("bin 0x10 of engine %0d after the first clear", engine));
    end

    // Bin 0x01 and the last bin (channel 3, offset 7, fine 7) of every
    // engine count once from 0, then a second clear
    set_run(1'b1);
    do @(cycle_done); while (!(phase == 0 && crossing_offset == 3'd5));
    crossing_hits = '0;
    for (int engine = 0; engine < channel_total / 4; engine++) crossing_hits[48 * 7 + 4 * engine + 3] = 1'b1;
    script[crossing_index + 2] = crossing_hits;
    crossing_hits = '0;
    for (int engine = 0; engine < channel_total / 4; engine++) crossing_hits[48 * 1 + 4 * engine] = 1'b1;
    script[crossing_index + 3] = crossing_hits;
    wait_crossings(7);
    set_run(1'b0);
    wait_frames(300, "hits before the second clear");
    check_bin(3, 63, "last bin of engine 0 counted after the first clear");
    check_bin(44, 1, "bin 0x01 of engine 11 counted after the first clear");

    clear_histograms();
    for (int engine = 0; engine < channel_total / 4; engine++) begin
      check_bin(4 * engine, 8'h01, $sformatf("bin 0x01 of engine %0d after the second clear", engine));
      check_bin(4 * engine + 3, 63, $sformatf("last bin of engine %0d after the second clear", engine));
    end
  endtask

  // ==========================================================================
  // rst_n with clk stopped and running, inputs high into the first cycle
  // ==========================================================================
  task automatic test_reset_clock_stop();
    start_chip();

    for (int round = 0; round < 2; round++) begin
      // Every channel high for crossings, its frame sent
      traffic = TRAFFIC_NONE;
      wait_crossings(2);
      #(1.0);
      hit_in = '1;
      wait_crossings(4);
      wait_frames(300, "every channel high before rst_n");

      // rst_n at its minimum length, with clk stopped low in the first round
      @(cycle_done);
      #(2.0);
      if (round == 0) begin
        clock_stopped = 1'b1;
        #(2.0 * period_ns);
      end
      pulse_reset(RESET_CYCLES * period_ns);
      if (round == 0) begin
        #(3.0 * period_ns);
        clock_stopped = 1'b0;
      end

      // The inputs stay high until slot 0 of the first cycle out of reset,
      // whose sample is 0, so the first crossing has no hit
      while (!active) @(cycle_done);
      #(1.0);
      hit_in = '0;
      wait_crossings(6);
      wait_frames(300, $sformatf("first crossings after rst_n with clk %s", round == 0 ? "stopped" : "running"));
    end

    // Normal traffic afterwards
    traffic_per_mille = 30;
    traffic           = TRAFFIC_RANDOM;
    wait_crossings(40);
    traffic = TRAFFIC_NONE;
    wait_frames(1200, "traffic after rst_n with clk stopped");
    check_frame_counters("after rst_n with clk stopped");
  endtask

  // ==========================================================================
  // MBIST with a stuck read-data bit in one macro, then a clean MBIST
  // ==========================================================================
  task automatic mbist_expect(input logic [12:0] failing, input string what);
    logic [31:0] value;
    logic [31:0] status;
    int          polls;

    spi_write(REG_MBIST_CONTROL, 32'h1);
    polls = 0;
    do begin
      spi_read(REG_MBIST_RESULT, value);
      polls++;
    end while (!value[RESULT_DONE] && polls < 16);
    if (value !== ((32'h1 << RESULT_DONE) | 32'(failing)))
      fail($sformatf("%s: MBIST_RESULT 0x%08h, expected done with fail bits 0x%04h", what, value, failing));

    status = 32'h1 << STATUS_MBIST_DONE;
    if (failing != '0) status |= 32'h1 << STATUS_MBIST_FAIL;
    spi_expect(REG_STATUS, status,
               (32'h1 << STATUS_MBIST_BUSY) | (32'h1 << STATUS_MBIST_DONE) | (32'h1 << STATUS_MBIST_FAIL),
               $sformatf("%s: STATUS", what));
  endtask

  task automatic test_mbist_fault();
    int engine;

    start_chip();

    // Read bit stuck at 1 in one histogram engine
    engine              = random_range(0, channel_total / 4 - 1);
    sram_fault_instance = $sformatf("g_hist[%0d].u_hist", engine);
    sram_fault_bit      = random_range(0, 31);
    sram_fault_value    = 1'b1;
    note($sformatf("read bit %0d of engine %0d stuck at 1", sram_fault_bit, engine));
    mbist_expect(13'(1 << engine), $sformatf("MBIST with a stuck bit in engine %0d", engine));

    // Read bit stuck at 0 in the derandomizer
    sram_fault_instance = "u_derand.u_sram";
    sram_fault_bit      = random_range(0, 31);
    sram_fault_value    = 1'b0;
    note($sformatf("read bit %0d of the derandomizer stuck at 0", sram_fault_bit));
    mbist_expect(13'h1000, "MBIST with a stuck bit in the derandomizer");

    // Fault removed: the next start clears the results and passes
    sram_fault_instance = "";
    mbist_expect(13'h0, "MBIST with no fault");
    bins_zero();

    traffic_per_mille = 30;
    traffic           = TRAFFIC_RANDOM;
    wait_crossings(30);
    traffic = TRAFFIC_NONE;
    wait_frames(1200, "traffic after MBIST");
    check_frame_counters("after MBIST");
  endtask

  // ==========================================================================
  // Reset state: register reset values, delay lines cleared with clk paused
  // ==========================================================================
  function automatic logic [31:0] reset_value(input logic [6:0] address);
    if (address >= REG_CHANNEL && address < REG_CHANNEL + 7'(CHANNELS)) return 32'h0000_0100;
    case (address)
      REG_ID:     return ID_VALUE;
      REG_STATUS: return 32'h1 << STATUS_DRAINED;
      default:    return 32'h0;
    endcase
  endfunction

  task automatic check_reset_values(input string what);
    for (int address = 0; address < 128; address++) begin
      if (address == int'(REG_CROSSING))
        check_crossing_register($sformatf("CROSSING %s", what));
      else if (address <= int'(REG_PERF_HITS) || (address >= int'(REG_CHANNEL) && address < int'(REG_CHANNEL) + channel_total))
        spi_expect(7'(address), reset_value(7'(address)), '1, $sformatf("register 0x%02h %s", address, what));
    end
  endtask

  // A given number of rising edges of clk, then clk stops low or high
  int unsigned paused_edges;

  task automatic clock_edges(input int count, input bit stop_high = 1'b0);
    clock_stopped   = 1'b0;
    clock_held_high = 1'b0;
    repeat (count) @(posedge clk);
    clock_stopped   = 1'b1;
    clock_held_high = stop_high;
    paused_edges += count;
  endtask

  task automatic test_reset_state();
    logic [31:0] value;
    int          tapped [2];

    start_chip();
    check_reset_values("after rst_n");

    // Every delay line filled with hits behind the largest tap
    for (int c = 0; c < channel_total; c++) set_channel(c, max_tap, 1'b1);
    strict_frames     = 1'b0;
    workload_crossing = 0;
    traffic           = TRAFFIC_WORKLOAD;
    wait_crossings(12);

    // rst_n at its minimum length with clk stopped, pads quiet before release
    traffic = TRAFFIC_NONE;
    script.delete();
    @(cycle_done);
    #(2.0);
    clock_stopped = 1'b1;
    #(2.0 * period_ns);
    hit_in = '0;
    pulse_reset(RESET_CYCLES * period_ns);
    paused_edges = 0;
    #(2.0 * period_ns);
    strict_frames = 1'b1;

    // clk runs only to leave reset and to take each write
    clock_edges(3);
    wait_after_reset();
    set_run(1'b1);
    clock_edges(6, 1'b1);
    tapped[0] = random_range(0, CHANNELS - 1);
    do tapped[1] = random_range(0, CHANNELS - 1); while (tapped[1] == tapped[0]);
    foreach (tapped[i]) begin
      set_channel(tapped[i], random_range(max_tap - 7, max_tap), 1'b1);
      clock_edges(6);
    end
    note($sformatf("clk ran %0d edges from the release of rst_n to the last write", paused_edges));

    // clk free again with no hits: nothing may be counted or sent
    clock_stopped   = 1'b0;
    clock_held_high = 1'b0;
    wait_crossings(2 * DELAY_DEPTH + 6);
    wait_frames(300, "after rst_n with clk paused");
    spi_write(REG_SNAPSHOT, 32'h0);
    spi_read(REG_PERF_UPDATES, value);
    if (value != 0) fail($sformatf("PERF_UPDATES %0d after rst_n with clk paused, expected no bin update", value));
    spi_read(REG_PERF_HITS, value);
    if (value != 0) fail($sformatf("PERF_HITS %0d after rst_n with clk paused, expected no hit", value));
    set_run(1'b0);
    check_frame_counters("after rst_n with clk paused");
  endtask
