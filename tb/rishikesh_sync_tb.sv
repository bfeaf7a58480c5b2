// ============================================================================
// rishikesh_sync_tb.sv : chip-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module rishikesh_sync_tb;

  import rishikesh_sync_tb_pkg::*;

  // ==========================================================================
  // Chip pins
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic [47:0] hit_in    = '0;
  logic        fc_bcr    = 1'b0;
  logic        fc_cal    = 1'b0;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b0;
  logic        spi_mosi  = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  wire  [15:0] dout;
  wire         dout_frame;
  wire         dout_clk;
  wire         spi_miso;

  rishikesh_sync dut (
    .hit_in     (hit_in),
    .dout       (dout),
    .dout_frame (dout_frame),
    .dout_clk   (dout_clk),
    .clk        (clk),
    .rst_n      (rst_n),
    .fc_bcr     (fc_bcr),
    .fc_cal     (fc_cal),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================
  real   period_ns   = 7.102;
  int    error_count = 0;
  bit    bench_armed = 1'b0;
  string test_name   = "traffic";
  event  cycle_done;

  function automatic void finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors in %s)", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 12) $display("%12.3f ns  ERROR  %s", $realtime, message);
    if (error_count == 40) finish_run();
  endfunction

  function automatic void note(string message);
    $display("%12.3f ns  %s", $realtime, message);
  endfunction

  // clk stops low while clock_stopped is set and restarts with a rising
  // edge; it stops high while clock_held_high is set and restarts falling
  bit clock_stopped   = 1'b0;
  bit clock_held_high = 1'b0;

  initial begin : clock_source
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk ? !clock_held_high : !clock_stopped) clk = ~clk;
    end
  end

  // The longest run needs about 0.6 ms of simulated time
  initial begin : watchdog
    #(2_000_000.0);
    fail($sformatf("watchdog: %s still running after 2 ms", test_name));
    finish_run();
  end

  // Timeline and scoreboard state that every part of the bench reads
  int unsigned cycle          = 0;
  bit          active         = 1'b0;
  int unsigned phase          = 0;
  int unsigned crossing_index = 0;
  frame_t      expected [$];

  `include "rishikesh_sync_tb_monitor.svh"
  `include "rishikesh_sync_tb_model.svh"
  `include "rishikesh_sync_tb_spi.svh"

  // ==========================================================================
  // Common steps
  // ==========================================================================
  real reset_release_time;

  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_crossings(input int count);
    int unsigned target;
    target = crossing_index + count;
    while (crossing_index < target) @(cycle_done);
  endtask

  task automatic wait_phase(input int target);
    do @(cycle_done); while (!active || phase != target);
  endtask

  task automatic check_reset_outputs(input string what);
    if (dout !== '0 || dout_frame !== 1'b0 || dout_clk !== 1'b0 || spi_miso !== 1'b0)
      fail($sformatf("%s: outputs not 0 while rst_n is low (dout=%h dout_frame=%b dout_clk=%b spi_miso=%b)",
                     what, dout, dout_frame, dout_clk, spi_miso));
  endtask

  // rst_n low for the given time from now, outputs checked once it has acted
  task automatic pulse_reset(input real length_ns);
    rst_n = 1'b0;
    #(1.0);
    check_reset_outputs("rst_n pulse");
    #(length_ns - 1.0);
    rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  // Minimum-length rst_n, asserted and released offset_ns after a rising edge
  task automatic reset_chip(input real offset_ns);
    @(cycle_done);
    #(offset_ns);
    pulse_reset(RESET_CYCLES * period_ns);
  endtask

  // The first spi_sclk rising edge of the next transfer comes 100 ns after release
  task automatic wait_after_reset();
    real gap;
    gap = reset_release_time + 100.0 - CS_LEAD_NS - $realtime;
    if (gap > 0.0) #(gap);
  endtask

  // rst_n and spi_cs_n start with an edge, so that their asynchronous resets
  // act when every flop starts from a random state. Outputs are judged only
  // after two clk edges, by which time the held reset has acted everywhere.
  task automatic start_chip();
    #(0.5);
    rst_n = 1'b0;
    #(0.5);
    spi_cs_n = 1'b1;
    model_reset();
    bins_zero();
    repeat (2) @(cycle_done);
    #(1.0);
    bench_armed = 1'b1;
    check_reset_outputs("power-up reset");
    repeat (4) @(cycle_done);
    #(1.7);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    while (!active) @(cycle_done);
    wait_cycles(2);
  endtask

  // Held for 8 cycles and low for 8 more, the minimum of a fast command
  task automatic fast_command(input bit bcr, input bit cal, input real offset_ns);
    #(offset_ns);
    if (bcr) fc_bcr = 1'b1;
    if (cal) fc_cal = 1'b1;
    #(COMMAND_CYCLES * period_ns);
    fc_bcr = 1'b0;
    fc_cal = 1'b0;
    #(COMMAND_CYCLES * period_ns);
  endtask

  // First fc_bcr after reset, sent into a quiet line since it realigns the phase
  task automatic align_crossings(input real offset_ns);
    traffic_t kept;
    kept    = traffic;
    traffic = TRAFFIC_NONE;
    wait_crossings(4);
    @(cycle_done);
    fast_command(1'b1, 1'b0, offset_ns);
    if (!first_bcr_done) fail("bench: the first fc_bcr was not detected by the model");
    wait_crossings(1);
    traffic = kept;
  endtask

  `include "rishikesh_sync_tb_tests.svh"

  // ==========================================================================
  // Test selection
  // ==========================================================================
  string test_names [] = '{"traffic", "workload", "reset_chip", "reset_spi", "crossing", "histogram",
                           "derandomizer", "mbist", "hist_clear", "reset_clock_stop", "mbist_fault",
                           "reset_state"};
  bit    test_selected = 1'b0;

  initial begin : main
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random_seed(seed);
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    test_selected = 1'b0;
    foreach (test_names[i]) if (test_names[i] == test_name) test_selected = 1'b1;
    if (!test_selected) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end

  task automatic end_test();
    note($sformatf("%s finished at cycle %0d", test_name, cycle));
    finish_run();
  endtask

  // Each test runs in a process of its own, which keeps every compiled
  // process small enough to build quickly.
  initial begin : run_traffic
    wait (test_selected);
    if (test_name == "traffic") begin test_traffic(); end_test(); end
  end

  initial begin : run_workload
    wait (test_selected);
    if (test_name == "workload") begin test_workload(); end_test(); end
  end

  initial begin : run_reset_chip
    wait (test_selected);
    if (test_name == "reset_chip") begin test_reset_chip(); end_test(); end
  end

  initial begin : run_reset_spi
    wait (test_selected);
    if (test_name == "reset_spi") begin test_reset_spi(); end_test(); end
  end

  initial begin : run_crossing
    wait (test_selected);
    if (test_name == "crossing") begin test_crossing(); end_test(); end
  end

  initial begin : run_histogram
    wait (test_selected);
    if (test_name == "histogram") begin test_histogram(); end_test(); end
  end

  initial begin : run_derandomizer
    wait (test_selected);
    if (test_name == "derandomizer") begin test_derandomizer(); end_test(); end
  end

  initial begin : run_mbist
    wait (test_selected);
    if (test_name == "mbist") begin test_mbist(); end_test(); end
  end

  initial begin : run_hist_clear
    wait (test_selected);
    if (test_name == "hist_clear") begin test_hist_clear(); end_test(); end
  end

  initial begin : run_reset_clock_stop
    wait (test_selected);
    if (test_name == "reset_clock_stop") begin test_reset_clock_stop(); end_test(); end
  end

  initial begin : run_mbist_fault
    wait (test_selected);
    if (test_name == "mbist_fault") begin test_mbist_fault(); end_test(); end
  end

  initial begin : run_reset_state
    wait (test_selected);
    if (test_name == "reset_state") begin test_reset_state(); end_test(); end
  end

endmodule
