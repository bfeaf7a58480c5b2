// ============================================================================
// netlist_bench.svh : pins, clock, reset and SPI host of the netlist benches
// ============================================================================

  // ==========================================================================
  // Pins
  // ==========================================================================

  localparam realtime CLK_PERIOD     = 7.102;
  localparam realtime RESET_LENGTH   = 28.4;
  localparam realtime SCLK_HALF      = 50.0;
  localparam realtime CS_LEAD        = 55.0;
  localparam realtime MOSI_DELAY     = 45.0;
  localparam realtime CS_HIGH        = 100.0;
  localparam realtime RELEASE_TO_SPI = 100.0;

  logic [47:0] hit_in     = '0;
  logic        clk        = 1'b0;
  logic        rst_n      = 1'b1;
  logic        fc_bcr     = 1'b0;
  logic        fc_cal     = 1'b0;
  logic        spi_sclk   = 1'b0;
  logic        spi_cs_n   = 1'b1;
  logic        spi_mosi   = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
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

  always #(CLK_PERIOD / 2) clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Results
  // ==========================================================================

  int unsigned errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  task automatic finish_bench(string name);
    if (errors == 0) $display("%s: PASS at cycle %0d", name, cycle);
    else             $display("%s: FAIL, %0d errors at cycle %0d", name, errors, cycle);
    $finish;
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n is held for its minimum length only, from an unknown start.
  task automatic chip_reset(int unsigned cycles_before);
    repeat (cycles_before) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(RELEASE_TO_SPI);
  endtask

  // ==========================================================================
  // SPI host, mode 0
  // ==========================================================================

  // spi_mosi changes 45 ns after each rising edge and spi_miso is sampled at
  // the rising edge. length is 40 for a write and 48 for a read.
  task automatic spi_transfer(input logic [47:0] bits_out, input int length,
                              output logic [47:0] bits_in);
    bits_in  = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits_out[length - 1];
    #(CS_LEAD);

    for (int edge_number = 1; edge_number <= length; edge_number++) begin
      spi_sclk = 1'b1;
      bits_in  = {bits_in[46:0], spi_miso};
      #(MOSI_DELAY);
      spi_mosi = (edge_number < length) ? bits_out[length - 1 - edge_number] : 1'b0;
      #(SCLK_HALF - MOSI_DELAY);
      spi_sclk = 1'b0;
      #(SCLK_HALF);
    end

    spi_cs_n = 1'b1;
    #(CS_HIGH);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [47:0] unused;
    spi_transfer({8'h00, 1'b0, address, data}, 40, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] bits_in;
    spi_transfer({1'b1, address, 40'h0}, 48, bits_in);
    data = bits_in[31:0];
    if ($isunknown(data)) fail($sformatf("read of 0x%02h returned %b", address, data));
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = '1);
    logic [31:0] data;
    spi_read(address, data);
    $display("%0d: read 0x%02h = 0x%08h", cycle, address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, data, expected, mask));
  endtask
