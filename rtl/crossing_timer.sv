// ============================================================================
// crossing_timer.sv : crossing phase, number, offset and labels
// ============================================================================

module crossing_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fc_bcr,
  input  logic       fc_cal,
  input  logic [9:0] bcr_value,
  output logic [1:0] phase,
  output logic [9:0] crossing_number,
  output logic [2:0] crossing_offset,
  output logic [9:0] label_number,
  output logic [2:0] label_offset,
  output logic       crossing_end
);

  logic       bcr_sync;
  logic       cal_sync;
  logic       bcr_delayed;
  logic       cal_delayed;
  logic       bcr_rise;
  logic       cal_rise;
  logic       bcr_detect;
  logic       cal_detect;
  logic       bcr_pending;
  logic       cal_pending;
  logic       aligned;
  logic       align;
  logic [1:0] next_phase;
  logic       boundary;

  // Command synchronizers
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_bcr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fc_bcr),
    .q     (bcr_sync)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_cal_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fc_cal),
    .q     (cal_sync)
  );

  // Rising-edge detectors
  assign bcr_rise = bcr_sync & ~bcr_delayed;
  assign cal_rise = cal_sync & ~cal_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcr_delayed <= 1'b0;
      cal_delayed <= 1'b0;
      bcr_detect  <= 1'b0;
      cal_detect  <= 1'b0;
    end else begin
      bcr_delayed <= bcr_sync;
      cal_delayed <= cal_sync;
      bcr_detect  <= bcr_rise;
      cal_detect  <= cal_rise;
    end
  end

  // Phase counter
  // The first fc_bcr after reset loads phase 1 into the cycle in which it is
  // detected. The load is taken from the edge detector one cycle ahead of the
  // detect register so that both change at the same edge.
  assign align      = bcr_rise & ~aligned;
  assign next_phase = align ? 2'd1 : phase + 2'd1;
  assign boundary   = (next_phase == 2'd0);

  // The front end registers its records on this strobe and not on phase 3,
  // because the first fc_bcr can skip a boundary.
  assign crossing_end = boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= 2'd0;
      aligned <= 1'b0;
    end else begin
      phase <= next_phase;
      if (bcr_rise) begin
        aligned <= 1'b1;
      end
    end
  end

  // Crossing number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_number <= 10'd0;
      bcr_pending     <= 1'b0;
    end else if (boundary) begin
      crossing_number <= (bcr_detect || bcr_pending) ? bcr_value : crossing_number + 10'd1;
      bcr_pending     <= 1'b0;
    end else if (bcr_detect) begin
      bcr_pending <= 1'b1;
    end
  end

  // Crossing offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_offset <= 3'd0;
      cal_pending     <= 1'b0;
    end else if (boundary) begin
      crossing_offset <= (cal_detect || cal_pending) ? 3'd0 : crossing_offset + 3'd1;
      cal_pending     <= 1'b0;
    end else if (cal_detect) begin
      cal_pending <= 1'b1;
    end
  end

  // Label history
  // A crossing's record is registered two boundaries after the crossing
  // starts, by which time the live counters have moved on by one crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_number <= 10'd0;
      label_offset <= 3'd0;
    end else if (boundary) begin
      label_number <= crossing_number;
      label_offset <= crossing_offset;
    end
  end

endmodule
