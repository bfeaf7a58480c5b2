// ============================================================================
// hist_engine.sv : histogram read-modify-write engine
// ============================================================================

module hist_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hit_valid,
  input  logic [1:0]  hit_channel,
  input  logic [2:0]  hit_offset,
  input  logic [2:0]  hit_fine,

  input  logic        host_read,
  input  logic        host_write,
  input  logic        host_clear,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        host_rdata_valid,

  output logic        idle,
  output logic        clearing,
  output logic        update,

  input  logic        mbist_en,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic        mbist_swap,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_value,
  input  logic        mbist_clear,
  output logic        mbist_fail
);

  localparam logic [7:0] LAST_ADDRESS = 8'hFF;

  // Port A request (input staging)
  logic        read_enable_q;
  logic        request_update_q;
  logic        request_readback_q;
  logic [7:0]  read_address_q;

  // Macro read in progress
  logic        access_update_q;
  logic        access_readback_q;
  logic [7:0]  access_address_q;

  // Read data registered
  logic [31:0] read_data_q;
  logic        data_update_q;
  logic        data_readback_q;
  logic [7:0]  data_address_q;

  // Port B write
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;

  // Clear walk
  logic [7:0]  clear_address_q;

  // Increment
  logic [7:0]  group_ones;
  logic [7:0]  group_level [0:3];
  logic [31:0] carry;
  logic        all_ones;
  logic [31:0] toggle;

  // Macro ports
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [7:0]  a_bist_addr;
  logic [31:0] a_bist_din;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [7:0]  b_bist_addr;
  logic [31:0] b_bist_din;

  // ==========================================================================
  // Port A request
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q      <= 1'b0;
      request_update_q   <= 1'b0;
      request_readback_q <= 1'b0;
      read_address_q     <= 8'd0;
    end else begin
      read_enable_q      <= hit_valid | host_read;
      request_update_q   <= hit_valid;
      request_readback_q <= host_read;
      read_address_q     <= host_read ? host_addr : {hit_channel, hit_offset, hit_fine};
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_update_q   <= 1'b0;
      access_readback_q <= 1'b0;
      access_address_q  <= 8'd0;
      read_data_q       <= 32'd0;
      data_update_q     <= 1'b0;
      data_readback_q   <= 1'b0;
      data_address_q    <= 8'd0;
    end else begin
      access_update_q   <= request_update_q;
      access_readback_q <= request_readback_q;
      access_address_q  <= read_address_q;
      read_data_q       <= a_dout;
      data_update_q     <= access_update_q;
      data_readback_q   <= access_readback_q;
      data_address_q    <= access_address_q;
    end
  end

  // ==========================================================================
  // Saturating increment
  // ==========================================================================

  // The kept nets hold a prefix tree over 4-bit groups. Without them the
  // increment folds into a chain of about twenty gates along the pin row.
  for (genvar group = 0; group < 8; group++) begin : g_group
    (* keep *) logic ones;
    assign ones              = &read_data_q[4*group +: 4];
    assign group_ones[group] = ones;
  end

  assign group_level[0] = group_ones;

  for (genvar level = 1; level <= 3; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar group = 0; group < 8; group++) begin : g_group
      (* keep *) logic ones;
      if (group >= SPAN) begin : g_merge
        assign ones = group_level[level-1][group] & group_level[level-1][group-SPAN];
      end else begin : g_pass
        assign ones = group_level[level-1][group];
      end
      assign group_level[level][group] = ones;
    end
  end

  // carry[i]: bits below i all one
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_carry
    localparam int GROUP = bit_index / 4;
    localparam int FIRST = 4 * GROUP;
    if (bit_index == 0) begin : g_first
      assign carry[bit_index] = 1'b1;
    end else if (bit_index == FIRST) begin : g_group_start
      assign carry[bit_index] = group_level[3][GROUP-1];
    end else if (GROUP == 0) begin : g_low
      assign carry[bit_index] = &read_data_q[bit_index-1:0];
    end else begin : g_high
      assign carry[bit_index] = group_level[3][GROUP-1] & (&read_data_q[bit_index-1:FIRST]);
    end
  end

  assign all_ones = group_level[3][7];

  // A readback passes the word through unchanged.
  assign toggle = carry & {32{data_update_q & !all_ones}};

  // ==========================================================================
  // Port B write
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q   <= 1'b0;
      write_address_q  <= 8'd0;
      write_data_q     <= 32'd0;
      update           <= 1'b0;
      host_rdata_valid <= 1'b0;
    end else begin
      write_enable_q   <= data_update_q | host_write | clearing;
      update           <= data_update_q;
      host_rdata_valid <= data_readback_q;
      if (data_update_q || data_readback_q) begin
        write_address_q <= data_address_q;
        write_data_q    <= read_data_q ^ toggle;
      end else if (host_write) begin
        write_address_q <= host_addr;
        write_data_q    <= host_wdata;
      end else if (clearing) begin
        write_address_q <= clear_address_q;
        write_data_q    <= 32'd0;
      end
    end
  end

  // The write data register also holds a readback, so host_rdata needs no
  // register of its own.
  assign host_rdata = write_data_q;

  // ==========================================================================
  // Clear walk
  // ==========================================================================

  // The address wraps back to zero on the last bin, ready for the next clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing        <= 1'b0;
      clear_address_q <= 8'd0;
    end else if (clearing) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == LAST_ADDRESS) begin
        clearing <= 1'b0;
      end
    end else if (host_clear) begin
      clearing <= 1'b1;
    end
  end

  assign idle = !(request_update_q | access_update_q | data_update_q | update | clearing);

  // ==========================================================================
  // Write-back hazard
  // ==========================================================================

  // Bins recur no sooner than four cycles, so a read never meets a write-back
  // still in flight and the pipeline has no forwarding path.
  no_read_of_pending_write : assert property (
    @(posedge clk)
    read_enable_q |-> !((access_update_q && (access_address_q == read_address_q))
                     || (data_update_q && (data_address_q == read_address_q))
                     || (write_enable_q && (write_address_q == read_address_q))));

  // ==========================================================================
  // Macro and collar
  // ==========================================================================

  sram_2p_256x32 u_sram (
    .clk         (clk),
    .a_men       (read_enable_q),
    .a_wen       (1'b0),
    .a_ren       (read_enable_q),
    .a_addr      (read_address_q),
    .a_din       (32'd0),
    .a_dout      (a_dout),
    .b_men       (write_enable_q),
    .b_wen       (write_enable_q),
    .b_ren       (1'b0),
    .b_addr      (write_address_q),
    .b_din       (write_data_q),
    .b_dout      (b_dout),
    .bist_en     (bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  mbist_collar u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .mbist_read  (mbist_read),
    .mbist_write (mbist_write),
    .mbist_swap  (mbist_swap),
    .mbist_addr  (mbist_addr),
    .mbist_value (mbist_value),
    .mbist_clear (mbist_clear),
    .bist_en     (bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din),
    .a_dout      (a_dout),
    .b_dout      (b_dout),
    .fail        (mbist_fail)
  );

endmodule
