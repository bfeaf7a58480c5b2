// ============================================================================
// rishikesh_sync_tb_monitor.svh : output port receiver and frame scoreboard
// ============================================================================

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  bit           strict_frames = 1'b1;
  int unsigned  frames_whole;
  int unsigned  frames_truncated;
  int unsigned  frames_skipped;
  int unsigned  frame_latency_max = 0;

  // Only frames of crossings that end inside the skip window may go missing
  int unsigned  skip_window_start;
  int unsigned  skip_window_end;
  bit           track_matches;
  int unsigned  matched_ends [$];

  // Receiver
  int           port_words_left;
  int           port_word_index;
  int           port_count;
  logic [9:0]   port_number;
  logic [15:0]  port_words [MAX_FRAME_WORDS];
  int unsigned  port_header_cycle;

  function automatic void monitor_reset();
    expected.delete();
    frames_whole      = 0;
    frames_truncated  = 0;
    frames_skipped    = 0;
    port_words_left   = 0;
    port_word_index   = 0;
    skip_window_start = 0;
    skip_window_end   = 32'hFFFF_FFFF;
    track_matches     = 1'b0;
    matched_ends.delete();
  endfunction

  // ==========================================================================
  // Matching
  // ==========================================================================
  function automatic void skip_frame(frame_t frame);
    if (strict_frames)
      fail($sformatf("frame missing: %s", describe_hits(frame.number, frame.mask, frame.fine)));
    else if (frame.end_cycle < skip_window_start || frame.end_cycle > skip_window_end)
      fail($sformatf("frame missing outside the window where frames may be dropped: %s",
                     describe_hits(frame.number, frame.mask, frame.fine)));
    frames_skipped++;
  endfunction

  function automatic void match_frame(logic [9:0] number, logic [47:0] mask, logic [143:0] fine, bit truncated);
    int found;
    found = -1;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].number == number && (truncated || (expected[i].mask == mask && expected[i].fine == fine))) begin
        found = i;
        break;
      end
    end

    if (found < 0) begin
      if (expected.size() == 0)
        fail($sformatf("unexpected frame on the port: %s%s", describe_hits(number, mask, fine),
                       truncated ? " (count 0)" : ""));
      else
        fail($sformatf("frame on the port %s%s does not match the expected %s", describe_hits(number, mask, fine),
                       truncated ? " (count 0)" : "",
                       describe_hits(expected[0].number, expected[0].mask, expected[0].fine)));
      return;
    end

    for (int i = 0; i < found; i++) skip_frame(expected.pop_front());

    if (track_matches) matched_ends.push_back(expected[0].end_cycle);
    if (truncated) begin
      if (strict_frames)
        fail($sformatf("truncated frame N=%0d without congestion", number));
      frames_truncated++;
    end else begin
      frames_whole++;
    end
    if (port_header_cycle - expected[0].end_cycle > frame_latency_max)
      frame_latency_max = port_header_cycle - expected[0].end_cycle;
    void'(expected.pop_front());
  endfunction

  // ==========================================================================
  // Frame decoding
  // ==========================================================================
  function automatic void take_whole_frame();
    logic [47:0]  mask;
    logic [143:0] fine;
    logic [8:0]   hit_word;
    int           previous;
    int           position;
    int           channel;
    bit           bad;
    mask     = '0;
    fine     = '0;
    previous = -1;
    bad      = 1'b0;
    for (int h = 0; h < port_count; h++) begin
      for (int b = 0; b < 9; b++) begin
        position = 9 * h + b;
        hit_word[8 - b] = port_words[position / 16][15 - position % 16];
      end
      channel = int'(hit_word[8:3]);
      if (channel >= CHANNELS || channel <= previous) bad = 1'b1;
      else begin
        mask[channel]         = 1'b1;
        fine[3*channel +: 3]  = hit_word[2:0];
      end
      previous = channel;
    end
    for (position = 9 * port_count; position < 16 * (frame_words(port_count) - 1); position++)
      if (port_words[position / 16][15 - position % 16] !== 1'b0) bad = 1'b1;
    if (bad) begin
      fail($sformatf("frame N=%0d count=%0d has channels out of order or out of range, or padding not 0 (%s)",
                     port_number, port_count, describe_hits(port_number, mask, fine)));
      return;
    end
    match_frame(port_number, mask, fine, 1'b0);
  endfunction

  function automatic void take_port_word(logic [15:0] word, logic header);
    if (port_words_left != 0 && header) begin
      fail($sformatf("header 0x%04h arrived %0d words before the end of frame N=%0d", word, port_words_left, port_number));
      port_words_left = 0;
    end

    if (port_words_left == 0) begin
      if (header) begin
        port_number       = word[15:6];
        port_count        = int'(word[5:0]);
        port_header_cycle = cycle;
        if (port_count > CHANNELS) fail($sformatf("header count %0d above 48", port_count));
        else if (port_count == 0) match_frame(port_number, '0, '0, 1'b1);
        else begin
          port_words_left = frame_words(port_count) - 1;
          port_word_index = 0;
        end
      end else if (word !== 16'h0000) begin
        fail($sformatf("idle port word 0x%04h is not 0", word));
      end
    end else begin
      port_words[port_word_index] = word;
      port_word_index++;
      port_words_left--;
      if (port_words_left == 0) take_whole_frame();
    end
  endfunction

  // Sampled on the falling edge of dout_clk, as a receiver does
  always @(negedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_words_left = 0;
    end else if (bench_armed && active) begin
      take_port_word(dout, dout_frame);
    end
  end

  // ==========================================================================
  // Waits on the port
  // ==========================================================================
  // Every expected frame must leave within the bound after its crossing ends
  task automatic wait_frames(int unsigned bound, string what);
    while (expected.size() != 0 || port_words_left != 0) begin
      if (expected.size() != 0 && cycle > expected[0].end_cycle + bound) begin
        fail($sformatf("%s: frame %s not on the port %0d cycles after its crossing", what,
                       describe_hits(expected[0].number, expected[0].mask, expected[0].fine), bound));
        monitor_flush();
        return;
      end
      @(cycle_done);
    end
  endtask

  // Count what is still expected as dropped
  function automatic void monitor_flush();
    while (expected.size() != 0) skip_frame(expected.pop_front());
  endfunction

  // Under congestion: let the FIFO empty, then settle the scoreboard
  task automatic drain_frames(string what);
    int unsigned limit;
    limit = cycle + 1400;
    while (cycle < limit) @(cycle_done);
    while (port_words_left != 0) @(cycle_done);
    note($sformatf("%s: %0d frames whole, %0d truncated, %0d dropped, %0d still expected (dropped), worst header latency %0d cycles",
                   what, frames_whole, frames_truncated, frames_skipped, expected.size(), frame_latency_max));
    monitor_flush();
  endtask

  // Under light traffic: drop what no longer can come and check from here on
  function automatic void enter_strict(int unsigned before_cycle);
    while (expected.size() != 0 && expected[0].end_cycle < before_cycle) skip_frame(expected.pop_front());
    strict_frames = 1'b1;
  endfunction
