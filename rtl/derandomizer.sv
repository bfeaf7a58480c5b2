// ============================================================================
// derandomizer.sv : frame FIFO with admission in one SRAM
// ============================================================================

module derandomizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  word_valid,
  input  logic [31:0] words,
  input  logic [1:0]  word_header,
  input  logic        admission_stop,
  input  logic        flush,
  output logic        drained,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [15:0] out_word,
  output logic        out_header,
  output logic        trunc_event,
  output logic        drop_event,
  input  logic        mbist_en,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic        mbist_swap,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_value,
  input  logic        mbist_clear,
  output logic        mbist_fail
);

  localparam logic [9:0] CAPACITY = 10'd512;
  localparam int         QUEUE    = 4;

  // words after the header: ceil(9 * count / 16)
  function automatic logic [4:0] body_words(input logic [5:0] count);
    return 5'(({count, 3'b000} + 9'(count) + 9'd15) >> 4);
  endfunction

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic [1:0]  in_valid;
  logic [31:0] in_words;
  logic        in_header;
  logic        in_header_second;
  logic [4:0]  in_length;

  // A header is the first word of its pair, or the second after the last
  // word of the frame before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid         <= '0;
      in_words         <= '0;
      in_header        <= 1'b0;
      in_header_second <= 1'b0;
      in_length        <= '0;
    end else begin
      in_valid         <= word_valid;
      in_words         <= words;
      in_header        <= word_valid[0] & word_header[1];
      in_header_second <= word_valid[1] & word_header[0];
      in_length        <= body_words(word_header[0] ? words[5:0] : words[21:16]) + 5'd1;
    end
  end

  // ==========================================================================
  // Admission and half-row assembly
  // ==========================================================================

  logic [9:0]  free_words;
  logic [4:0]  write_left;
  logic [15:0] pending;
  logic        pending_valid;
  logic        lone_take;

  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  write_pointer;
  logic [8:0]  rows_stored;

  logic        admit_whole;
  logic        admit_header;
  logic        refuse;
  logic        header_in;
  logic        closing;
  logic [1:0]  admitted;
  logic [15:0] header_word;
  logic [15:0] word_first;
  logic [15:0] word_second;
  logic        pending_full;
  logic        row_ready;
  logic [31:0] row;
  logic        next_pending_valid;
  logic [15:0] next_pending;
  logic [4:0]  next_write_left;
  logic [1:0]  in_count;

  always_comb begin
    in_count  = 2'(in_valid[0]) + 2'(in_valid[1]);
    refuse    = admission_stop | flush;
    header_in = in_header | in_header_second;

    // The first word of a pair whose second is a header closes the frame
    // before it, if that frame was admitted, and takes its word of the space.
    closing      = in_header_second & (write_left != 5'd0);
    admit_whole  = header_in & ~refuse & (10'(in_length) + 10'(closing) <= free_words);
    admit_header = header_in & ~refuse & ~admit_whole & (free_words > 10'(closing));

    // a truncated frame keeps its header with count 0
    header_word = in_header_second ? in_words[15:0] : in_words[31:16];
    if (admit_header) begin
      header_word[5:0] = 6'd0;
    end

    // the admitted words, first to last
    word_first  = in_words[31:16];
    word_second = in_words[15:0];
    if (in_header) begin
      word_first = header_word;
      if (admit_whole) begin
        admitted        = in_count;
        next_write_left = in_length - 5'(in_count);
      end else begin
        admitted        = 2'(admit_header);
        next_write_left = 5'd0;
      end
    end else if (in_header_second) begin
      word_second = header_word;
      if (!closing) begin
        word_first = header_word;
      end
      admitted        = 2'(closing) + 2'(admit_whole | admit_header);
      next_write_left = admit_whole ? in_length - 5'd1 : 5'd0;
    end else if (write_left != 5'd0) begin
      admitted        = in_count;
      next_write_left = write_left - 5'(in_count);
    end else begin
      admitted        = 2'd0;
      next_write_left = 5'd0;
    end

    // join the words to the open half row
    pending_full       = pending_valid & ~lone_take;
    row_ready          = 1'b0;
    row                = {pending, word_first};
    next_pending_valid = pending_full;
    next_pending       = pending;
    if (pending_full) begin
      if (admitted != 2'd0) begin
        row_ready          = 1'b1;
        next_pending_valid = admitted[1];
        next_pending       = word_second;
      end
    end else begin
      if (admitted == 2'd2) begin
        row_ready          = 1'b1;
        row                = {word_first, word_second};
        next_pending_valid = 1'b0;
      end else if (admitted == 2'd1) begin
        next_pending_valid = 1'b1;
        next_pending       = word_first;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_left    <= '0;
      pending       <= '0;
      pending_valid <= 1'b0;
      write_enable  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      write_pointer <= '0;
      trunc_event   <= 1'b0;
      drop_event    <= 1'b0;
    end else begin
      trunc_event <= admit_header;
      drop_event  <= header_in & ~admit_whole & ~admit_header;
      one_header : assert (!(word_header[0] && (word_header[1] || !word_valid[1])));
      frame_complete : assert (!in_header || write_left == 5'd0);
      frame_closed : assert (!in_header_second || write_left <= 5'd1);
      frame_fits : assert (header_in || write_left == 5'd0 || 5'(in_count) <= write_left);
      if (flush) begin
        write_left    <= '0;
        pending_valid <= 1'b0;
        write_enable  <= 1'b0;
        write_pointer <= '0;
      end else begin
        write_left    <= next_write_left;
        pending       <= next_pending;
        pending_valid <= next_pending_valid;
        write_enable  <= row_ready;
        if (row_ready) begin
          write_address <= write_pointer;
          write_data    <= row;
          write_pointer <= write_pointer + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Row reads
  // ==========================================================================

  // A row counts once the macro has written it. A read is issued only with
  // room in the queue for every row in flight, so the read data register
  // needs no enable. A lone word is taken only once its frame is complete: a
  // header that arrives alone would otherwise leave ahead of its body, with
  // an idle word between them on the port.
  logic        read_enable;
  logic [7:0]  read_address;
  logic [7:0]  read_pointer;
  logic        read_returning;
  logic        read_landing;
  logic [31:0] read_data;
  logic [31:0] sram_read_data;
  logic [2:0]  queue_count;
  logic        read_issue;
  logic [3:0]  queue_claim;

  always_comb begin
    queue_claim = 4'(queue_count) + {2'(read_enable) + 2'(read_returning) + 2'(read_landing), 1'b0};
    read_issue  = (rows_stored != 9'd0) & (queue_claim <= 4'(QUEUE - 2));
    lone_take   = pending_valid & (write_left == 5'd0) & (rows_stored == 9'd0) & ~write_enable & ~read_enable
                  & ~read_returning & ~read_landing & (queue_count < 3'(QUEUE));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable    <= 1'b0;
      read_address   <= '0;
      read_pointer   <= '0;
      read_returning <= 1'b0;
      read_landing   <= 1'b0;
      read_data      <= '0;
      rows_stored    <= '0;
    end else begin
      read_data <= sram_read_data;
      if (flush) begin
        read_enable    <= 1'b0;
        read_pointer   <= '0;
        read_returning <= 1'b0;
        read_landing   <= 1'b0;
        rows_stored    <= '0;
      end else begin
        read_enable    <= read_issue;
        read_returning <= read_enable;
        read_landing   <= read_returning;
        rows_stored    <= rows_stored + 9'(write_enable) - 9'(read_issue);
        if (read_issue) begin
          read_address <= read_pointer;
          read_pointer <= read_pointer + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Output word queue, head at slot 0
  // ==========================================================================

  logic [15:0] queue_word [QUEUE];
  logic [15:0] next_queue [QUEUE];
  logic [2:0]  next_count;
  logic [2:0]  base;
  logic [4:0]  read_left;

  always_comb begin
    base = queue_count - 3'(out_ready);
    for (int i = 0; i < QUEUE; i++) begin
      if (out_ready && i < QUEUE - 1) begin
        next_queue[i] = queue_word[i+1];
      end else begin
        next_queue[i] = queue_word[i];
      end
      if (read_landing && 3'(i) == base) begin
        next_queue[i] = read_data[31:16];
      end
      if (read_landing && 3'(i) == base + 3'd1) begin
        next_queue[i] = read_data[15:0];
      end
      if (lone_take && 3'(i) == base) begin
        next_queue[i] = pending;
      end
    end
    next_count = base + {read_landing, lone_take};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      read_left   <= '0;
      for (int i = 0; i < QUEUE; i++) begin
        queue_word[i] <= '0;
      end
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_word[i] <= next_queue[i];
      end
      if (flush) begin
        queue_count <= '0;
        read_left   <= '0;
      end else begin
        queue_count <= next_count;
        if (out_ready) begin
          if (out_header) begin
            read_left <= body_words(queue_word[0][5:0]);
          end else begin
            read_left <= read_left - 5'd1;
          end
        end
      end
    end
  end

  assign out_valid  = (queue_count != 3'd0);
  assign out_word   = queue_word[0];
  assign out_header = (read_left == 5'd0);

  // ==========================================================================
  // Free space
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= CAPACITY;
    end else if (flush) begin
      free_words <= CAPACITY;
    end else begin
      free_words <= free_words - 10'(admitted) + 10'(out_ready);
      no_overrun : assert (free_words <= CAPACITY);
    end
  end

  assign drained = (free_words == CAPACITY) & (write_left == 5'd0);

  // ==========================================================================
  // Memory and its BIST collar
  // ==========================================================================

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
  logic [31:0] a_dout;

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
    .b_dout      (sram_read_data),
    .fail        (mbist_fail)
  );

  // port A writes rows, port B reads them
  sram_2p_256x32 u_sram (
    .clk         (clk),
    .a_men       (write_enable),
    .a_wen       (write_enable),
    .a_ren       (1'b0),
    .a_addr      (write_address),
    .a_din       (write_data),
    .a_dout      (a_dout),
    .b_men       (read_enable),
    .b_wen       (1'b0),
    .b_ren       (read_enable),
    .b_addr      (read_address),
    .b_din       (32'h0),
    .b_dout      (sram_read_data),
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

endmodule
