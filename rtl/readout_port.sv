// ============================================================================
// readout_port.sv : output registers and forwarded clock
// ============================================================================

module readout_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  scan_out,
  input  logic        out_valid,
  input  logic [15:0] out_word,
  input  logic        out_header,
  output logic        out_ready,
  output logic [15:0] dout,
  output logic        dout_frame,
  output logic        dout_clk
);

  logic        clock_toggle;
  logic [15:0] data;
  logic        frame;
  logic        launch;

  // words launch at the edge where dout_clk rises
  assign launch    = ~clock_toggle;
  assign out_ready = launch & out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_toggle <= 1'b0;
      data         <= '0;
      frame        <= 1'b0;
    end else begin
      clock_toggle <= ~clock_toggle;
      if (launch) begin
        data  <= out_valid ? out_word : 16'h0000;
        frame <= out_valid & out_header;
      end
    end
  end

  // The port's multicycle constraint rests on this: the data registers
  // change only at the edge where dout_clk rises.
  launch_edge_only : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((data != $past(data)) || (frame != $past(frame))) |-> $past(launch)
  );

  // scan chain outputs
  assign dout       = test_mode ? {data[15:8], scan_out} : data;
  assign dout_frame = frame;
  assign dout_clk   = clock_toggle;

endmodule
