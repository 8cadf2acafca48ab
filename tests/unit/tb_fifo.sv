// Clock-crossing FIFOs of stream_tx and stream_rx, driven and checked at their ports.
module tb_fifo;

  localparam int TX_REPLIES   = 2500;
  localparam int RX_PACKETS   = 4000;
  localparam int RESET_GAP_NS = 20000;

  // CLOCKS
  // The fabric clock starts at an odd offset and stretches now and then by a few ps, so the
  // two clock phases keep sliding against each other.
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial forever #(`CORE_PERIOD_NS * 0.5ns) core_clk = ~core_clk;

  initial begin
    #2.37ns;
    forever begin
      fabric_clk = 1'b1;
      #5ns;
      fabric_clk = 1'b0;
      #5ns;
      if ($urandom_range(5) == 0) #(0.001 * $urandom_range(60, 1));
    end
  end

  // RESETS
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic link_up;
  logic link_rst_n;
  logic abort;
  logic core_ready;
  logic core_ready_fabric;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (fabric_rst_sync_n)
  );

  // Link reset on the core side, as the top level derives it
  sync_cell #(.WIDTH(1)) u_link_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n | fabric_rst_n),
    .d     (fabric_rst_sync_n),
    .q     (link_up)
  );

  assign link_rst_n = link_up;
  assign abort      = ~link_up;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= link_up;
    end
  end

  sync_cell #(.WIDTH(1)) u_core_ready_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_sync_n),
    .d     (core_ready),
    .q     (core_ready_fabric)
  );

  int failed = 0;
  // A synchronized reset that starts low has no falling edge, so its registers clear only at their
  // first clock edge. The reset-level check therefore starts after power-up.
  bit powered_up = 1'b0;

  task automatic fail(input string message);
    if (failed < 30) $display("FAIL %0t: %s", $realtime, message);
    failed++;
  endtask

  // ===========================================================================
  // STREAM_TX
  // ===========================================================================

  logic        tx_test_enable = 1'b0;
  logic        reply_valid = 1'b0;
  logic [1:0]  reply_kind = '0;
  logic [3:0]  reply_code = '0;
  logic [8:0]  order = 9'd1;
  logic        reply_done;
  logic [3:0]  reply_done_code;
  logic        result_done;
  logic        tx_open;
  logic        res_valid = 1'b0;
  logic [8:0]  res_replaced_primal = '0;
  logic [8:0]  res_replaced_dual = '0;
  logic [8:0]  res_positive = '0;
  logic [8:0]  res_negative = '0;
  logic [31:0] res_min_pivot = '0;
  logic [7:0]  res_min_column = '0;
  logic        res_nonfinite = 1'b0;
  logic        res_nonfinite_assembly = 1'b0;
  logic        res_nonfinite_factor = 1'b0;
  logic        res_nonfinite_solve = 1'b0;
  logic        x_rd_en;
  logic [7:0]  x_rd_addr;
  logic [31:0] x_rd_data = '0;
  logic        res_done;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        tx_busy;
  logic        tx_format_enable;
  int          tx_drain;

  // Formatter clock enable as the block drives it: open with work and for a drain time after it
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_drain <= 8;
    end else if (tx_busy || reply_valid || res_valid || abort) begin
      tx_drain <= 8;
    end else if (tx_drain > 0) begin
      tx_drain <= tx_drain - 1;
    end
  end

  assign tx_format_enable = (tx_drain > 1) || reply_valid || abort;

  stream_tx dut_tx (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_sync_n),
    .units_released         (core_rst_sync_n),
    .link_rst_n             (link_rst_n),
    .abort                  (abort),
    .format_enable          (tx_format_enable),
    .busy                   (tx_busy),
    .reply_valid            (reply_valid),
    .reply_kind             (reply_kind),
    .reply_code             (reply_code),
    .order                  (order),
    .reply_done             (reply_done),
    .reply_done_code        (reply_done_code),
    .result_done            (result_done),
    .tx_open                (tx_open),
    .res_valid              (res_valid),
    .res_replaced_primal    (res_replaced_primal),
    .res_replaced_dual      (res_replaced_dual),
    .res_positive           (res_positive),
    .res_negative           (res_negative),
    .res_min_pivot          (res_min_pivot),
    .res_min_column         (res_min_column),
    .res_nonfinite          (res_nonfinite),
    .res_nonfinite_assembly (res_nonfinite_assembly),
    .res_nonfinite_factor   (res_nonfinite_factor),
    .res_nonfinite_solve    (res_nonfinite_solve),
    .x_rd_en                (x_rd_en),
    .x_rd_addr              (x_rd_addr),
    .x_rd_data              (x_rd_data),
    .res_done               (res_done),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_sync_n),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tkeep           (m_axis_tkeep),
    .m_axis_tlast           (m_axis_tlast),
`ifdef TX_TEST_PORT
    .`TX_TEST_PORT          (tx_test_enable),
