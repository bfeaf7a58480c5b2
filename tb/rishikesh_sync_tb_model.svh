// ============================================================================
// rishikesh_sync_tb_model.svh : crossing timeline, hit labels, histogram model
// ============================================================================

  // ==========================================================================
  // Timeline state
  // ==========================================================================
  bit           active_previous;
  bit [1:0]     reset_stage;
  int unsigned  first_active_cycle;
  logic [9:0]   crossing_number;
  logic [2:0]   crossing_offset;
  logic [31:0]  crossing_history [1024];

  // Fast commands, sampled as the chip's synchronizers do
  logic [9:0]   bcr_value;
  bit           first_bcr_done;
  bit           bcr_pending;
  bit           cal_pending;
  bit           bcr_sample;
  bit           cal_sample;
  bit [1:0]     bcr_pipe;
  bit [1:0]     cal_pipe;

  // Record being collected
  bit           record_valid;
  bit           record_irregular;
  logic [47:0]  record_mask;
  logic [143:0] record_fine;

  // Pad samples and edges waiting for their delayed slot
  logic [47:0]  sample_previous;
  logic [47:0]  pending_edges [128];
  int unsigned  channel_tap [CHANNELS];
  logic [47:0]  channel_enable;
  int unsigned  max_tap = 8 * DELAY_DEPTH - 1;

  // Histogram model
  logic [31:0]     bin_count [CHANNELS][64];
  int unsigned     pad_count [CHANNELS][64];
  bit              counting;
  longint unsigned model_updates;
  int unsigned     first_counted_end;
  int unsigned     early_counted_hits;
  bit              first_counted_seen;

  // ==========================================================================
  // Reset of the model
  // ==========================================================================
  function automatic void model_reset();
    active           = 1'b0;
    reset_stage      = 2'b00;
    record_valid     = 1'b0;
    record_irregular = 1'b0;
    record_mask      = '0;
    record_fine      = '0;
    sample_previous  = '0;
    for (int i = 0; i < 128; i++) pending_edges[i] = '0;
    first_bcr_done   = 1'b0;
    bcr_pending      = 1'b0;
    cal_pending      = 1'b0;
    bcr_sample       = 1'b0;
    cal_sample       = 1'b0;
    bcr_pipe         = 2'b00;
    cal_pipe         = 2'b00;
    bcr_value        = '0;
    for (int c = 0; c < channel_total; c++) channel_tap[c] = 0;
    channel_enable   = '1;
    counting         = 1'b0;
    monitor_reset();
  endfunction

  always @(negedge rst_n) model_reset();

  // ==========================================================================
  // Edges and slots
  // ==========================================================================
  function automatic void find_edges(logic [47:0] sample, int unsigned slot);
    logic [47:0] edges;
    int unsigned delayed;
    edges = sample & ~sample_previous;
    if (edges == '0) return;
    for (int c = 0; c < channel_total; c++) begin
      if (edges[c]) begin
        delayed = slot + channel_tap[c];
        pending_edges[((delayed >> 1) % 64) * 2 + (delayed & 1)][c] = 1'b1;
      end
    end
  endfunction

  // The first edge of a channel in a crossing wins
  function automatic void take_slot(int unsigned slot_cycle, int half);
    int unsigned index;
    logic [47:0] fresh;
    index = (slot_cycle % 64) * 2 + half;
    fresh = pending_edges[index] & ~record_mask;
    pending_edges[index] = '0;
    if (fresh == '0 || !record_valid) return;
    if (record_irregular)
      fail($sformatf("bench: a hit was placed in the crossing realigned by the first fc_bcr (%0d)", crossing_index));
    record_mask = record_mask | fresh;
    for (int c = 0; c < channel_total; c++)
      if (fresh[c]) record_fine[3*c +: 3] = 3'(2 * phase + half);
  endfunction

  // ==========================================================================
  // Crossings
  // ==========================================================================
  function automatic void start_crossing();
    crossing_index++;
    record_valid     = 1'b1;
    record_irregular = 1'b0;
    record_mask      = '0;
    record_fine      = '0;
  endfunction

  function automatic void finish_crossing();
    logic [47:0] mask;
    frame_t      frame;
    int          index;
    if (!record_valid || record_irregular) return;
    mask = record_mask & channel_enable;
    for (int c = 0; c < channel_total; c++) begin
      if (record_mask[c]) begin
        index = {crossing_offset, record_fine[3*c +: 3]};
        pad_count[c][index]++;
        if (mask[c] && counting && bin_count[c][index] != 32'hFFFF_FFFF)
          bin_count[c][index] = bin_count[c][index] + 1;
      end
    end
    if (mask == '0) return;
    // The packer may take the hits of the first records before the first bin
    // update opens the window of the performance counters.
    if (counting) begin
      model_updates += $countones(mask);
      if (!first_counted_seen) begin
        first_counted_seen = 1'b1;
        first_counted_end  = cycle;
      end
      if (cycle <= first_counted_end + 8) early_counted_hits += $countones(mask);
    end
    frame.number    = crossing_number;
    frame.mask      = mask;
    frame.fine      = '0;
    for (int c = 0; c < channel_total; c++)
      if (mask[c]) frame.fine[3*c +: 3] = record_fine[3*c +: 3];
    frame.end_cycle = cycle;
    expected.push_back(frame);
  endfunction

  function automatic void bins_zero();
    for (int c = 0; c < channel_total; c++)
      for (int i = 0; i < bin_total; i++) begin
        bin_count[c][i] = '0;
        pad_count[c][i] = 0;
      end
  endfunction

  // ==========================================================================
  // Rising edge: odd slot, reset synchronizer, phase and numbering
  // ==========================================================================
  always @(posedge clk) begin
    logic [47:0] sample;
    bit          bcr_detect;
    bit          cal_detect;
    int unsigned next_phase;

    sample = active ? hit_in : '0;
    if (active) begin
      find_edges(sample, 2 * cycle + 1);
      take_slot(cycle, 1);
    end
    sample_previous = sample;

    active_previous = active;
    reset_stage     = rst_n ? {reset_stage[0], 1'b1} : 2'b00;
    active          = reset_stage[1];
    cycle++;

    // Command synchronizers capture only when out of reset before this edge
    bcr_detect = 1'b0;
    cal_detect = 1'b0;
    if (active_previous) begin
      bcr_detect = bcr_pipe[1];
      cal_detect = cal_pipe[1];
      bcr_pipe   = {bcr_pipe[0], fc_bcr & ~bcr_sample};
      cal_pipe   = {cal_pipe[0], fc_cal & ~cal_sample};
      bcr_sample = fc_bcr;
      cal_sample = fc_cal;
    end

    if (active && !active_previous) begin
      phase              = 0;
      crossing_number    = '0;
      crossing_offset    = '0;
      first_active_cycle = cycle;
      start_crossing();
    end else if (active) begin
      next_phase = (phase + 1) % 4;
      if (bcr_detect && !first_bcr_done) begin
        if (phase != 0) record_irregular = 1'b1;
        next_phase     = 1;
        first_bcr_done = 1'b1;
      end
      phase = next_phase;
      if (phase == 0) begin
        finish_crossing();
        crossing_number = bcr_pending ? bcr_value : crossing_number + 10'd1;
        crossing_offset = cal_pending ? 3'd0 : crossing_offset + 3'd1;
        bcr_pending     = 1'b0;
        cal_pending     = 1'b0;
        start_crossing();
      end
      if (bcr_detect) bcr_pending = 1'b1;
      if (cal_detect) cal_pending = 1'b1;
    end

    crossing_history[cycle % 1024] = active ? {6'b0, 2'(phase), 5'b0, crossing_offset, 6'b0, crossing_number}
                                            : 32'hFFFF_FFFF;
    -> cycle_done;
  end

  // ==========================================================================
  // Falling edge: even slot and pin checks
  // ==========================================================================
  logic [15:0] dout_previous;
  logic        frame_previous;
  logic        dout_clk_previous;

  always @(negedge clk) begin
    logic [47:0] sample;

    sample = active ? hit_in : '0;
    if (active) begin
      find_edges(sample, 2 * cycle);
      take_slot(cycle, 0);
    end
    sample_previous = sample;

    if (bench_armed) begin
      if (!active) begin
        if (dout !== '0 || dout_frame !== 1'b0 || dout_clk !== 1'b0)
          fail($sformatf("outputs not 0 in reset: dout=%h dout_frame=%b dout_clk=%b", dout, dout_frame, dout_clk));
      end else if (cycle == first_active_cycle) begin
        if (dout_clk !== 1'b0) fail("dout_clk not 0 in the first cycle out of reset");
      end else begin
        if (dout_clk === dout_clk_previous)
          fail("dout_clk did not toggle in this clk cycle");
        if (dout_clk === 1'b0 && (dout !== dout_previous || dout_frame !== frame_previous))
          fail("dout or dout_frame changed at a clk edge where dout_clk fell");
      end
      if (active && ($isunknown(dout) || $isunknown(dout_frame) || $isunknown(dout_clk) || $isunknown(spi_miso)))
        fail("output pin unknown after reset");
    end
    dout_previous     = dout;
    frame_previous    = dout_frame;
    dout_clk_previous = dout_clk;
  end

  // ==========================================================================
  // Hit generator
  // ==========================================================================
  typedef enum int {TRAFFIC_NONE, TRAFFIC_RANDOM, TRAFFIC_WORKLOAD} traffic_t;

  traffic_t     traffic           = TRAFFIC_NONE;
  int           traffic_per_mille = 20;
  logic [47:0]  traffic_channels  = '1;
  bit           traffic_double    = 1'b1;
  int           pulse_slots       = 2;
  int unsigned  workload_crossing;
  logic [383:0] script [int unsigned];
  logic [383:0] plan;
  logic [47:0]  rise_age [4];

  // Rise mask of slot s sits at [48*s +: 48]
  function automatic logic [383:0] random_plan(int per_mille, logic [47:0] channels, bit doubles);
    logic [383:0] result;
    int           slot;
    result = '0;
    for (int c = 0; c < channel_total; c++) begin
      if (channels[c] && random_chance(per_mille)) begin
        slot = random_range(0, 7);
        result[48 * slot + c] = 1'b1;
        if (doubles && slot <= 4 && random_chance(150))
          result[48 * random_range(slot + 3, 7) + c] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [383:0] count_plan(int count);
    logic [383:0] result;
    logic [47:0]  used;
    int           channel;
    result = '0;
    used   = '0;
    while ($countones(used) < count) begin
      channel = random_range(0, CHANNELS - 1);
      if (!used[channel]) begin
        used[channel] = 1'b1;
        result[48 * random_range(0, 7) + channel] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [383:0] crossing_plan();
    logic [383:0] result;
    result = '0;
    if (script.exists(crossing_index)) begin
      result = script[crossing_index];
      script.delete(crossing_index);
    end else begin
      case (traffic)
        TRAFFIC_RANDOM:   result = random_plan(traffic_per_mille, traffic_channels, traffic_double);
        TRAFFIC_WORKLOAD: begin
          result[48 * (7 - workload_crossing % 8) +: 48] = '1;
          workload_crossing++;
        end
        default: ;
      endcase
    end
    return result;
  endfunction

  // Each slot is used once, so a repeated phase after the first fc_bcr adds no hits
  task automatic drive_slot(int half);
    logic [47:0] rise;
    logic [47:0] fall;
    int          slot;
    rise = '0;
    if (active) begin
      if (phase == 0 && half == 0) plan = crossing_plan();
      slot = 2 * phase + half;
      rise = plan[48 * slot +: 48];
      plan[48 * slot +: 48] = '0;
    end
    fall = rise_age[pulse_slots - 1];
    for (int i = 3; i > 0; i--) rise_age[i] = rise_age[i - 1];
    rise_age[0] = rise;
    hit_in = (hit_in & ~fall) | rise;
  endtask

  // Level changes stay 0.5 to 2.5 ns into a slot, so every pulse lasts 5 ns or more
  initial begin : hit_generator
    for (int i = 0; i < 4; i++) rise_age[i] = '0;
    plan = '0;
    forever begin
      @(posedge clk);
      #(random_range(500, 2500) / 1000.0);
      drive_slot(0);
      @(negedge clk);
      #(random_range(500, 2500) / 1000.0);
      drive_slot(1);
    end
  end
