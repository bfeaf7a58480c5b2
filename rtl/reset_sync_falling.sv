// ============================================================================
// reset_sync_falling.sv : reset release on the falling clock edge
// ============================================================================

module reset_sync_falling (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_q;
  logic release_q;

  // Falling-edge flops released by the rising-edge reset would have half a
  // cycle to see the release across the front-end strips. Here the first
  // stage takes the release on a rising edge and the second passes it on
  // the next falling edge, half a cycle before the rising-edge reset lets
  // go, so the falling-edge flops take their first sample in the same cycle
  // as the rest of the clk domain and still get a whole cycle of recovery.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
    end
  end

  always_ff @(negedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_q <= 1'b0;
    end else begin
      release_q <= first_q;
    end
  end

  // Scan shift would pass data through the stages into the reset, so test
  // mode takes the reset straight from the pad.
  assign rst_n_out = test_mode ? rst_n_in : release_q;

endmodule
