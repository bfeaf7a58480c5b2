// ============================================================================
// spi_slave.sv : SPI mode-0 slave with request toggles
// ============================================================================

module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        wr_toggle,
  output logic [6:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        rd_toggle,
  output logic [6:0]  rd_addr,
  input  logic        rd_ack_toggle,
  input  logic [31:0] rd_data
);

  // Bit counts seen at rising edges 8, 16, 40 and 48, and the count limit
  localparam logic [5:0] COMMAND_EDGE    = 6'd7;
  localparam logic [5:0] TURNAROUND_EDGE = 6'd15;
  localparam logic [5:0] WRITE_EDGE      = 6'd39;
  localparam logic [5:0] READ_LAST_EDGE  = 6'd47;
  localparam logic [5:0] BIT_LIMIT       = 6'd48;

  logic        frame_reset_n;
  logic [5:0]  bit_count;
  logic [31:0] shift;
  logic [31:0] shift_in;
  logic [7:0]  command;
  logic        void_flag;
  logic        read_request;
  logic        write_request;
  logic        ack_synced;
  logic        load_read;
  logic        read_active;
  logic        miso_bit;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Scan shift must not see spi_cs_n, so test mode takes the frame reset
  // from rst_n. rst_n leaves the bit counter alone in functional mode, so an
  // interrupted transfer keeps its bit count and the void flag discards it.
  assign frame_reset_n = test_mode ? rst_n : ~spi_cs_n;

  // ==========================================================================
  // Bit counter and shift register
  // ==========================================================================

  always_ff @(posedge spi_sclk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      bit_count <= '0;
    end else if (bit_count != BIT_LIMIT) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  assign shift_in = {shift[30:0], spi_mosi};

  always_ff @(posedge spi_sclk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      shift <= '0;
    end else if (load_read) begin
      shift <= rd_data;
    end else begin
      shift <= shift_in;
    end
  end

  always_ff @(posedge spi_sclk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      command <= '0;
    end else if (bit_count == COMMAND_EDGE) begin
      command <= shift_in[7:0];
    end
  end

  // ==========================================================================
  // Void flag
  // ==========================================================================

  // rst_n sets the flag at once; the first rising edge of the next transfer,
  // seen as a bit count of 0, clears it. Requests wait while it is set, so a
  // transfer that a reset cut in two issues nothing.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      void_flag <= 1'b1;
    end else if (bit_count == 6'd0) begin
      void_flag <= 1'b0;
    end
  end

  // ==========================================================================
  // Request toggles and held fields
  // ==========================================================================

  assign read_request  = (bit_count == COMMAND_EDGE) & shift_in[7] & ~void_flag;
  assign write_request = (bit_count == WRITE_EDGE) & ~command[7] & ~void_flag;

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_toggle <= 1'b0;
      rd_addr   <= '0;
    end else if (read_request) begin
      rd_toggle <= ~rd_toggle;
      rd_addr   <= shift_in[6:0];
    end
  end

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle <= 1'b0;
      wr_addr   <= '0;
      wr_data   <= '0;
    end else if (write_request) begin
      wr_toggle <= ~wr_toggle;
      wr_addr   <= command[6:0];
      wr_data   <= shift_in;
    end
  end

  // ==========================================================================
  // Read data return
  // ==========================================================================

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (rd_ack_toggle),
    .q     (ack_synced)
  );

  assign load_read = (bit_count == TURNAROUND_EDGE) & command[7] & ~void_flag & (ack_synced == rd_toggle);

  always_ff @(posedge spi_sclk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      read_active <= 1'b0;
    end else if (load_read) begin
      read_active <= 1'b1;
    end else if (bit_count == READ_LAST_EDGE) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(negedge spi_sclk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      miso_bit <= 1'b0;
    end else begin
      miso_bit <= read_active & shift[31];
    end
  end

  // rst_n sets the void flag asynchronously, so the pin falls at once even
  // with spi_sclk stopped.
  assign spi_miso = miso_bit & ~void_flag;

endmodule
