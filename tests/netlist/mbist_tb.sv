// ============================================================================
// mbist_tb.sv : netlist memory BIST through SPI, optional stuck bit
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

  `include "netlist_bench.svh"

  localparam int unsigned DONE_LIMIT = 6300;
  localparam int unsigned WRITE_LAG  = 6;
  localparam int          FAULT_BIT  = 17;

  localparam logic [6:0] STATUS        = 7'h02;
  localparam logic [6:0] MBIST_CONTROL = 7'h08;
  localparam logic [6:0] MBIST_RESULT  = 7'h09;

  localparam logic [31:0] RESULT_DONE = 32'h0001_0000;
  localparam logic [31:0] RESULT_BUSY = 32'h0002_0000;
  localparam logic [31:0] STATUS_BIST = 32'h0000_1C00;

  // ==========================================================================
  // Stuck read-data bit
  // ==========================================================================

  // +fault_macro=M (0 to 11 engines, 12 derandomizer), +fault_port=A or B,
  // +fault_value=0 or 1. +expect_fail=MASK gives the fail bits to expect.
  int          fault_macro = -1;
  string       fault_port  = "A";
  bit          fault_value = 1'b0;
  logic [12:0] expect_fail = '0;

  `define STUCK_PIN(macro) \
    if (fault_port == "B") force dut.macro.B_DOUT[FAULT_BIT] = fault_value; \
    else                   force dut.macro.A_DOUT[FAULT_BIT] = fault_value

  task automatic force_fault();
    case (fault_macro)
      0:  `STUCK_PIN(\g_hist[0].u_hist.u_sram.u_macro );
      1:  `STUCK_PIN(\g_hist[1].u_hist.u_sram.u_macro );
      2:  `STUCK_PIN(\g_hist[2].u_hist.u_sram.u_macro );
      3:  `STUCK_PIN(\g_hist[3].u_hist.u_sram.u_macro );
      4:  `STUCK_PIN(\g_hist[4].u_hist.u_sram.u_macro );
      5:  `STUCK_PIN(\g_hist[5].u_hist.u_sram.u_macro );
      6:  `STUCK_PIN(\g_hist[6].u_hist.u_sram.u_macro );
      7:  `STUCK_PIN(\g_hist[7].u_hist.u_sram.u_macro );
      8:  `STUCK_PIN(\g_hist[8].u_hist.u_sram.u_macro );
      9:  `STUCK_PIN(\g_hist[9].u_hist.u_sram.u_macro );
      10: `STUCK_PIN(\g_hist[10].u_hist.u_sram.u_macro );
      11: `STUCK_PIN(\g_hist[11].u_hist.u_sram.u_macro );
      12: `STUCK_PIN(\u_derand.u_sram.u_macro );
      default: fail($sformatf("no macro %0d", fault_macro));
    endcase
    $display("%s_DOUT[%0d] of macro %0d held at %b", fault_port, FAULT_BIT, fault_macro, fault_value);
  endtask

  `undef STUCK_PIN

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] status_expected;
    realtime     issue_time;

    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_port=%s", fault_port));
    void'($value$plusargs("fault_value=%b", fault_value));
    void'($value$plusargs("expect_fail=%h", expect_fail));
    if (fault_macro >= 0) force_fault();

    chip_reset(4);
    expect_register(MBIST_RESULT, 32'h0000_0000);

    // Start, then busy while the drain and the passes run
    spi_write(MBIST_CONTROL, 32'h0000_0001);
    issue_time = $realtime - CS_HIGH - 2 * SCLK_HALF;
    expect_register(MBIST_RESULT, RESULT_BUSY);

    // The read samples the result only after the specification's bound
    #(issue_time + (DONE_LIMIT + WRITE_LAG) * CLK_PERIOD - $realtime);
    expect_register(MBIST_RESULT, RESULT_DONE | expect_fail);
    status_expected = 32'h0000_0800 | ((expect_fail != 0) ? 32'h0000_1000 : 32'h0);
    expect_register(STATUS, status_expected, STATUS_BIST);

    finish_bench("mbist");
  end

endmodule
