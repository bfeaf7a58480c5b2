// ============================================================================
// mbist_collar.sv : MBIST port driver and read comparator
// ============================================================================

module mbist_collar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_en,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic        mbist_swap,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_value,
  input  logic        mbist_clear,

  output logic        bist_en,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic [7:0]  a_bist_addr,
  output logic [31:0] a_bist_din,
  output logic        b_bist_men,
  output logic        b_bist_wen,
  output logic        b_bist_ren,
  output logic [7:0]  b_bist_addr,
  output logic [31:0] b_bist_din,

  input  logic [31:0] a_dout,
  input  logic [31:0] b_dout,

  output logic        fail
);

  logic [7:0]  address_q;
  logic        value_q;
  logic        issued_read_q;
  logic        issued_port_b_q;
  logic        issued_value_q;
  logic        check_q;
  logic        check_port_b_q;
  logic        check_value_q;
  logic [31:0] a_data_q;
  logic [31:0] b_data_q;
  logic [31:0] read_word;
  logic        mismatch;

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  // Swap 0 reads through port A and writes through port B.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      a_bist_men <= 1'b0;
      a_bist_wen <= 1'b0;
      a_bist_ren <= 1'b0;
      b_bist_men <= 1'b0;
      b_bist_wen <= 1'b0;
      b_bist_ren <= 1'b0;
      address_q  <= 8'd0;
      value_q    <= 1'b0;
    end else begin
      bist_en    <= mbist_en;
      a_bist_men <= mbist_swap ? mbist_write : mbist_read;
      a_bist_wen <= mbist_swap & mbist_write;
      a_bist_ren <= !mbist_swap & mbist_read;
      b_bist_men <= mbist_swap ? mbist_read : mbist_write;
      b_bist_wen <= !mbist_swap & mbist_write;
      b_bist_ren <= mbist_swap & mbist_read;
      address_q  <= mbist_addr;
      value_q    <= mbist_value;
    end
  end

  assign a_bist_addr = address_q;
  assign b_bist_addr = address_q;
  assign a_bist_din  = {32{value_q}};
  assign b_bist_din  = {32{value_q}};

  // ==========================================================================
  // Read check pipeline
  // ==========================================================================

  // Read issued at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_read_q   <= 1'b0;
      issued_port_b_q <= 1'b0;
      issued_value_q  <= 1'b0;
    end else begin
      issued_read_q   <= a_bist_ren | b_bist_ren;
      issued_port_b_q <= b_bist_ren;
      issued_value_q  <= value_q;
    end
  end

  // Read data straight from the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_data_q       <= 32'd0;
      b_data_q       <= 32'd0;
      check_q        <= 1'b0;
      check_port_b_q <= 1'b0;
      check_value_q  <= 1'b0;
    end else begin
      a_data_q       <= a_dout;
      b_data_q       <= b_dout;
      check_q        <= issued_read_q;
      check_port_b_q <= issued_port_b_q;
      check_value_q  <= issued_value_q;
    end
  end

  // Compare and sticky fail
  assign read_word = check_port_b_q ? b_data_q : a_data_q;
  assign mismatch  = |(read_word ^ {32{check_value_q}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (mbist_clear) begin
      fail <= 1'b0;
    end else if (check_q && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
