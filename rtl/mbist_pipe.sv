// ============================================================================
// mbist_pipe.sv : one register stage of the MBIST bus
// ============================================================================

module mbist_pipe (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       mbist_en_in,
  input  logic       mbist_read_in,
  input  logic       mbist_write_in,
  input  logic       mbist_swap_in,
  input  logic [7:0] mbist_addr_in,
  input  logic       mbist_value_in,
  input  logic       mbist_clear_in,

  output logic       mbist_en_out,
  output logic       mbist_read_out,
  output logic       mbist_write_out,
  output logic       mbist_swap_out,
  output logic [7:0] mbist_addr_out,
  output logic       mbist_value_out,
  output logic       mbist_clear_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_en_out    <= 1'b0;
      mbist_read_out  <= 1'b0;
      mbist_write_out <= 1'b0;
      mbist_swap_out  <= 1'b0;
      mbist_addr_out  <= 8'd0;
      mbist_value_out <= 1'b0;
      mbist_clear_out <= 1'b0;
    end else begin
      mbist_en_out    <= mbist_en_in;
      mbist_read_out  <= mbist_read_in;
      mbist_write_out <= mbist_write_in;
      mbist_swap_out  <= mbist_swap_in;
      mbist_addr_out  <= mbist_addr_in;
      mbist_value_out <= mbist_value_in;
      mbist_clear_out <= mbist_clear_in;
    end
  end

endmodule
