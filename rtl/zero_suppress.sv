// ============================================================================
// zero_suppress.sv : crossing record queue and three-hit extraction
// ============================================================================

module zero_suppress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_valid,
  input  logic [9:0]   record_crossing,
  input  logic [47:0]  record_hit,
  input  logic [143:0] record_fine,
  input  logic         ready,
  output logic         header_valid,
  output logic [15:0]  header,
  output logic [2:0]   hits_valid,
  output logic [26:0]  hits,
  output logic         frame_last,
  output logic         drop_event
);

  localparam int DEPTH    = 4;
  localparam int CHANNELS = 48;
  localparam int LEVELS   = 6;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [5:0] count_hits(input logic [CHANNELS-1:0] mask);
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      total = total + 6'(mask[i]);
    end
    return total;
  endfunction

  // Counts are thermometer codes that saturate at three: bit k means more than k.
  function automatic logic [2:0] add_saturated(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    return sum;
  endfunction

  // ==========================================================================
  // Record queue, head at entry 0
  // ==========================================================================

  logic [DEPTH-1:0] entry_valid;
  logic [9:0]       entry_crossing [DEPTH];
  logic [47:0]      entry_hit      [DEPTH];
  logic [143:0]     entry_fine     [DEPTH];
  logic [5:0]       entry_count    [DEPTH];
  logic [5:0]       entry_left     [DEPTH];

  logic             out_valid;
  logic             advance;
  logic             extract;
  logic             pop;
  logic             accept;
  logic [5:0]       record_count;
  logic [47:0]      head_remaining;

  logic [DEPTH-1:0] next_valid;
  logic [9:0]       next_crossing  [DEPTH];
  logic [47:0]      next_hit       [DEPTH];
  logic [143:0]     next_fine      [DEPTH];
  logic [5:0]       next_count     [DEPTH];
  logic [5:0]       next_left      [DEPTH];

  assign out_valid = header_valid | hits_valid[0];
  assign advance   = ready | ~out_valid;
  assign extract   = advance & entry_valid[0];
  assign pop       = extract & (entry_left[0] <= 6'd3);
  assign accept    = record_valid & (~entry_valid[DEPTH-1] | pop);

  assign record_count = count_hits(record_hit);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        next_valid[i]    = entry_valid[i+1];
        next_crossing[i] = entry_crossing[i+1];
        next_hit[i]      = entry_hit[i+1];
        next_fine[i]     = entry_fine[i+1];
        next_count[i]    = entry_count[i+1];
        next_left[i]     = entry_left[i+1];
      end else begin
        next_valid[i]    = entry_valid[i] & ~pop;
        next_crossing[i] = entry_crossing[i];
        next_hit[i]      = entry_hit[i];
        next_fine[i]     = entry_fine[i];
        next_count[i]    = entry_count[i];
        next_left[i]     = entry_left[i];
      end
    end

    // partly extracted head
    if (extract && !pop) begin
      next_hit[0]  = head_remaining;
      next_left[0] = entry_left[0] - 6'd3;
    end

    // new record into the first free entry
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (accept && !next_valid[i] && (i == 0 || next_valid[i-1])) begin
        next_valid[i]    = 1'b1;
        next_crossing[i] = record_crossing;
        next_hit[i]      = record_hit;
        next_fine[i]     = record_fine;
        next_count[i]    = record_count;
        next_left[i]     = record_count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_crossing[i] <= '0;
        entry_hit[i]      <= '0;
        entry_fine[i]     <= '0;
        entry_count[i]    <= '0;
        entry_left[i]     <= '0;
      end
    end else begin
      entry_valid <= next_valid;
      for (int i = 0; i < DEPTH; i++) begin
        entry_crossing[i] <= next_crossing[i];
        entry_hit[i]      <= next_hit[i];
        entry_fine[i]     <= next_fine[i];
        entry_count[i]    <= next_count[i];
        entry_left[i]     <= next_left[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= record_valid & ~accept;
      record_not_empty : assert (!record_valid || record_hit != '0);
    end
  end

  // ==========================================================================
  // Three lowest hits of the head
  // ==========================================================================

  // Sklansky prefix of saturated counts, inclusive of each bit
  logic [2:0] prefix [LEVELS+1][CHANNELS];

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      prefix[0][i] = {2'b00, entry_hit[0][i]};
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (i[level]) begin
          prefix[level+1][i] = add_saturated(prefix[level][i], prefix[level][((i >> level) << level) - 1]);
        end else begin
          prefix[level+1][i] = prefix[level][i];
        end
      end
    end
  end

  // hits below each channel
  logic [2:0]          below  [CHANNELS];
  logic [CHANNELS-1:0] select [3];

  always_comb begin
    below[0] = 3'b000;
    for (int i = 1; i < CHANNELS; i++) begin
      below[i] = prefix[LEVELS][i-1];
    end
    for (int i = 0; i < CHANNELS; i++) begin
      select[0][i]      = entry_hit[0][i] & ~below[i][0];
      select[1][i]      = entry_hit[0][i] & below[i][0] & ~below[i][1];
      select[2][i]      = entry_hit[0][i] & below[i][1] & ~below[i][2];
      head_remaining[i] = entry_hit[0][i] & below[i][2];
    end
  end

  logic [8:0] hit_word [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      hit_word[k] = '0;
      for (int i = 0; i < CHANNELS; i++) begin
        hit_word[k] = hit_word[k] | ({9{select[k][i]}} & {6'(i), entry_fine[0][3*i +: 3]});
      end
    end
  end

  // ==========================================================================
  // Output group, held while the packer is not ready
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header       <= '0;
      hits_valid   <= '0;
      hits         <= '0;
      frame_last   <= 1'b0;
    end else if (advance) begin
      header_valid <= extract & (entry_left[0] == entry_count[0]);
      header       <= {entry_crossing[0], entry_count[0]};
      hits_valid   <= {3{extract}} & {entry_left[0] >= 6'd3, entry_left[0] >= 6'd2, entry_left[0] != 6'd0};
      hits         <= {hit_word[0], hit_word[1], hit_word[2]};
      frame_last   <= pop;
    end
  end

endmodule
