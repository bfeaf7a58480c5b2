// ============================================================================
// reset_sync_falling.sv : reset release on the falling clock edge
// ============================================================================

module reset_sync_falling (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] sync_q;

  // Falling-edge flops released by the rising-edge reset would have half a
  // cycle to see the release across the front-end strips. Released here on
  // the falling edge, they get a whole cycle.
  always_ff @(negedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q <= '0;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Scan shift would pass data through sync_q into the reset, so test mode
  // takes the reset straight from the pad.
  assign rst_n_out = test_mode ? rst_n_in : sync_q[1];

endmodule
