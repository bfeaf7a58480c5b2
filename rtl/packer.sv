// ============================================================================
// packer.sv : header and hit words into a 16-bit stream
// ============================================================================

module packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        header_valid,
  input  logic [15:0] header,
  input  logic [2:0]  hits_valid,
  input  logic [26:0] hits,
  input  logic        frame_last,
  output logic        ready,
  output logic [1:0]  hits_accepted,
  output logic [1:0]  word_valid,
  output logic [31:0] words,
  output logic [1:0]  word_header
);

  // ==========================================================================
  // Bit window, most significant bit first
  // ==========================================================================

  // Up to three words are held between cycles. Bits beyond held_bits are
  // always zero, which pads the frame end for free.
  logic [47:0] window;
  logic [5:0]  held_bits;

  // A group is accepted while fewer than 32 bits are held. Its 43 bits, padded
  // at a frame end, then leave at most 48 bits after two words go out. A
  // frame ends padded to a word, so a header finds 0 or 16 bits held and
  // leaves as the first or the second word of its cycle. Frames whose words
  // need no more than two per extraction cycle hold at most 27 bits between
  // cycles, so they never find the packer not ready.
  assign ready = ~held_bits[5];

  logic        accept;
  logic [26:0] hit_bits;
  logic [42:0] group;
  logic [5:0]  group_bits;
  logic [1:0]  hit_count;
  logic [79:0] merged;
  logic [6:0]  total_bits;
  logic [1:0]  words_out;
  logic [47:0] next_window;

  always_comb begin
    accept    = ready & (header_valid | hits_valid[0]);
    hit_count = 2'(hits_valid[0]) + 2'(hits_valid[1]) + 2'(hits_valid[2]);
    hit_bits  = hits & {{9{hits_valid[0]}}, {9{hits_valid[1]}}, {9{hits_valid[2]}}};

    if (header_valid) begin
      group = {header, hit_bits};
    end else begin
      group = {hit_bits, 16'h0000};
    end

    group_bits = 6'(hit_count) * 6'd9 + (header_valid ? 6'd16 : 6'd0);

    if (accept) begin
      merged     = {window, 32'h0} | ({group, 37'h0} >> held_bits[4:0]);
      total_bits = 7'(held_bits) + 7'(group_bits);
    end else begin
      merged     = {window, 32'h0};
      total_bits = 7'(held_bits);
    end

    // pad the frame end to a word
    if (accept && frame_last) begin
      total_bits = (total_bits + 7'd15) & 7'b111_0000;
    end

    if (total_bits >= 7'd32) begin
      words_out   = 2'd2;
      next_window = merged[47:0];
    end else if (total_bits >= 7'd16) begin
      words_out   = 2'd1;
      next_window = merged[63:16];
    end else begin
      words_out   = 2'd0;
      next_window = merged[79:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window    <= '0;
      held_bits <= '0;
    end else begin
      window    <= next_window;
      held_bits <= 6'(total_bits - {words_out, 4'b0000});
      window_bound : assert (held_bits <= 6'd48);
      header_aligned : assert (!(accept && header_valid) || held_bits == 6'd0 || held_bits == 6'd16);
    end
  end

  // ==========================================================================
  // Output words
  // ==========================================================================

  // A header found with a word held leaves second, after the last word of the
  // frame before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= '0;
      words         <= '0;
      word_header   <= '0;
      hits_accepted <= '0;
    end else begin
      word_valid    <= {words_out[1], words_out != 2'd0};
      words         <= merged[79:48];
      word_header   <= {accept & header_valid & ~held_bits[4], accept & header_valid & held_bits[4]};
      hits_accepted <= accept ? hit_count : 2'd0;
    end
  end

endmodule
