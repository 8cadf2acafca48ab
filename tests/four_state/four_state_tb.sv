// Reset of the RTL top from an all-X start, with every control and handshake output checked for X and Z.
module four_state_tb;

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
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 200;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;
  logic in_reset = 1'b0;
  logic checking = 1'b0;
  int   errors = 0;
  int   samples = 0;

  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        s_axis_tready;
  logic        status_busy;
  logic        status_configured;
  logic [3:0]  status_error;
  logic        status_step_done;
  logic [15:0] scan_out;

  whakatane_ldl dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .s_axis_tdata      (64'd0),
    .s_axis_tkeep      (8'd0),
    .s_axis_tlast      (1'b0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tready     (s_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (1'b1),
    .status_busy       (status_busy),
    .status_configured (status_configured),
    .status_error      (status_error),
    .status_step_done  (status_step_done),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  // CLOCKS
  // The fabric clock starts a quarter period late, so the two never share an edge
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PERIOD / 4);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // OUTPUT CHECK
  task automatic check(string clock);
    logic [33:0] control;
    control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, status_busy,
               status_configured, status_error, status_step_done, scan_out};
    samples++;
    if ($isunknown(control)) begin
      errors++;
      if (errors <= 20) begin
        $display("FOUR_STATE X at %0t (%s, %s): s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b m_axis_tkeep=%b status_busy=%b status_configured=%b status_error=%b status_step_done=%b scan_out=%b",
                 $realtime, clock, in_reset ? "in reset" : "after reset", s_axis_tready, m_axis_tvalid,
                 m_axis_tlast, m_axis_tkeep, status_busy, status_configured, status_error,
                 status_step_done, scan_out);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) check("core_clk");
  end

  always @(negedge fabric_clk) begin
    if (checking) check("fabric_clk");
  end

  // RESET SEQUENCE
  // Both resets leave X at 1 ns, so their assertion is an edge, and are released once each clock
  // has had four rising edges in reset. Checks start after the first rising edge of both clocks,
  // since a synchronous clear needs that edge.
  int core_edges = 0;
  int fabric_edges = 0;

  always @(posedge core_clk) begin
    if (in_reset) core_edges++;
  end

  always @(posedge fabric_clk) begin
    if (in_reset) fabric_edges++;
  end

  initial begin
    #0.5ns;
    $display("FOUR_STATE start s_axis_tready=%b m_axis_tvalid=%b status_busy=%b status_configured=%b",
             s_axis_tready, m_axis_tvalid, status_busy, status_configured);
    #0.5ns;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    in_reset = 1'b1;
    wait (core_edges >= 1 && fabric_edges >= 1);
    checking = 1'b1;
    wait (core_edges >= RESET_CYCLES && fabric_edges >= RESET_CYCLES);
    #1ns;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    in_reset = 1'b0;
    $display("FOUR_STATE reset released at %0t", $realtime);
    repeat (RUN_CYCLES) @(posedge core_clk);
    if (errors != 0) begin
      $display("FOUR_STATE FAIL %0d of %0d samples had X or Z", errors, samples);
      $error("unknown control outputs");
    end else begin
      $display("FOUR_STATE PASS %0d samples", samples);
    end
    $finish;
  end

endmodule
