// ============================================================================
// xcheck_tb.sv : netlist outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  `include "netlist_bench.svh"

  localparam int unsigned IDLE_CYCLES = 200;
  localparam int unsigned RUN_CYCLES  = 100;
  localparam int unsigned REPORT_MAX  = 5;

  localparam logic [6:0] ID      = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] STATUS  = 7'h02;

  // ==========================================================================
  // Pin monitor
  // ==========================================================================

  bit          checking       = 1'b0;
  int unsigned pin_checks     = 0;
  int unsigned pin_errors     = 0;
  int unsigned dout_clk_rises = 0;

  function automatic void pin_fail(string message);
    pin_errors++;
    if (pin_errors <= REPORT_MAX) fail(message);
    else errors++;
  endfunction

  // Every change and every clk cycle is judged 1 ps later, so a zero-delay
  // race between cells is not taken for an X at the pin.
  always @(dout or dout_frame or dout_clk or spi_miso or checking or posedge clk) begin
    #0.001;
    if (checking) begin
      pin_checks++;
      if ($isunknown({dout, dout_frame, dout_clk, spi_miso}))
        pin_fail($sformatf("unknown at the pins: dout %b dout_frame %b dout_clk %b spi_miso %b",
                           dout, dout_frame, dout_clk, spi_miso));
      else if (dout !== 16'h0000 || dout_frame !== 1'b0)
        pin_fail($sformatf("idle port not 0: dout %h dout_frame %b", dout, dout_frame));
      else if (!rst_n && dout_clk !== 1'b0)
        pin_fail("dout_clk not 0 during rst_n");
    end
  end

  always @(posedge dout_clk) if (checking && rst_n) dout_clk_rises++;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int unsigned release_cycle;

    fork
      chip_reset(4);
      begin
        @(negedge rst_n);
        if (!$isunknown(dout_clk))
          fail("dout_clk known before the first reset, so the run did not start from X");
        #1;
        checking = 1'b1;
      end
    join
    release_cycle = cycle;

    repeat (IDLE_CYCLES) @(posedge clk);
    if (dout_clk_rises < (cycle - release_cycle) / 2 - 3)
      fail($sformatf("dout_clk rose %0d times in %0d cycles", dout_clk_rises, cycle - release_cycle));

    expect_register(ID, 32'h5253_0001);
    expect_register(STATUS, 32'h0000_2000);
    spi_write(CONTROL, 32'h0000_0001);
    expect_register(CONTROL, 32'h0000_0001);
    repeat (RUN_CYCLES) @(posedge clk);

    $display("pin checks %0d, dout_clk rises %0d, unknown or wrong %0d",
             pin_checks, dout_clk_rises, pin_errors);
    finish_bench("xcheck");
  end

endmodule
