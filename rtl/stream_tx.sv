// Output stream: reply formatter, clock-crossing FIFO and output register.
module stream_tx (
  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        units_released,    // the core units' reset as data
  input  logic        link_rst_n,        // core side of the link, fabric reset only
  input  logic        abort,
  input  logic        format_enable,     // the block has work
  output logic        busy,

  // REQUESTS
  input  logic        reply_valid,
  input  logic [1:0]  reply_kind,
  input  logic [3:0]  reply_code,
  input  logic [8:0]  order,
  output logic        reply_done,
  output logic [3:0]  reply_done_code,
  output logic        result_done,
  output logic        tx_open,

  // RESULT
  input  logic        res_valid,
  input  logic [8:0]  res_replaced_primal,
  input  logic [8:0]  res_replaced_dual,
  input  logic [8:0]  res_positive,
  input  logic [8:0]  res_negative,
  input  logic [31:0] res_min_pivot,
  input  logic [7:0]  res_min_column,
  input  logic        res_nonfinite,
  input  logic        res_nonfinite_assembly,
  input  logic        res_nonfinite_factor,
  input  logic        res_nonfinite_solve,
  output logic        x_rd_en,
  output logic [7:0]  x_rd_addr,
  input  logic [31:0] x_rd_data,
  output logic        res_done,

  // FABRIC SIDE
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // TEST
  input  logic        scan_en
);

  localparam logic [1:0] REPLY_CONFIG_OK = 2'd1;
  localparam logic [1:0] REPLY_RESULT    = 2'd2;

  localparam logic [7:0] TYPE_ERROR     = 8'h80;
  localparam logic [7:0] TYPE_RESULT    = 8'h81;
  localparam logic [7:0] TYPE_CONFIG_OK = 8'h82;

  localparam logic [3:0] CODE_CUT = 4'd7;

  localparam logic [4:0] FIFO_WORDS = 5'd16;

  localparam int ENTRY_BITS = 65;             // data, last

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [4:0] gray_increment(input logic [4:0] gray);
    logic [4:0] binary;
    binary = gray_to_binary(gray) + 5'd1;
    return binary ^ (binary >> 1);
  endfunction

  // FIFO STORAGE
  // Each word is a register of its own on its own gated clock (gen_word), read through this array
  logic [ENTRY_BITS-1:0] storage [16];

  // ===========================================================================
  // CORE SIDE: FORMATTER
  // ===========================================================================

  typedef enum logic [3:0] {
    RECOVER,
    IDLE,
    SINGLE,
    RESULT_WAIT,
    RESULT_HEAD,
    RESULT_X,
    RESULT_REPORT_A,
    RESULT_REPORT_B,
    CLOSE
  } format_state_t;

  format_state_t state;
  logic [63:0]   single_beat;
  logic [63:0]   single_next;
  logic          single_load;
  logic          single_clk;
  logic [3:0]    current_code;
  logic          current_is_result;
  logic          room;
  logic          commit;             // a beat taken on for the FIFO this cycle
  logic [4:0]    queued;             // beats in the FIFO or on their way to it
  logic [4:0]    wr_gray;
  logic [3:0]    wr_address;
  logic [4:0]    rd_gray;
  logic [4:0]    rd_gray_core;
  logic [4:0]    fill;
  logic          stage_valid;
  logic          stage_last;
  logic [63:0]   stage_data;
  logic          stage_load;
  logic          stage_clk;
  logic          emit_valid;
  logic          emit_last;
  logic [63:0]   emit_data;
  logic          last_written;

  // x read pipeline
  logic [8:0]    x_next;             // next element to read
  logic          x_pair_open;        // the odd element of a pair is still to be read
  logic          x_rd_high;
  logic          x_rd_complete;
  logic [1:0]    x_tag_valid;
  logic [1:0]    x_tag_high;
  logic [1:0]    x_tag_complete;
  logic [31:0]   x_low;
  logic [63:0]   x_beat;
  logic [63:0]   x_beat_next;
  logic          x_low_load;
  logic          x_beat_load;
  logic          x_low_clk;
  logic          x_beat_clk;
  logic          x_beat_valid;
  logic          x_pair_start;
  logic          x_issue;
  logic          x_issue_high;
  logic          x_issue_complete;
  logic          x_busy;
  logic          x_emit;
  logic [1:0]    x_under_way;        // x beats started and not yet offered

  logic [63:0]   result_header;
  logic [63:0]   report_a;
  logic [63:0]   report_b;
  logic [15:0]   result_length;

  assign result_length = 16'(({7'd0, order} + 16'd1) >> 1) + 16'd2;
  assign result_header = {16'd0, 7'd0, order, result_length, 8'd0, TYPE_RESULT};
  assign report_a      = {7'd0, res_negative, 7'd0, res_positive, 7'd0, res_replaced_dual, 7'd0, res_replaced_primal};
  assign report_b      = {12'd0, res_nonfinite_solve, res_nonfinite_factor, res_nonfinite_assembly, res_nonfinite,
                          8'd0, res_min_column, res_min_pivot};

  // Start a pair only with room; its odd element follows unconditionally
  assign x_pair_start     = (state == RESULT_X) & ~x_pair_open & (x_next < order) & room;
  assign x_issue          = x_pair_start | x_pair_open;
  assign x_issue_high     = x_pair_open;
  assign x_issue_complete = x_pair_open | (x_next + 9'd1 == order);
  assign x_busy           = x_pair_open | (x_tag_valid != 2'd0) | x_rd_en | x_beat_valid;
  assign x_emit           = (state == RESULT_X) & x_beat_valid;

  always_comb begin
    emit_valid = 1'b0;
    emit_last  = 1'b0;
    emit_data  = x_beat;
    case (state)
      RECOVER: begin
        emit_valid = tx_open & room;
        emit_last  = 1'b1;
        emit_data  = {28'd0, CODE_CUT, 16'd0, 8'd0, TYPE_ERROR};
      end
      SINGLE: begin
        emit_valid = room;
        emit_last  = 1'b1;
        emit_data  = single_beat;
      end
      RESULT_HEAD: begin
        emit_valid = room;
        emit_data  = result_header;
      end
      RESULT_X: begin
        emit_valid = x_beat_valid;
        emit_data  = x_beat;
      end
      RESULT_REPORT_A: begin
        emit_valid = room;
        emit_data  = report_a;
      end
      RESULT_REPORT_B: begin
        emit_valid = room;
        emit_last  = 1'b1;
        emit_data  = report_b;
      end
      default: begin
        emit_valid = 1'b0;
      end
    endcase
    // The units' reset also holds the offer off. It comes from its synchronizer by a plain path that
    // the setup check times, so the link registers see the reset at one edge, also where the clear
    // of the formatter's own registers arrives late in the cycle.
    if (!units_released) begin
      emit_valid = 1'b0;
      emit_last  = 1'b0;
    end
  end

  assign last_written = stage_valid & stage_last;

  // Room counts every beat that is under way, so all words of the FIFO can fill. An x beat is
  // counted from the start of its pair, because once started it is offered without a room check.
  assign queued = fill + {4'd0, stage_valid} + {3'd0, x_under_way};
  assign commit = (emit_valid & (state != RESULT_X)) | x_pair_start;

  // The formatter runs on a gate of its own, above its word gates. The FIFO write side stays on
  // the free clock, because it is link state.
  logic format_clk;

  clock_gate u_format_gate (
    .clk         (core_clk),
    .enable      (format_enable),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  always_ff @(posedge format_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state             <= RECOVER;
      current_code      <= 4'd0;
      current_is_result <= 1'b0;
      room              <= 1'b0;
      x_under_way       <= 2'd0;
      reply_done        <= 1'b0;
      reply_done_code   <= 4'd0;
      result_done       <= 1'b0;
      res_done          <= 1'b0;
      x_next            <= 9'd0;
      x_pair_open       <= 1'b0;
      x_rd_en           <= 1'b0;
      x_rd_addr         <= 8'd0;
      x_rd_high         <= 1'b0;
      x_rd_complete     <= 1'b0;
      x_tag_valid       <= 2'd0;
      x_tag_high        <= 2'd0;
      x_tag_complete    <= 2'd0;
      x_beat_valid      <= 1'b0;
    end else begin
      room        <= (queued + {4'd0, commit}) < FIFO_WORDS;
      reply_done  <= 1'b0;
      result_done <= 1'b0;
      res_done    <= 1'b0;

      // Read data returns two cycles after x_rd_en
      x_rd_en        <= x_issue & ~abort;
      x_rd_addr      <= x_next[7:0];
      x_rd_high      <= x_issue_high;
      x_rd_complete  <= x_issue_complete;
      x_tag_valid    <= {x_tag_valid[0], x_rd_en};
      x_tag_high     <= {x_tag_high[0], x_rd_high};
      x_tag_complete <= {x_tag_complete[0], x_rd_complete};
      x_under_way    <= x_under_way + {1'b0, x_pair_start} - {1'b0, x_emit};
      if (x_issue) begin
        x_next      <= x_next + 9'd1;
        x_pair_open <= x_pair_start & (x_next + 9'd1 != order);
      end
      if (x_tag_valid[1] && x_tag_complete[1]) begin
        x_beat_valid <= 1'b1;
      end else if (emit_valid && state == RESULT_X) begin
        x_beat_valid <= 1'b0;
      end

      if (last_written && !abort) begin
        reply_done      <= 1'b1;
        reply_done_code <= current_code;
        result_done     <= current_is_result;
      end

      if (abort) begin
        state        <= IDLE;
        x_pair_open  <= 1'b0;
        x_beat_valid <= 1'b0;
        x_under_way  <= 2'd0;
      end else begin
        case (state)
          // A reply cut by a core reset is closed with one CUT beat
          RECOVER: begin
            if (!tx_open) begin
              state <= IDLE;
            end else if (emit_valid) begin
              current_code      <= CODE_CUT;
              current_is_result <= 1'b0;
              state             <= CLOSE;
            end
          end

          IDLE: begin
            if (reply_valid) begin
              current_code      <= reply_code;
              current_is_result <= reply_kind == REPLY_RESULT;
              if (reply_kind == REPLY_RESULT) begin
                state <= RESULT_WAIT;
              end else begin
                state <= SINGLE;
              end
            end
          end

          SINGLE: begin
            if (emit_valid) begin
              state <= CLOSE;
            end
          end

          RESULT_WAIT: begin
            if (res_valid) begin
              x_next <= 9'd0;
              state  <= RESULT_HEAD;
            end
          end

          RESULT_HEAD: begin
            if (emit_valid) begin
              state <= RESULT_X;
            end
          end

          RESULT_X: begin
            if (x_next == order && !x_busy) begin
              state <= RESULT_REPORT_A;
            end
          end

          RESULT_REPORT_A: begin
            if (emit_valid) begin
              state <= RESULT_REPORT_B;
            end
          end

          RESULT_REPORT_B: begin
            if (emit_valid) begin
              res_done <= 1'b1;
              state    <= CLOSE;
            end
          end

          CLOSE: begin
            if (last_written) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Single reply beat, on its own clock gate
  assign single_load = ~abort & (state == IDLE) & reply_valid & (reply_kind != REPLY_RESULT);
  assign single_next = (reply_kind == REPLY_CONFIG_OK) ? {16'd0, 7'd0, order, 16'd0, 8'd0, TYPE_CONFIG_OK}
                                                       : {28'd0, reply_code, 16'd0, 8'd0, TYPE_ERROR};

  clock_gate u_single_gate (
    .clk         (format_clk),
    .enable      (single_load),
    .test_enable (scan_en),
    .gated_clk   (single_clk)
  );

  always_ff @(posedge single_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      single_beat <= 64'd0;
    end else begin
      single_beat <= single_next;
    end
  end

  // x beat assembly, odd tail padded with zero
  assign x_low_load  = x_tag_valid[1] & ~x_tag_high[1];
  assign x_beat_load = x_tag_valid[1] & x_tag_complete[1];
  assign x_beat_next = x_tag_high[1] ? {x_rd_data, x_low} : {32'd0, x_rd_data};

  clock_gate u_x_low_gate (
    .clk         (format_clk),
    .enable      (x_low_load),
    .test_enable (scan_en),
    .gated_clk   (x_low_clk)
  );

  clock_gate u_x_beat_gate (
    .clk         (format_clk),
    .enable      (x_beat_load),
    .test_enable (scan_en),
    .gated_clk   (x_beat_clk)
  );

  always_ff @(posedge x_low_clk) begin
    x_low <= x_rd_data;
  end

  always_ff @(posedge x_beat_clk) begin
    x_beat <= x_beat_next;
  end

  assign busy = (state != IDLE) | reply_done | result_done | res_done | x_busy;

  // ===========================================================================
  // CORE SIDE: FIFO WRITE (link state)
  // ===========================================================================

  assign wr_address = 4'(gray_to_binary(wr_gray));
  assign fill       = gray_to_binary(wr_gray) - gray_to_binary(rd_gray_core);

  sync_cell #(.WIDTH(5)) u_rd_pointer_sync (
    .clk   (core_clk),
    .rst_n (link_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_core)
  );

  // The write stage and the open flag survive a core reset, so a beat handed over always lands
  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
      wr_gray     <= 5'd0;
      tx_open     <= 1'b0;
    end else begin
      stage_valid <= emit_valid & ~abort;
      stage_last  <= emit_last;
      if (stage_valid) begin
        wr_gray <= gray_increment(wr_gray);
        tx_open <= ~stage_last;
      end
    end
  end

  // The stage data is loaded only for a beat that goes on, the cycle before stage_valid
  assign stage_load = emit_valid & ~abort;

  clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= emit_data;
  end

  // One clock gate per word
  for (genvar w = 0; w < 16; w++) begin : gen_word
    logic word_clk;
    logic word_write;

    assign word_write = stage_valid & (wr_address == 4'(w));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (word_write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= {stage_last, stage_data};
    end

    assign storage[w] = stored;
  end

  // ===========================================================================
  // FABRIC SIDE
  // ===========================================================================

  logic [4:0] wr_gray_fabric;
  logic [3:0] rd_address;
  logic       fifo_empty;
  logic       out_load;

  sync_cell #(.WIDTH(5)) u_wr_pointer_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_fabric)
  );

  assign rd_address = 4'(gray_to_binary(rd_gray));
  assign fifo_empty = rd_gray == wr_gray_fabric;
  assign out_load   = ~fifo_empty & (~m_axis_tvalid | m_axis_tready);

  // A held beat stays put until the handshake
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      rd_gray       <= 5'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tdata  <= 64'd0;
    end else begin
      if (out_load) begin
        rd_gray       <= gray_increment(rd_gray);
        m_axis_tvalid <= 1'b1;
        m_axis_tlast  <= storage[rd_address][64];
        m_axis_tdata  <= storage[rd_address][63:0];
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  assign m_axis_tkeep = {8{m_axis_tvalid}};

  // ASSERTIONS
  tx_no_overflow: assert property (@(posedge core_clk) disable iff (!link_rst_n)
    stage_valid |-> (fill != 5'd16));
  tx_under_way_bound: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    x_pair_start && !x_emit |-> x_under_way != 2'd3);
  tx_stable_hold: assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
    (m_axis_tvalid && !m_axis_tready) |=> (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast)));

  // Every load of a gated register lands
  tx_single_loaded: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !abort && state == IDLE && reply_valid && reply_kind != REPLY_RESULT
    |=> single_beat === $past(single_next));
  tx_x_low_loaded: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    x_tag_valid[1] && !x_tag_high[1] |=> x_low === $past(x_rd_data));
  tx_x_beat_loaded: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    x_tag_valid[1] && x_tag_complete[1] |=> x_beat === $past(x_beat_next));
  tx_stage_loaded: assert property (@(posedge core_clk) disable iff (!link_rst_n)
    stage_valid |-> stage_data === $past(emit_data));
  tx_word_written: assert property (@(posedge core_clk) disable iff (!link_rst_n)
    stage_valid |=> storage[$past(wr_address)] === $past({stage_last, stage_data}));

  // A closed formatter gate holds an idle formatter, and nothing is sent to it
  format_closed: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !format_enable |-> !busy && !reply_valid && !res_valid && !abort);

endmodule
