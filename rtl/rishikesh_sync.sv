// ============================================================================
// rishikesh_sync.sv : chip top with pad ring
// ============================================================================

module rishikesh_sync #(
  parameter int DELAY_DEPTH = 10
) (
  input  logic [47:0] hit_in,
  output logic [15:0] dout,
  output logic        dout_frame,
  output logic        dout_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fc_bcr,
  input  logic        fc_cal,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en
);

  // Pad side
  logic [47:0] hit_core;
  logic [15:0] dout_core;
  logic        dout_frame_core;
  logic        dout_clk_core;
  logic        clk_core;
  logic        rst_n_core;
  logic        fc_bcr_core;
  logic        fc_cal_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        test_mode_core;
  logic        scan_en_core;

  // Clocks and resets
  logic        rst_n_sync;
  logic        spi_clock;

  // Timing base
  logic [1:0]  phase;
  logic [9:0]  crossing_number;
  logic [2:0]  crossing_offset;
  logic [9:0]  label_number;
  logic [2:0]  label_offset;
  logic        crossing_end;

  // Configuration
  logic            run;
  logic [9:0]      bcr_value;
  logic [48*7-1:0] channel_tap;
  logic [47:0]     channel_enable;

  // Crossing records
  logic            record_valid;
  logic [9:0]      record_crossing;
  logic [47:0]     record_hit;
  logic [48*3-1:0] record_fine;
  logic [11:0]     engine_hit_valid;
  logic [12*3-1:0] engine_hit_fine;
  logic [1:0]      engine_channel;
  logic [2:0]      engine_offset;

  // Histogram host access
  logic [11:0]      host_read;
  logic [11:0]      host_write;
  logic             host_clear;
  logic [7:0]       host_addr;
  logic [31:0]      host_wdata;
  logic [12*32-1:0] host_rdata;
  logic [11:0]      host_rdata_valid;
  logic [11:0]      engine_idle;
  logic [11:0]      engine_clearing;
  logic [11:0]      update_events;

  // Readout path
  logic        packer_ready;
  logic        header_valid;
  logic [15:0] header;
  logic [2:0]  hits_valid;
  logic [26:0] hits;
  logic        frame_last;
  logic        zs_drop_event;
  logic [1:0]  hits_accepted;
  logic [1:0]  word_valid;
  logic [31:0] words;
  logic [1:0]  word_header;
  logic        fifo_drained;
  logic        out_ready;
  logic        out_valid;
  logic [15:0] out_word;
  logic        out_header;
  logic        trunc_event;
  logic        drop_event;
  logic [7:0]  scan_out;

  // SPI requests
  logic        wr_toggle;
  logic [6:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_toggle;
  logic [6:0]  rd_addr;
  logic        rd_ack_toggle;
  logic [31:0] rd_data;

  // MBIST control
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic [12:0] mbist_fail;

  // MBIST bus, one set per pipeline stage
  logic       mbist_en_0;
  logic       mbist_read_0;
  logic       mbist_write_0;
  logic       mbist_swap_0;
  logic [7:0] mbist_addr_0;
  logic       mbist_value_0;
  logic       mbist_clear_0;
  logic       mbist_en_1;
  logic       mbist_read_1;
  logic       mbist_write_1;
  logic       mbist_swap_1;
  logic [7:0] mbist_addr_1;
  logic       mbist_value_1;
  logic       mbist_clear_1;
  logic       mbist_en_2;
  logic       mbist_read_2;
  logic       mbist_write_2;
  logic       mbist_swap_2;
  logic [7:0] mbist_addr_2;
  logic       mbist_value_2;
  logic       mbist_clear_2;

  // ==========================================================================
  // Signal pads
  // ==========================================================================

  // West hit inputs
  pad_input  u_pad_hit_in_0    (.pad(hit_in[0]),    .core(hit_core[0]));
  pad_input  u_pad_hit_in_1    (.pad(hit_in[1]),    .core(hit_core[1]));
  pad_input  u_pad_hit_in_2    (.pad(hit_in[2]),    .core(hit_core[2]));
  pad_input  u_pad_hit_in_3    (.pad(hit_in[3]),    .core(hit_core[3]));
  pad_input  u_pad_hit_in_4    (.pad(hit_in[4]),    .core(hit_core[4]));
  pad_input  u_pad_hit_in_5    (.pad(hit_in[5]),    .core(hit_core[5]));
  pad_input  u_pad_hit_in_6    (.pad(hit_in[6]),    .core(hit_core[6]));
  pad_input  u_pad_hit_in_7    (.pad(hit_in[7]),    .core(hit_core[7]));
  pad_input  u_pad_hit_in_8    (.pad(hit_in[8]),    .core(hit_core[8]));
  pad_input  u_pad_hit_in_9    (.pad(hit_in[9]),    .core(hit_core[9]));
  pad_input  u_pad_hit_in_10   (.pad(hit_in[10]),   .core(hit_core[10]));
  pad_input  u_pad_hit_in_11   (.pad(hit_in[11]),   .core(hit_core[11]));
  pad_input  u_pad_hit_in_12   (.pad(hit_in[12]),   .core(hit_core[12]));
  pad_input  u_pad_hit_in_13   (.pad(hit_in[13]),   .core(hit_core[13]));
  pad_input  u_pad_hit_in_14   (.pad(hit_in[14]),   .core(hit_core[14]));
  pad_input  u_pad_hit_in_15   (.pad(hit_in[15]),   .core(hit_core[15]));
  pad_input  u_pad_hit_in_16   (.pad(hit_in[16]),   .core(hit_core[16]));
  pad_input  u_pad_hit_in_17   (.pad(hit_in[17]),   .core(hit_core[17]));
  pad_input  u_pad_hit_in_18   (.pad(hit_in[18]),   .core(hit_core[18]));
  pad_input  u_pad_hit_in_19   (.pad(hit_in[19]),   .core(hit_core[19]));
  pad_input  u_pad_hit_in_20   (.pad(hit_in[20]),   .core(hit_core[20]));
  pad_input  u_pad_hit_in_21   (.pad(hit_in[21]),   .core(hit_core[21]));
  pad_input  u_pad_hit_in_22   (.pad(hit_in[22]),   .core(hit_core[22]));
  pad_input  u_pad_hit_in_23   (.pad(hit_in[23]),   .core(hit_core[23]));

  // North hit inputs
  pad_input  u_pad_hit_in_24   (.pad(hit_in[24]),   .core(hit_core[24]));
  pad_input  u_pad_hit_in_25   (.pad(hit_in[25]),   .core(hit_core[25]));
  pad_input  u_pad_hit_in_26   (.pad(hit_in[26]),   .core(hit_core[26]));
  pad_input  u_pad_hit_in_27   (.pad(hit_in[27]),   .core(hit_core[27]));
  pad_input  u_pad_hit_in_28   (.pad(hit_in[28]),   .core(hit_core[28]));
  pad_input  u_pad_hit_in_29   (.pad(hit_in[29]),   .core(hit_core[29]));
  pad_input  u_pad_hit_in_30   (.pad(hit_in[30]),   .core(hit_core[30]));
  pad_input  u_pad_hit_in_31   (.pad(hit_in[31]),   .core(hit_core[31]));
  pad_input  u_pad_hit_in_32   (.pad(hit_in[32]),   .core(hit_core[32]));
  pad_input  u_pad_hit_in_33   (.pad(hit_in[33]),   .core(hit_core[33]));
  pad_input  u_pad_hit_in_34   (.pad(hit_in[34]),   .core(hit_core[34]));
  pad_input  u_pad_hit_in_35   (.pad(hit_in[35]),   .core(hit_core[35]));
  pad_input  u_pad_hit_in_36   (.pad(hit_in[36]),   .core(hit_core[36]));
  pad_input  u_pad_hit_in_37   (.pad(hit_in[37]),   .core(hit_core[37]));
  pad_input  u_pad_hit_in_38   (.pad(hit_in[38]),   .core(hit_core[38]));
  pad_input  u_pad_hit_in_39   (.pad(hit_in[39]),   .core(hit_core[39]));
  pad_input  u_pad_hit_in_40   (.pad(hit_in[40]),   .core(hit_core[40]));
  pad_input  u_pad_hit_in_41   (.pad(hit_in[41]),   .core(hit_core[41]));
  pad_input  u_pad_hit_in_42   (.pad(hit_in[42]),   .core(hit_core[42]));
  pad_input  u_pad_hit_in_43   (.pad(hit_in[43]),   .core(hit_core[43]));
  pad_input  u_pad_hit_in_44   (.pad(hit_in[44]),   .core(hit_core[44]));
  pad_input  u_pad_hit_in_45   (.pad(hit_in[45]),   .core(hit_core[45]));
  pad_input  u_pad_hit_in_46   (.pad(hit_in[46]),   .core(hit_core[46]));
  pad_input  u_pad_hit_in_47   (.pad(hit_in[47]),   .core(hit_core[47]));

  // East outputs
  pad_output u_pad_dout_0      (.core(dout_core[0]),    .pad(dout[0]));
  pad_output u_pad_dout_1      (.core(dout_core[1]),    .pad(dout[1]));
  pad_output u_pad_dout_2      (.core(dout_core[2]),    .pad(dout[2]));
  pad_output u_pad_dout_3      (.core(dout_core[3]),    .pad(dout[3]));
  pad_output u_pad_dout_4      (.core(dout_core[4]),    .pad(dout[4]));
  pad_output u_pad_dout_5      (.core(dout_core[5]),    .pad(dout[5]));
  pad_output u_pad_dout_6      (.core(dout_core[6]),    .pad(dout[6]));
  pad_output u_pad_dout_7      (.core(dout_core[7]),    .pad(dout[7]));
  pad_output u_pad_dout_8      (.core(dout_core[8]),    .pad(dout[8]));
  pad_output u_pad_dout_9      (.core(dout_core[9]),    .pad(dout[9]));
  pad_output u_pad_dout_10     (.core(dout_core[10]),   .pad(dout[10]));
  pad_output u_pad_dout_11     (.core(dout_core[11]),   .pad(dout[11]));
  pad_output u_pad_dout_12     (.core(dout_core[12]),   .pad(dout[12]));
  pad_output u_pad_dout_13     (.core(dout_core[13]),   .pad(dout[13]));
  pad_output u_pad_dout_14     (.core(dout_core[14]),   .pad(dout[14]));
  pad_output u_pad_dout_15     (.core(dout_core[15]),   .pad(dout[15]));
  pad_output u_pad_dout_frame  (.core(dout_frame_core), .pad(dout_frame));
  pad_output u_pad_dout_clk    (.core(dout_clk_core),   .pad(dout_clk));

  // South control pads
  pad_input  u_pad_clk         (.pad(clk),          .core(clk_core));
  pad_input  u_pad_rst_n       (.pad(rst_n),        .core(rst_n_core));
  pad_input  u_pad_fc_bcr      (.pad(fc_bcr),       .core(fc_bcr_core));
  pad_input  u_pad_fc_cal      (.pad(fc_cal),       .core(fc_cal_core));
  pad_input  u_pad_spi_sclk    (.pad(spi_sclk),     .core(spi_sclk_core));
  pad_input  u_pad_spi_cs_n    (.pad(spi_cs_n),     .core(spi_cs_n_core));
  pad_input  u_pad_spi_mosi    (.pad(spi_mosi),     .core(spi_mosi_core));
  pad_input  u_pad_test_mode   (.pad(test_mode),    .core(test_mode_core));
  pad_output u_pad_spi_miso    (.core(spi_miso_core),   .pad(spi_miso));

  // Nothing reads scan_en until scan insertion.
  (* keep *)
  pad_input  u_pad_scan_en     (.pad(scan_en),      .core(scan_en_core));

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  pad_supply #(.KIND("VDD"))   u_pad_vdd_west ();
  pad_supply #(.KIND("VSS"))   u_pad_vss_west ();

  pad_supply #(.KIND("VDD"))   u_pad_vdd_north ();
  pad_supply #(.KIND("VSS"))   u_pad_vss_north ();

  pad_supply #(.KIND("VDD"))   u_pad_vdd_east ();
  pad_supply #(.KIND("VSS"))   u_pad_vss_east ();
  pad_supply #(.KIND("IOVDD")) u_pad_iovdd_east0 ();
  pad_supply #(.KIND("IOVDD")) u_pad_iovdd_east1 ();
  pad_supply #(.KIND("IOVSS")) u_pad_iovss_east0 ();
  pad_supply #(.KIND("IOVSS")) u_pad_iovss_east1 ();

  pad_supply #(.KIND("VDD"))   u_pad_vdd_south0 ();
  pad_supply #(.KIND("VDD"))   u_pad_vdd_south1 ();
  pad_supply #(.KIND("VSS"))   u_pad_vss_south0 ();
  pad_supply #(.KIND("VSS"))   u_pad_vss_south1 ();
  pad_supply #(.KIND("IOVDD")) u_pad_iovdd_south0 ();
  pad_supply #(.KIND("IOVDD")) u_pad_iovdd_south1 ();
  pad_supply #(.KIND("IOVSS")) u_pad_iovss_south0 ();
  pad_supply #(.KIND("IOVSS")) u_pad_iovss_south1 ();

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  reset_sync u_rst_sync (
    .clk       (clk_core),
    .rst_n_pad (rst_n_core),
    .test_mode (test_mode_core),
    .rst_n_out (rst_n_sync)
  );

  // Scan shift clocks the SPI domain from the clk pad.
  clock_mux u_spi_clk_mux (
    .clk0    (spi_sclk_core),
    .clk1    (clk_core),
    .select  (test_mode_core),
    .clk_out (spi_clock)
  );

  // ==========================================================================
  // Timing base and front end
  // ==========================================================================

  crossing_timer u_timer (
    .clk             (clk_core),
    .rst_n           (rst_n_sync),
    .fc_bcr          (fc_bcr_core),
    .fc_cal          (fc_cal_core),
    .bcr_value       (bcr_value),
    .phase           (phase),
    .crossing_number (crossing_number),
    .crossing_offset (crossing_offset),
    .label_number    (label_number),
    .label_offset    (label_offset),
    .crossing_end    (crossing_end)
  );

  front_end #(
    .DELAY_DEPTH (DELAY_DEPTH)
  ) u_fe (
    .clk              (clk_core),
    .rst_n            (rst_n_sync),
    .rst_n_pad        (rst_n_core),
    .test_mode        (test_mode_core),
    .hit_in           (hit_core),
    .channel_tap      (channel_tap),
    .channel_enable   (channel_enable),
    .crossing_end     (crossing_end),
    .phase            (phase),
    .label_number     (label_number),
    .label_offset     (label_offset),
    .run              (run),
    .record_valid     (record_valid),
    .record_crossing  (record_crossing),
    .record_hit       (record_hit),
    .record_fine      (record_fine),
    .engine_hit_valid (engine_hit_valid),
    .engine_hit_fine  (engine_hit_fine),
    .engine_channel   (engine_channel),
    .engine_offset    (engine_offset)
  );

  // ==========================================================================
  // Histogram engines
  // ==========================================================================

  for (genvar e = 0; e < 12; e++) begin : g_hist
    hist_engine u_hist (
      .clk              (clk_core),
      .rst_n            (rst_n_sync),
      .hit_valid        (engine_hit_valid[e]),
      .hit_channel      (engine_channel),
      .hit_offset       (engine_offset),
      .hit_fine         (engine_hit_fine[3*e +: 3]),
      .host_read        (host_read[e]),
      .host_write       (host_write[e]),
      .host_clear       (host_clear),
      .host_addr        (host_addr),
      .host_wdata       (host_wdata),
      .host_rdata       (host_rdata[32*e +: 32]),
      .host_rdata_valid (host_rdata_valid[e]),
      .idle             (engine_idle[e]),
      .clearing         (engine_clearing[e]),
      .update           (update_events[e]),
      .mbist_en         (mbist_en_2),
      .mbist_read       (mbist_read_2),
      .mbist_write      (mbist_write_2),
      .mbist_swap       (mbist_swap_2),
      .mbist_addr       (mbist_addr_2),
      .mbist_value      (mbist_value_2),
      .mbist_clear      (mbist_clear_2),
      .mbist_fail       (mbist_fail[e])
    );
  end

  // ==========================================================================
  // Readout path
  // ==========================================================================

  zero_suppress u_zs (
    .clk             (clk_core),
    .rst_n           (rst_n_sync),
    .record_valid    (record_valid),
    .record_crossing (record_crossing),
    .record_hit      (record_hit),
    .record_fine     (record_fine),
    .ready           (packer_ready),
    .header_valid    (header_valid),
    .header          (header),
    .hits_valid      (hits_valid),
    .hits            (hits),
    .frame_last      (frame_last),
    .drop_event      (zs_drop_event)
  );

  packer u_packer (
    .clk           (clk_core),
    .rst_n         (rst_n_sync),
    .header_valid  (header_valid),
    .header        (header),
    .hits_valid    (hits_valid),
    .hits          (hits),
    .frame_last    (frame_last),
    .ready         (packer_ready),
    .hits_accepted (hits_accepted),
    .word_valid    (word_valid),
    .words         (words),
    .word_header   (word_header)
  );

  derandomizer u_derand (
    .clk            (clk_core),
    .rst_n          (rst_n_sync),
    .word_valid     (word_valid),
    .words          (words),
    .word_header    (word_header),
    .admission_stop (mbist_busy),
    .flush          (mbist_done),
    .drained        (fifo_drained),
    .out_ready      (out_ready),
    .out_valid      (out_valid),
    .out_word       (out_word),
    .out_header     (out_header),
    .trunc_event    (trunc_event),
    .drop_event     (drop_event),
    .mbist_en       (mbist_en_2),
    .mbist_read     (mbist_read_2),
    .mbist_write    (mbist_write_2),
    .mbist_swap     (mbist_swap_2),
    .mbist_addr     (mbist_addr_2),
    .mbist_value    (mbist_value_2),
    .mbist_clear    (mbist_clear_2),
    .mbist_fail     (mbist_fail[12])
  );

  // Before stitching every chain is empty, so each scan input runs straight
  // to its output mux. The layout flow puts the chain's flops in between.
  assign scan_out = {hit_core[27:24], hit_core[3:0]};

  readout_port u_readout (
    .clk        (clk_core),
    .rst_n      (rst_n_sync),
    .test_mode  (test_mode_core),
    .scan_out   (scan_out),
    .out_valid  (out_valid),
    .out_word   (out_word),
    .out_header (out_header),
    .out_ready  (out_ready),
    .dout       (dout_core),
    .dout_frame (dout_frame_core),
    .dout_clk   (dout_clk_core)
  );

  // ==========================================================================
  // Host interface
  // ==========================================================================

  // The SPI side takes rst_n straight from the pad, with no synchronizer.
  spi_slave u_spi (
    .spi_sclk      (spi_clock),
    .spi_cs_n      (spi_cs_n_core),
    .spi_mosi      (spi_mosi_core),
    .spi_miso      (spi_miso_core),
    .rst_n         (rst_n_core),
    .test_mode     (test_mode_core),
    .wr_toggle     (wr_toggle),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_toggle     (rd_toggle),
    .rd_addr       (rd_addr),
    .rd_ack_toggle (rd_ack_toggle),
    .rd_data       (rd_data)
  );

  reg_file #(
    .DELAY_DEPTH (DELAY_DEPTH)
  ) u_regs (
    .clk              (clk_core),
    .rst_n            (rst_n_sync),
    .test_mode        (test_mode_core),
    .wr_toggle        (wr_toggle),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .rd_toggle        (rd_toggle),
    .rd_addr          (rd_addr),
    .rd_ack_toggle    (rd_ack_toggle),
    .rd_data          (rd_data),
    .run              (run),
    .bcr_value        (bcr_value),
    .channel_tap      (channel_tap),
    .channel_enable   (channel_enable),
    .crossing_number  (crossing_number),
    .crossing_offset  (crossing_offset),
    .phase            (phase),
    .host_read        (host_read),
    .host_write       (host_write),
    .host_clear       (host_clear),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_rdata       (host_rdata),
    .host_rdata_valid (host_rdata_valid),
    .engine_idle      (engine_idle),
    .engine_clearing  (engine_clearing),
    .mbist_start      (mbist_start),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .zs_drop_event    (zs_drop_event),
    .trunc_event      (trunc_event),
    .drop_event       (drop_event),
    .update_events    (update_events),
    .hits_accepted    (hits_accepted)
  );

  // ==========================================================================
  // MBIST sequencer and bus pipeline
  // ==========================================================================

  mbist_ctrl u_mbist (
    .clk          (clk_core),
    .rst_n        (rst_n_sync),
    .start        (mbist_start),
    .fifo_drained (fifo_drained),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .mbist_en     (mbist_en_0),
    .mbist_read   (mbist_read_0),
    .mbist_write  (mbist_write_0),
    .mbist_swap   (mbist_swap_0),
    .mbist_addr   (mbist_addr_0),
    .mbist_value  (mbist_value_0),
    .mbist_clear  (mbist_clear_0)
  );

  mbist_pipe u_mbist_pipe0 (
    .clk             (clk_core),
    .rst_n           (rst_n_sync),
    .mbist_en_in     (mbist_en_0),
    .mbist_read_in   (mbist_read_0),
    .mbist_write_in  (mbist_write_0),
    .mbist_swap_in   (mbist_swap_0),
    .mbist_addr_in   (mbist_addr_0),
    .mbist_value_in  (mbist_value_0),
    .mbist_clear_in  (mbist_clear_0),
    .mbist_en_out    (mbist_en_1),
    .mbist_read_out  (mbist_read_1),
    .mbist_write_out (mbist_write_1),
    .mbist_swap_out  (mbist_swap_1),
    .mbist_addr_out  (mbist_addr_1),
    .mbist_value_out (mbist_value_1),
    .mbist_clear_out (mbist_clear_1)
  );

  mbist_pipe u_mbist_pipe1 (
    .clk             (clk_core),
    .rst_n           (rst_n_sync),
    .mbist_en_in     (mbist_en_1),
    .mbist_read_in   (mbist_read_1),
    .mbist_write_in  (mbist_write_1),
    .mbist_swap_in   (mbist_swap_1),
    .mbist_addr_in   (mbist_addr_1),
    .mbist_value_in  (mbist_value_1),
    .mbist_clear_in  (mbist_clear_1),
    .mbist_en_out    (mbist_en_2),
    .mbist_read_out  (mbist_read_2),
    .mbist_write_out (mbist_write_2),
    .mbist_swap_out  (mbist_swap_2),
    .mbist_addr_out  (mbist_addr_2),
    .mbist_value_out (mbist_value_2),
    .mbist_clear_out (mbist_clear_2)
  );

endmodule
