// ============================================================================
// delay_line.sv : programmable sample delay and edge encoder
// ============================================================================

module delay_line #(
  parameter int DELAY_DEPTH = 10
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] samples,
  input  logic [6:0] tap,
  input  logic [1:0] phase,
  output logic       hit,
  output logic [2:0] fine
);

  localparam int PAIRS     = 4 * DELAY_DEPTH;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam int ENTRIES   = 2 ** PAIR_BITS;

  logic [1:0]           history [PAIRS-2];
  logic [1:0]           window  [ENTRIES];
  logic [6:0]           tap_local;
  logic [PAIR_BITS-1:0] tap_pair;
  logic                 tap_half;
  logic [1:0]           tap_sample;
  logic [1:0]           selected;
  logic                 selected_odd_q;
  logic [1:0]           delayed;
  logic                 previous_odd;
  logic [1:0]           pair_index;
  logic                 crossing_start;
  logic                 found_before;
  logic                 rise_even;
  logic                 rise_odd;

  // Local copy of the tap
  // The register file sits at the far side of the core, so the tap is
  // registered here before it selects, and the wire gets a cycle of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_local <= '0;
    end else begin
      tap_local <= tap;
    end
  end

  // Tap split into pairs and a half pair
  assign tap_pair = PAIR_BITS'(tap_local[6:1]);
  assign tap_half = tap_local[0];

  // Tap window
  // Entry n is n-1 cycles old and the mux output is registered, so tap pair n
  // comes out exactly n cycles late. Tap pair 0 bypasses the register below,
  // and entry 0 only fills the index range.
  always_comb begin
    window[0] = samples;
    window[1] = samples;
    for (int pair = 2; pair < PAIRS; pair++) begin
      window[pair] = history[pair-2];
    end

    // Taps past the line are clamped in the register file; the index range
    // above the line repeats its oldest entry so that no select reads x.
    for (int pair = PAIRS; pair < ENTRIES; pair++) begin
      window[pair] = history[PAIRS-3];
    end
  end

  // Sample history and tap mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS - 2; pair++) begin
        history[pair] <= 2'b00;
      end
      tap_sample     <= 2'b00;
      selected_odd_q <= 1'b0;
      previous_odd   <= 1'b0;
    end else begin
      history[0] <= samples;
      for (int pair = 1; pair < PAIRS - 2; pair++) begin
        history[pair] <= history[pair-1];
      end
      tap_sample     <= window[tap_pair];
      selected_odd_q <= selected[1];
      previous_odd   <= delayed[1];
    end
  end

  // Whole and half pair delay
  // An odd tap pairs the odd sample of the older cycle with the even sample
  // of the newer one.
  assign selected = (tap_pair == '0) ? samples : tap_sample;
  assign delayed  = tap_half ? {selected[0], selected_odd_q} : selected;

  // Edge encoder
  // The pair seen in a phase-3 cycle is the first pair of the next crossing.
  assign pair_index     = phase + 2'd1;
  assign crossing_start = (phase == 2'd3);
  assign found_before   = hit & ~crossing_start;
  assign rise_even      = delayed[0] & ~previous_odd;
  assign rise_odd       = delayed[1] & ~delayed[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit  <= 1'b0;
      fine <= 3'd0;
    end else if (!found_before && (rise_even || rise_odd)) begin
      hit  <= 1'b1;
      fine <= {pair_index, !rise_even};
    end else if (crossing_start) begin
      hit  <= 1'b0;
      fine <= 3'd0;
    end
  end

endmodule
