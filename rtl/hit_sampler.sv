// ============================================================================
// hit_sampler.sv : double-edge hit sampling into cycle pairs
// ============================================================================

module hit_sampler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_falling_n,
  input  logic       hit,
  output logic [1:0] samples
);

  logic even_sync;
  logic odd_sync;
  logic even_retimed;

  // Even slots end on the falling edge
  synchronizer_falling #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_even_sync (
    .clk   (clk),
    .rst_n (rst_falling_n),
    .d     (hit),
    .q     (even_sync)
  );

  // Odd slots end on the rising edge
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_odd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hit),
    .q     (odd_sync)
  );

  // Retime and pair
  // The even sample leaves its synchronizer one cycle ahead of the odd sample
  // of the same cycle, so it passes one more register before pairing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_retimed <= 1'b0;
      samples      <= 2'b00;
    end else begin
      even_retimed <= even_sync;
      samples[0]   <= even_retimed;
      samples[1]   <= odd_sync;
    end
  end

endmodule
