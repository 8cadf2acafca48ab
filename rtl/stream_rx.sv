// Input stream: skid buffer, clock-crossing FIFO and packet parser.
module stream_rx (
  // FABRIC SIDE
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        core_ready_fabric,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        units_released,    // the core units' reset as data
  input  logic        link_rst_n,        // core side of the link, fabric reset only
  input  logic        abort,

  // CONFIGURATION
  output logic        cfg_head0_valid,
  output logic        cfg_head1_valid,
  output logic        cfg_payload_valid,
  output logic [63:0] cfg_beat,
  output logic        cfg_close,
  output logic        cfg_close_ok,
  input  logic        cfg_header_ready,
  input  logic [3:0]  cfg_header_code,
  input  logic [16:0] cfg_expected_length,
  input  logic        cfg_finish,
  input  logic [3:0]  cfg_finish_code,
  input  logic        configured,
  input  logic [15:0] step_length,

  // STEP PAYLOAD
  output logic        step_start,
  output logic        pay_valid,
  output logic [63:0] pay_data,
  input  logic        pay_ready,
  output logic        step_go,
  output logic        step_cancel,

  // REPLIES
  output logic        reply_valid,
  output logic [1:0]  reply_kind,
  output logic [3:0]  reply_code,
  input  logic        reply_done,
  input  logic        tx_open,
  output logic        busy,
  output logic        wake,              // a beat is coming or a packet is open

  // TEST
  input  logic        scan_en
);

  localparam logic [7:0] TYPE_CONFIG = 8'h01;
  localparam logic [7:0] TYPE_STEP   = 8'h02;

  localparam logic [1:0] REPLY_ERROR     = 2'd0;
  localparam logic [1:0] REPLY_CONFIG_OK = 2'd1;
  localparam logic [1:0] REPLY_RESULT    = 2'd2;

  localparam logic [3:0] CODE_BAD_TYPE       = 4'd1;
  localparam logic [3:0] CODE_BAD_LENGTH     = 4'd2;
  localparam logic [3:0] CODE_LIMIT          = 4'd3;
  localparam logic [3:0] CODE_NOT_CONFIGURED = 4'd6;

  localparam int ENTRY_BITS = 66;             // data, last, keep complete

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

  // Zero means no error; otherwise the lower code wins
  function automatic logic [3:0] first_error(input logic [3:0] a, input logic [3:0] b);
    if (a == 4'd0) begin
      return b;
    end
    if (b == 4'd0 || a < b) begin
      return a;
    end
    return b;
  endfunction

  // FIFO STORAGE
  // Each word is a register of its own on its own gated clock (gen_word), read through this array
  logic [ENTRY_BITS-1:0] storage [16];

  // ===========================================================================
  // FABRIC SIDE
  // ===========================================================================

  logic                  skid_head_valid;
  logic                  skid_tail_valid;
  logic [ENTRY_BITS-1:0] skid_head;
  logic [ENTRY_BITS-1:0] skid_tail;
  logic [ENTRY_BITS-1:0] input_entry;
  logic [ENTRY_BITS-1:0] skid_head_next;
  logic                  skid_head_load;
  logic                  skid_tail_load;
  logic                  skid_head_clk;
  logic                  skid_tail_clk;
  logic                  accept;
  logic                  fifo_push;
  logic                  fifo_full;
  logic                  tail_valid_next;
  logic                  last_toggle;
  logic                  last_toggle_next;
  logic                  ack_toggle;
  logic                  ack_toggle_fabric;
  logic [4:0]            wr_gray;
  logic [3:0]            wr_address;
  logic [4:0]            rd_gray;
  logic [4:0]            rd_gray_fabric;

  assign input_entry = {s_axis_tkeep == 8'hFF, s_axis_tlast, s_axis_tdata};
  assign accept      = s_axis_tvalid & s_axis_tready;
  assign wr_address  = 4'(gray_to_binary(wr_gray));
  assign fifo_full   = wr_gray == {~rd_gray_fabric[4:3], rd_gray_fabric[2:0]};
  assign fifo_push   = skid_head_valid & ~fifo_full;

  assign tail_valid_next = fifo_push ? (skid_tail_valid & accept) : (skid_tail_valid | (skid_head_valid & accept));
  assign last_toggle_next = last_toggle ^ (accept & s_axis_tlast);

  // Skid buffer, two entries behind the registered tready
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      skid_head_valid <= 1'b0;
      skid_tail_valid <= 1'b0;
      last_toggle     <= 1'b0;
      s_axis_tready   <= 1'b0;
    end else begin
      skid_head_valid <= skid_tail_valid | accept | (skid_head_valid & ~fifo_push);
      skid_tail_valid <= tail_valid_next;
      last_toggle     <= last_toggle_next;
      // Closed after a tlast until the core acknowledges the packet
      s_axis_tready   <= core_ready_fabric & ~tail_valid_next & (last_toggle_next == ack_toggle_fabric);
    end
  end

  // Skid entries, each on its own clock gate
  assign skid_head_load = (fifo_push & skid_tail_valid) | (accept & (fifo_push | ~skid_head_valid));
  assign skid_head_next = (fifo_push & skid_tail_valid) ? skid_tail : input_entry;
  assign skid_tail_load = accept & (fifo_push ? skid_tail_valid : skid_head_valid);

  clock_gate u_skid_head_gate (
    .clk         (fabric_clk),
    .enable      (skid_head_load),
    .test_enable (scan_en),
    .gated_clk   (skid_head_clk)
  );

  clock_gate u_skid_tail_gate (
    .clk         (fabric_clk),
    .enable      (skid_tail_load),
    .test_enable (scan_en),
    .gated_clk   (skid_tail_clk)
  );

  always_ff @(posedge skid_head_clk) begin
    skid_head <= skid_head_next;
  end

  always_ff @(posedge skid_tail_clk) begin
    skid_tail <= input_entry;
  end

  // FIFO write side
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      wr_gray <= 5'd0;
    end else if (fifo_push) begin
      wr_gray <= gray_increment(wr_gray);
    end
  end

  // One clock gate per word
  for (genvar w = 0; w < 16; w++) begin : gen_word
    logic word_clk;
    logic word_write;

    assign word_write = fifo_push & (wr_address == 4'(w));

    clock_gate u_gate (
      .clk         (fabric_clk),
      .enable      (word_write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= skid_head;
    end

    assign storage[w] = stored;
  end

  sync_cell #(.WIDTH(5)) u_rd_pointer_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_fabric)
  );

  sync_cell #(.WIDTH(1)) u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (ack_toggle),
    .q     (ack_toggle_fabric)
  );

  // ===========================================================================
  // CORE SIDE: FIFO READ
  // ===========================================================================

  logic [4:0]  wr_gray_core;
  logic [3:0]  rd_address;
  logic        fifo_empty;
  logic        fifo_load;
  logic        pop;
  logic        beat_valid;
  logic        beat_last;
  logic        beat_keep_ok;
  logic [63:0] beat_data;

  sync_cell #(.WIDTH(5)) u_wr_pointer_sync (
    .clk   (core_clk),
    .rst_n (link_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_core)
  );

  assign rd_address = 4'(gray_to_binary(rd_gray));
  assign fifo_empty = rd_gray == wr_gray_core;
  assign fifo_load  = ~fifo_empty & (~beat_valid | pop);

  // The beat register is link state as well, so that a core reset loses no beat
  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rd_gray      <= 5'd0;
      beat_valid   <= 1'b0;
      beat_last    <= 1'b0;
      beat_keep_ok <= 1'b0;
    end else begin
      beat_valid <= ~fifo_empty | (beat_valid & ~pop);
      if (fifo_load) begin
        rd_gray      <= gray_increment(rd_gray);
        beat_keep_ok <= storage[rd_address][65];
        beat_last    <= storage[rd_address][64];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_load) begin
      beat_data <= storage[rd_address][63:0];
    end
  end

  // ===========================================================================
  // CORE SIDE: PARSER
  // ===========================================================================

  typedef enum logic [3:0] {
    RESUME,
    IDLE,
    CONFIG_HEAD,
    CONFIG_CHECK,
    CONFIG_PAYLOAD,
    CONFIG_FINISH,
    STEP_PAYLOAD,
    DRAIN,
    DROP,
    REPLY_WAIT
  } parser_state_t;

  parser_state_t state;
  logic [15:0]   remaining;          // beats still announced by the header
  logic          remaining_one;
  logic          remaining_zero;
  logic [15:0]   packet_length;
  logic [3:0]    error_code;
  logic          packet_is_config;
  logic          rx_open;
  logic          ack_owed;
  logic          ack_now;

  logic [7:0]    header_type;
  logic [15:0]   header_length;
  logic          header_is_config;
  logic          header_is_step;
  logic          header_position_error;
  logic [3:0]    header_error;
  logic          beat_error;
  logic [3:0]    beat_code;
  logic [3:0]    drain_code;
  logic [3:0]    finish_code;
  logic          pay_handshake;

  assign header_type      = beat_data[7:0];
  assign header_length    = beat_data[31:16];
  assign header_is_config = header_type == TYPE_CONFIG;
  assign header_is_step   = header_type == TYPE_STEP;

  // tlast must sit exactly on the last announced beat
  assign header_position_error = beat_last ? (header_length != 16'd0) : (header_length == 16'd0);
  assign beat_error            = ~beat_keep_ok | (beat_last ^ remaining_one);
  assign beat_code             = beat_error ? CODE_BAD_LENGTH : 4'd0;
  assign drain_code            = first_error(error_code, beat_code);
  assign finish_code           = first_error(error_code, cfg_finish_code);

  always_comb begin
    header_error = 4'd0;
    if (!header_is_config && !header_is_step) begin
      header_error = CODE_BAD_TYPE;
    end else if (!beat_keep_ok || header_position_error || (header_is_config && beat_last)) begin
      // A configuration always has more than its first header beat
      header_error = CODE_BAD_LENGTH;
    end else if (header_is_step && !configured) begin
      header_error = CODE_NOT_CONFIGURED;
    end else if (header_is_step && header_length != step_length) begin
      header_error = CODE_BAD_LENGTH;
    end
  end

  // The first STEP beat waits one cycle so that step_start comes first
  assign pay_valid     = (state == STEP_PAYLOAD) & beat_valid & ~beat_error & ~step_start;
  assign pay_data      = beat_data;
  assign pay_handshake = pay_valid & pay_ready;

  always_comb begin
    case (state)
      IDLE:           pop = beat_valid;
      CONFIG_HEAD:    pop = beat_valid;
      CONFIG_PAYLOAD: pop = beat_valid;
      STEP_PAYLOAD:   pop = beat_valid & ~step_start & (beat_error | pay_ready);
      DRAIN:          pop = beat_valid;
      DROP:           pop = beat_valid;
      default:        pop = 1'b0;
    endcase
    // Nothing is taken while the units' reset is asserted, as for the formatter's offer
    if (!units_released) begin
      pop = 1'b0;
    end
  end

  assign cfg_beat          = beat_data;
  assign cfg_head0_valid   = (state == IDLE) & beat_valid & header_is_config;
  assign cfg_head1_valid   = (state == CONFIG_HEAD) & beat_valid;
  assign cfg_payload_valid = (state == CONFIG_PAYLOAD) & beat_valid & ~beat_error;

  always_comb begin
    ack_now = 1'b0;
    if (state == RESUME && !rx_open && ack_owed && !tx_open) begin
      ack_now = 1'b1;
    end
    if (state == DROP && pop && beat_last) begin
      ack_now = 1'b1;
    end
    if (state == REPLY_WAIT && reply_done) begin
      ack_now = 1'b1;
    end
    if (!units_released) begin
      ack_now = 1'b0;
    end
  end

  // Packet framing flags are link state: they survive a core reset
  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rx_open    <= 1'b0;
      ack_owed   <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      rx_open    <= (rx_open | (pop & (state == IDLE))) & ~(pop & beat_last);
      ack_owed   <= (ack_owed | (pop & beat_last)) & ~ack_now;
      ack_toggle <= ack_toggle ^ ack_now;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state            <= RESUME;
      remaining        <= 16'd0;
      remaining_one    <= 1'b0;
      remaining_zero   <= 1'b1;
      packet_length    <= 16'd0;
      error_code       <= 4'd0;
      packet_is_config <= 1'b0;
      step_start       <= 1'b0;
      step_go          <= 1'b0;
      step_cancel      <= 1'b0;
      cfg_close        <= 1'b0;
      cfg_close_ok     <= 1'b0;
      reply_valid      <= 1'b0;
      reply_kind       <= REPLY_ERROR;
      reply_code       <= 4'd0;
    end else begin
      step_start   <= 1'b0;
      step_go      <= 1'b0;
      step_cancel  <= 1'b0;
      cfg_close    <= 1'b0;
      cfg_close_ok <= 1'b0;
      reply_valid  <= 1'b0;

      // Position within the packet
      if (pop && state == IDLE) begin
        remaining      <= header_length;
        remaining_one  <= header_length == 16'd1;
        remaining_zero <= header_length == 16'd0;
      end else if (pop) begin
        remaining      <= remaining - {15'd0, ~remaining_zero};
        remaining_one  <= remaining == 16'd2;
        remaining_zero <= remaining_zero | remaining_one;
      end

      if (abort) begin
        state <= RESUME;
      end else begin
        case (state)
          RESUME: begin
            if (rx_open) begin
              state <= DROP;
            end else if (ack_owed && tx_open) begin
              state <= REPLY_WAIT;
            end else begin
              state <= IDLE;
            end
          end

          IDLE: begin
            if (pop) begin
              error_code       <= header_error;
              packet_length    <= header_length;
              packet_is_config <= header_is_config;
              if (header_is_config && beat_last) begin
                cfg_close <= 1'b1;
                state     <= CONFIG_FINISH;
              end else if (header_is_config && header_error == 4'd0) begin
                state <= CONFIG_HEAD;
              end else if (header_error == 4'd0) begin
                step_start <= 1'b1;
                state      <= STEP_PAYLOAD;
              end else if (beat_last) begin
                reply_valid <= 1'b1;
                reply_kind  <= REPLY_ERROR;
                reply_code  <= header_error;
                state       <= REPLY_WAIT;
              end else begin
                state <= DRAIN;
              end
            end
          end

          CONFIG_HEAD: begin
            if (pop && beat_last) begin
              // A configuration never ends on its second header beat
              error_code <= CODE_BAD_LENGTH;
              cfg_close  <= 1'b1;
              state      <= CONFIG_FINISH;
            end else if (pop) begin
              error_code <= drain_code;
              state      <= beat_error ? DRAIN : CONFIG_CHECK;
            end
          end

          // Payload goes on only for a consistent header; a lanes mismatch alone still checks it
          CONFIG_CHECK: begin
            if (cfg_header_ready) begin
              if ({1'b0, packet_length} != cfg_expected_length) begin
                error_code <= CODE_BAD_LENGTH;
                state      <= DRAIN;
              end else if (cfg_header_code == CODE_LIMIT) begin
                state <= DRAIN;
              end else begin
                state <= CONFIG_PAYLOAD;
              end
            end
          end

          CONFIG_PAYLOAD: begin
            if (pop) begin
              error_code <= drain_code;
              if (beat_last) begin
                cfg_close    <= 1'b1;
                cfg_close_ok <= ~beat_error;
                state        <= CONFIG_FINISH;
              end else if (beat_error) begin
                state <= DRAIN;
              end
            end
          end

          CONFIG_FINISH: begin
            if (cfg_finish) begin
              reply_valid <= 1'b1;
              reply_kind  <= (finish_code == 4'd0) ? REPLY_CONFIG_OK : REPLY_ERROR;
              reply_code  <= finish_code;
              state       <= REPLY_WAIT;
            end
          end

          STEP_PAYLOAD: begin
            if (pop && beat_error) begin
              error_code  <= CODE_BAD_LENGTH;
              step_cancel <= 1'b1;
              if (beat_last) begin
                reply_valid <= 1'b1;
                reply_kind  <= REPLY_ERROR;
                reply_code  <= CODE_BAD_LENGTH;
                state       <= REPLY_WAIT;
              end else begin
                state <= DRAIN;
              end
            end else if (pay_handshake && beat_last) begin
              step_go     <= 1'b1;
              reply_valid <= 1'b1;
              reply_kind  <= REPLY_RESULT;
              reply_code  <= 4'd0;
              state       <= REPLY_WAIT;
            end
          end

          DRAIN: begin
            if (pop) begin
              error_code <= drain_code;
              if (beat_last && packet_is_config) begin
                cfg_close <= 1'b1;
                state     <= CONFIG_FINISH;
              end else if (beat_last) begin
                reply_valid <= 1'b1;
                reply_kind  <= REPLY_ERROR;
                reply_code  <= drain_code;
                state       <= REPLY_WAIT;
              end
            end
          end

          // Rest of a packet cut by a core reset, dropped without reply
          DROP: begin
            if (pop && beat_last) begin
              state <= IDLE;
            end
          end

          REPLY_WAIT: begin
            if (reply_done) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= RESUME;
          end
        endcase
      end
    end
  end

  assign busy = (state != IDLE) & (state != RESUME);

  // A beat shows in the FIFO a cycle before it reaches the beat register, so the units behind a
  // gate woken by this are clocked from the cycle of the first header.
  assign wake = ~fifo_empty | beat_valid | (state != IDLE);

  // ASSERTIONS
  rx_no_overrun: assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
    s_axis_tready |-> !skid_tail_valid);
  rx_pop_valid: assert property (@(posedge core_clk) disable iff (!link_rst_n)
    pop |-> beat_valid);

  // Every load of a gated register lands
  rx_word_written: assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
    fifo_push |=> storage[$past(wr_address)] === $past(skid_head));
  rx_skid_head_loaded: assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
    (fifo_push && skid_tail_valid) || (accept && (fifo_push || !skid_head_valid))
    |=> skid_head === $past(skid_head_next));
  rx_skid_tail_loaded: assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
    accept && (fifo_push ? skid_tail_valid : skid_head_valid) |=> skid_tail === $past(input_entry));

endmodule
