// ============================================================================
// mbist_ctrl.sv : March C- sequencer for all SRAM macros
// ============================================================================

module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic       fifo_drained,
  output logic       busy,
  output logic       done,

  output logic       mbist_en,
  output logic       mbist_read,
  output logic       mbist_write,
  output logic       mbist_swap,
  output logic [7:0] mbist_addr,
  output logic       mbist_value,
  output logic       mbist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    RAISE,
    MARCH,
    LOWER,
    SETTLE
  } state_t;

  // The engines may still write back bins from the last counted record when
  // a start is accepted, and the FIFO can already be drained, so the BIST
  // enables wait at least this many cycles.
  localparam logic [7:0] DRAIN_CYCLES  = 8'd16;

  // Covers the bus stages, the collar, the macro read and the compare, so
  // every fail bit is final and every BIST enable low at done.
  localparam logic [7:0] SETTLE_CYCLES = 8'd7;

  localparam logic [2:0] LAST_ELEMENT  = 3'd5;
  localparam logic [7:0] LAST_ADDRESS  = 8'hFF;

  state_t     state_q;
  logic       pass_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [7:0] count_q;

  logic       two_operations;
  logic       descending;
  logic       last_operation;
  logic       operation_read;

  // ==========================================================================
  // March C- element decode
  // ==========================================================================

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_operations = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign descending     = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_operation = !two_operations || second_q;
  assign operation_read = two_operations ? !second_q : (element_q == LAST_ELEMENT);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      pass_q    <= 1'b0;
      element_q <= 3'd0;
      second_q  <= 1'b0;
      count_q   <= 8'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DRAIN;
            count_q <= 8'd0;
          end
        end

        DRAIN: begin
          if (count_q != DRAIN_CYCLES) begin
            count_q <= count_q + 8'd1;
          end else if (fifo_drained) begin
            state_q <= RAISE;
            count_q <= 8'd0;
          end
        end

        RAISE: begin
          state_q <= MARCH;
        end

        MARCH: begin
          if (!last_operation) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (count_q != LAST_ADDRESS) begin
              count_q <= count_q + 8'd1;
            end else begin
              count_q <= 8'd0;
              if (element_q != LAST_ELEMENT) begin
                element_q <= element_q + 3'd1;
              end else begin
                element_q <= 3'd0;
                pass_q    <= !pass_q;
                if (pass_q) begin
                  state_q <= LOWER;
                end
              end
            end
          end
        end

        LOWER: begin
          state_q <= SETTLE;
        end

        // settle
        default: begin
          count_q <= count_q + 8'd1;
          if (count_q == SETTLE_CYCLES) begin
            state_q <= IDLE;
            count_q <= 8'd0;
          end
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);

  // ==========================================================================
  // Bus output registers
  // ==========================================================================

  // A guard cycle with the BIST enables high and no operation comes before
  // the first and after the last operation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_en    <= 1'b0;
      mbist_read  <= 1'b0;
      mbist_write <= 1'b0;
      mbist_swap  <= 1'b0;
      mbist_addr  <= 8'd0;
      mbist_value <= 1'b0;
      mbist_clear <= 1'b0;
      done        <= 1'b0;
    end else begin
      mbist_en    <= (state_q == RAISE) || (state_q == MARCH) || (state_q == LOWER);
      mbist_read  <= (state_q == MARCH) && operation_read;
      mbist_write <= (state_q == MARCH) && !operation_read;
      mbist_swap  <= pass_q;
      mbist_addr  <= descending ? ~count_q : count_q;
      mbist_value <= two_operations && (second_q ^ !element_q[0]);
      mbist_clear <= (state_q == IDLE) && start;
      done        <= (state_q == SETTLE) && (count_q == SETTLE_CYCLES);
    end
  end

endmodule
