// ============================================================================
// sram_2p_fault_model.sv : two-port SRAM model with a selectable stuck bit
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire   [31:0] array_a_dout;
  wire   [31:0] array_b_dout;
  wire   [31:0] stuck_mask;
  wire   [31:0] stuck_bits;
  string        instance_path = "";
  string        seen_instance = "";
  bit           selected      = 1'b0;

  // ==========================================================================
  // Array
  // ==========================================================================

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_array (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (array_a_dout),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (array_b_dout),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  // ==========================================================================
  // Fault selection
  // ==========================================================================

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) return 1'b0;
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial instance_path = $sformatf("%m");

  // The name is matched again only when the bench changes it, because a
  // search at every evaluation slows the whole simulation.
  always @(posedge A_CLK) begin
    if (rishikesh_sync_tb_pkg::sram_fault_instance != seen_instance) begin
      seen_instance = rishikesh_sync_tb_pkg::sram_fault_instance;
      selected      = path_contains(instance_path, seen_instance);
    end
  end

  assign stuck_mask = selected ? 32'h1 << (rishikesh_sync_tb_pkg::sram_fault_bit % 32) : 32'h0;
  assign stuck_bits = stuck_mask & {32{rishikesh_sync_tb_pkg::sram_fault_value}};

  // With no fault selected the mask is 0 and the array's data, x included,
  // passes unchanged.
  assign A_DOUT = (array_a_dout & ~stuck_mask) | stuck_bits;
  assign B_DOUT = (array_b_dout & ~stuck_mask) | stuck_bits;

endmodule
