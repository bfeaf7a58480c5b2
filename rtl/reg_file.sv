// ============================================================================
// reg_file.sv : host register map in the clk domain
// ============================================================================

module reg_file #(
  parameter int DELAY_DEPTH = 10
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           wr_toggle,
  input  logic [6:0]     wr_addr,
  input  logic [31:0]    wr_data,
  input  logic           rd_toggle,
  input  logic [6:0]     rd_addr,
  output logic           rd_ack_toggle,
  output logic [31:0]    rd_data,
  output logic           run,
  output logic [9:0]     bcr_value,
  output logic [48*7-1:0] channel_tap,
  output logic [47:0]    channel_enable,
  input  logic [9:0]     crossing_number,
  input  logic [2:0]     crossing_offset,
  input  logic [1:0]     phase,
  output logic [11:0]    host_read,
  output logic [11:0]    host_write,
  output logic           host_clear,
  output logic [7:0]     host_addr,
  output logic [31:0]    host_wdata,
  input  logic [12*32-1:0] host_rdata,
  input  logic [11:0]    host_rdata_valid,
  input  logic [11:0]    engine_idle,
  input  logic [11:0]    engine_clearing,
  output logic           mbist_start,
  input  logic           mbist_busy,
  input  logic           mbist_done,
  input  logic [12:0]    mbist_fail,
  input  logic           zs_drop_event,
  input  logic           trunc_event,
  input  logic           drop_event,
  input  logic [11:0]    update_events,
  input  logic [1:0]     hits_accepted
);

  localparam int          CHANNELS  = 48;
  localparam int          ENGINES   = 12;
  localparam logic [31:0] CHIP_ID   = 32'h5253_0001;
  localparam logic [6:0]  TAP_LIMIT = 7'(8 * DELAY_DEPTH - 1);

  // Register addresses
  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CONTROL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS        = 7'h02;
  localparam logic [6:0] ADDR_BCR_VALUE     = 7'h03;
  localparam logic [6:0] ADDR_CROSSING      = 7'h04;
  localparam logic [6:0] ADDR_HIST_ADDR     = 7'h05;
  localparam logic [6:0] ADDR_HIST_DATA     = 7'h06;
  localparam logic [6:0] ADDR_HIST_CLEAR    = 7'h07;
  localparam logic [6:0] ADDR_MBIST_CONTROL = 7'h08;
  localparam logic [6:0] ADDR_MBIST_RESULT  = 7'h09;
  localparam logic [6:0] ADDR_ZS_DROP_COUNT = 7'h0A;
  localparam logic [6:0] ADDR_TRUNC_COUNT   = 7'h0B;
  localparam logic [6:0] ADDR_DROP_COUNT    = 7'h0C;
  localparam logic [6:0] ADDR_SNAPSHOT      = 7'h0D;
  localparam logic [6:0] ADDR_PERF_CYCLES   = 7'h0E;
  localparam logic [6:0] ADDR_PERF_UPDATES  = 7'h0F;
  localparam logic [6:0] ADDR_PERF_HITS     = 7'h10;
  localparam logic [6:0] ADDR_CHANNEL       = 7'h40;

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  logic        write_toggle_synced;
  logic        read_toggle_synced;
  logic        write_toggle_seen;
  logic        read_toggle_seen;
  logic        write_strobe;
  logic        read_strobe;
  logic        capture_clock;
  logic        write_valid;
  logic        read_valid;
  logic [6:0]  write_address;
  logic [31:0] write_data;
  logic [6:0]  read_address;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_toggle),
    .q     (write_toggle_synced)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_toggle),
    .q     (read_toggle_synced)
  );

  assign write_strobe = write_toggle_synced ^ write_toggle_seen;
  assign read_strobe  = read_toggle_synced ^ read_toggle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen  <= 1'b0;
      write_valid       <= 1'b0;
      read_valid        <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_synced;
      read_toggle_seen  <= read_toggle_synced;
      write_valid       <= write_strobe;
      read_valid        <= read_strobe;
    end
  end

  // Every gate below also opens while rst_n is low, so its flops take the
  // reset at a clock edge even where the reset net never falls in simulation.
  logic reset_active;

  assign reset_active = ~rst_n;

  // The SPI side holds address and data until its next request, so both are
  // taken in the cycle that the synchronized toggle changes.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (write_strobe | read_strobe | reset_active),
    .test_enable (test_mode),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data    <= '0;
      read_address  <= '0;
    end else begin
      write_address <= wr_addr;
      write_data    <= wr_data;
      read_address  <= rd_addr;
    end
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic write_control;
  logic write_status;
  logic write_bcr_value;
  logic write_hist_addr;
  logic write_hist_data;
  logic write_hist_clear;
  logic write_mbist_control;
  logic write_zs_drop_count;
  logic write_trunc_count;
  logic write_drop_count;
  logic write_snapshot;

  assign write_control       = write_valid & (write_address == ADDR_CONTROL);
  assign write_status        = write_valid & (write_address == ADDR_STATUS);
  assign write_bcr_value     = write_valid & (write_address == ADDR_BCR_VALUE);
  assign write_hist_addr     = write_valid & (write_address == ADDR_HIST_ADDR);
  assign write_hist_data     = write_valid & (write_address == ADDR_HIST_DATA);
  assign write_hist_clear    = write_valid & (write_address == ADDR_HIST_CLEAR) & write_data[0];
  assign write_mbist_control = write_valid & (write_address == ADDR_MBIST_CONTROL) & write_data[0];
  assign write_zs_drop_count = write_valid & (write_address == ADDR_ZS_DROP_COUNT);
  assign write_trunc_count   = write_valid & (write_address == ADDR_TRUNC_COUNT);
  assign write_drop_count    = write_valid & (write_address == ADDR_DROP_COUNT);
  assign write_snapshot      = write_valid & (write_address == ADDR_SNAPSHOT);

  // ==========================================================================
  // Event staging
  // ==========================================================================

  logic       zs_drop_staged;
  logic       trunc_staged;
  logic       drop_staged;
  logic [3:0] updates_staged;
  logic [1:0] hits_staged;
  logic       engines_idle;
  logic       clear_busy;
  logic [3:0] update_count;
  logic [11:0] updates_arrived;
  logic [1:0]  hits_arrived;
  logic [12:0] mbist_fail_arrived;

  // The engines' flags cross the array, so they are registered here before
  // they are added up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updates_arrived    <= '0;
      hits_arrived       <= '0;
      mbist_fail_arrived <= '0;
    end else begin
      updates_arrived    <= update_events;
      hits_arrived       <= hits_accepted;
      mbist_fail_arrived <= mbist_fail;
    end
  end

  always_comb begin
    update_count = '0;
    for (int e = 0; e < ENGINES; e++) begin
      update_count = update_count + 4'(updates_arrived[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zs_drop_staged <= 1'b0;
      trunc_staged   <= 1'b0;
      drop_staged    <= 1'b0;
      updates_staged <= '0;
      hits_staged    <= '0;
      engines_idle   <= 1'b1;
      clear_busy     <= 1'b0;
    end else begin
      zs_drop_staged <= zs_drop_event;
      trunc_staged   <= trunc_event;
      drop_staged    <= drop_event;
      updates_staged <= update_count;
      hits_staged    <= hits_arrived;
      engines_idle   <= &engine_idle;
      clear_busy     <= |engine_clearing;
    end
  end

  // ==========================================================================
  // Control and crossing reset value
  // ==========================================================================

  logic run_refused;
  logic [3:0] quiet_count;
  logic       drained;
  logic       mbist_busy_seen;

  // The front end still feeds the engines for up to three cycles after RUN
  // falls, and engine_idle does not see those hits, so the engines count as
  // drained only after 15 quiet cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 4'd15;
    end else if (run) begin
      quiet_count <= 4'd0;
    end else if (quiet_count != 4'd15) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  assign drained = ~run & (quiet_count == 4'd15) & engines_idle;

  // The done pulse comes in the first cycle with busy low, so it counts as
  // busy to avoid a status word with neither bit set.
  assign mbist_busy_seen = mbist_busy | mbist_done;


  assign run_refused = write_control & write_data[0] & (mbist_busy | mbist_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_control & ~run_refused) begin
      run <= write_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcr_value <= '0;
    end else if (write_bcr_value) begin
      bcr_value <= write_data[9:0];
    end
  end

  // ==========================================================================
  // Histogram host access
  // ==========================================================================

  logic [11:0] hist_address;
  logic [31:0] hist_data;
  logic        hist_ready;
  logic        hist_allowed;
  logic        readback_accepted;
  logic        preset_accepted;
  logic        clear_accepted;
  logic        hist_refused;
  logic        rdata_returned;
  logic [31:0] rdata_selected;

  assign hist_allowed      = drained & ~mbist_busy & ~mbist_start & ~clear_busy;
  assign readback_accepted = write_hist_addr & hist_allowed & (write_data[11:8] < 4'(ENGINES));
  assign preset_accepted   = write_hist_data & hist_allowed & (hist_address[11:8] < 4'(ENGINES));
  assign clear_accepted    = write_hist_clear & hist_allowed;
  assign hist_refused      = (write_hist_addr & ~readback_accepted)
                           | (write_hist_data & ~preset_accepted)
                           | (write_hist_clear & ~clear_accepted);

  always_comb begin
    rdata_selected = '0;
    for (int e = 0; e < ENGINES; e++) begin
      rdata_selected = rdata_selected | (host_rdata[32*e +: 32] & {32{host_rdata_valid[e]}});
    end
  end

  assign rdata_returned = |host_rdata_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_address <= '0;
    end else if (write_hist_addr) begin
      hist_address <= write_data[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_data <= '0;
    end else if (preset_accepted) begin
      hist_data <= write_data;
    end else if (rdata_returned) begin
      hist_data <= rdata_selected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_ready <= 1'b0;
    end else if (write_hist_addr | write_hist_data) begin
      hist_ready <= 1'b0;
    end else if (rdata_returned) begin
      hist_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read  <= '0;
      host_write <= '0;
      host_clear <= 1'b0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        host_read[e]  <= readback_accepted & (write_data[11:8] == 4'(e));
        host_write[e] <= preset_accepted & (hist_address[11:8] == 4'(e));
      end
      host_clear <= clear_accepted;
    end
  end

  assign host_addr  = hist_address[7:0];
  assign host_wdata = hist_data;

  // ==========================================================================
  // MBIST control
  // ==========================================================================

  logic        mbist_accepted;
  logic        mbist_refused;
  logic        mbist_done_flag;
  logic [12:0] mbist_result;

  assign mbist_accepted = write_mbist_control & ~run & ~mbist_busy & ~mbist_start & ~clear_busy;
  assign mbist_refused  = write_mbist_control & ~mbist_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= mbist_accepted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done_flag <= 1'b0;
      mbist_result    <= '0;
    end else if (mbist_accepted) begin
      mbist_done_flag <= 1'b0;
      mbist_result    <= '0;
    end else if (mbist_done) begin
      mbist_done_flag <= 1'b1;
      mbist_result    <= mbist_fail_arrived;
    end
  end

  // ==========================================================================
  // Sticky status flags
  // ==========================================================================

  logic [5:0] status_flags;
  logic [5:0] status_events;
  logic [5:0] status_clear;

  assign status_events = {run_refused, mbist_refused, hist_refused, drop_staged, trunc_staged, zs_drop_staged};
  assign status_clear  = write_status ? write_data[5:0] : 6'd0;

  // An event in the cycle of a write-one-to-clear keeps its flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_events;
    end
  end

  // ==========================================================================
  // Loss counters
  // ==========================================================================

  logic [31:0] zs_drop_count;
  logic [31:0] trunc_count;
  logic [31:0] drop_count;

  // A write clears and wins over an event in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zs_drop_count <= '0;
    end else if (write_zs_drop_count) begin
      zs_drop_count <= '0;
    end else if (zs_drop_staged & ~&zs_drop_count) begin
      zs_drop_count <= zs_drop_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trunc_count <= '0;
    end else if (write_trunc_count) begin
      trunc_count <= '0;
    end else if (trunc_staged & ~&trunc_count) begin
      trunc_count <= trunc_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (write_drop_count) begin
      drop_count <= '0;
    end else if (drop_staged & ~&drop_count) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  // ==========================================================================
  // Performance counters
  // ==========================================================================

  logic        run_staged;
  logic        run_rise;
  logic        run_arrived;
  logic        perf_started;
  logic        perf_window;
  logic [31:0] live_cycles;
  logic [31:0] live_updates;
  logic [31:0] live_hits;
  logic        snapshot_clock;
  logic [31:0] perf_cycles;
  logic [31:0] perf_updates;
  logic [31:0] perf_hits;

  // The events are staged two cycles, so RUN is staged with them.
  assign run_rise    = run & ~run_arrived;
  assign perf_window = run_staged & (perf_started | (updates_staged != '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_arrived <= 1'b0;
      run_staged  <= 1'b0;
    end else begin
      run_arrived <= run;
      run_staged  <= run_arrived;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_started <= 1'b0;
      live_cycles  <= '0;
      live_updates <= '0;
      live_hits    <= '0;
    end else if (run_rise) begin
      perf_started <= 1'b0;
      live_cycles  <= '0;
      live_updates <= '0;
      live_hits    <= '0;
    end else if (perf_window) begin
      perf_started <= 1'b1;
      live_cycles  <= live_cycles + 32'd1;
      live_updates <= live_updates + 32'(updates_staged);
      live_hits    <= live_hits + 32'(hits_staged);
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (write_snapshot | reset_active),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge rst_n) begin
    if (!rst_n) begin
      perf_cycles  <= '0;
      perf_updates <= '0;
      perf_hits    <= '0;
    end else begin
      perf_cycles  <= live_cycles;
      perf_updates <= live_updates;
      perf_hits    <= live_hits;
    end
  end

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  logic [6:0] tap_written;
  logic [8:0] channel_word [64];

  assign tap_written = (write_data[6:0] > TAP_LIMIT) ? TAP_LIMIT : write_data[6:0];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic       channel_write;
    logic       channel_clock;
    logic [6:0] tap;
    logic       enable;

    assign channel_write = write_valid & (write_address == ADDR_CHANNEL + 7'(c));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (channel_write | reset_active),
      .test_enable (test_mode),
      .gated_clk   (channel_clock)
    );

    always_ff @(posedge channel_clock or negedge rst_n) begin
      if (!rst_n) begin
        tap    <= '0;
        enable <= 1'b1;
      end else begin
        tap    <= tap_written;
        enable <= write_data[8];
      end
    end

    assign channel_tap[7*c +: 7] = tap;
    assign channel_enable[c]     = enable;
    assign channel_word[c]       = {enable, 1'b0, tap};
  end

  for (genvar c = CHANNELS; c < 64; c++) begin : g_unmapped
    assign channel_word[c] = '0;
  end

  // ==========================================================================
  // Read mux and acknowledge
  // ==========================================================================

  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [31:0] crossing_word;
  logic [31:0] mbist_word;

  assign status_word   = {18'd0, drained, |mbist_result, mbist_done_flag, mbist_busy_seen,
                          clear_busy, hist_ready, 2'd0, status_flags};
  assign crossing_word = {6'd0, phase, 5'd0, crossing_offset, 6'd0, crossing_number};
  assign mbist_word    = {14'd0, mbist_busy_seen, mbist_done_flag, 3'd0, mbist_result};

  always_comb begin
    if (read_address[6]) begin
      read_value = {23'd0, channel_word[read_address[5:0]]};
    end else begin
      case (read_address)
        ADDR_ID:            read_value = CHIP_ID;
        ADDR_CONTROL:       read_value = {31'd0, run};
        ADDR_STATUS:        read_value = status_word;
        ADDR_BCR_VALUE:     read_value = {22'd0, bcr_value};
        ADDR_CROSSING:      read_value = crossing_word;
        ADDR_HIST_ADDR:     read_value = {20'd0, hist_address};
        ADDR_HIST_DATA:     read_value = hist_data;
        ADDR_MBIST_RESULT:  read_value = mbist_word;
        ADDR_ZS_DROP_COUNT: read_value = zs_drop_count;
        ADDR_TRUNC_COUNT:   read_value = trunc_count;
        ADDR_DROP_COUNT:    read_value = drop_count;
        ADDR_PERF_CYCLES:   read_value = perf_cycles;
        ADDR_PERF_UPDATES:  read_value = perf_updates;
        ADDR_PERF_HITS:     read_value = perf_hits;
        default:            read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data       <= '0;
      rd_ack_toggle <= 1'b0;
    end else if (read_valid) begin
      rd_data       <= read_value;
      rd_ack_toggle <= ~rd_ack_toggle;
    end
  end

endmodule
