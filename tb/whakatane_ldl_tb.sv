`timescale 1ns/1ps

module whakatane_ldl_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_PACKETS = 4096;
  localparam int OUTPUT_CAPACITY = 18;     // output FIFO, output register and one read-ahead word
  localparam logic [63:0] CUT_BEAT = 64'h0000_0007_0000_0080;
  localparam logic [63:0] NOT_CONFIGURED_BEAT = 64'h0000_0006_0000_0080;
  localparam logic [7:0] TYPE_CONFIG = 8'h01;
  localparam logic [7:0] TYPE_STEP = 8'h02;
  localparam logic [7:0] TYPE_ERROR = 8'h80;
  localparam logic [7:0] TYPE_RESULT = 8'h81;
  localparam logic [7:0] TYPE_CONFIG_OK = 8'h82;

  localparam int REPLY_PENDING = 0;
  localparam int REPLY_DONE = 1;
  localparam int REPLY_CUT = 2;
  localparam int REPLY_DROPPED = 3;
  localparam int REPLY_FLUSHED = 4;

  localparam int RESET_CORE = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;
  localparam int SINK_COUNTED = 3;

  localparam int SWEEP_POINTS = 15;
  localparam int SWEEP_NO_RISE = 0;
  localparam int SWEEP_ONE_CYCLE = 1;
  localparam int SWEEP_RISE_FALL = 2;

  typedef struct packed {
    logic [67:0] beat;
    logic [15:0] packet;
  } tx_item_t;

  // CLOCKS, RESETS AND PORTS
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic [63:0] s_axis_tdata;
  logic [7:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  wire status_busy;
  wire status_configured;
  wire [3:0] status_error;
  wire status_step_done;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  whakatane_ldl dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .status_busy       (status_busy),
    .status_configured (status_configured),
    .status_error      (status_error),
    .status_step_done  (status_step_done),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // SETTINGS
  string test_name;
  string cases_dir;
  real core_period;
  real fabric_period;
  real fabric_offset;
  int unsigned seed;
  int unsigned random_state;
  int step_limit;
  int reset_count;
  real stall_limit_ns;
  real timeout_ns;
  int gap_percent;
  int sink_ready_percent;
  int sink_mode;
  int sink_grant;

  // RESULT BOOKKEEPING
  int error_count;
  bit finished;
  bit monitors_armed;
  bit resets_in_test;
  longint activity;

  // CASE DATA
  logic [67:0] input_mem [0:MAX_BEATS];
  logic [67:0] expect_mem [0:MAX_BEATS];
  int input_beats;
  int expect_beats;
  int input_packet_start[$];
  int input_packet_length[$];
  int expect_packet_start[$];
  int expect_packet_length[$];
  string case_name;

  // HOST PACKETS AND EXPECTED REPLIES
  int host_count;
  int host_case_packet [0:MAX_PACKETS-1];
  logic [7:0] host_type [0:MAX_PACKETS-1];
  int host_beats_total [0:MAX_PACKETS-1];
  int host_beats_accepted [0:MAX_PACKETS-1];
  longint host_header_core_edge [0:MAX_PACKETS-1];
  longint host_header_fabric_edge [0:MAX_PACKETS-1];
  longint host_tlast_fabric_edge [0:MAX_PACKETS-1];
  longint host_tlast_core_edge [0:MAX_PACKETS-1];
  longint host_header_busy_count [0:MAX_PACKETS-1];
  longint host_header_unconfigured_count [0:MAX_PACKETS-1];
  bit reply_synthetic [0:MAX_PACKETS-1];
  int reply_file [0:MAX_PACKETS-1];
  logic [63:0] reply_beat_value [0:MAX_PACKETS-1];
  int reply_length [0:MAX_PACKETS-1];
  int reply_seen [0:MAX_PACKETS-1];
  int reply_state [0:MAX_PACKETS-1];
  bit reply_cuttable [0:MAX_PACKETS-1];
  bit reply_first_seen [0:MAX_PACKETS-1];
  bit reply_first_rule [0:MAX_PACKETS-1];
  bit reply_rise_seen [0:MAX_PACKETS-1];
  longint reply_done_core_edge [0:MAX_PACKETS-1];
  int expected_queue[$];
  int replies_done;
  int results_done;
  int cuts_seen;
  int results_lost;
  int results_unsignalled;      // delivered whole after a core reset that came before the rise
  longint output_beats;
  longint compute_core_edges;   // STEP tlast to first RESULT beat, last seen
  logic [3:0] last_reply_code;

  // DRIVER STATE
  tx_item_t tx_queue[$];
  tx_item_t tx_current;
  bit tx_current_valid;
  longint fabric_edges;
  longint input_accepts;

  // FLOW CONTROL MONITOR
  int flow_last_packet;
  longint flow_last_edge;

  // CORE DOMAIN MONITOR
  longint core_edges;
  longint busy_high_count;
  longint unconfigured_count;
  longint step_done_count;     // rises
  int open_config_windows;
  int config_tlast_pending;
  longint config_grace_edge;
  bit model_configured;

  // STREAM MONITOR
  realtime last_fabric_edge_time;
  realtime last_core_edge_time;
  realtime last_fabric_reset_time;
  realtime last_core_reset_time;
  bit m_previous_valid;
  bit m_previous_ready;
  logic [63:0] m_previous_data;
  logic m_previous_last;
  int core_reset_edges;
  bit release_check_active;
  bit release_upper_bound;
  int release_edges;
  string release_label;
  int release_rise_edge;

  // STEP DONE LEVEL MONITOR
  realtime previous_core_edge_time;
  bit level_sampled;
  bit busy_sampled;
  bit core_reset_since_edge;
  longint fabric_assert_edge;
  int fabric_flushed_result;
  bit abort_level_reported;
  longint level_rise_edge;
  realtime level_rise_time;
  bit level_rise_waiting;
  real level_minimum_ns;
  int level_highs;
  real level_shortest_ns;
  longint level_shortest_cycles;
  int level_waits;
  real level_waited_shortest_ns;
  longint level_waited_shortest_cycles;
  real level_waited_longest_ns;

  // LEVEL SWEEP
  int read_count;
  longint read_core_edge;
  realtime read_core_edge_time;
  realtime read_time;
  int sweep_trigger_read;       // reads before the one that lets the last RESULT beat in
  longint sweep_rise_offset;    // core edges from that read to the rise
  real sweep_phase_target;
  real sweep_phase_window;
  int sweep_hits [0:2];

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  // REPORTING
  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %s: %s", now(), message);
    if (error_count >= 20)
      finish_bench("too many errors");
  endfunction

  function automatic void note(string message);
    $display("CHECK at %s: %s", now(), message);
  endfunction

  function automatic void finish_bench(string reason);
    if (finished)
      return;
    finished = 1;
    if (reason != "")
      $display("END at %s: %s", now(), reason);
    if (level_waits > 0)
      $display("MEASURED step_done_min_high_ns %0.1f cycles %0d waits %0d longest_ns %0.1f", level_waited_shortest_ns,
               level_waited_shortest_cycles, level_waits, level_waited_longest_ns);
    else
      $display("MEASURED step_done_min_high_ns none waits 0");
    if (level_highs > 0)
      $display("MEASURED step_done_shortest_high_ns %0.1f cycles %0d highs %0d", level_shortest_ns,
               level_shortest_cycles, level_highs);
    $display("SUMMARY test %s: %0d input beats, %0d output beats, %0d replies, %0d results, %0d cut, %0d errors",
             test_name, input_accepts, output_beats, replies_done, results_done, cuts_seen, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
  endfunction

  // CASE LOADING
  task automatic load_case(string name);
    string input_path;
    string expect_path;
    int start;

    case_name = name;
    input_path = $sformatf("%s/%s/input.hex", cases_dir, name);
    expect_path = $sformatf("%s/%s/expect.hex", cases_dir, name);
    input_mem[0] = '1;
    expect_mem[0] = '1;
    $readmemh(input_path, input_mem);
    $readmemh(expect_path, expect_mem);
    if (input_mem[0] === '1 || $isunknown(input_mem[0]) || input_mem[0] == 0 || input_mem[0] >= MAX_BEATS) begin
      fail($sformatf("cannot read case file %s", input_path));
      finish_bench("no case data");
    end
    if (expect_mem[0] === '1 || $isunknown(expect_mem[0]) || expect_mem[0] == 0 || expect_mem[0] >= MAX_BEATS) begin
      fail($sformatf("cannot read case file %s", expect_path));
      finish_bench("no case data");
    end
    input_beats = int'(input_mem[0]);
    expect_beats = int'(expect_mem[0]);

    input_packet_start.delete();
    input_packet_length.delete();
    start = 1;
    for (int i = 1; i <= input_beats; i++) begin
      if ($isunknown(input_mem[i]))
        fail($sformatf("%s: input beat %0d unreadable", input_path, i));
      if (input_mem[i][64]) begin
        input_packet_start.push_back(start);
        input_packet_length.push_back(i - start + 1);
        start = i + 1;
      end
    end
    if (start != input_beats + 1)
      fail($sformatf("%s: last packet has no tlast", input_path));

    expect_packet_start.delete();
    expect_packet_length.delete();
    start = 1;
    for (int i = 1; i <= expect_beats; i++) begin
      if ($isunknown(expect_mem[i]))
        fail($sformatf("%s: expected beat %0d unreadable", expect_path, i));
      if (expect_mem[i][64]) begin
        expect_packet_start.push_back(start);
        expect_packet_length.push_back(i - start + 1);
        start = i + 1;
      end
    end
    if (start != expect_beats + 1)
      fail($sformatf("%s: last reply has no tlast", expect_path));
    if (input_packet_start.size() != expect_packet_start.size())
      fail($sformatf("case %s: %0d input packets but %0d replies", name, input_packet_start.size(),
                     expect_packet_start.size()));
    if (error_count != 0)
      finish_bench("case data unusable");
    note($sformatf("case %s: %0d input beats in %0d packets, %0d expected beats", name, input_beats,
                   input_packet_start.size(), expect_beats));
  endtask

  function automatic logic [7:0] input_packet_type(int packet);
    return input_mem[input_packet_start[packet]][7:0];
  endfunction

  function automatic logic [7:0] expect_packet_type(int packet);
    return expect_mem[expect_packet_start[packet]][7:0];
  endfunction

  function automatic int first_config_packet();
    for (int i = 0; i < input_packet_start.size(); i++)
      if (input_packet_type(i) == TYPE_CONFIG && expect_packet_type(i) == TYPE_CONFIG_OK)
        return i;
    return -1;
  endfunction

  function automatic int step_packet_number(int index);
    int found;
    found = 0;
    for (int i = 0; i < input_packet_start.size(); i++)
      if (input_packet_type(i) == TYPE_STEP && expect_packet_type(i) == TYPE_RESULT) begin
        if (found == index)
          return i;
        found++;
      end
    return -1;
  endfunction

  function automatic int step_packet_total();
    int found;
    found = 0;
    for (int i = 0; i < input_packet_start.size(); i++)
      if (input_packet_type(i) == TYPE_STEP && expect_packet_type(i) == TYPE_RESULT)
        found++;
    return found;
  endfunction

  // PACKETS BUILT BY THE BENCH
  // A built packet and its reply are appended to the loaded case, so they are queued and checked like
  // any packet of it.
  function automatic int add_packet(logic [67:0] beats [$], logic [67:0] reply [$]);
    if (input_beats + beats.size() >= MAX_BEATS || expect_beats + reply.size() >= MAX_BEATS)
      finish_bench("case memory full");
    input_packet_start.push_back(input_beats + 1);
    input_packet_length.push_back(beats.size());
    foreach (beats[i])
      input_mem[input_beats + 1 + i] = beats[i];
    input_beats += beats.size();
    expect_packet_start.push_back(expect_beats + 1);
    expect_packet_length.push_back(reply.size());
    foreach (reply[i])
      expect_mem[expect_beats + 1 + i] = reply[i];
    expect_beats += reply.size();
    return input_packet_start.size() - 1;
  endfunction

  // Lanes field of the case's first accepted CONFIG, so built packets follow the cases' build
  function automatic logic [7:0] case_lanes();
    int config_packet;
    config_packet = first_config_packet();
    if (config_packet < 0)
      finish_bench($sformatf("case %s has no accepted CONFIG", case_name));
    return input_mem[input_packet_start[config_packet]][15:8];
  endfunction

  // FP32 of a small positive integer, divided by 2 when halved is set
  function automatic logic [31:0] fp32_of(int value, bit halved);
    int exponent;
    exponent = 0;
    while ((value >> (exponent + 1)) != 0)
      exponent++;
    return {1'b0, 8'(127 + exponent - int'(halved)), 23'((value << (23 - exponent)) & 32'h007F_FFFF)};
  endfunction

  // Diagonal problem of order n: every column primal with constant 2.0 on its diagonal and no other entry,
  // reg_p = reg_d = 0, tau = 1e-6, delta = 1. Its STEP has w = 0 and b(m) = m + 1, so d' = 2, r = 0.5 and
  // x(m) = (m + 1) / 2, all exact. Returns the CONFIG, whose STEP is the next packet.
  function automatic int add_diagonal_problem(int n);
    logic [67:0] beats [$];
    logic [67:0] reply [$];
    logic [31:0] values [$];
    logic [63:0] word;
    int config_packet;

    beats.push_back({4'b0, 16'(n), 16'(n), 16'(1 + n + (n + 7) / 8 + (n + 1) / 2 + 2), case_lanes(), TYPE_CONFIG});
    beats.push_back({4'b0, 16'd0, 16'(2 * n), 16'(n), 16'(n)});
    for (int m = 0; m < n; m++)
      beats.push_back({4'b0, 27'd0, 5'd1, 5'd0, 11'(m), 16'd0});
    for (int i = 0; i < n; i += 8) begin
      word = '0;
      for (int j = i; j < n && j < i + 8; j++)
        word[8 * (j - i) +: 8] = 8'(j);
      beats.push_back({4'b0, word});
    end
    for (int i = 0; i < n; i += 2)
      beats.push_back({4'b0, i + 1 < n ? 32'h4000_0000 : 32'h0, 32'h4000_0000});
    beats.push_back(68'd0);
    beats.push_back({4'b0001, 32'h3F80_0000, 32'h3586_37BD});
    reply.push_back({4'b0001, 16'd0, 16'(n), 16'd0, 8'd0, TYPE_CONFIG_OK});
    config_packet = add_packet(beats, reply);

    beats.delete();
    reply.delete();
    for (int m = 0; m < n; m++)
      values.push_back(32'h0);
    for (int m = 0; m < n; m++)
      values.push_back(fp32_of(m + 1, 0));
    beats.push_back({4'b0, 32'd0, 16'(n), 8'd0, TYPE_STEP});
    for (int i = 0; i < 2 * n; i += 2)
      beats.push_back({3'b0, i + 2 >= 2 * n, values[i + 1], values[i]});
    reply.push_back({4'b0, 16'd0, 16'(n), 16'((n + 1) / 2 + 2), 8'd0, TYPE_RESULT});
    for (int m = 0; m < n; m += 2)
      reply.push_back({4'b0, m + 1 < n ? fp32_of(m + 2, 1) : 32'h0, fp32_of(m + 1, 1)});
    reply.push_back({4'b0, 7'd0, 9'd0, 7'd0, 9'(n), 7'd0, 9'd0, 7'd0, 9'd0});
    reply.push_back({4'b0001, 12'd0, 4'd0, 8'd0, 8'd0, 32'h4000_0000});
    void'(add_packet(beats, reply));
    return config_packet;
  endfunction

  // Header beat of an unknown type with length 0, answered by ERROR code 1
  function automatic int add_unknown_type_packet();
    logic [67:0] beats [$];
    logic [67:0] reply [$];
    beats.push_back({4'b0001, 32'd0, 16'd0, 8'd0, 8'h33});
    reply.push_back({4'b0001, 28'd0, 4'd1, 16'd0, 8'd0, TYPE_ERROR});
    return add_packet(beats, reply);
  endfunction

  // CONFIG with n = 0, S = 0, C = 0, I = 65,535 and F = 0, whose length field is given, followed by the
  // payload beats that the length counts (all 0) and the case CONFIG's two regularization beats.
  function automatic int add_wide_index_config(int length, logic [3:0] code);
    logic [67:0] beats [$];
    logic [67:0] reply [$];
    int config_packet;
    int last;
    config_packet = first_config_packet();
    last = input_packet_start[config_packet] + input_packet_length[config_packet] - 1;
    beats.push_back({4'b0, 16'd0, 16'd0, 16'(length), case_lanes(), TYPE_CONFIG});
    beats.push_back({4'b0, 16'd0, 16'd0, 16'hFFFF, 16'd0});
    for (int i = 0; i < length - 3; i++)
      beats.push_back(68'd0);
    beats.push_back(input_mem[last - 1]);
    beats.push_back(input_mem[last]);
    reply.push_back({4'b0001, 28'd0, code, 16'd0, 8'd0, TYPE_ERROR});
    return add_packet(beats, reply);
  endfunction

  // HOST SIDE
  // A packet is queued together with the reply it must produce, either a reply of the case file or one
  // synthetic ERROR beat.
  function automatic int queue_packet(int case_packet, bit synthetic, logic [63:0] synthetic_beat);
    int p;
    int start;

    p = host_count;
    host_count++;
    if (host_count >= MAX_PACKETS)
      finish_bench("host packet table full");
    start = input_packet_start[case_packet];
    host_case_packet[p] = case_packet;
    host_type[p] = input_mem[start][7:0];
    host_beats_total[p] = input_packet_length[case_packet];
    host_beats_accepted[p] = 0;
    reply_synthetic[p] = synthetic;
    reply_file[p] = case_packet;
    reply_beat_value[p] = synthetic_beat;
    reply_length[p] = synthetic ? 1 : expect_packet_length[case_packet];
    reply_seen[p] = 0;
    reply_state[p] = REPLY_PENDING;
    reply_cuttable[p] = 0;
    reply_first_seen[p] = 0;
    reply_first_rule[p] = 0;
    reply_rise_seen[p] = 0;
    for (int i = 0; i < host_beats_total[p]; i++)
      tx_queue.push_back({input_mem[start + i], p[15:0]});
    expected_queue.push_back(p);
    return p;
  endfunction

  function automatic logic [64:0] reply_beat(int p, int index);
    if (reply_synthetic[p])
      return {1'b1, reply_beat_value[p]};
    return expect_mem[expect_packet_start[reply_file[p]] + index][64:0];
  endfunction

  function automatic logic [7:0] reply_type(int p);
    logic [64:0] header;
    header = reply_beat(p, 0);
    return header[7:0];
  endfunction

  function automatic logic [3:0] reply_code(int p);
    logic [64:0] header;
    header = reply_beat(p, 0);
    return header[7:0] == TYPE_ERROR ? header[35:32] : 4'd0;
  endfunction

  function automatic string packet_name(int p);
    case (host_type[p])
      TYPE_CONFIG: return $sformatf("packet %0d (CONFIG, case packet %0d)", p, host_case_packet[p]);
      TYPE_STEP: return $sformatf("packet %0d (STEP, case packet %0d)", p, host_case_packet[p]);
      default: return $sformatf("packet %0d (type %02h, case packet %0d)", p, host_type[p], host_case_packet[p]);
    endcase
  endfunction

  // INPUT ACCEPTANCE
  function automatic void note_accept(tx_item_t item);
    int p;
    int index;
    int q;

    p = int'(item.packet);
    index = host_beats_accepted[p];
    host_beats_accepted[p]++;
    input_accepts++;
    activity++;

    // One packet at a time: after the tlast handshake no beat is taken until the previous reply can be
    // complete in the output FIFO.
    if (flow_last_packet >= 0 && p != flow_last_packet) begin
      q = flow_last_packet;
      if (reply_state[q] == REPLY_PENDING && !reply_cuttable[q]) begin
        if (reply_seen[q] < reply_length[q] - OUTPUT_CAPACITY)
          fail($sformatf("beat %0d of %s accepted while only %0d of %0d reply beats of %s were read, so the reply cannot be complete in the output FIFO",
                         index, packet_name(p), reply_seen[q], reply_length[q], packet_name(q)));
        else if (reply_type(q) == TYPE_RESULT && reply_first_rule[q] && !reply_first_seen[q])
          fail($sformatf("beat %0d of %s accepted before the first RESULT beat of %s appeared at m_axis",
                         index, packet_name(p), packet_name(q)));
      end
      flow_last_packet = -1;
    end

    if (index == 0) begin
      host_header_core_edge[p] = core_edges;
      host_header_fabric_edge[p] = fabric_edges;
      host_header_busy_count[p] = busy_high_count;
      host_header_unconfigured_count[p] = unconfigured_count;
      if (host_type[p] == TYPE_CONFIG)
        open_config_windows++;
    end

    if (item.beat[64]) begin
      if (index + 1 != host_beats_total[p])
        fail($sformatf("bench fault: tlast of %s at beat %0d of %0d", packet_name(p), index, host_beats_total[p]));
      flow_last_packet = p;
      flow_last_edge = fabric_edges;
      host_tlast_fabric_edge[p] = fabric_edges;
      host_tlast_core_edge[p] = core_edges;
      reply_first_rule[p] = expected_queue.size() > 0 && expected_queue[0] == p;
      if (host_type[p] == TYPE_CONFIG)
        config_tlast_pending++;
    end
  endfunction

  // REPLY CHECKING
  function automatic void close_reply(int p, int state);
    reply_state[p] = state;
    reply_done_core_edge[p] = core_edges;
    if (host_type[p] == TYPE_CONFIG) begin
      if (open_config_windows > 0)
        open_config_windows--;
      if (config_tlast_pending > 0 && host_beats_accepted[p] == host_beats_total[p])
        config_tlast_pending--;
      config_grace_edge = core_edges + 4;
    end
    void'(expected_queue.pop_front());
  endfunction

  function automatic void handle_output_beat(logic [64:0] seen);
    int p;
    logic [64:0] expected;
    bit handled;

    output_beats++;
    activity++;
    handled = 0;
    while (!handled) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("output beat %0d unexpected: tdata %016h tlast %0b", output_beats - 1, seen[63:0], seen[64]));
        finish_bench("output stream out of step");
        return;
      end
      p = expected_queue[0];
      expected = reply_beat(p, reply_seen[p]);
      if (reply_seen[p] == reply_length[p] - 1)
        expected[64] = 1'b1;
      if (seen === expected) begin
        reply_seen[p]++;
        handled = 1;
        if (seen[64]) begin
          replies_done++;
          last_reply_code = reply_code(p);
          if (reply_type(p) == TYPE_RESULT) begin
            results_done++;
            if (!reply_rise_seen[p] && reply_cuttable[p])
              results_unsignalled++;
            else if (!reply_rise_seen[p])
              fail($sformatf("RESULT of %s complete at m_axis but status_step_done never rose for it",
                             packet_name(p)));
          end
          close_reply(p, REPLY_DONE);
        end
      end
      else if (reply_cuttable[p] && seen === {1'b1, CUT_BEAT} && reply_seen[p] > 0) begin
        note($sformatf("reply to %s cut after %0d of %0d beats and closed by one CUT beat", packet_name(p),
                       reply_seen[p], reply_length[p]));
        if (status_error !== 4'd7)
          fail($sformatf("status_error %0d after the CUT beat, expected 7", status_error));
        cuts_seen++;
        last_reply_code = 4'd7;
        handled = 1;
        close_reply(p, REPLY_CUT);
      end
      else if (reply_cuttable[p] && reply_seen[p] == 0 && seen !== {1'b1, CUT_BEAT}) begin
        note($sformatf("%s got no reply after the reset", packet_name(p)));
        close_reply(p, REPLY_DROPPED);
      end
      else begin
        fail($sformatf("output beat %0d mismatch, beat %0d of the reply to %s (expect.hex line %0d): expected tdata %016h tlast %0b, seen tdata %016h tlast %0b",
                       output_beats - 1, reply_seen[p], packet_name(p),
                       reply_synthetic[p] ? 0 : expect_packet_start[reply_file[p]] + reply_seen[p] + 1,
                       expected[63:0], expected[64], seen[63:0], seen[64]));
        finish_bench("output stream out of step");
        return;
      end
    end
  endfunction

  // FABRIC CLOCK PROCESS
  // Sampling at the edge gives the values of the cycle before it, so every handshake is seen exactly once.
  function automatic void stream_monitor_edge();
    if (!monitors_armed)
      return;

    if (m_axis_tvalid === 1'b1 && m_axis_tkeep !== 8'hFF)
      fail($sformatf("m_axis_tkeep %02h with tvalid", m_axis_tkeep));
    if (fabric_rst_n === 1'b1 && $isunknown({m_axis_tvalid, s_axis_tready}))
      fail("unknown m_axis_tvalid or s_axis_tready out of fabric reset");
    if (m_previous_valid && !m_previous_ready) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid withdrawn before the handshake");
      else if (m_axis_tdata !== m_previous_data || m_axis_tlast !== m_previous_last)
        fail($sformatf("m_axis beat changed while held: %016h/%0b became %016h/%0b", m_previous_data,
                       m_previous_last, m_axis_tdata, m_axis_tlast));
    end
    m_previous_valid = m_axis_tvalid === 1'b1;
    m_previous_ready = m_axis_tready === 1'b1;
    m_previous_data = m_axis_tdata;
    m_previous_last = m_axis_tlast;

    if (m_axis_tvalid === 1'b1 && expected_queue.size() == 0)
      fail($sformatf("m_axis_tvalid with no reply outstanding (tdata %016h)", m_axis_tdata));

    if (fabric_rst_n === 1'b0) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high during fabric reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high during fabric reset");
    end

    if (core_rst_n === 1'b0) begin
      core_reset_edges++;
      if (core_reset_edges > 3 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready still high %0d fabric edges into a core reset", core_reset_edges - 1));
    end

    if (release_check_active) begin
      release_edges++;
      if (s_axis_tready === 1'b1) begin
        release_rise_edge = release_edges - 1;
        release_check_active = 0;
        if (release_rise_edge < 4)
          fail($sformatf("%s: s_axis_tready rose %0d fabric edges after the release, earliest is 4", release_label,
                         release_rise_edge));
        else if (release_upper_bound && release_rise_edge > 16)
          fail($sformatf("%s: s_axis_tready rose %0d fabric edges after the release, latest is 16", release_label,
                         release_rise_edge));
        else
          note($sformatf("%s: s_axis_tready rose at fabric edge %0d after the release%s", release_label,
                         release_rise_edge, s_axis_tvalid === 1'b1 ? ", beat accepted in that first cycle" : ""));
      end
      else if (release_upper_bound && release_edges == 18) begin
        fail($sformatf("%s: s_axis_tready still low 17 fabric edges after the release", release_label));
        release_check_active = 0;
      end
    end
  endfunction

  function automatic void sink_edge();
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (sink_mode == SINK_COUNTED && sink_grant > 0) begin
        sink_grant--;
        read_count++;
        read_core_edge = core_edges;
        read_core_edge_time = last_core_edge_time;
        read_time = $realtime;
      end
      handle_output_beat({m_axis_tlast, m_axis_tdata});
    end
    if (finished)
      return;
    if (m_axis_tvalid === 1'b1 && expected_queue.size() > 0 && reply_seen[expected_queue[0]] == 0
        && !reply_first_seen[expected_queue[0]]) begin
      reply_first_seen[expected_queue[0]] = 1;
      if (reply_type(expected_queue[0]) == TYPE_RESULT && !reply_cuttable[expected_queue[0]])
        compute_core_edges = core_edges - host_tlast_core_edge[expected_queue[0]];
    end
    case (sink_mode)
      SINK_READY: m_axis_tready <= 1'b1;
      SINK_HOLD: m_axis_tready <= 1'b0;
      SINK_COUNTED: m_axis_tready <= sink_grant > 0;
      default: m_axis_tready <= random_range(0, 99) < sink_ready_percent;
    endcase
  endfunction

  function automatic void driver_edge();
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (fabric_rst_n !== 1'b1)
        fail("s_axis handshake during fabric reset");
      if (tx_current_valid)
        note_accept(tx_current);
      tx_current_valid = 0;
    end
    if (fabric_rst_n !== 1'b1) begin
      tx_current_valid = 0;
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end
    else if (!tx_current_valid) begin
      if (tx_queue.size() > 0 && random_range(0, 99) >= gap_percent) begin
        tx_current = tx_queue.pop_front();
        tx_current_valid = 1;
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= tx_current.beat[63:0];
        s_axis_tlast <= tx_current.beat[64];
        s_axis_tkeep <= tx_current.beat[65] ? 8'h0F : 8'hFF;
      end
      else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tlast <= 1'b0;
      end
    end
  endfunction

  always @(posedge fabric_clk) begin
    fabric_edges++;
    last_fabric_edge_time = $realtime;
    if (!finished) begin
      stream_monitor_edge();
      sink_edge();
      driver_edge();
    end
  end

  // STEP DONE LEVEL
  // A rise belongs to the oldest RESULT without one, which must have its STEP taken whole. Within two core
  // edges of a fabric reset it may belong to the RESULT that the reset flushed.
  function automatic void attribute_rise(longint edge_number);
    int p;
    p = -1;
    foreach (expected_queue[i])
      if (p < 0 && reply_type(expected_queue[i]) == TYPE_RESULT && !reply_rise_seen[expected_queue[i]])
        p = expected_queue[i];
    if (p >= 0) begin
      if (host_beats_accepted[p] < host_beats_total[p])
        fail($sformatf("status_step_done rose before %s was taken whole", packet_name(p)));
      else if (reply_cuttable[p])
        fail($sformatf("status_step_done rose for the RESULT of %s after a core reset", packet_name(p)));
      reply_rise_seen[p] = 1;
    end
    else if (fabric_flushed_result >= 0 && !reply_rise_seen[fabric_flushed_result] && edge_number <= fabric_assert_edge + 2)
      reply_rise_seen[fabric_flushed_result] = 1;
    else
      fail("status_step_done rose with no RESULT being written");
  endfunction

  // A rise is taken when it happens, because a core reset in the same cycle can clear it before the next edge.
  function automatic void level_rise();
    step_done_count++;
    level_rise_edge = core_edges;
    level_rise_time = $realtime;
    level_rise_waiting = s_axis_tvalid === 1'b1 && fabric_rst_n === 1'b1;
    if (fabric_rst_n === 1'b0 && core_edges >= fabric_assert_edge + 3)
      fail($sformatf("status_step_done rose at core edge %0d after fabric_rst_n fell, latest is 2",
                     core_edges - fabric_assert_edge));
    attribute_rise(core_edges);
  endfunction

  // Values sampled at a core edge were set by the edge before it, so every other change is dated to that edge.
  function automatic void level_edge();
    bit level;
    bit busy;
    bit busy_rose;
    longint edge_number;
    real high_ns;
    longint high_cycles;

    level = status_step_done === 1'b1;
    busy = status_busy === 1'b1;
    busy_rose = busy && !busy_sampled && !core_reset_since_edge;
    edge_number = core_edges - 1;

    if (level && !level_sampled && busy_rose)
      fail("status_step_done rose at the edge at which status_busy rose");

    // Fall
    if (!level && level_sampled) begin
      if (busy_rose) begin
        high_cycles = edge_number - level_rise_edge;
        high_ns = previous_core_edge_time - level_rise_time;
        if (high_ns < level_minimum_ns - 0.001)
          fail($sformatf("status_step_done high for only %0.3f ns (%0d core cycles) before status_busy rose, minimum %0.3f ns",
                         high_ns, high_cycles, level_minimum_ns));
        if (level_highs == 0 || high_ns < level_shortest_ns) begin
          level_shortest_ns = high_ns;
          level_shortest_cycles = high_cycles;
        end
        level_highs++;
        if (level_rise_waiting) begin
          if (level_waits == 0 || high_ns < level_waited_shortest_ns) begin
            level_waited_shortest_ns = high_ns;
            level_waited_shortest_cycles = high_cycles;
          end
          if (level_waits == 0 || high_ns > level_waited_longest_ns)
            level_waited_longest_ns = high_ns;
          level_waits++;
        end
      end
      else if (!core_reset_since_edge && !(fabric_rst_n === 1'b0 && edge_number == fabric_assert_edge + 3))
        fail($sformatf("status_step_done fell %0d core cycles after its rise, at an edge at which status_busy did not rise",
                       edge_number - level_rise_edge));
    end

    // Held through the edge at which busy rises
    if (level && level_sampled && busy_rose)
      fail("status_step_done still high at the edge at which status_busy rose");

    // Low from the third core edge of a fabric reset
    if (level && fabric_rst_n === 1'b0 && edge_number >= fabric_assert_edge + 3 && !abort_level_reported) begin
      fail($sformatf("status_step_done still high %0d core edges after fabric_rst_n fell", edge_number - fabric_assert_edge));
      abort_level_reported = 1;
    end
  endfunction

  // CORE CLOCK PROCESS
  always @(posedge status_step_done)
    if (monitors_armed && !finished)
      level_rise();

  always @(posedge core_clk) begin
    core_edges++;
    previous_core_edge_time = last_core_edge_time;
    last_core_edge_time = $realtime;
    if (monitors_armed && !finished) begin
      if (status_busy === 1'b1)
        busy_high_count++;
      if (status_configured !== 1'b1)
        unconfigured_count++;
      level_edge();
      if (core_rst_n === 1'b0) begin
        if ({status_busy, status_configured, status_error, status_step_done} !== 7'd0)
          fail($sformatf("status outputs not cleared in core reset: busy %b configured %b error %h step_done %b",
                         status_busy, status_configured, status_error, status_step_done));
      end
      else if ($isunknown({status_busy, status_configured, status_error, status_step_done}))
        fail("unknown status output out of core reset");
    end
    level_sampled = status_step_done === 1'b1;
    busy_sampled = status_busy === 1'b1;
    core_reset_since_edge = 0;
  end

  // OUTPUT TIMING
  // Stream outputs may move only on a fabric_clk edge or at the assertion of fabric_rst_n; status outputs
  // only on a core_clk edge or at the assertion of core_rst_n.
  always @(negedge fabric_rst_n) begin
    last_fabric_reset_time = $realtime;
    fabric_assert_edge = core_edges;
    abort_level_reported = 0;
  end

  always @(negedge core_rst_n) begin
    last_core_reset_time = $realtime;
    core_reset_since_edge = 1;
  end

  always @(s_axis_tready or m_axis_tvalid or m_axis_tdata or m_axis_tlast or m_axis_tkeep)
    if (monitors_armed && !finished && $realtime != last_fabric_edge_time && $realtime != last_fabric_reset_time)
      fail($sformatf("stream output changed away from a fabric_clk edge (last edge at %0.3f ns)",
                     last_fabric_edge_time));

  always @(status_busy or status_configured or status_error or status_step_done)
    if (monitors_armed && !finished && $realtime != last_core_edge_time && $realtime != last_core_reset_time)
      fail($sformatf("status output changed away from a core_clk edge (last edge at %0.3f ns)", last_core_edge_time));

  // status_configured rises only after a CONFIG tlast and falls only inside a CONFIG or in a core reset.
  logic configured_previous;
  bit configured_previous_valid;
  always @(status_configured) begin
    if (monitors_armed && !finished && configured_previous_valid) begin
      if (status_configured === 1'b1 && configured_previous === 1'b0 && config_tlast_pending == 0
          && core_edges > config_grace_edge)
        fail("status_configured rose with no CONFIG packet completed");
      if (status_configured === 1'b0 && configured_previous === 1'b1 && open_config_windows == 0
          && core_rst_n !== 1'b0 && core_edges > config_grace_edge)
        fail("status_configured fell outside a CONFIG packet and outside a core reset");
    end
    configured_previous = status_configured;
    configured_previous_valid = monitors_armed && !$isunknown(status_configured);
  end

  // WATCHDOG
  initial begin : watchdog
    longint seen;
    seen = -1;
    #1;
    forever begin
      #(stall_limit_ns);
      if (finished)
        break;
      if (activity == seen) begin
        if (expected_queue.size() > 0)
          fail($sformatf("watchdog: no stream transfer for %0.0f ns, waiting for beat %0d of the reply to %s (%0d replies outstanding, s_axis_tready %b, m_axis_tvalid %b, status_busy %b)",
                         stall_limit_ns, reply_seen[expected_queue[0]], packet_name(expected_queue[0]),
                         expected_queue.size(), s_axis_tready, m_axis_tvalid, status_busy));
        else
          fail($sformatf("watchdog: no stream transfer for %0.0f ns with %0d input beats queued (s_axis_tready %b)",
                         stall_limit_ns, tx_queue.size(), s_axis_tready));
        finish_bench("watchdog");
      end
      seen = activity;
      if ($realtime > timeout_ns) begin
        fail($sformatf("watchdog: run longer than %0.0f ns", timeout_ns));
        finish_bench("watchdog");
      end
    end
  end

  // RESETS
  function automatic void note_core_reset_assert();
    model_configured = 0;
    core_reset_edges = 0;
    flow_last_packet = -1;
    open_config_windows = 0;
    config_tlast_pending = 0;
    release_check_active = 0;
    foreach (expected_queue[i])
      if (host_beats_accepted[expected_queue[i]] > 0)
        reply_cuttable[expected_queue[i]] = 1;
    activity++;
  endfunction

  function automatic void note_fabric_reset_assert();
    fabric_flushed_result = -1;
    foreach (expected_queue[i])
      if (fabric_flushed_result < 0 && reply_type(expected_queue[i]) == TYPE_RESULT && !reply_rise_seen[expected_queue[i]])
        fabric_flushed_result = expected_queue[i];
    foreach (expected_queue[i]) begin
      reply_state[expected_queue[i]] = REPLY_FLUSHED;
      if (reply_type(expected_queue[i]) == TYPE_RESULT)
        results_lost++;
    end
    expected_queue.delete();
    tx_queue.delete();
    flow_last_packet = -1;
    open_config_windows = 0;
    config_tlast_pending = 0;
    release_check_active = 0;
    m_previous_valid = 0;
    activity++;
  endfunction

  task automatic check_fabric_reset_outputs(string label);
    #0.1;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("%s: s_axis_tready %b m_axis_tvalid %b right after fabric reset assertion, expected 0", label,
                     s_axis_tready, m_axis_tvalid));
  endtask

  task automatic check_core_reset_outputs(string label);
    #0.1;
    if ({status_busy, status_configured, status_error, status_step_done} !== 7'd0)
      fail($sformatf("%s: status outputs not cleared right after core reset assertion", label));
  endtask

  function automatic void start_release_check(string label, bit upper_bound);
    release_check_active = 1;
    release_upper_bound = upper_bound;
    release_edges = 0;
    release_label = label;
    release_rise_edge = -1;
  endfunction

  // Both resets from time zero; the fabric release order and skew vary by seed.
  task automatic power_on_reset();
    real skew;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #1;
    monitors_armed = 1;
    #(99.0 + real'(random_range(0, 400)) / 10.0);
    skew = real'(random_range(0, 200)) / 10.0 + 0.002;
    if (random_word() % 2 == 0) begin
      core_rst_n = 1'b1;
      #(skew);
      fabric_rst_n = 1'b1;
    end
    else begin
      fabric_rst_n = 1'b1;
      #(skew);
      core_rst_n = 1'b1;
    end
    start_release_check("power-on reset", 1);
  endtask

  // SEQUENCES
  task automatic wait_reply(int p);
    while (reply_state[p] == REPLY_PENDING && !finished)
      @(posedge fabric_clk);
  endtask

  task automatic wait_all_replies();
    bit pending;
    pending = 1;
    while (pending && !finished) begin
      pending = 0;
      foreach (expected_queue[i])
        if (!reply_cuttable[expected_queue[i]])
          pending = 1;
      if (pending)
        @(posedge fabric_clk);
    end
  endtask

  // Status after a reply, with no other packet in flight.
  task automatic check_status_after(int p);
    logic [3:0] code;
    repeat (3) @(posedge core_clk);
    code = reply_state[p] == REPLY_CUT ? 4'd7 : reply_code(p);
    if (host_type[p] == TYPE_CONFIG && reply_state[p] == REPLY_DONE) begin
      model_configured = reply_type(p) == TYPE_CONFIG_OK;
      if (unconfigured_count == host_header_unconfigured_count[p])
        fail($sformatf("status_configured never cleared during %s", packet_name(p)));
    end
    if (reply_state[p] == REPLY_DONE && busy_high_count == host_header_busy_count[p])
      fail($sformatf("status_busy never seen high during %s", packet_name(p)));
    if (status_error !== code)
      fail($sformatf("status_error %0d after the reply to %s, expected %0d", status_error, packet_name(p), code));
    if (status_configured !== model_configured)
      fail($sformatf("status_configured %b after the reply to %s, expected %b", status_configured, packet_name(p),
                     model_configured));
    if (status_busy !== 1'b0)
      fail($sformatf("status_busy still high after the reply to %s", packet_name(p)));
    check_step_done_count($sformatf("after the reply to %s", packet_name(p)));
  endtask

  task automatic send_and_check(int case_packet);
    int p;
    p = queue_packet(case_packet, 0, '0);
    wait_reply(p);
    check_status_after(p);
    note($sformatf("%s: reply %02h of %0d beats matches, status_error %0d, configured %b", packet_name(p),
                   reply_type(p), reply_length[p], status_error, status_configured));
  endtask

  task automatic send_synthetic_and_check(int case_packet, logic [63:0] beat);
    int p;
    p = queue_packet(case_packet, 1, beat);
    wait_reply(p);
    check_status_after(p);
    note($sformatf("%s: one ERROR beat with code %0d as expected", packet_name(p), beat[35:32]));
  endtask

  // A RESULT flushed by a fabric reset may or may not have raised the level before it, and one delivered
  // whole after a core reset may have none.
  function automatic void check_step_done_count(string where);
    if (step_done_count < results_done - results_unsignalled || step_done_count > results_done + results_lost)
      fail($sformatf("%0d step_done rises for %0d results (%0d flushed by a fabric reset, %0d without a rise after a core reset) %s",
                     step_done_count, results_done, results_lost, results_unsignalled, where));
  endfunction

  function automatic longint step_cycles(int p);
    return reply_done_core_edge[p] - host_header_core_edge[p];
  endfunction

  task automatic end_checks();
    repeat (4) @(posedge core_clk);
    foreach (expected_queue[i])
      if (!reply_cuttable[expected_queue[i]])
        fail($sformatf("reply to %s never completed", packet_name(expected_queue[i])));
    if (status_busy !== 1'b0)
      fail("status_busy high at the end of the run");
    check_step_done_count("at the end of the run");
    if (!resets_in_test && status_error !== last_reply_code)
      fail($sformatf("status_error %0d at the end, last reply code %0d", status_error, last_reply_code));
  endtask

  // TESTS
  task automatic test_workload();
    int config_packet;
    int steps;
    int packets [$];
    longint largest;
    longint cycles;

    load_case("reference");
    config_packet = first_config_packet();
    steps = step_packet_total();
    if (config_packet < 0 || steps == 0)
      finish_bench("reference case has no CONFIG or no STEP");
    if (step_limit > 0 && steps > step_limit)
      steps = step_limit;
    sink_mode = SINK_READY;
    gap_percent = 0;
    packets.push_back(queue_packet(config_packet, 0, '0));
    for (int i = 0; i < steps; i++)
      packets.push_back(queue_packet(step_packet_number(i), 0, '0));
    power_on_reset();
    wait_all_replies();

    largest = 0;
    foreach (packets[i])
      if (host_type[packets[i]] == TYPE_STEP) begin
        cycles = step_cycles(packets[i]);
        note($sformatf("%s: RESULT matches, step_cycles %0d", packet_name(packets[i]), cycles));
        if (cycles > largest)
          largest = cycles;
      end
    end_checks();
    $display("FIGURE step_cycles %0d", largest);
    $display("FIGURE lanes %0d", input_mem[input_packet_start[config_packet]][15:8]);
  endtask

  task automatic test_backpressure();
    int config_packet;
    int steps;

    load_case("reference");
    config_packet = first_config_packet();
    steps = step_packet_total();
    if (config_packet < 0 || steps == 0)
      finish_bench("reference case has no CONFIG or no STEP");
    if (steps > (step_limit > 0 ? step_limit : 2))
      steps = step_limit > 0 ? step_limit : 2;
    gap_percent = random_range(10, 60);
    sink_ready_percent = random_range(20, 80);
    sink_mode = SINK_RANDOM;
    note($sformatf("random gaps on %0d%% of s_axis cycles, m_axis_tready high on %0d%%", gap_percent,
                   sink_ready_percent));
    void'(queue_packet(config_packet, 0, '0));
    for (int i = 0; i < steps; i++)
      void'(queue_packet(step_packet_number(i), 0, '0));
    power_on_reset();
    wait_all_replies();
    end_checks();
    note($sformatf("%0d replies matched under back-pressure", replies_done));
  endtask

  task automatic test_case_sequence(string name);
    load_case(name);
    sink_mode = SINK_READY;
    gap_percent = 0;
    power_on_reset();
    for (int i = 0; i < input_packet_start.size(); i++)
      send_and_check(i);
    end_checks();
  endtask

  task automatic test_packet_during_step();
    int config_packet;
    int first_step;
    int second_step;
    int third_step;
    int config_again;
    bit busy_dropped;

    load_case("reference");
    config_packet = first_config_packet();
    if (config_packet < 0 || step_packet_total() == 0)
      finish_bench("reference case has no CONFIG or no STEP");
    sink_mode = SINK_READY;
    gap_percent = 0;
    power_on_reset();
    send_and_check(config_packet);

    // Next STEP offered while the first one runs and its RESULT is held at m_axis
    sink_mode = SINK_HOLD;
    first_step = queue_packet(step_packet_number(0), 0, '0);
    second_step = queue_packet(step_packet_number(1 % step_packet_total()), 0, '0);
    config_again = queue_packet(config_packet, 0, '0);
    third_step = queue_packet(step_packet_number(2 % step_packet_total()), 0, '0);
    while (host_beats_accepted[first_step] < host_beats_total[first_step] && !finished)
      @(posedge fabric_clk);
    while (m_axis_tvalid !== 1'b1 && !finished)
      @(posedge fabric_clk);
    if (host_beats_accepted[second_step] > 0)
      fail($sformatf("%0d beats of %s accepted before the first RESULT beat appeared", host_beats_accepted[second_step],
                     packet_name(second_step)));
    note($sformatf("first RESULT beat at m_axis, %0d beat of the next STEP taken by then", host_beats_accepted[second_step]));
    busy_dropped = 0;
    repeat (300) begin
      @(posedge core_clk);
      if (status_busy !== 1'b1)
        busy_dropped = 1;
    end
    if (busy_dropped)
      fail("status_busy low while the RESULT could not be complete in the held output FIFO");
    if (host_beats_accepted[second_step] > 0)
      fail($sformatf("%0d beats of %s accepted while the RESULT was held", host_beats_accepted[second_step],
                     packet_name(second_step)));
    else
      note("s_axis stayed closed while the RESULT was held at m_axis");
    sink_mode = SINK_READY;

    // CONFIG offered while the second STEP runs
    wait_all_replies();
    end_checks();
    note($sformatf("%s, %s and %s replies match", packet_name(second_step), packet_name(config_again),
                   packet_name(third_step)));
  endtask

  // One reset in mid-traffic. Scenario 0 cuts a STEP's input, 1 hits the factorization, 2 hits a RESULT
  // whose beat is held at m_axis.
  task automatic reset_instance(int kind, int scenario, bit long_reset, int phase_ps, int number);
    int config_packet;
    int steps;
    int p;
    int recovery;
    int cut_after;
    int delay;
    real duration;
    real core_phase;
    string label;
    string scenario_name;
    string kind_name;
    string length_name;
    realtime asserted;

    config_packet = first_config_packet();
    steps = step_packet_total();
    case (scenario)
      0: scenario_name = "during STEP input";
      1: scenario_name = "during factorization";
      default: scenario_name = "during held RESULT";
    endcase
    case (kind)
      RESET_CORE: kind_name = "core";
      RESET_FABRIC: kind_name = "fabric";
      default: kind_name = "both";
    endcase
    length_name = "minimum length";
    if (long_reset)
      length_name = "long";
    label = $sformatf("reset %0d (%s, %s, %s)", number, kind_name, scenario_name, length_name);

    if (!model_configured)
      send_and_check(config_packet);

    // Traffic
    p = queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0);
    case (scenario)
      0: begin
        cut_after = host_beats_total[p] >= 26 ? random_range(20, host_beats_total[p] - 6) : host_beats_total[p] / 2;
        while (host_beats_accepted[p] < cut_after && !finished)
          @(posedge fabric_clk);
      end
      1: begin
        while (host_beats_accepted[p] < host_beats_total[p] && !finished)
          @(posedge fabric_clk);
        delay = random_range(20, compute_core_edges > 100 ? int'(compute_core_edges) * 3 / 4 : 60);
        repeat (delay) @(posedge core_clk);
        if (reply_seen[p] > 0 || m_axis_tvalid === 1'b1)
          note($sformatf("%s: RESULT already leaving before the reset", label));
      end
      default: begin
        sink_mode = SINK_HOLD;
        while (!reply_first_seen[p] && !finished)
          @(posedge fabric_clk);
        repeat (random_range(2, 40)) @(posedge fabric_clk);
      end
    endcase

    // Assertion at the chosen phase after a fabric edge
    duration = 4.0 * (core_period > fabric_period ? core_period : fabric_period);
    if (long_reset)
      duration = duration + real'(random_range(1, 30)) * 10.0;
    @(posedge fabric_clk);
    #(real'(phase_ps) / 1000.0);
    asserted = $realtime;
    core_phase = asserted - last_core_edge_time;
    note($sformatf("%s asserted %0.3f ns after a fabric edge and %0.3f ns after a core edge, for %0.2f ns", label,
                   real'(phase_ps) / 1000.0, core_phase, duration));
    if (kind != RESET_FABRIC) begin
      core_rst_n = 1'b0;
      note_core_reset_assert();
    end
    if (kind != RESET_CORE) begin
      fabric_rst_n = 1'b0;
      note_fabric_reset_assert();
    end
    fork
      if (kind != RESET_CORE)
        check_fabric_reset_outputs(label);
      if (kind != RESET_FABRIC)
        check_core_reset_outputs(label);
    join

    // The host keeps offering the next STEP through a core reset; tready opens it without configuration.
    recovery = -1;
    if (kind == RESET_CORE)
      recovery = queue_packet(step_packet_number(random_range(0, steps - 1)), 1, NOT_CONFIGURED_BEAT);
    #(duration - 0.1);

    if (kind == RESET_BOTH && random_word() % 2 == 0) begin
      core_rst_n = 1'b1;
      #(real'(random_range(0, 50)) / 10.0);
      fabric_rst_n = 1'b1;
    end
    else begin
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
    end
    start_release_check(label, !(kind == RESET_CORE && scenario == 2));

    if (scenario == 2) begin
      repeat (random_range(0, 6)) @(posedge fabric_clk);
      sink_mode = SINK_READY;
    end
    if (kind != RESET_CORE) begin
      @(posedge fabric_clk);
      if (kind == RESET_FABRIC)
        recovery = queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0);
      else
        recovery = queue_packet(step_packet_number(random_range(0, steps - 1)), 1, NOT_CONFIGURED_BEAT);
    end

    wait_reply(recovery);
    if (reply_state[p] == REPLY_DONE)
      note($sformatf("%s: the interrupted STEP still gave its full RESULT", label));
    if (kind == RESET_CORE && scenario == 2 && reply_length[p] > OUTPUT_CAPACITY && reply_state[p] != REPLY_CUT)
      fail($sformatf("%s: RESULT held in a full output FIFO was not closed by a CUT beat", label));
    if (kind != RESET_CORE && reply_state[p] == REPLY_CUT)
      fail($sformatf("%s: CUT beat after a fabric reset", label));
    check_status_after(recovery);
    if (kind == RESET_FABRIC)
      note($sformatf("%s: configuration kept, STEP after the reset gives its RESULT", label));
    else
      note($sformatf("%s: configuration lost, STEP after the reset gives NOT_CONFIGURED", label));

    send_and_check(config_packet);
    send_and_check(step_packet_number(random_range(0, steps - 1)));
  endtask

  // LEVEL SWEEP
  // The last beat of a pivots RESULT waits in the core until the host reads, so a read places the last write.
  function automatic real core_period_seen();
    return last_core_edge_time - previous_core_edge_time;
  endfunction

  function automatic real phase_after_core_edge(realtime t);
    real period;
    real phase;
    period = core_period_seen();
    phase = t - last_core_edge_time;
    while (phase >= period)
      phase = phase - period;
    return phase;
  endfunction

  // The target keeps the read edge and the five fabric edges after it as far from any core edge as possible.
  function automatic void choose_phase_target();
    real period;
    real candidate;
    real phase;
    real margin;
    real best;
    period = core_period_seen();
    best = -1.0;
    for (int i = 1; i < 1000; i++) begin
      candidate = period * real'(i) / 1000.0;
      margin = period;
      for (int e = 0; e < 6; e++) begin
        phase = candidate + real'(e) * fabric_period;
        while (phase >= period)
          phase = phase - period;
        if (phase < margin)
          margin = phase;
        if (period - phase < margin)
          margin = period - phase;
      end
      if (margin > best) begin
        best = margin;
        sweep_phase_target = candidate;
      end
    end
    sweep_phase_window = best / 4.0;
  endfunction

  // One m_axis beat. The handshake comes two fabric edges after the grant, so the grant already gives its
  // core edge. A locked read waits for a handshake edge at the target phase after a core edge, so the core
  // edges from the read to the last RESULT write repeat from one read to the next.
  task automatic grant_one_beat(bit locked, output longint handshake_edge, output realtime handshake_edge_time);
    int tries;
    real phase;
    real period;
    realtime handshake;
    longint edges_before;
    tries = 0;
    forever begin
      @(posedge fabric_clk);
      #0.1;
      if (!locked)
        break;
      phase = phase_after_core_edge(last_fabric_edge_time + 2.0 * fabric_period);
      if (phase > sweep_phase_target - sweep_phase_window && phase < sweep_phase_target + sweep_phase_window)
        break;
      tries++;
      if (tries > 5000) begin
        fail("no fabric edge at the target phase within 5000 cycles");
        finish_bench("level sweep");
      end
    end
    period = core_period_seen();
    handshake = last_fabric_edge_time + 2.0 * fabric_period;
    edges_before = longint'($floor((handshake - last_core_edge_time) / period));
    handshake_edge = core_edges + edges_before;
    handshake_edge_time = last_core_edge_time + real'(edges_before) * period;
    sink_grant = 1;
  endtask

  task automatic check_read(int reads_before, bit locked, longint handshake_edge);
    real phase;
    while (read_count == reads_before && !finished)
      @(posedge fabric_clk);
    phase = read_time - read_core_edge_time;
    if (locked && (phase <= sweep_phase_target - sweep_phase_window || phase >= sweep_phase_target + sweep_phase_window))
      fail($sformatf("bench fault: locked read %0.3f ns after a core edge, target %0.3f ns", phase, sweep_phase_target));
    if (read_core_edge != handshake_edge)
      fail($sformatf("bench fault: read after core edge %0d, its grant gave %0d", read_core_edge, handshake_edge));
  endtask

  task automatic read_one_beat(bit locked);
    int reads_before;
    longint handshake_edge;
    realtime handshake_edge_time;
    reads_before = read_count;
    grant_one_beat(locked, handshake_edge, handshake_edge_time);
    check_read(reads_before, locked, handshake_edge);
  endtask

  // STEP whose RESULT is held at m_axis until its writer has stopped for room.
  task automatic hold_step(int p);
    sink_mode = SINK_COUNTED;
    sink_grant = 0;
    while (!reply_first_seen[p] && !finished)
      @(posedge fabric_clk);
    repeat (200) @(posedge fabric_clk);
  endtask

  // First pass without a reset: find the read after which the level rises, and how many core edges later.
  task automatic calibrate_level();
    int p;
    int reads;
    longint rises;

    choose_phase_target();
    p = queue_packet(step_packet_number(0), 0, '0);
    rises = step_done_count;
    hold_step(p);
    if (step_done_count != rises)
      fail("level calibration: status_step_done rose before any beat of the held RESULT was read");
    reads = 0;
    while (reads < reply_length[p] && step_done_count == rises && !finished) begin
      read_one_beat(1);
      repeat (30) @(posedge fabric_clk);
      if (step_done_count != rises) begin
        sweep_trigger_read = reads;
        sweep_rise_offset = level_rise_edge - read_core_edge;
      end
      reads++;
    end
    if (sweep_trigger_read < 0) begin
      fail("level calibration: status_step_done never rose while the RESULT was read beat by beat");
      finish_bench("level calibration");
    end
    note($sformatf("level calibration: status_step_done rises %0d core edges after read %0d of the held RESULT, reads %0.3f ns after a core edge",
                   sweep_rise_offset, sweep_trigger_read, sweep_phase_target));
    sink_mode = SINK_READY;
    wait_reply(p);
    repeat (100) @(posedge core_clk);
    if (status_step_done !== 1'b1)
      fail("status_step_done low while the RESULT waits and no packet has been sent");
    check_status_after(p);
  endtask

  function automatic string sweep_outcome(int kind, int outcome);
    if (kind == RESET_CORE)
      case (outcome)
        SWEEP_NO_RISE: return "RESULT cut, no rise";
        SWEEP_ONE_CYCLE: return "RESULT whole, no rise";
        default: return "rise cleared at once, RESULT whole";
      endcase
    if (outcome == SWEEP_NO_RISE)
      return "no rise";
    if (outcome == SWEEP_ONE_CYCLE)
      return "high for one cycle";
    if (kind == RESET_FABRIC)
      return "rise, then fall at the abort";
    return "rise cleared at once";
  endfunction

  // One reset at a given time from the core edge that writes the last RESULT beat. Fabric reset classes:
  // abort at or before that edge, one edge after it, or later. Core reset classes: before the third core edge
  // ahead of the write (CUT), from there to the rise (whole, no rise), after the rise (whole, level cleared
  // at once).
  task automatic level_sweep_point(int kind, real offset, int number);
    int config_packet;
    int steps;
    int p;
    int recovery;
    int next_step;
    int expected;
    int observed;
    longint rises;
    int reads_before;
    longint read_edge;
    realtime read_edge_time;
    realtime read_due;
    longint write_edge;
    longint assert_edge;
    realtime write_time;
    realtime asserted;
    realtime released;
    real period;
    real phase;
    real duration;
    longint rise_edge;
    bit rose;
    string label;
    string kind_name;

    config_packet = first_config_packet();
    steps = step_packet_total();
    case (kind)
      RESET_CORE: kind_name = "core";
      RESET_FABRIC: kind_name = "fabric";
      default: kind_name = "both";
    endcase
    label = $sformatf("level sweep %0d (%s reset %0.3f ns from the last RESULT write)", number, kind_name, offset);
    if (!model_configured)
      send_and_check(config_packet);

    // RESULT held, then read up to the beat that lets its last beat in
    p = queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0);
    rises = step_done_count;
    hold_step(p);
    for (int i = 0; i < sweep_trigger_read; i++) begin
      read_one_beat(0);
      repeat (30) @(posedge fabric_clk);
    end
    if (step_done_count != rises)
      fail($sformatf("%s: status_step_done rose before the read that lets the last beat in", label));
    reads_before = read_count;
    grant_one_beat(1, read_edge, read_edge_time);
    read_due = last_fabric_edge_time + 2.0 * fabric_period;

    // Assertion on an even picosecond, away from both clocks. It is timed from the granted read, so it does
    // not wait until the bench has seen the handshake.
    period = core_period_seen();
    write_edge = read_edge + sweep_rise_offset - 1;
    write_time = read_edge_time + real'(sweep_rise_offset - 1) * period;
    asserted = real'(2 * longint'((write_time + offset) * 500.0)) / 1000.0;
    if (asserted <= read_due) begin
      fail($sformatf("%s: assertion time %0.3f ns not after the read at %0.3f ns", label, asserted, read_due));
      finish_bench("level sweep");
    end
    #(asserted - $realtime);
    if (read_count == reads_before) begin
      fail($sformatf("bench fault: %s: read granted for %0.3f ns not seen", label, read_due));
      finish_bench("level sweep");
    end
    check_read(reads_before, 1, read_edge);
    assert_edge = core_edges;
    if (kind != RESET_FABRIC) begin
      core_rst_n = 1'b0;
      note_core_reset_assert();
    end
    if (kind != RESET_CORE) begin
      fabric_rst_n = 1'b0;
      note_fabric_reset_assert();
    end
    note($sformatf("%s asserted after core edge %0d from the write", label, assert_edge - write_edge));
    fork
      if (kind != RESET_CORE)
        check_fabric_reset_outputs(label);
      if (kind != RESET_FABRIC)
        check_core_reset_outputs(label);
    join
    recovery = -1;
    if (kind == RESET_CORE)
      recovery = queue_packet(step_packet_number(random_range(0, steps - 1)), 1, NOT_CONFIGURED_BEAT);

    // Minimum length, released off the core edges
    duration = 4.0 * (core_period > fabric_period ? core_period : fabric_period);
    released = asserted + duration;
    phase = released - write_time;
    while (phase >= period)
      phase = phase - period;
    if (phase < 0.05 || phase > period - 0.05)
      released = released + 0.1;
    #(released - $realtime);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    start_release_check(label, 1);
    rose = step_done_count != rises;
    rise_edge = level_rise_edge;
    if (rose && rise_edge != write_edge + 1)
      fail($sformatf("%s: status_step_done rose at core edge %0d from the read, calibration puts the rise at %0d", label,
                     rise_edge - read_core_edge, sweep_rise_offset));
    if (status_step_done !== 1'b0)
      fail($sformatf("%s: status_step_done high at the release", label));

    // Traffic after the reset, with the next STEP already waiting behind each RESULT
    sink_mode = SINK_READY;
    if (kind != RESET_CORE) begin
      @(posedge fabric_clk);
      if (kind == RESET_FABRIC)
        recovery = queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0);
      else
        recovery = queue_packet(step_packet_number(random_range(0, steps - 1)), 1, NOT_CONFIGURED_BEAT);
    end
    if (kind == RESET_FABRIC) begin
      next_step = queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0);
      wait_reply(next_step);
      check_status_after(next_step);
    end
    else begin
      wait_reply(p);
      wait_reply(recovery);
      check_status_after(recovery);
      send_and_check(config_packet);
      void'(queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0));
      next_step = queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0);
      wait_reply(next_step);
      check_status_after(next_step);
    end

    // Outcome against the specification
    case (kind)
      RESET_FABRIC: begin
        if (assert_edge + 2 <= write_edge)
          expected = SWEEP_NO_RISE;
        else if (assert_edge + 2 == write_edge + 1)
          expected = SWEEP_ONE_CYCLE;
        else
          expected = SWEEP_RISE_FALL;
        if (!rose)
          observed = SWEEP_NO_RISE;
        else if (rise_edge == assert_edge + 2)
          observed = SWEEP_ONE_CYCLE;
        else
          observed = SWEEP_RISE_FALL;
      end
      RESET_CORE: begin
        if (rose)
          observed = SWEEP_RISE_FALL;
        else if (reply_state[p] == REPLY_CUT)
          observed = SWEEP_NO_RISE;
        else
          observed = SWEEP_ONE_CYCLE;
        if (reply_state[p] != REPLY_DONE && reply_state[p] != REPLY_CUT)
          fail($sformatf("%s: RESULT of %s neither delivered whole nor cut", label, packet_name(p)));
        if (rose && reply_state[p] != REPLY_DONE)
          fail($sformatf("%s: status_step_done rose but the RESULT of %s was not delivered whole", label, packet_name(p)));
        // The reset reaches the formatter at the second core edge after the assertion, so a last beat written
        // at the third is still whole. The assertion lies away from every core edge, so the synchronizer
        // samples it cleanly and the fourth edge, allowed where it goes metastable, never applies here.
        if (asserted < write_time - 3.0 * period)
          expected = SWEEP_NO_RISE;
        else if (asserted < write_time + period)
          expected = SWEEP_ONE_CYCLE;
        else
          expected = SWEEP_RISE_FALL;
        if (asserted > write_time - 4.0 * period && asserted < write_time - 2.0 * period)
          note($sformatf("%s: reset %0.3f ns after core edge W - 4, %s", label,
                         asserted - (write_time - 4.0 * period), sweep_outcome(kind, observed)));
      end
      default: begin
        expected = asserted < write_time + period ? SWEEP_NO_RISE : SWEEP_RISE_FALL;
        observed = rose ? SWEEP_RISE_FALL : SWEEP_NO_RISE;
      end
    endcase
    sweep_hits[observed]++;
    if (observed != expected)
      fail($sformatf("%s: %s, the specification gives %s", label, sweep_outcome(kind, observed),
                     sweep_outcome(kind, expected)));
    else
      note($sformatf("%s: %s as specified", label, sweep_outcome(kind, observed)));
  endtask

  // Sweep in half core periods from a few cycles before the write to a few after.
  task automatic level_sweep(int kind);
    real period;
    real start;
    real offset;

    calibrate_level();
    period = core_period_seen();
    start = -3.5 * period + real'(random_range(100, int'(period * 500.0) - 100)) / 1000.0;
    for (int i = 0; i < SWEEP_POINTS && !finished; i++) begin
      offset = start + real'(i) * period / 2.0;
      level_sweep_point(kind, offset, i);
    end
    if (sweep_hits[SWEEP_NO_RISE] == 0 || sweep_hits[SWEEP_RISE_FALL] == 0
        || (kind != RESET_BOTH && sweep_hits[SWEEP_ONE_CYCLE] == 0))
      fail($sformatf("level sweep missed an outcome: %0d %s, %0d %s, %0d %s", sweep_hits[SWEEP_NO_RISE],
                     sweep_outcome(kind, SWEEP_NO_RISE), sweep_hits[SWEEP_ONE_CYCLE], sweep_outcome(kind, SWEEP_ONE_CYCLE),
                     sweep_hits[SWEEP_RISE_FALL], sweep_outcome(kind, SWEEP_RISE_FALL)));
    else
      note($sformatf("level sweep outcomes: %0d %s, %0d %s, %0d %s", sweep_hits[SWEEP_NO_RISE],
                     sweep_outcome(kind, SWEEP_NO_RISE), sweep_hits[SWEEP_ONE_CYCLE], sweep_outcome(kind, SWEEP_ONE_CYCLE),
                     sweep_hits[SWEEP_RISE_FALL], sweep_outcome(kind, SWEEP_RISE_FALL)));
  endtask

  task automatic test_resets(int kind);
    int order [$];
    int phase_base;
    int phase_ps;
    int slot;
    int swap;
    int temporary;

    // The small pivots problem keeps each reset instance short
    resets_in_test = 1;
    load_case("pivots");
    if (first_config_packet() < 0 || step_packet_total() == 0)
      finish_bench("pivots case has no CONFIG or no STEP");
    sink_mode = SINK_READY;
    gap_percent = 0;
    power_on_reset();

    // Scenario and length per instance, shuffled by seed
    for (int i = 0; i < reset_count; i++)
      order.push_back(i);
    for (int i = reset_count - 1; i > 0; i--) begin
      swap = random_range(0, i);
      temporary = order[i];
      order[i] = order[swap];
      order[swap] = temporary;
    end

    // Assertion phase swept over one fabric period in even picoseconds, so never on a clock edge
    phase_base = random_range(0, 9999);
    for (int i = 0; i < reset_count && !finished; i++) begin
      slot = order[i];
      phase_ps = (phase_base + i * (10000 / reset_count)) % 10000;
      phase_ps = phase_ps - phase_ps % 2;
      if (phase_ps < 100)
        phase_ps = phase_ps + 100;
      if (phase_ps == 5000)
        phase_ps = 5002;
      reset_instance(kind, slot % 3, (slot / 3) % 2 == 1, phase_ps, i);
    end
    level_sweep(kind);
    end_checks();
  endtask

  task automatic wait_reply_within(int p, int fabric_cycles, string label);
    int waited;
    waited = 0;
    while (reply_state[p] == REPLY_PENDING && !finished && waited < fabric_cycles) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (reply_state[p] == REPLY_PENDING && !finished) begin
      fail($sformatf("%s: no reply to %s within %0d fabric cycles (s_axis_tready %b, status_busy %b)", label,
                     packet_name(p), fabric_cycles, s_axis_tready, status_busy));
      finish_bench("reply missing");
    end
  endtask

  // Scan mode with scan_en low, where the raw reset ports bypass the synchronizers. Only packets that need
  // no SRAM are sent in scan mode, because the SRAMs are disabled there.
  task automatic test_scan_mode();
    int unknown_packet;
    int step_any;
    int p;
    realtime released;

    load_case("malformed");
    step_any = step_packet_number(0);
    unknown_packet = -1;
    for (int i = 0; i < input_packet_start.size() && unknown_packet < 0; i++)
      if (input_packet_type(i) != TYPE_CONFIG && input_packet_type(i) != TYPE_STEP
          && expect_packet_type(i) == TYPE_ERROR)
        unknown_packet = i;
    if (unknown_packet < 0 || step_any < 0)
      finish_bench("no packet of unknown type or no STEP");
    sink_mode = SINK_READY;
    gap_percent = 0;

    // Reset released in scan mode
    scan_mode = 1'b1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #1;
    monitors_armed = 1;
    #(99.0 + real'(random_range(0, 400)) / 10.0);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    released = $realtime;
    while (s_axis_tready !== 1'b1 && $realtime - released < 200.0 * fabric_period)
      @(posedge fabric_clk);
    if (s_axis_tready !== 1'b1)
      fail("scan mode: s_axis_tready still low 200 fabric cycles after the reset release");
    else
      note($sformatf("scan mode: s_axis_tready high %0.3f ns after the reset release", $realtime - released));

    // Replies that need no SRAM
    p = queue_packet(unknown_packet, 0, '0);
    wait_reply_within(p, 400, "scan mode");
    check_status_after(p);
    p = queue_packet(step_any, 1, NOT_CONFIGURED_BEAT);
    wait_reply_within(p, 400, "scan mode");
    check_status_after(p);
    note("scan mode: unknown type and unconfigured STEP answered with codes 1 and 6");

    // Core reset in scan mode clears the status outputs at once
    repeat (3) @(posedge core_clk);
    #(real'(random_range(1, 30)) / 10.0);
    core_rst_n = 1'b0;
    note_core_reset_assert();
    check_core_reset_outputs("scan mode core reset");
    #(4.0 * fabric_period);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    if (status_error !== 4'd0)
      fail($sformatf("scan mode: status_error %0d after the core reset, expected 0", status_error));

    // Back to functional mode: the configuration was cleared, then normal traffic
    scan_mode = 1'b0;
    repeat (4) @(posedge fabric_clk);
    p = queue_packet(step_any, 1, NOT_CONFIGURED_BEAT);
    wait_reply_within(p, 400, "functional mode");
    check_status_after(p);
    load_case("corners");
    for (int i = 0; i < input_packet_start.size(); i++)
      send_and_check(i);
    end_checks();
  endtask

  // FABRIC RESET DURING A CONFIG'S BUILD
  // The reference CONFIG is dropped 300 core cycles after its tlast, while its templates are built. Its
  // reply is one synthetic beat, since the fabric reset flushes it anyway.
  // The fall lies mid-cycle, so the edges are counted here from it.
  task automatic watch_busy_after_abort(int new_config);
    bit reported;
    int edges;
    int fell;
    repeat (5) @(posedge core_clk);
    #0.1;
    if (status_busy !== 1'b0)
      fail($sformatf("status_busy %b at the fifth core edge after fabric_rst_n fell, the abort must have stopped every unit",
                     status_busy));
    else
      note("status_busy 0 at the fifth core edge after fabric_rst_n fell");
    reported = 0;
    edges = 5;
    fell = status_busy === 1'b0 ? 5 : -1;
    while (host_beats_accepted[new_config] == 0 && !finished) begin
      @(posedge core_clk);
      #0.1;
      edges++;
      if (status_busy === 1'b0 && fell < 0)
        fell = edges;
      if (status_busy !== 1'b0 && !reported) begin
        fail($sformatf("status_busy %b at core edge %0d after fabric_rst_n fell, before the next CONFIG was taken",
                       status_busy, edges));
        reported = 1;
      end
    end
    if (fell > 5)
      note($sformatf("status_busy fell only at core edge %0d after fabric_rst_n fell", fell));
  endtask

  task automatic test_fabric_reset_config();
    int big_config;
    int small_config;
    int small_step;
    int dropped;
    int new_config;
    int new_step;

    load_case("reference");
    big_config = first_config_packet();
    if (big_config < 0)
      finish_bench("reference case has no CONFIG");
    sink_mode = SINK_READY;
    gap_percent = 0;
    power_on_reset();
    dropped = queue_packet(big_config, 1, expect_mem[expect_packet_start[big_config]][63:0]);
    while (host_beats_accepted[dropped] < host_beats_total[dropped] && !finished)
      @(posedge fabric_clk);
    repeat (300) @(posedge core_clk);
    if (reply_state[dropped] != REPLY_PENDING || status_busy !== 1'b1)
      fail($sformatf("CONFIG of n = %0d answered or status_busy %b 300 core cycles after its tlast, the run needs its build under way",
                     input_mem[input_packet_start[big_config]][47:32], status_busy));

    // The small problem's packets replace the reference case, whose CONFIG has been sent
    load_case("pivots");
    small_config = first_config_packet();
    small_step = step_packet_number(0);
    if (small_config < 0 || small_step < 0)
      finish_bench("pivots case has no CONFIG or no STEP");

    // Mid-cycle, so the synchronizer samples the fall cleanly and the abort is due at the second edge
    #(core_period / 2.0);
    fabric_rst_n = 1'b0;
    note_fabric_reset_assert();
    note($sformatf("fabric_rst_n asserted for 40 ns, half a core cycle after the 300th core edge that followed the tlast of %s",
                   packet_name(dropped)));
    new_config = host_count;
    fork
      watch_busy_after_abort(new_config);
    join_none
    check_fabric_reset_outputs("fabric reset during a CONFIG's build");
    #(40.0 - 0.1);
    fabric_rst_n = 1'b1;
    start_release_check("fabric reset during a CONFIG's build", 1);

    // The host offers the new CONFIG and its STEP from the first ready cycle
    @(posedge fabric_clk);
    new_config = queue_packet(small_config, 0, '0);
    new_step = queue_packet(small_step, 0, '0);
    wait_reply(new_config);
    if (reply_state[new_config] == REPLY_DONE)
      model_configured = 1;
    wait_reply(new_step);
    check_status_after(new_step);
    note($sformatf("%s gave CONFIG_OK and %s its RESULT after the dropped CONFIG", packet_name(new_config),
                   packet_name(new_step)));
    end_checks();
  endtask

  // OUTPUT FIFO DEPTH
  // With m_axis_tready held at 0 a STEP's RESULT must be written whole when it fits the 16 words of the
  // output FIFO and the output register, so the level rises and the next header is taken.
  task automatic result_written_unread(int step_packet, int next_packet, string label);
    int s;
    int q;
    int waited;
    sink_mode = SINK_HOLD;
    s = queue_packet(step_packet, 0, '0);
    q = queue_packet(next_packet, 0, '0);
    waited = 0;
    while ((!reply_rise_seen[s] || host_beats_accepted[q] == 0) && waited < 20000 && !finished) begin
      @(posedge core_clk);
      waited++;
    end
    if (reply_seen[s] != 0)
      fail($sformatf("%s: %0d beats read while m_axis_tready was held at 0", label, reply_seen[s]));
    if (!reply_rise_seen[s] || host_beats_accepted[q] == 0)
      fail($sformatf("%s: RESULT of %0d beats not written whole with nothing read after %0d core cycles (status_step_done %b, status_busy %b, s_axis_tready %b, next header %s)",
                     label, reply_length[s], waited, reply_rise_seen[s], status_busy, s_axis_tready,
                     host_beats_accepted[q] > 0 ? "taken" : "not taken"));
    else
      note($sformatf("%s: RESULT of %0d beats written whole with nothing read, status_step_done rose and the next header was taken",
                     label, reply_length[s]));
    repeat (100) @(posedge fabric_clk);
    sink_mode = SINK_READY;
    wait_all_replies();
    check_status_after(q);
  endtask

  // One-beat replies fill the 16 words and the output register, so the 18th packet is taken and its reply
  // waits, and the 19th is not taken.
  task automatic single_replies_unread(int packet);
    int sent [$];
    int taken;
    sink_mode = SINK_HOLD;
    for (int i = 0; i < 19; i++)
      sent.push_back(queue_packet(packet, 0, '0));
    repeat (1000) @(posedge fabric_clk);
    taken = 0;
    foreach (sent[i])
      if (host_beats_accepted[sent[i]] > 0)
        taken++;
    if (taken != 18 || status_busy !== 1'b1 || s_axis_tready !== 1'b0)
      fail($sformatf("one-beat replies with nothing read: %0d written and the next waiting (%0d packets taken, status_busy %b, s_axis_tready %b), the specification gives 17 written",
                     taken - 1, taken, status_busy, s_axis_tready));
    else
      note("one-beat replies with nothing read: 17 written, the 18th waits and the 19th packet is not taken");
    sink_mode = SINK_READY;
    wait_all_replies();
    check_status_after(sent[18]);
  endtask

  task automatic test_output_fifo();
    int config_24;
    int config_28;
    int unknown;

    load_case("corners");
    config_24 = add_diagonal_problem(24);
    config_28 = add_diagonal_problem(28);
    unknown = add_unknown_type_packet();
    sink_mode = SINK_READY;
    gap_percent = 0;
    power_on_reset();
    send_and_check(config_24);
    result_written_unread(config_24 + 1, unknown, "n = 24");
    single_replies_unread(unknown);
    send_and_check(config_28);
    result_written_unread(config_28 + 1, unknown, "n = 28");
    end_checks();
  endtask

  // CONFIG LENGTH WITHOUT WRAP-AROUND
  // I = 65,535 needs 8,192 index beats, so length 3 is wrong (code 2) and length 8,195 agrees, leaving the
  // counts over their limits (code 3). A CONFIG and STEP of the case follow.
  task automatic test_config_length();
    int short_config;
    int long_config;

    load_case("corners");
    short_config = add_wide_index_config(3, 4'd2);
    long_config = add_wide_index_config(8195, 4'd3);
    sink_mode = SINK_READY;
    gap_percent = 0;
    power_on_reset();
    send_and_check(short_config);
    send_and_check(long_config);
    send_and_check(first_config_packet());
    send_and_check(first_config_packet() + 1);
    end_checks();
  endtask

  // MAIN
  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = 8'hFF;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    error_count = 0;
    finished = 0;
    monitors_armed = 0;
    resets_in_test = 0;
    activity = 0;
    host_count = 0;
    replies_done = 0;
    results_done = 0;
    cuts_seen = 0;
    output_beats = 0;
    compute_core_edges = 0;
    last_reply_code = 4'd0;
    tx_current = '0;
    tx_current_valid = 0;
    fabric_edges = 0;
    input_accepts = 0;
    flow_last_packet = -1;
    flow_last_edge = 0;
    core_edges = 0;
    busy_high_count = 0;
    unconfigured_count = 0;
    step_done_count = 0;
    results_unsignalled = 0;
    previous_core_edge_time = -1.0;
    level_sampled = 0;
    busy_sampled = 0;
    core_reset_since_edge = 0;
    fabric_assert_edge = 0;
    fabric_flushed_result = -1;
    abort_level_reported = 0;
    level_rise_edge = -1;
    level_rise_time = 0.0;
    level_rise_waiting = 0;
    level_highs = 0;
    level_shortest_ns = 0.0;
    level_shortest_cycles = 0;
    level_waits = 0;
    level_waited_shortest_ns = 0.0;
    level_waited_shortest_cycles = 0;
    level_waited_longest_ns = 0.0;
    sink_grant = 0;
    read_count = 0;
    read_core_edge = 0;
    read_core_edge_time = 0.0;
    read_time = 0.0;
    sweep_trigger_read = -1;
    sweep_rise_offset = 0;
    sweep_phase_target = 0.0;
    sweep_phase_window = 0.0;
    foreach (sweep_hits[i])
      sweep_hits[i] = 0;
    open_config_windows = 0;
    config_tlast_pending = 0;
    config_grace_edge = 0;
    model_configured = 0;
    last_fabric_edge_time = -1.0;
    last_core_edge_time = -1.0;
    last_fabric_reset_time = 0.0;
    last_core_reset_time = 0.0;
    m_previous_valid = 0;
    m_previous_ready = 0;
    m_previous_data = '0;
    m_previous_last = 1'b0;
    core_reset_edges = 0;
    release_check_active = 0;
    release_upper_bound = 0;
    release_edges = 0;
    release_rise_edge = -1;
    configured_previous = 1'b0;
    configured_previous_valid = 0;
    results_lost = 0;
    sink_mode = SINK_READY;
    gap_percent = 0;
    sink_ready_percent = 100;

    test_name = "workload";
    cases_dir = "tests/cases";
    core_period = 7.84;
    fabric_period = 10.0;
    seed = 1;
    step_limit = 0;
    reset_count = 6;
    stall_limit_ns = 600000.0;
    timeout_ns = 20000000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", step_limit));
    void'($value$plusargs("resets=%d", reset_count));
    if (reset_count < 1)
      reset_count = 1;
    level_minimum_ns = 4.0 * fabric_period + 4.0 * core_period;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h5A5A);
    if (random_state == 0)
      random_state = 1;

    // Fabric clock starts at an odd picosecond offset, so its edges never meet the core clock's.
    fabric_offset = real'(2 * random_range(500, 4500) + 1) / 1000.0;
    $display("START test %s seed %0d cases %s core period %0.3f ns fabric period %0.3f ns offset %0.3f ns", test_name,
             seed, cases_dir, core_period, fabric_period, fabric_offset);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fabric_offset);
        forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "pivots": test_case_sequence("pivots");
      "malformed": test_case_sequence("malformed");
      "limits": test_case_sequence("limits");
      "corners": test_case_sequence("corners");
      "uncoupled": test_case_sequence("uncoupled");
      "scan_mode": test_scan_mode();
      "reference": test_case_sequence("reference");
      "packet_during_step": test_packet_during_step();
      "reset_core": test_resets(RESET_CORE);
      "reset_fabric": test_resets(RESET_FABRIC);
      "reset_both": test_resets(RESET_BOTH);
      "fabric_reset_config": test_fabric_reset_config();
      "output_fifo": test_output_fifo();
      "config_length": test_config_length();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench("");
  end

endmodule
