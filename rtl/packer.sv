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

  // At most one word is held between cycles. Bits beyond held_bits are always
  // zero, which pads the frame end for free.
  logic [15:0] window;
  logic [4:0]  held_bits;

  // A group is accepted only while fewer than 16 bits are held, so its 43 bits
  // always fit. A 48-hit frame adds 43 bits and then 27 bits a cycle against 32
  // out, and never holds 16 bits, so back-to-back 48-hit frames never stall.
  assign ready = ~held_bits[4];

  logic        accept;
  logic [26:0] hit_bits;
  logic [42:0] group;
  logic [5:0]  group_bits;
  logic [1:0]  hit_count;
  logic [47:0] merged;
  logic [5:0]  total_bits;
  logic [1:0]  words_out;
  logic [15:0] next_window;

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
      merged     = {window, 32'h0} | ({group, 5'h0} >> held_bits[3:0]);
      total_bits = 6'(held_bits) + group_bits;
    end else begin
      merged     = {window, 32'h0};
      total_bits = 6'(held_bits);
    end

    // pad the frame end to a word
    if (accept && frame_last) begin
      total_bits = (total_bits + 6'd15) & 6'b11_0000;
    end

    if (total_bits >= 6'd32) begin
      words_out   = 2'd2;
      next_window = merged[15:0];
    end else if (total_bits >= 6'd16) begin
      words_out   = 2'd1;
      next_window = merged[31:16];
    end else begin
      words_out   = 2'd0;
      next_window = merged[47:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window    <= '0;
      held_bits <= '0;
    end else begin
      window    <= next_window;
      held_bits <= 5'(total_bits - {words_out, 4'b0000});
      window_bound : assert (held_bits <= 5'd16);
      header_aligned : assert (!(accept && header_valid) || held_bits == 5'd0);
    end
  end

  // ==========================================================================
  // Output words
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid     <= '0;
      words          <= '0;
      word_header[1] <= 1'b0;
      hits_accepted  <= '0;
    end else begin
      word_valid     <= {words_out[1], words_out != 2'd0};
      words          <= merged[47:16];
      word_header[1] <= accept & header_valid;
      hits_accepted  <= accept ? hit_count : 2'd0;
    end
  end

  // A header is accepted only with nothing held, so it is always the first word.
  assign word_header[0] = 1'b0;

endmodule