`endif
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tready          (m_axis_tready)
  );

  // x memory with the read latency of the solution bank (data two cycles after x_rd_en)
  logic [31:0] x_memory [256];
  logic        x_request;
  logic [7:0]  x_request_addr;

  always @(posedge core_clk) begin
    x_request <= x_rd_en;
    x_request_addr <= x_rd_addr;
    if (x_request) x_rd_data <= x_memory[x_request_addr];
  end

  localparam logic [1:0] KIND_ERROR     = 2'd0;
  localparam logic [1:0] KIND_CONFIG_OK = 2'd1;
  localparam logic [1:0] KIND_RESULT    = 2'd2;

  function automatic logic [64:0] cut_beat();
    return {1'b1, 28'd0, 4'd7, 16'd0, 8'd0, 8'h80};
  endfunction

  // TX SCOREBOARD
  // One entry per reply in the order written. A reply cut by a core reset may end after any
  // prefix: with nothing, with some beats and a CUT beat, or whole.
  logic [64:0] tx_beats [int][$];
  bit          tx_cuttable [int];
  int          tx_order [$];
  int          tx_position = 0;
  int          tx_delivered = 0;
  int          tx_cut_seen = 0;
  int          tx_replies_lost = 0;
  bit          tx_collect = 1'b0;          // shift-mode check collects beats instead
  logic [64:0] tx_collected [$];
  bit          tx_hold_pending = 1'b0;
  logic [64:0] tx_hold_beat;
  bit          tx_undecided = 1'b0;        // first beat of a cut reply may open the next one
  logic [64:0] tx_pending [$];
  logic [64:0] tx_inbox [$];

  task automatic tx_expect(input int id, input logic [1:0] kind, input logic [3:0] code, input logic [8:0] n);
    logic [15:0] length;
    logic [31:0] high;
    tx_beats[id] = {};
    tx_cuttable[id] = 1'b0;
    case (kind)
      KIND_ERROR:     tx_beats[id].push_back({1'b1, 28'd0, code, 16'd0, 8'd0, 8'h80});
      KIND_CONFIG_OK: tx_beats[id].push_back({1'b1, 16'd0, 7'd0, n, 16'd0, 8'd0, 8'h82});
      default: begin
        length = 16'((int'(n) + 1) / 2 + 2);
        tx_beats[id].push_back({1'b0, 16'd0, 7'd0, n, length, 8'd0, 8'h81});
        for (int i = 0; i < int'(n); i += 2) begin
          high = (i + 1 < int'(n)) ? x_memory[i + 1] : 32'd0;
          tx_beats[id].push_back({1'b0, high, x_memory[i]});
        end
        tx_beats[id].push_back({1'b0, 7'd0, res_negative, 7'd0, res_positive, 7'd0, res_replaced_dual,
                                7'd0, res_replaced_primal});
        tx_beats[id].push_back({1'b1, 12'd0, res_nonfinite_solve, res_nonfinite_factor,
                                res_nonfinite_assembly, res_nonfinite, 8'd0, res_min_column, res_min_pivot});
      end
    endcase
    tx_order.push_back(id);
  endtask

  // Beats from reply tx_order[index] at beat position on, under the matching rules below, without
  // taking them. closed tells whether that first reply ended within the beats.
  function automatic bit tx_fits(int index, int position, logic [64:0] beats [$], output bit closed);
    int id;
    bit taken;
    int first;
    first = index;
    closed = 1'b0;
    foreach (beats[k]) begin
      taken = 1'b0;
      while (!taken) begin
        if (index >= tx_order.size()) return 1'b0;
        id = tx_order[index];
        if (position < tx_beats[id].size() && beats[k] == tx_beats[id][position]) begin
          position++;
          taken = 1'b1;
        end else if (tx_cuttable[id] && position > 0 && beats[k] == cut_beat()) begin
          position = tx_beats[id].size();
          taken = 1'b1;
        end else if (tx_cuttable[id] && position == 0) begin
          index++;
        end else begin
          return 1'b0;
        end
        if (position == tx_beats[id].size()) begin
          if (index == first) closed = 1'b1;
          index++;
          position = 0;
        end
      end
    end
    return 1'b1;
  endfunction

  // A reply cut before its first beat was written gives no beat, and the reply after it may begin
  // with the same header. Such a beat is held until the beats after it fit only one reading, and
  // the cut reply keeps it if both still fit when it closes.
  task automatic tx_decide(input bit forced);
    bit written_fits;
    bit dropped_fits;
    bit written_closed;
    bit unused;
    logic [64:0] beats [$];
    written_fits = tx_fits(0, 0, tx_pending, written_closed);
    dropped_fits = tx_fits(1, 0, tx_pending, unused);
    if (written_fits && dropped_fits && !written_closed && !forced) return;
    beats = tx_pending;
    tx_pending = {};
    tx_undecided = 1'b0;
    if (!written_fits && dropped_fits) begin
      void'(tx_order.pop_front());
    end else begin
      tx_position = 1;
      tx_delivered++;
      void'(beats.pop_front());
      if (tx_position == tx_beats[tx_order[0]].size()) begin
        void'(tx_order.pop_front());
        tx_position = 0;
      end
    end
    for (int k = beats.size() - 1; k >= 0; k--) tx_inbox.push_front(beats[k]);
  endtask

  task automatic tx_consume(input logic [64:0] beat);
    if (tx_collect) begin
      tx_collected.push_back(beat);
      return;
    end
    tx_inbox.push_back(beat);
    while (tx_inbox.size() > 0) tx_take(tx_inbox.pop_front());
  endtask

  task automatic tx_take(input logic [64:0] beat);
    int id;
    bit unused;
    if (tx_undecided) begin
      tx_pending.push_back(beat);
      tx_decide(1'b0);
      return;
    end
    forever begin
      if (tx_order.size() == 0) begin
        fail($sformatf("m_axis beat %h last=%0d with no reply outstanding", beat[63:0], beat[64]));
        return;
      end
      id = tx_order[0];
      if (tx_cuttable[id] && tx_position == 0 && beat == tx_beats[id][0] && tx_fits(1, 0, {beat}, unused)) begin
        tx_undecided = 1'b1;
        tx_pending = {beat};
        tx_decide(1'b0);
        return;
      end
      if (tx_position < tx_beats[id].size() && beat == tx_beats[id][tx_position]) begin
        tx_position++;
        tx_delivered++;
        if (tx_position == tx_beats[id].size()) begin
          void'(tx_order.pop_front());
          tx_position = 0;
        end
        return;
      end
      if (tx_cuttable[id] && tx_position > 0 && beat == cut_beat()) begin
        void'(tx_order.pop_front());
        tx_position = 0;
        tx_delivered++;
        tx_cut_seen++;
        return;
      end
      if (tx_cuttable[id] && tx_position == 0) begin
        // Cut before its first beat was written, so neither the reply nor a CUT beat comes
        void'(tx_order.pop_front());
        continue;
      end
      fail($sformatf("m_axis beat %0d of reply %0d: got %h last=%0d, want %h last=%0d", tx_position, id,
                     beat[63:0], beat[64], tx_beats[id][tx_position][63:0], tx_beats[id][tx_position][64]));
      tx_position++;
      if (tx_position >= tx_beats[id].size()) begin
        void'(tx_order.pop_front());
        tx_position = 0;
      end
      return;
    end
  endtask

  // A fabric reset empties the output FIFO and loses every reply in it
  task automatic tx_drop_all();
    if (tx_undecided) tx_decide(1'b1);
    while (tx_inbox.size() > 0) tx_take(tx_inbox.pop_front());
    tx_replies_lost += tx_order.size();
    tx_order = {};
    tx_position = 0;
    tx_hold_pending = 1'b0;
  endtask

  // Handshakes, hold and keep
  always @(posedge fabric_clk) begin
    if (fabric_rst_sync_n) begin
      if (tx_hold_pending && !tx_collect && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != tx_hold_beat)) begin
        fail("m_axis beat changed or withdrawn before its handshake");
      end
      if (m_axis_tvalid && m_axis_tkeep !== 8'hFF) fail("m_axis_tkeep not 8'hFF with tvalid");
      if (m_axis_tvalid && m_axis_tready) tx_consume({m_axis_tlast, m_axis_tdata});
      tx_hold_pending = m_axis_tvalid && !m_axis_tready;
      tx_hold_beat = {m_axis_tlast, m_axis_tdata};
    end else begin
      tx_hold_pending = 1'b0;
      if (powered_up && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during the fabric reset");
    end
  end

  // TX READER
  int reader_mode = 0;      // 0 random, 1 held low, 2 always ready
  int reader_left = 0;
  int reader_pattern = 0;

  initial begin
    forever begin
      @(negedge fabric_clk);
      if (reader_mode == 1) begin
        m_axis_tready = 1'b0;
      end else if (reader_mode == 2) begin
        m_axis_tready = 1'b1;
      end else begin
        if (reader_left == 0) begin
          reader_pattern = $urandom_range(5);
          reader_left = (reader_pattern == 3) ? $urandom_range(600, 60) : $urandom_range(80, 1);
        end
        reader_left--;
        case (reader_pattern)
          0, 1:    m_axis_tready = 1'b1;
          2:       m_axis_tready = $urandom_range(1) == 0;
          3:       m_axis_tready = 1'b0;                    // FIFO fills to its limit
          4:       m_axis_tready = $urandom_range(4) != 0;
          default: m_axis_tready = $urandom_range(4) == 0;
        endcase
      end
    end
  end

  // TX WRITER
  bit park_request = 1'b0;
  bit tx_parked = 1'b0;
  bit rx_parked = 1'b0;
  bit tx_finished = 1'b0;
  bit rx_finished = 1'b0;
  int tx_issued = 0;
  int tx_results = 0;

  task automatic tx_settle();
    // After a reset the formatter first closes a cut reply, so wait for tx_open to fall
    int count = 0;
    while (!(link_up && core_rst_sync_n && !tx_open)) begin
      @(negedge core_clk);
      if (reply_done && reply_done_code != 4'd7) fail("reply_done after a reset without the CUT code");
      if (++count > 200000) begin
        fail("stream_tx did not settle after a reset");
        $fatal(1, "BENCH FAIL: stream_tx hung");
      end
    end
    repeat (4) begin
      @(negedge core_clk);
      if (reply_done && reply_done_code != 4'd7) fail("reply_done after a reset without the CUT code");
    end
  endtask

  function automatic logic [8:0] pick_order();
    case ($urandom_range(5))
      0:       return 9'($urandom_range(4, 1));
      1:       return 9'($urandom_range(256, 250));
      2:       return 9'($urandom_range(40, 5));
      default: return 9'($urandom_range(256, 1));
    endcase
  endfunction

  // Issue one reply and wait until it is written. finished stays 0 when it parks in the middle.
  task automatic tx_reply(input int id, input logic [1:0] kind, input logic [3:0] code,
                          input logic [8:0] n, input bit may_park, output bit finished);
    int countdown = -1;
    int waited = 0;
    bit seen_result = 1'b0;
    finished = 1'b0;
    @(negedge core_clk);
    order = n;
    if (kind == KIND_RESULT) begin
      for (int i = 0; i < 256; i++) x_memory[i] = $urandom();
      res_replaced_primal = 9'($urandom());
      res_replaced_dual = 9'($urandom());
      res_positive = 9'($urandom());
      res_negative = 9'($urandom());
      res_min_pivot = $urandom();
      res_min_column = 8'($urandom());
      {res_nonfinite, res_nonfinite_assembly, res_nonfinite_factor, res_nonfinite_solve} = 4'($urandom());
    end
    tx_expect(id, kind, code, n);
    repeat ($urandom_range(2)) @(negedge core_clk);
    reply_valid = 1'b1;
    reply_kind = kind;
    reply_code = code;
    @(negedge core_clk);
    reply_valid = 1'b0;
    reply_kind = 2'($urandom());
    reply_code = 4'($urandom());
    if (kind == KIND_RESULT) begin
      repeat ($urandom_range(30)) @(negedge core_clk);
      res_valid = 1'b1;
      @(negedge core_clk);
      res_valid = 1'b0;
    end
    forever begin
      if (reply_done) begin
        if (reply_done_code !== code) fail($sformatf("reply_done_code %0d, want %0d", reply_done_code, code));
        if (result_done !== (kind == KIND_RESULT)) fail("result_done wrong for the reply kind");
        if (kind == KIND_RESULT && !seen_result) fail("reply_done of a RESULT before res_done");
        finished = 1'b1;
        return;
      end
      if (res_done) seen_result = 1'b1;
      if (may_park && park_request && kind == KIND_RESULT && countdown < 0) begin
        countdown = $urandom_range(2) != 0 ? int'($urandom_range(120)) : 1 << 30;
      end
      if (countdown == 0) begin
        tx_cuttable[id] = 1'b1;
        return;
      end
      if (countdown > 0) countdown--;
      if (++waited > 400000) begin
        fail($sformatf("reply %0d never completed", id));
        $fatal(1, "BENCH FAIL: stream_tx hung");
      end
      @(negedge core_clk);
    end
  endtask

  initial begin : tx_writer
    bit          finished;
    logic [1:0]  kind;
    logic [3:0]  code;
    wait (link_up && core_rst_sync_n);
    tx_settle();
    while (tx_issued < TX_REPLIES) begin
      if (park_request) begin
        tx_parked = 1'b1;
        wait (!park_request);
        tx_parked = 1'b0;
        tx_settle();
      end
      case ($urandom_range(9))
        0, 1:    begin kind = KIND_ERROR; code = 4'($urandom_range(6, 1)); end
        2:       begin kind = KIND_CONFIG_OK; code = 4'd0; end
        default: begin kind = KIND_RESULT; code = 4'd0; end
      endcase
      tx_reply(tx_issued, kind, code, pick_order(), 1'b1, finished);
      if (kind == KIND_RESULT) tx_results++;
      tx_issued++;
      if (!finished) begin
        tx_parked = 1'b1;
        wait (!park_request);
        tx_parked = 1'b0;
        tx_settle();
      end else begin
        repeat ($urandom_range(1) == 0 ? 0 : $urandom_range(20)) @(negedge core_clk);
      end
    end
    tx_finished = 1'b1;
  end

  // ===========================================================================
  // STREAM_RX
  // ===========================================================================

  logic        rx_test_enable = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = 8'hFF;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        cfg_head0_valid;
  logic        cfg_head1_valid;
  logic        cfg_payload_valid;
  logic [63:0] cfg_beat;
  logic        cfg_close;
  logic        cfg_close_ok;
  logic        cfg_header_ready = 1'b0;
  logic [3:0]  cfg_header_code = '0;
  logic [16:0] cfg_expected_length = '0;
  logic        cfg_finish = 1'b0;
  logic [3:0]  cfg_finish_code = '0;
  logic        configured = 1'b1;
  logic [15:0] step_length = 16'd1;
  logic        step_start;
  logic        pay_valid;
  logic [63:0] pay_data;
  logic        pay_ready = 1'b0;
  logic        step_go;
  logic        step_cancel;
  logic        rx_reply_valid;
  logic [1:0]  rx_reply_kind;
  logic [3:0]  rx_reply_code;
  logic        rx_reply_done = 1'b0;
  logic        rx_busy;
  logic        rx_wake;

  stream_rx dut_rx (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_sync_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .core_ready_fabric   (core_ready_fabric),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .units_released      (core_rst_sync_n),
    .link_rst_n          (link_rst_n),
    .abort               (abort),
    .cfg_head0_valid     (cfg_head0_valid),
    .cfg_head1_valid     (cfg_head1_valid),
    .cfg_payload_valid   (cfg_payload_valid),
    .cfg_beat            (cfg_beat),
    .cfg_close           (cfg_close),
    .cfg_close_ok        (cfg_close_ok),
    .cfg_header_ready    (cfg_header_ready),
    .cfg_header_code     (cfg_header_code),
    .cfg_expected_length (cfg_expected_length),
    .cfg_finish          (cfg_finish),
    .cfg_finish_code     (cfg_finish_code),
    .configured          (configured),
    .step_length         (step_length),
    .step_start          (step_start),
    .pay_valid           (pay_valid),
    .pay_data            (pay_data),
    .pay_ready           (pay_ready),
    .step_go             (step_go),
    .step_cancel         (step_cancel),
    .reply_valid         (rx_reply_valid),
    .reply_kind          (rx_reply_kind),
    .reply_code          (rx_reply_code),
    .reply_done          (rx_reply_done),
    .tx_open             (1'b0),
`ifdef RX_TEST_PORT
    .`RX_TEST_PORT       (rx_test_enable),
`endif
    .busy                (rx_busy),
    .wake                (rx_wake)
  );

  // RX PACKETS
  // Every packet's beats go on a queue for the core side, which checks each strobe against it.
  typedef enum int {PACKET_STEP, PACKET_CONFIG, PACKET_BAD} packet_kind_t;

  packet_kind_t rx_kind [$];
  logic [63:0]  rx_beats [int][$];
  int           rx_sent = 0;
  int           rx_done = 0;
  int           rx_checked_beats = 0;
  int           rx_accepted_beats = 0;
  bit           rx_awaiting_ack = 1'b0;
  bit           rx_collect = 1'b0;
  logic [63:0]  rx_collected [$];

  task automatic rx_send_beat(input logic [63:0] data, input logic last);
    // Idle cycles inside a packet are allowed anywhere
    while ($urandom_range(3) == 0) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {$urandom(), $urandom()};
      s_axis_tlast = 1'($urandom_range(1));
      @(negedge fabric_clk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tkeep = 8'hFF;
    // tready is a register, so its value now is the one the coming edge samples
    while (!s_axis_tready) @(negedge fabric_clk);
    @(negedge fabric_clk);
    s_axis_tvalid = 1'b0;
  endtask

  // Accepted beats, and the rule that a tlast closes the port until the reply is written
  always @(posedge fabric_clk) begin
    if (fabric_rst_sync_n && s_axis_tvalid && s_axis_tready) begin
      if (rx_awaiting_ack) fail("s_axis took a beat before the reply to the previous packet was written");
      rx_accepted_beats++;
      if (s_axis_tlast) rx_awaiting_ack = 1'b1;
    end
  end

  task automatic rx_send_packet(input int id);
    packet_kind_t kind;
    int           length;
    logic [63:0]  header;
    int           pick;
    pick = $urandom_range(9);
    if (pick < 6) begin
      kind = PACKET_STEP;
      length = $urandom_range(3) == 0 ? $urandom_range(60, 20) : $urandom_range(12, 1);
      step_length = 16'(length);
      header = {$urandom(), 16'(length), 8'($urandom()), 8'h02};
    end else if (pick < 9) begin
      kind = PACKET_CONFIG;
      length = $urandom_range(30, 2);
      cfg_expected_length = 17'(length);
      header = {$urandom(), 16'(length), 8'($urandom()), 8'h01};
    end else begin
      kind = PACKET_BAD;
      length = $urandom_range(20, 0);
      header = {$urandom(), 16'(length), 8'($urandom()), 8'($urandom_range(255, 3))};
    end
    rx_beats[id] = {};
    rx_beats[id].push_back(header);
    for (int i = 0; i < length; i++) rx_beats[id].push_back({$urandom(), $urandom()});
    rx_kind.push_back(kind);
    rx_sent++;
    for (int i = 0; i <= length; i++) rx_send_beat(rx_beats[id][i], i == length);
  endtask

  int rx_next_id = 0;

  initial begin : rx_host
    @(negedge fabric_clk);
    while (rx_next_id < RX_PACKETS) begin
      // A packet is sent only once the previous reply is done, so a park finds the link quiet
      wait (!rx_awaiting_ack);
      if (park_request) begin
        rx_parked = 1'b1;
        wait (!park_request);
        rx_parked = 1'b0;
      end
      @(negedge fabric_clk);
      rx_send_packet(rx_next_id);
      rx_next_id++;
      repeat ($urandom_range(1) == 0 ? 0 : $urandom_range(30)) @(negedge fabric_clk);
    end
    wait (!rx_awaiting_ack);
    rx_finished = 1'b1;
  end

  // RX SINK (core side)
  int sink_mode = 0;        // 0 random pay_ready, 1 held low, 2 always ready
  int sink_left = 0;
  int sink_pattern = 0;
  int sink_packet = 0;
  int sink_beat = 0;
  bit sink_started = 1'b0;
  int finish_countdown = -1;
  int ready_countdown = -1;
  int done_countdown = -1;
  logic [1:0] expect_kind;
  logic [3:0] expect_code;

  function automatic void next_pay_ready();
    if (sink_mode == 1) begin
      pay_ready = 1'b0;
      return;
    end
    if (sink_mode == 2) begin
      pay_ready = 1'b1;
      return;
    end
    if (sink_left == 0) begin
      sink_pattern = $urandom_range(4);
      sink_left = sink_pattern == 3 ? $urandom_range(400, 40) : $urandom_range(60, 1);
    end
    sink_left--;
    case (sink_pattern)
      0, 1:    pay_ready = 1'b1;
      2:       pay_ready = $urandom_range(1) == 0;
      3:       pay_ready = 1'b0;                         // input FIFO fills up
      default: pay_ready = $urandom_range(3) != 0;
    endcase
  endfunction

  task automatic sink_check_beat(input string what, input logic [63:0] data);
    if (rx_collect) begin
      if (what == "pay") rx_collected.push_back(data);
      return;
    end
    if (sink_packet >= rx_kind.size()) begin
      fail($sformatf("%s strobe with no packet sent, data %h", what, data));
      return;
    end
    if (sink_beat >= rx_beats[sink_packet].size()) begin
      fail($sformatf("%s strobe past the end of packet %0d", what, sink_packet));
      return;
    end
    if (data !== rx_beats[sink_packet][sink_beat]) begin
      fail($sformatf("%s beat %0d of packet %0d: got %h, want %h", what, sink_beat, sink_packet, data,
                     rx_beats[sink_packet][sink_beat]));
    end
    rx_checked_beats++;
    sink_beat++;
  endtask

  task automatic sink_reset();
    sink_beat = 0;
    sink_started = 1'b0;
    finish_countdown = -1;
    ready_countdown = -1;
    done_countdown = -1;
    cfg_header_ready = 1'b0;
    cfg_finish = 1'b0;
    rx_reply_done = 1'b0;
  endtask

  initial begin : rx_sink
    packet_kind_t kind;
    forever begin
      @(negedge core_clk);
      cfg_finish = 1'b0;
      rx_reply_done = 1'b0;
      if (!core_rst_sync_n || !link_up) begin
        sink_reset();
        next_pay_ready();
        continue;
      end
      next_pay_ready();
      kind = sink_packet < rx_kind.size() ? rx_kind[sink_packet] : PACKET_BAD;

      if (cfg_head0_valid) begin
        if (kind != PACKET_CONFIG || sink_beat != 0) fail("cfg_head0_valid outside a CONFIG header");
        sink_check_beat("cfg_head0", cfg_beat);
      end
      if (cfg_head1_valid) begin
        if (kind != PACKET_CONFIG || sink_beat != 1) fail("cfg_head1_valid out of place");
        sink_check_beat("cfg_head1", cfg_beat);
        ready_countdown = $urandom_range(6);
      end
      if (cfg_payload_valid) begin
        if (kind != PACKET_CONFIG || sink_beat < 2) fail("cfg_payload_valid out of place");
        sink_check_beat("cfg_payload", cfg_beat);
      end
      if (step_start) begin
        if (kind != PACKET_STEP || sink_started) fail("step_start out of place");
        sink_started = 1'b1;
        sink_beat = 1;                                   // the header went past
      end
      if (pay_valid && pay_ready) begin
        if (kind != PACKET_STEP || !sink_started) fail("pay_valid outside a STEP payload");
        sink_check_beat("pay", pay_data);
      end
      if (step_cancel && !rx_collect) fail("step_cancel on a well-formed STEP");
      if (cfg_close) begin
        if (kind != PACKET_CONFIG) fail("cfg_close outside a CONFIG");
        if (!cfg_close_ok && !rx_collect) fail("cfg_close_ok low on a well-formed CONFIG");
        if (sink_beat != rx_beats[sink_packet].size()) fail("cfg_close before the last CONFIG beat");
        cfg_header_ready = 1'b0;
        ready_countdown = -1;
        finish_countdown = $urandom_range(8);
      end

      if (ready_countdown == 0) cfg_header_ready = 1'b1;
      if (ready_countdown >= 0) ready_countdown--;
      if (finish_countdown == 0) cfg_finish = 1'b1;
      if (finish_countdown >= 0) finish_countdown--;

      if (rx_reply_valid && !rx_collect) begin
        case (kind)
          PACKET_STEP: begin
            expect_kind = KIND_RESULT;
            expect_code = 4'd0;
            if (!step_go) fail("RESULT request without step_go");
            if (sink_beat != rx_beats[sink_packet].size()) fail("STEP reply before its last payload beat");
          end
          PACKET_CONFIG: begin
            expect_kind = KIND_CONFIG_OK;
            expect_code = 4'd0;
          end
          default: begin
            expect_kind = KIND_ERROR;
            expect_code = 4'd1;
          end
        endcase
        if (rx_reply_kind !== expect_kind || rx_reply_code !== expect_code) begin
          fail($sformatf("packet %0d reply kind %0d code %0d, want %0d code %0d", sink_packet,
                         rx_reply_kind, rx_reply_code, expect_kind, expect_code));
        end
        done_countdown = $urandom_range(20);
      end else if (step_go && !rx_collect) begin
        fail("step_go without a reply request");
      end

      // Reply written: the packet is closed and the port may open again
      if (done_countdown == 0) begin
        rx_reply_done = 1'b1;
        rx_awaiting_ack = 1'b0;
        rx_done++;
        sink_packet++;
        sink_beat = 0;
        sink_started = 1'b0;
      end
      if (done_countdown >= 0) done_countdown--;
    end
  end

  // ===========================================================================
  // BUSY AND WAKE FLAGS
  // ===========================================================================

  // Sampled just before each core clock edge. A reply is under way from the cycle after its request
  // to its reply_done cycle, and so is one with beats written but not its last (tx_open), also after
  // a core reset cut it. A done pulse needs one more edge to clear, so busy must be high with it too.
  bit tx_reply_active = 1'b0;
  int tx_busy_cycles = 0;

  always @(posedge core_clk) begin
    bit need_busy;
    if (!powered_up || !core_rst_sync_n || !link_up) begin
      tx_reply_active = 1'b0;
    end else begin
      need_busy = tx_reply_active || tx_open || reply_done || result_done || res_done;
      if (need_busy && tx_busy !== 1'b1) begin
        fail($sformatf("stream_tx busy=%b with a reply under way (reply %0s, tx_open %b, done pulses %b%b%b)",
                       tx_busy, tx_reply_active ? "in progress" : "none", tx_open, reply_done, result_done,
                       res_done));
      end
      if ((need_busy || reply_valid || res_valid) && tx_format_enable !== 1'b1) begin
        fail($sformatf("formatter enable low with a reply under way (reply_valid %b, res_valid %b, busy %b)",
                       reply_valid, res_valid, tx_busy));
      end
      if (need_busy) tx_busy_cycles++;
      if (reply_valid) tx_reply_active = 1'b1;
      if (reply_done) tx_reply_active = 1'b0;
    end
  end

  // The port takes one packet at a time. The parser takes a header (busy rises in the next cycle)
  // in the cycle after it reaches the core side of the FIFO, so wake must be high in both cycles.
  // A header that has waited longer than the crossing (one fabric cycle into the FIFO, two core
  // edges through the pointer synchronizer) also needs wake. From the take to the reply_done cycle
  // the packet is open.
  localparam int RX_CROSSING_EDGES = 4;

  bit rx_next_header = 1'b1;
  bit rx_header_waiting = 1'b0;
  int rx_header_edges = 0;
  bit rx_packet_open = 1'b0;
  bit rx_wake_before [2] = '{1'b0, 1'b0};
  bit rx_busy_before = 1'b0;
  int rx_headers_taken = 0;
  int rx_open_cycles = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      rx_next_header = 1'b1;
    end else if (s_axis_tvalid && s_axis_tready) begin
      if (rx_next_header) begin
        rx_header_waiting = 1'b1;
        rx_header_edges = 0;
      end
      rx_next_header = s_axis_tlast;
    end
  end

  always @(posedge core_clk) begin
    if (!powered_up || !core_rst_sync_n || !link_up) begin
      rx_header_waiting = 1'b0;
      rx_packet_open = 1'b0;
      rx_busy_before = 1'b0;
    end else begin
      if (rx_header_waiting && rx_header_edges >= RX_CROSSING_EDGES && rx_wake !== 1'b1) begin
        fail($sformatf("stream_rx wake=%b with a header waiting for %0d core edges", rx_wake, rx_header_edges));
      end
      if (rx_header_waiting && rx_busy === 1'b1 && !rx_busy_before) begin
        if (rx_wake_before[0] !== 1'b1 || rx_wake_before[1] !== 1'b1) begin
          fail($sformatf("stream_rx wake=%b in the cycle the parser took a header, %b in the cycle before",
                         rx_wake_before[0], rx_wake_before[1]));
        end
        rx_header_waiting = 1'b0;
        rx_packet_open = 1'b1;
        rx_headers_taken++;
      end
      if (rx_packet_open) begin
        if (rx_wake !== 1'b1) fail($sformatf("stream_rx wake=%b with packet %0d open", rx_wake, sink_packet));
        rx_open_cycles++;
        if (rx_reply_done) rx_packet_open = 1'b0;
      end
      rx_busy_before = rx_busy === 1'b1;
    end
    if (rx_header_waiting) rx_header_edges++;
    rx_wake_before[1] = rx_wake_before[0];
    rx_wake_before[0] = rx_wake === 1'b1;
  end

  // ===========================================================================
  // OCCUPANCY PROBES (coverage only)
  // ===========================================================================

  function automatic int gray_value(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return int'(value);
  endfunction

  int tx_max_fill = 0;
  int rx_max_fill = 0;
`ifndef NO_POINTER_PROBE
  always @(posedge fabric_clk) begin
    int fill;
    fill = (gray_value(dut_tx.wr_gray) - gray_value(dut_tx.rd_gray)) & 31;
    if (fill > tx_max_fill && fill <= 16) tx_max_fill = fill;
    fill = (gray_value(dut_rx.wr_gray) - gray_value(dut_rx.rd_gray)) & 31;
    if (fill > rx_max_fill && fill <= 16) rx_max_fill = fill;
  end
`endif

  // ===========================================================================
  // SHIFT-MODE CHECKS
  // ===========================================================================

  // With the test enable high every word register loads the shared write data, so words already
  // written all turn into one value. Returns the number of beats that show it.
  function automatic int overwritten_run(input logic [64:0] got [$], input logic [64:0] want [$]);
    int first = -1;
    int run = 0;
    for (int i = 0; i < got.size() && i < want.size(); i++) begin
      if (got[i] != want[i]) begin
        if (first < 0) first = i;
        else if (got[i] != got[first]) return -1;
        run++;
      end
    end
    return run;
  endfunction

  task automatic tx_shift_check();
    logic [64:0] want [$];
    bit          finished;
    int          run;
    reader_mode = 1;
    repeat (20) @(negedge fabric_clk);
    tx_collect = 1'b1;
    // The held output beat may change in shift mode, which the unit's own hold assertion forbids
    // in functional use only
    $assertoff(0, dut_tx);
    fork
      tx_reply(9999, KIND_RESULT, 4'd0, 9'd256, 1'b0, finished);
      begin
        repeat (600) @(negedge core_clk);
        @(negedge fabric_clk);
        tx_test_enable = 1'b1;
        repeat (4) @(negedge fabric_clk);
        tx_test_enable = 1'b0;
        reader_mode = 2;
      end
    join
    repeat (200) @(negedge fabric_clk);
    want = tx_beats[9999];
    run = overwritten_run(tx_collected, want);
    $display("stream_tx shift mode: %0d beats read, %0d overwritten with one value", tx_collected.size(), run);
    if (tx_collected.size() != want.size()) fail("stream_tx shift mode: reply length changed");
    if (run < 3) fail("stream_tx shift mode: the word gates did not open with the test enable");
    $asserton(0, dut_tx);
    tx_collect = 1'b0;
    tx_order = {};
    tx_position = 0;
    reader_mode = 0;
  endtask

  task automatic rx_shift_check();
    logic [64:0] got [$];
    logic [64:0] want [$];
    int          run;
    int          id;
    // The packet is left open, so that every entry in flight has tlast low and the parser keeps
    // waiting for payload whatever the words hold
    sink_mode = 1;
    rx_collect = 1'b1;
    id = rx_kind.size();
    rx_beats[id] = {};
    rx_beats[id].push_back({32'd0, 16'd40, 8'd0, 8'h02});
    for (int i = 0; i < 14; i++) rx_beats[id].push_back({$urandom(), $urandom()});
    rx_kind.push_back(PACKET_STEP);
    step_length = 16'd40;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b0;
    for (int i = 0; i < 15; i++) begin
      s_axis_tdata = rx_beats[id][i];
      while (!s_axis_tready) @(negedge fabric_clk);
      @(negedge fabric_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'h5A5A_0F0F_C3C3_9696;
    repeat (60) @(negedge fabric_clk);
    rx_test_enable = 1'b1;
    repeat (4) @(negedge fabric_clk);
    rx_test_enable = 1'b0;
    sink_mode = 2;
    repeat (200) @(negedge core_clk);
    foreach (rx_collected[i]) got.push_back({1'b0, rx_collected[i]});
    for (int i = 1; i < rx_beats[id].size(); i++) want.push_back({1'b0, rx_beats[id][i]});
    run = overwritten_run(got, want);
    $display("stream_rx shift mode: %0d payload beats read, %0d overwritten with one value", got.size(), run);
    if (got.size() != want.size()) fail("stream_rx shift mode: payload count changed");
    if (run < 3) fail("stream_rx shift mode: the word gates did not open with the test enable");
  endtask

  // ===========================================================================
  // RESET SEQUENCER AND END
  // ===========================================================================

  int core_resets = 0;
  int fabric_resets = 0;

  task automatic wait_link();
    int count = 0;
    while (!(link_up && core_rst_sync_n && core_ready_fabric)) begin
      @(negedge core_clk);
      if (++count > 10000) $fatal(1, "BENCH FAIL: link never came up");
    end
    repeat (5) @(negedge fabric_clk);
  endtask

  initial begin
    longint limit;
    $timeformat(-9, 2, " ns", 0);
    fork
      begin
        // Power-up: both resets fall before the first clock edge and clear the random start state
        #0.5ns;
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        #60ns;
        core_rst_n = 1'b1;
        #($urandom_range(40, 1) * 1.0ns);
        fabric_rst_n = 1'b1;
        powered_up = 1'b1;
        wait_link();
        while (!(tx_finished && rx_finished)) begin
          #(1.0ns * $urandom_range(2 * RESET_GAP_NS, RESET_GAP_NS / 2));
          if (tx_finished && rx_finished) break;
          park_request = 1'b1;
          wait ((tx_parked || tx_finished) && (rx_parked || rx_finished));
          repeat ($urandom_range(50)) @(negedge fabric_clk);
          if ($urandom_range(1) == 0) begin
            @(negedge fabric_clk);
            fabric_rst_n = 1'b0;
            tx_drop_all();
            #(1.0ns * $urandom_range(120, 45));
            fabric_rst_n = 1'b1;
            fabric_resets++;
          end else begin
            @(negedge core_clk);
            core_rst_n = 1'b0;
            #(1.0ns * $urandom_range(120, 45));
            core_rst_n = 1'b1;
            core_resets++;
          end
          wait_link();
          park_request = 1'b0;
        end
      end
      begin
        // Both sides must make progress: a corrupted header can leave the parser waiting for a
        // tlast that never comes
        int progress;
        int last_progress = -1;
        forever begin
          #200us;
          progress = tx_delivered + tx_replies_lost + rx_done + rx_checked_beats;
          if (progress == last_progress && !(tx_finished && rx_finished)) begin
            $display("FAIL no progress for 200 us: tx reply %0d of %0d at beat %0d, rx packet %0d of %0d (%0d sent), core beat %0d",
                     tx_issued, TX_REPLIES, tx_position, rx_done, RX_PACKETS, rx_sent, sink_beat);
            if (rx_reply_valid === 1'b0 && rx_done < rx_sent) begin
              $display("FAIL stream_rx holds packet %0d: pay_valid=%0d cfg strobes=%0d%0d%0d, beat on cfg_beat %h, header sent %h",
                       rx_done, pay_valid, cfg_head0_valid, cfg_head1_valid, cfg_payload_valid, cfg_beat,
                       rx_beats[rx_done][0]);
            end
            $fatal(1, "BENCH FAIL: stalled");
          end
          last_progress = progress;
        end
      end
      begin
        if (!$value$plusargs("limit_us=%d", limit)) limit = 20000;
        #(1.0us * limit);
        $display("FAIL time limit of %0d us reached: tx %0d/%0d replies, rx %0d/%0d packets", limit,
                 tx_issued, TX_REPLIES, rx_done, RX_PACKETS);
        $fatal(1, "BENCH FAIL: time-out");
      end
    join_any

    // Drain what is left in the output FIFO
    reader_mode = 2;
    repeat (400) @(negedge fabric_clk);
    if (tx_undecided) tx_decide(1'b1);
    while (tx_inbox.size() > 0) tx_take(tx_inbox.pop_front());
    if (tx_order.size() != 0) begin
      fail($sformatf("%0d replies never delivered, next is %0d at beat %0d", tx_order.size(), tx_order[0],
                     tx_position));
    end
    if (rx_done != RX_PACKETS) fail($sformatf("only %0d of %0d packets answered", rx_done, RX_PACKETS));

    $display("stream_tx: %0d replies (%0d RESULT), %0d beats delivered, %0d cut by a core reset, %0d lost in a fabric reset",
             tx_issued, tx_results, tx_delivered, tx_cut_seen, tx_replies_lost);
    $display("stream_rx: %0d packets, %0d beats taken, %0d beats checked at the core side", rx_done,
             rx_accepted_beats, rx_checked_beats);
    $display("resets: %0d core alone, %0d fabric alone; pointer wraps: tx %0d, rx %0d", core_resets, fabric_resets,
             tx_delivered / 16, rx_accepted_beats / 16);
`ifndef NO_POINTER_PROBE
    $display("largest occupancy seen: tx %0d words, rx %0d words", tx_max_fill, rx_max_fill);
`endif

    $display("stream_tx busy: %0d cycles with a reply under way checked", tx_busy_cycles);
    $display("stream_rx wake: %0d headers taken, %0d cycles with a packet open checked", rx_headers_taken,
             rx_open_cycles);
    if (tx_busy_cycles == 0 || rx_headers_taken == 0 || rx_open_cycles == 0) fail("a flag check saw no cycles");

`ifdef TX_TEST_PORT
    tx_shift_check();
`else
    $display("stream_tx shift mode: not run, the module has no test enable port");
`endif
`ifdef RX_TEST_PORT
    rx_shift_check();
`else
    $display("stream_rx shift mode: not run, the module has no test enable port");
`endif

    if (core_resets == 0 || fabric_resets == 0) fail("a reset kind never occurred");
    if (tx_cut_seen == 0) fail("no RESULT was cut by a core reset");
    if (failed != 0) $fatal(1, "BENCH FAIL: %0d mismatches", failed);
    $display("BENCH PASS");
    $finish;
  end

endmodule
