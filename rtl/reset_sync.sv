// ============================================================================
// reset_sync.sv : clk-domain reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_pad,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n_pad) begin
    if (!rst_n_pad) begin
      sync_q <= '0;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Scan shift would pass data through sync_q into every reset, so test mode
  // takes the reset straight from the pad.
  assign rst_n_out = test_mode ? rst_n_pad : sync_q[1];

endmodule
