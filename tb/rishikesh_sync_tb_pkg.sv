// ============================================================================
// rishikesh_sync_tb_pkg.sv : testbench constants, frame record, random source
// ============================================================================

`timescale 1ns/1ps

package rishikesh_sync_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONTROL       = 7'h01;
  localparam logic [6:0] REG_STATUS        = 7'h02;
  localparam logic [6:0] REG_BCR_VALUE     = 7'h03;
  localparam logic [6:0] REG_CROSSING      = 7'h04;
  localparam logic [6:0] REG_HIST_ADDR     = 7'h05;
  localparam logic [6:0] REG_HIST_DATA     = 7'h06;
  localparam logic [6:0] REG_HIST_CLEAR    = 7'h07;
  localparam logic [6:0] REG_MBIST_CONTROL = 7'h08;
  localparam logic [6:0] REG_MBIST_RESULT  = 7'h09;
  localparam logic [6:0] REG_ZS_DROP_COUNT = 7'h0A;
  localparam logic [6:0] REG_TRUNC_COUNT   = 7'h0B;
  localparam logic [6:0] REG_DROP_COUNT    = 7'h0C;
  localparam logic [6:0] REG_SNAPSHOT      = 7'h0D;
  localparam logic [6:0] REG_PERF_CYCLES   = 7'h0E;
  localparam logic [6:0] REG_PERF_UPDATES  = 7'h0F;
  localparam logic [6:0] REG_PERF_HITS     = 7'h10;
  localparam logic [6:0] REG_CHANNEL       = 7'h40;

  localparam logic [31:0] ID_VALUE = 32'h5253_0001;

  // STATUS bits
  localparam int STATUS_ZS_DROP       = 0;
  localparam int STATUS_TRUNC         = 1;
  localparam int STATUS_DROP          = 2;
  localparam int STATUS_HIST_REFUSED  = 3;
  localparam int STATUS_MBIST_REFUSED = 4;
  localparam int STATUS_RUN_REFUSED   = 5;
  localparam int STATUS_HIST_READY    = 8;
  localparam int STATUS_CLEAR_BUSY    = 9;
  localparam int STATUS_MBIST_BUSY    = 10;
  localparam int STATUS_MBIST_DONE    = 11;
  localparam int STATUS_MBIST_FAIL    = 12;
  localparam int STATUS_DRAINED       = 13;

  localparam logic [31:0] STATUS_STICKY = 32'h0000_003F;

  // MBIST_RESULT bits
  localparam int RESULT_DONE = 16;
  localparam int RESULT_BUSY = 17;

  // --------------------------------------------------------------------------
  // Chip sizes and bench timing
  // --------------------------------------------------------------------------
  localparam int CHANNELS        = 48;
  localparam int ENGINES         = 12;
  localparam int MAX_FRAME_WORDS = 28;
  localparam int DELAY_DEPTH     = 10;   // as fixed at the first synthesis
  localparam int RESET_CYCLES    = 4;
  localparam int COMMAND_CYCLES  = 8;

  // Crossings of silence that flush every tap and the record pipeline
  localparam int QUIET_CROSSINGS = 14;

  // Loop bounds are held in variables so that a compiling simulator keeps
  // these loops rolled; unrolled and inlined at every call they make the
  // bench take minutes to build.
  int channel_total = CHANNELS;
  int bin_total     = 64;

  // --------------------------------------------------------------------------
  // SRAM fault selection, read by the macro model
  // --------------------------------------------------------------------------
  // The macro whose instance path contains sram_fault_instance returns
  // sram_fault_value on read-data bit sram_fault_bit of both ports. An empty
  // name selects no macro.
  string sram_fault_instance = "";
  int    sram_fault_bit      = 0;
  bit    sram_fault_value    = 1'b1;

  // --------------------------------------------------------------------------
  // Expected frame
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [9:0]   number;
    logic [47:0]  mask;
    logic [143:0] fine;
    logic [31:0]  end_cycle;
  } frame_t;

  function automatic int frame_words(int count);
    return 1 + (9 * count + 15) / 16;
  endfunction

  function automatic string describe_hits(logic [9:0] number, logic [47:0] mask, logic [143:0] fine);
    string text;
    text = $sformatf("N=%0d count=%0d [", number, $countones(mask));
    for (int c = 0; c < channel_total; c++)
      if (mask[c]) text = {text, $sformatf(" %0d:%0d", c, fine[3*c +: 3])};
    return {text, " ]"};
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------
  // A private xorshift generator gives the same sequence in every simulator,
  // so a failing seed can be repeated anywhere.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 64'h1;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_chance(int per_mille);
    return int'(random_word() % 1000) < per_mille;
  endfunction

endpackage
