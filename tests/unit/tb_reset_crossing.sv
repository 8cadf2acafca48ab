// Two copies of the block whose core resets fall one core cycle apart, compared on the link registers of core_clk.
module tb_reset_crossing;

  localparam int MAX_BEATS = 4096;
  localparam real CORE_PERIOD = `CORE_PERIOD_NS;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real FABRIC_OFFSET = 2.371;
  localparam real RESET_DELAY = 0.1 * CORE_PERIOD;
  localparam real COMPARE_DELAY = 0.05 * CORE_PERIOD;
  localparam real ENABLE_LEAD = 0.02 * CORE_PERIOD;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // SHARED STIMULUS
  logic fabric_rst_n = 1'b0;
  logic core_rst_n_a = 1'b0;
  logic core_rst_n_b = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = 8'hFF;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic m_axis_tready = 1'b1;

  // COPY A
  wire s_axis_tready_a;
  wire [63:0] m_axis_tdata_a;
  wire [7:0] m_axis_tkeep_a;
  wire m_axis_tlast_a;
  wire m_axis_tvalid_a;
  wire status_busy_a;
  wire status_configured_a;
  wire [3:0] status_error_a;
  wire status_step_done_a;
  wire [15:0] scan_out_a;

  whakatane_ldl copy_a (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n_a),
    .fabric_rst_n      (fabric_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready_a),
    .m_axis_tdata      (m_axis_tdata_a),
    .m_axis_tkeep      (m_axis_tkeep_a),
    .m_axis_tlast      (m_axis_tlast_a),
    .m_axis_tvalid     (m_axis_tvalid_a),
    .m_axis_tready     (m_axis_tready),
    .status_busy       (status_busy_a),
    .status_configured (status_configured_a),
    .status_error      (status_error_a),
    .status_step_done  (status_step_done_a),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out_a)
  );

  // COPY B
  wire s_axis_tready_b;
  wire [63:0] m_axis_tdata_b;
  wire [7:0] m_axis_tkeep_b;
  wire m_axis_tlast_b;
  wire m_axis_tvalid_b;
  wire status_busy_b;
  wire status_configured_b;
  wire [3:0] status_error_b;
  wire status_step_done_b;
  wire [15:0] scan_out_b;

  whakatane_ldl copy_b (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n_b),
    .fabric_rst_n      (fabric_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready_b),
    .m_axis_tdata      (m_axis_tdata_b),
    .m_axis_tkeep      (m_axis_tkeep_b),
    .m_axis_tlast      (m_axis_tlast_b),
    .m_axis_tvalid     (m_axis_tvalid_b),
    .m_axis_tready     (m_axis_tready),
    .status_busy       (status_busy_b),
    .status_configured (status_configured_b),
    .status_error      (status_error_b),
    .status_step_done  (status_step_done_b),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out_b)
  );

  // EDGE COUNT
  longint core_edges = 0;
  always @(posedge core_clk)
    core_edges++;

  // CASE DATA
  logic [67:0] input_mem [0:MAX_BEATS];
  int input_beats;
  int packet_count;
  int errors = 0;

  // HOST
  // Copy B paces the host. Both copies are equal up to the assertion in copy A, and the trial ends one
  // cycle later, so the stimulus is the same in every trial.
  int next_beat = 1;
  int packets_sent = 0;
  int replies_seen = 0;
  longint tlast_edges [$];
  longint reply_edges [$];
  longint header_edges [$];
  bit reply_start = 1;

  always @(posedge fabric_clk) begin
    if (s_axis_tvalid && s_axis_tready_b) begin
      if (s_axis_tlast) begin
        tlast_edges.push_back(core_edges);
        packets_sent++;
      end
      next_beat++;
    end
    if (m_axis_tvalid_b && m_axis_tready) begin
      if (reply_start)
        header_edges.push_back(core_edges);
      reply_start = m_axis_tlast_b;
      if (m_axis_tlast_b) begin
        reply_edges.push_back(core_edges);
        replies_seen++;
      end
    end
    if (fabric_rst_n && next_beat <= input_beats) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= input_mem[next_beat][63:0];
      s_axis_tlast <= input_mem[next_beat][64];
      s_axis_tkeep <= input_mem[next_beat][65] ? 8'h0F : 8'hFF;
    end
    else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end
  end

  // COMPARISON
  function automatic void compare(string name, logic [63:0] value_a, logic [63:0] value_b, longint trial);
    if (value_a !== value_b) begin
      errors++;
      $display("MISMATCH %s k %0d copy A %0h copy B %0h", name, trial, value_a, value_b);
    end
  endfunction

  task automatic compare_registers(longint trial);
    compare("u_stream_rx.beat_valid", 64'(copy_a.u_stream_rx.beat_valid), 64'(copy_b.u_stream_rx.beat_valid), trial);
    compare("u_stream_rx.rd_gray", 64'(copy_a.u_stream_rx.rd_gray), 64'(copy_b.u_stream_rx.rd_gray), trial);
    compare("u_stream_rx.beat_last", 64'(copy_a.u_stream_rx.beat_last), 64'(copy_b.u_stream_rx.beat_last), trial);
    compare("u_stream_rx.beat_keep_ok", 64'(copy_a.u_stream_rx.beat_keep_ok), 64'(copy_b.u_stream_rx.beat_keep_ok),
            trial);
    compare("u_stream_rx.rx_open", 64'(copy_a.u_stream_rx.rx_open), 64'(copy_b.u_stream_rx.rx_open), trial);
    compare("u_stream_rx.ack_owed", 64'(copy_a.u_stream_rx.ack_owed), 64'(copy_b.u_stream_rx.ack_owed), trial);
    compare("u_stream_rx.ack_toggle", 64'(copy_a.u_stream_rx.ack_toggle), 64'(copy_b.u_stream_rx.ack_toggle), trial);
    compare("u_stream_tx.stage_valid", 64'(copy_a.u_stream_tx.stage_valid), 64'(copy_b.u_stream_tx.stage_valid),
            trial);
    compare("u_stream_tx.stage_last", 64'(copy_a.u_stream_tx.stage_last), 64'(copy_b.u_stream_tx.stage_last), trial);
    compare("u_stream_tx.wr_gray", 64'(copy_a.u_stream_tx.wr_gray), 64'(copy_b.u_stream_tx.wr_gray), trial);
    compare("u_stream_tx.tx_open", 64'(copy_a.u_stream_tx.tx_open), 64'(copy_b.u_stream_tx.tx_open), trial);
    compare("u_stream_tx.stage_data", copy_a.u_stream_tx.stage_data, copy_b.u_stream_tx.stage_data, trial);
  endtask

  // TRIAL
  // Copy A's core reset falls a tenth of a period after edge k, copy B's a tenth after edge k + 1. The
  // registers are compared between the two, and the clock-gate enable just before edge k + 1.
  task automatic run_trial(longint trial);
    while (core_edges < trial)
      @(posedge core_clk);
    #(RESET_DELAY);
    core_rst_n_a = 1'b0;
    #(CORE_PERIOD - RESET_DELAY - ENABLE_LEAD);
    compare("u_stream_tx.u_stage_gate.enable", 64'(copy_a.u_stream_tx.u_stage_gate.enable),
            64'(copy_b.u_stream_tx.u_stage_gate.enable), trial);
    @(posedge core_clk);
    #(COMPARE_DELAY);
    compare_registers(trial);
    #(RESET_DELAY - COMPARE_DELAY);
    core_rst_n_b = 1'b0;
    #(4.0 * FABRIC_PERIOD);
    if (errors == 0)
      $display("TRIAL k %0d match", trial);
    else
      $display("TRIAL k %0d %0d mismatches", trial, errors);
  endtask

  // Runs the case to its last reply without a reset and prints the core edges of the stream events.
  task automatic run_calibration(longint edge_limit);
    while (replies_seen < packet_count && core_edges < edge_limit)
      @(posedge core_clk);
    if (replies_seen < packet_count) begin
      $display("FAIL calibration: %0d of %0d replies after %0d core edges", replies_seen, packet_count, core_edges);
      errors++;
      return;
    end
    foreach (tlast_edges[i])
      $display("EVENT tlast of packet %0d taken after core edge %0d", i, tlast_edges[i]);
    foreach (header_edges[i])
      $display("EVENT reply %0d first beat read after core edge %0d", i, header_edges[i]);
    foreach (reply_edges[i])
      $display("EVENT reply %0d last beat read after core edge %0d", i, reply_edges[i]);
    $display("WINDOW %0d %0d", tlast_edges[0], reply_edges[packet_count - 1] + 2);
  endtask

  // MAIN
  initial begin
    string input_path;
    longint trial;
    int packets;

    input_path = "tests/cases/corners/input.hex";
    packets = 2;
    trial = -1;
    void'($value$plusargs("input=%s", input_path));
    void'($value$plusargs("packets=%d", packets));
    void'($value$plusargs("k=%d", trial));

    // First packets of the case only
    input_mem[0] = '1;
    $readmemh(input_path, input_mem);
    if (input_mem[0] === '1 || $isunknown(input_mem[0]) || input_mem[0] == 0 || input_mem[0] >= MAX_BEATS) begin
      $display("FAIL cannot read %s", input_path);
      $fatal(1, "no case data");
    end
    packet_count = 0;
    input_beats = 0;
    for (int i = 1; i <= int'(input_mem[0]) && packet_count < packets; i++) begin
      input_beats = i;
      if (input_mem[i][64])
        packet_count++;
    end
    $display("START %s, %0d packets in %0d beats, core period %0.3f ns, trial %0d", input_path, packet_count,
             input_beats, CORE_PERIOD, trial);

    // Power-on reset of both copies alike
    #(100.0);
    core_rst_n_a = 1'b1;
    core_rst_n_b = 1'b1;
    #(3.0);
    fabric_rst_n = 1'b1;

    if (trial < 0)
      run_calibration(200000);
    else
      run_trial(trial);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d", errors);
    $finish;
  end

endmodule
