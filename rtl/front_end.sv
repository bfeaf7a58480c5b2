// ============================================================================
// front_end.sv : hit sampling, alignment and crossing records
// ============================================================================

module front_end #(
  parameter int DELAY_DEPTH = 10
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_n_pad,
  input  logic            test_mode,
  input  logic [47:0]     hit_in,
  input  logic [48*7-1:0] channel_tap,
  input  logic [47:0]     channel_enable,
  input  logic            crossing_end,
  input  logic [1:0]      phase,
  input  logic [9:0]      label_number,
  input  logic [2:0]      label_offset,
  input  logic            run,
  output logic            record_valid,
  output logic [9:0]      record_crossing,
  output logic [47:0]     record_hit,
  output logic [48*3-1:0] record_fine,
  output logic [11:0]     engine_hit_valid,
  output logic [12*3-1:0] engine_hit_fine,
  output logic [1:0]      engine_channel,
  output logic [2:0]      engine_offset
);

  logic            rst_falling_n;
  logic [47:0]     channel_hit;
  logic [48*3-1:0] channel_fine;
  logic [47:0]     enabled_hit;
  logic            record_next;
  logic            record_clock;
  logic            record_run;
  logic [2:0]      record_offset;
  logic [1:0]      next_channel;
  logic [1:0]      stream_channel;
  logic            stream_busy;
  logic [11:0]     next_valid;
  logic [12*3-1:0] next_fine;
  logic [3:0]      group_hit;
  logic [11:0]     group_fine;

  // Reset of the falling-edge sampler flops
  // A synchronizer of its own, from the pad, so that no recovery path runs
  // from the rising-edge reset tree to a falling edge in half a cycle.
  reset_sync_falling u_rst_falling (
    .clk       (clk),
    .rst_n_in  (rst_n_pad),
    .test_mode (test_mode),
    .rst_n_out (rst_falling_n)
  );

  // Channels
  for (genvar c = 0; c < 48; c++) begin : g_chan
    logic [1:0] samples;

    hit_sampler u_sampler (
      .clk           (clk),
      .rst_n         (rst_n),
      .rst_falling_n (rst_falling_n),
      .hit           (hit_in[c]),
      .samples       (samples)
    );

    delay_line #(
      .DELAY_DEPTH (DELAY_DEPTH)
    ) u_delay (
      .clk     (clk),
      .rst_n   (rst_n),
      .samples (samples),
      .tap     (channel_tap[7*c +: 7]),
      .phase   (phase),
      .hit     (channel_hit[c]),
      .fine    (channel_fine[3*c +: 3])
    );
  end

  assign enabled_hit = channel_hit & channel_enable;
  assign record_next = crossing_end;

  // Crossing record, clocked once a crossing
  // RUN is held with the record so that a crossing is counted whole or not at
  // all. record_valid stays on the free clock because it must fall again.
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_next),
    .test_enable (test_mode),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_hit      <= '0;
      record_fine     <= '0;
      record_crossing <= 10'd0;
      record_offset   <= 3'd0;
      record_run      <= 1'b0;
    end else begin
      record_hit      <= enabled_hit;
      record_fine     <= channel_fine;
      record_crossing <= label_number;
      record_offset   <= label_offset;
      record_run      <= run;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_next && (enabled_hit != '0);
    end
  end

  // Engine hit streams
  // Channel 0 of each engine is taken from the delay lines at the boundary
  // itself, so channel j reaches the engine in cycle j of the crossing. A
  // counter, not the phase, walks channels 1 to 3 once per record, because
  // the crossing that the first fc_bcr lengthens repeats phases and a channel
  // sent twice within three cycles would meet its own write-back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_channel <= 2'd0;
      stream_busy    <= 1'b0;
    end else if (record_next) begin
      stream_channel <= 2'd1;
      stream_busy    <= 1'b1;
    end else if (stream_busy) begin
      stream_channel <= stream_channel + 2'd1;
      stream_busy    <= (stream_channel != 2'd3);
    end
  end

  assign next_channel = record_next ? 2'd0 : stream_channel;

  always_comb begin
    for (int engine = 0; engine < 12; engine++) begin
      group_hit  = record_hit[4*engine +: 4];
      group_fine = record_fine[12*engine +: 12];
      if (record_next) begin
        next_valid[engine]       = enabled_hit[4*engine] & run;
        next_fine[3*engine +: 3] = channel_fine[12*engine +: 3];
      end else begin
        next_valid[engine]       = group_hit[next_channel] & record_run & stream_busy;
        next_fine[3*engine +: 3] = group_fine[3*next_channel +: 3];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_hit_valid <= '0;
      engine_hit_fine  <= '0;
      engine_channel   <= 2'd0;
    end else begin
      engine_hit_valid <= next_valid;
      engine_hit_fine  <= next_fine;
      engine_channel   <= next_channel;
    end
  end

  assign engine_offset = record_offset;

endmodule
