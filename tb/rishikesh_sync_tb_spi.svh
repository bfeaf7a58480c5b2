// ============================================================================
// rishikesh_sync_tb_spi.svh : SPI host, mode 0, and register access tasks
// ============================================================================

  // ==========================================================================
  // Transfer
  // ==========================================================================
  localparam real SCLK_HALF_NS = 50.0;
  localparam real CS_LEAD_NS   = 55.0;
  localparam real CS_HIGH_NS   = 100.0;

  int unsigned spi_edges = 0;
  int unsigned spi_command_cycle;
  int unsigned spi_issue_cycle;
  bit          spi_jitter     = 1'b1;
  bit          spi_check_miso = 1'b1;

  // One process drives the SPI pins and serves the requests below in turn
  bit          spi_busy = 1'b0;
  bit          spi_request_read;
  logic [6:0]  spi_request_address;
  logic [31:0] spi_request_data;
  int          spi_request_clocks;
  logic [31:0] spi_response;

  initial begin : spi_host
    logic [47:0] bits;
    int          length;
    int          clocks;
    logic [31:0] read_data;
    forever begin
      wait (spi_busy);
      length    = spi_request_read ? 48 : 40;
      clocks    = (spi_request_clocks == 0) ? length : spi_request_clocks;
      bits      = spi_request_read ? {1'b1, spi_request_address, 40'h0}
                                   : {1'b0, spi_request_address, spi_request_data, 8'h00};
      read_data = '0;

      // Random phase against clk
      if (spi_jitter) #(random_range(0, 7101) / 1000.0);
      if (bench_armed && rst_n && spi_miso !== 1'b0) fail("spi_miso not 0 between transfers");

      spi_edges = 0;
      spi_cs_n  = 1'b0;
      spi_mosi  = bits[47];
      #(CS_LEAD_NS);
      for (int i = 0; i < clocks; i++) begin
        if (spi_request_read && i >= 16 && i < 48) read_data = {read_data[30:0], spi_miso};
        else if (rst_n && spi_check_miso && spi_miso !== 1'b0)
          fail($sformatf("spi_miso not 0 at rising edge %0d of a %s", i + 1, spi_request_read ? "read" : "write"));
        spi_sclk  = 1'b1;
        spi_edges = i + 1;
        if (spi_edges == 8) spi_command_cycle = cycle;
        if (spi_edges == length) spi_issue_cycle = cycle;
        #(SCLK_HALF_NS);
        spi_sclk = 1'b0;
        #(5.0);
        spi_mosi = (i < 47) ? bits[46 - i] : 1'b0;
        #(SCLK_HALF_NS - 5.0);
      end
      spi_cs_n     = 1'b1;
      spi_mosi     = 1'b0;
      spi_edges    = 0;
      spi_response = read_data;
      #(CS_HIGH_NS);
      spi_busy = 1'b0;
    end
  end

  // A write is 40 bits and a read 48; clocks cuts the transfer short or runs
  // extra clocks after the last bit.
  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input int clocks = 0);
    spi_request_read    = read;
    spi_request_address = address;
    spi_request_data    = data;
    spi_request_clocks  = clocks;
    spi_busy            = 1'b1;
    wait (!spi_busy);
    read_data = spi_response;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b0, address, data, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_transfer(1'b1, address, 32'h0, data);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    spi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, value, mask));
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic set_run(input bit run);
    if (!run) counting = 1'b0;
    spi_write(REG_CONTROL, {31'b0, run});
    if (run) begin
      counting           = 1'b1;
      model_updates      = 0;
      early_counted_hits = 0;
      first_counted_seen = 1'b0;
    end
  endtask

  task automatic set_bcr(input logic [9:0] value);
    spi_write(REG_BCR_VALUE, {random_word() & 32'hFFFF_FC00 | 32'(value)});
    bcr_value = value;
  endtask

  task automatic set_channel(input int channel, input int tap, input bit enable);
    spi_write(REG_CHANNEL + 7'(channel), {23'b0, enable, 1'b0, 7'(tap)});
    channel_tap[channel]    = (tap > int'(max_tap)) ? max_tap : tap;
    channel_enable[channel] = enable;
  endtask

  task automatic clear_histograms();
    spi_write(REG_HIST_CLEAR, 32'h1);
    bins_zero();
  endtask

  task automatic hist_read(input int engine, input logic [7:0] address, output logic [31:0] value);
    spi_write(REG_HIST_ADDR, {20'b0, 4'(engine), address});
    spi_read(REG_HIST_DATA, value);
  endtask

  task automatic check_bin(input int channel, input int index, input string what);
    logic [31:0] value;
    hist_read(channel / 4, {2'(channel % 4), 6'(index)}, value);
    if (value !== bin_count[channel][index])
      fail($sformatf("%s: bin of channel %0d offset %0d fine %0d reads %0d, expected %0d", what,
                     channel, index >> 3, index & 7, value, bin_count[channel][index]));
  endtask

  // The bin of the channels given that saw the most pad hits
  function automatic void busiest_bin(input logic [47:0] channels, output int channel, output int index);
    int unsigned best;
    best    = 0;
    channel = 0;
    index   = 0;
    for (int c = 0; c < channel_total; c++)
      if (channels[c])
        for (int i = 0; i < bin_total; i++)
          if (pad_count[c][i] > best) begin
            best    = pad_count[c][i];
            channel = c;
            index   = i;
          end
  endfunction

  task automatic check_busiest_bin(input logic [47:0] channels, input string what);
    int channel;
    int index;
    busiest_bin(channels, channel, index);
    check_bin(channel, index, what);
  endtask

  // Read the three frame counters and the flags against the scoreboard
  logic [31:0] zs_drop;
  logic [31:0] truncated;
  logic [31:0] dropped;

  task automatic check_frame_counters(input string what);
    logic [31:0] status;
    spi_read(REG_ZS_DROP_COUNT, zs_drop);
    spi_read(REG_TRUNC_COUNT, truncated);
    spi_read(REG_DROP_COUNT, dropped);
    spi_read(REG_STATUS, status);
    note($sformatf("%s: ZS_DROP_COUNT %0d, TRUNC_COUNT %0d, DROP_COUNT %0d; port saw %0d whole, %0d truncated, %0d missing",
                   what, zs_drop, truncated, dropped, frames_whole, frames_truncated, frames_skipped));
    if (truncated != frames_truncated)
      fail($sformatf("%s: TRUNC_COUNT %0d but %0d count-0 headers on the port", what, truncated, frames_truncated));
    if (zs_drop + dropped != frames_skipped)
      fail($sformatf("%s: ZS_DROP_COUNT + DROP_COUNT = %0d but %0d frames missing on the port", what,
                     zs_drop + dropped, frames_skipped));
    if (status[STATUS_ZS_DROP] != (zs_drop != 0) || status[STATUS_TRUNC] != (truncated != 0) ||
        status[STATUS_DROP] != (dropped != 0))
      fail($sformatf("%s: STATUS 0x%08h flags disagree with the counters", what, status));
  endtask

  task automatic clear_frame_counters();
    spi_write(REG_ZS_DROP_COUNT, 32'h0);
    spi_write(REG_TRUNC_COUNT, 32'h0);
    spi_write(REG_DROP_COUNT, 32'h0);
    spi_write(REG_STATUS, STATUS_STICKY);
    frames_whole     = 0;
    frames_truncated = 0;
    frames_skipped   = 0;
  endtask

  // Compare CROSSING with the timeline of the cycles in which the read samples it
  task automatic check_crossing_register(input string what);
    logic [31:0] value;
    bit          found;
    spi_read(REG_CROSSING, value);
    found = 1'b0;
    for (int unsigned k = spi_command_cycle; k <= spi_command_cycle + 7; k++)
      if (crossing_history[k % 1024] == value) found = 1'b1;
    if (!found)
      fail($sformatf("%s: CROSSING reads 0x%08h, expected one of N=%0d O=%0d phase=%0d .. N=%0d O=%0d phase=%0d",
                     what, value, crossing_history[spi_command_cycle % 1024][9:0],
                     crossing_history[spi_command_cycle % 1024][18:16], crossing_history[spi_command_cycle % 1024][25:24],
                     crossing_history[(spi_command_cycle + 7) % 1024][9:0],
                     crossing_history[(spi_command_cycle + 7) % 1024][18:16],
                     crossing_history[(spi_command_cycle + 7) % 1024][25:24]));
  endtask
