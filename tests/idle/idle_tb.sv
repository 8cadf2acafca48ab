// Idle window of a configured block: one CONFIG packet, then both clocks running with no traffic.
module idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The core period comes from design.json, through +define+CORE_PERIOD_NS in the script's file
  // list; without it the bench does not compile
`ifdef CORE_PERIOD_NS
  localparam realtime CORE_PERIOD = `CORE_PERIOD_NS * 1ns;
`else
  localparam realtime CORE_PERIOD = CORE_PERIOD_NS_is_not_defined;
`endif
  localparam realtime FABRIC_PERIOD = 10ns;
  localparam realtime FABRIC_OFFSET = 3.331ns;   // odd picosecond, so no edge meets a core edge
  localparam realtime RESET_LENGTH = 100ns;
  localparam int MAX_BEATS = 65536;
  localparam logic [7:0] TYPE_CONFIG = 8'h01;
  localparam logic [7:0] TYPE_CONFIG_OK = 8'h82;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = 8'hFF;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic status_busy;
  logic status_configured;
  logic [3:0] status_error;
  logic status_step_done;
  logic [15:0] scan_out;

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
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  // SETTINGS
  string cases_dir = "tests/cases";
  string case_name = "reference";
  real window_start_ns = 80000.0;
  real window_ns = 20000.0;

  // CONFIG PACKET
  logic [67:0] input_mem [0:MAX_BEATS];
  int config_beats;
  int beats_sent = 0;
  int replies = 0;
  int errors = 0;
  bit in_window = 1'b0;
  realtime configured_at = -1.0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "%0d errors", errors);
  endtask

  // The first packet of the case must be a CONFIG, which ends at its tlast.
  task automatic load_config();
    string path;
    path = $sformatf("%s/%s/input.hex", cases_dir, case_name);
    input_mem[0] = '1;
    $readmemh(path, input_mem);
    if (input_mem[0] === '1 || $isunknown(input_mem[0]) || input_mem[0] == 0 || input_mem[0] >= MAX_BEATS) begin
      fail($sformatf("cannot read case file %s", path));
      finish_bench();
    end
    if (input_mem[1][7:0] != TYPE_CONFIG) begin
      fail($sformatf("%s: first packet has type %02h, not CONFIG", path, input_mem[1][7:0]));
      finish_bench();
    end
    config_beats = 0;
    for (int i = 1; i <= int'(input_mem[0]) && config_beats == 0; i++)
      if (input_mem[i][64])
        config_beats = i;
    if (config_beats == 0) begin
      fail($sformatf("%s: CONFIG has no tlast", path));
      finish_bench();
    end
    $display("CONFIG from %s: %0d beats, n = %0d", path, config_beats, input_mem[1][47:32]);
  endtask

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // HOST
  always @(posedge fabric_clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1)
      beats_sent++;
    if (fabric_rst_n && beats_sent < config_beats) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= input_mem[beats_sent + 1][63:0];
      s_axis_tlast <= input_mem[beats_sent + 1][64];
      s_axis_tkeep <= input_mem[beats_sent + 1][65] ? 8'h0F : 8'hFF;
    end
    else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end
  end

  // The only reply is one CONFIG_OK beat, before the window.
  always @(posedge fabric_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      replies++;
      if (in_window)
        fail($sformatf("reply beat %016h inside the idle window", m_axis_tdata));
      else if (m_axis_tdata[7:0] != TYPE_CONFIG_OK || m_axis_tlast !== 1'b1
               || m_axis_tdata[47:32] != input_mem[1][47:32])
        fail($sformatf("reply beat %016h tlast %b, expected one CONFIG_OK beat for n = %0d", m_axis_tdata,
                       m_axis_tlast, input_mem[1][47:32]));
    end
  end

  always @(posedge core_clk)
    if (status_configured === 1'b1 && configured_at < 0)
      configured_at = $realtime;

  // MAIN
  initial begin
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("window_start_ns=%f", window_start_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    load_config();

    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #0.5ns;
    fabric_rst_n = 1'b1;

    // Waiting for the CONFIG ends at the window start at the latest.
    while (configured_at < 0 && $realtime < window_start_ns * 1ns)
      @(posedge core_clk);
    if (configured_at < 0) begin
      fail($sformatf("status_configured not 1 by %0.3f ns, %0d of %0d CONFIG beats taken", window_start_ns,
                     beats_sent, config_beats));
      finish_bench();
    end
    $display("CONFIGURED at %0.3f ns", configured_at);
    if ($realtime > window_start_ns * 1ns) begin
      fail("window start passed before the block was configured");
      finish_bench();
    end
    #(window_start_ns * 1ns - $realtime);

    if (replies != 1)
      fail($sformatf("%0d reply beats before the window, expected one CONFIG_OK", replies));
    if (status_busy !== 1'b0 || status_error !== 4'd0)
      fail($sformatf("status_busy %b status_error %0d at the window start", status_busy, status_error));
    in_window = 1'b1;
    $display("IDLE WINDOW START %0.3f ns", $realtime);
    #(window_ns * 1ns);
    $display("IDLE WINDOW END %0.3f ns", $realtime);

    if (status_configured !== 1'b1 || status_busy !== 1'b0)
      fail($sformatf("status_configured %b status_busy %b at the window end", status_configured, status_busy));
    finish_bench();
  end

endmodule
