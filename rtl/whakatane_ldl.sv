// FP32 KKT assembly and LDL^T solver block with its stream front end.
module whakatane_ldl #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        status_busy,
  output logic        status_configured,
  output logic [3:0]  status_error,
  output logic        status_step_done,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // LANES outside 4..9 indexes past this table and stops elaboration
  localparam int LEGAL_LANES [4:9] = '{4, 5, 6, 7, 8, 9};
  localparam int LANES_CHECKED = LEGAL_LANES[LANES];

  // Scan chains are stitched in layout
  assign scan_out = 16'd0;

  // ===========================================================================
  // RESETS
  // ===========================================================================

  logic core_rst_sync_n;              // status and core-ready flag
  logic core_unit_rst_n;              // every other core register
  logic core_units_released;          // the same reset as data, for the parser and formatter
  logic fabric_rst_sync_n;
  logic link_por_n;
  logic link_up;
  logic link_rst_n;
  logic abort;
  logic core_ready;
  logic core_ready_fabric;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_rst_sync_n)
  );

  // The fabric reset reaches the core side of the link through a synchronizer, so it asserts
  // on a core_clk edge. Only both resets together clear it at once, at power-up.
  assign link_por_n = core_rst_n | fabric_rst_n;

  sync_cell #(.WIDTH(1)) u_link_sync (
    .clk   (core_clk),
    .rst_n (link_por_n),
    .d     (fabric_rst_sync_n),
    .q     (link_up)
  );

  assign link_rst_n = scan_mode ? fabric_rst_n : link_up;
  assign abort      = ~link_up;

  // The core units feed registers of the link domain, which a core reset alone does not clear, so
  // their reset asserts on a core_clk edge. Only the status outputs and the core-ready flag, which
  // must read 0 at once, are cleared asynchronously. With both resets low every domain is cleared
  // at once, the units as well.
  reset_sync_clocked u_core_unit_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .clear_n   (link_por_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_unit_rst_n),
    .released  (core_units_released)
  );

  // Core ready for input, seen by the fabric side within three fabric_clk edges of a core reset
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

  // ===========================================================================
  // FRONT END
  // ===========================================================================

  logic        cfg_head0_valid;
  logic        cfg_head1_valid;
  logic        cfg_payload_valid;
  logic [63:0] cfg_beat;
  logic        cfg_close;
  logic        cfg_close_ok;
  logic        cfg_header_ready;
  logic [3:0]  cfg_header_code;
  logic [16:0] cfg_expected_length;
  logic        cfg_finish;
  logic [3:0]  cfg_finish_code;
  logic        configured;
  logic [15:0] step_length;

  logic        step_start;
  logic        pay_valid;
  logic [63:0] pay_data;
  logic        pay_ready;
  logic        step_go;
  logic        step_cancel;

  logic        reply_valid;
  logic [1:0]  reply_kind;
  logic [3:0]  reply_code;
  logic        reply_done;
  logic [3:0]  reply_done_code;
  logic        result_done;
  logic        tx_open;
  logic        rx_busy;
  logic        rx_wake;
  logic        tx_busy;
  logic        unit_enable;
  logic        solver_idle;
  logic        config_store_clk;
  logic        config_store_idle;

  logic [8:0]  cfg_n;
  logic [31:0] cfg_reg_p;
  logic [31:0] cfg_reg_d;
  logic [31:0] cfg_tau;
  logic [31:0] cfg_delta;
  logic        cfg_wr_valid;
  logic [1:0]  cfg_wr_mem;
  logic [9:0]  cfg_wr_addr;
  logic [63:0] cfg_wr_data;
  logic        build_start;
  logic        build_done;

  logic        res_valid;
  logic [8:0]  res_replaced_primal;
  logic [8:0]  res_replaced_dual;
  logic [8:0]  res_positive;
  logic [8:0]  res_negative;
  logic [31:0] res_min_pivot;
  logic [7:0]  res_min_column;
  logic        res_nonfinite;
  logic        res_nonfinite_assembly;
  logic        res_nonfinite_factor;
  logic        res_nonfinite_solve;
  logic        x_rd_en;
  logic [7:0]  x_rd_addr;
  logic [31:0] x_rd_data;
  logic        res_done;
  logic        solver_busy;

  stream_rx u_stream_rx (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_sync_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .core_ready_fabric   (core_ready_fabric),
    .core_clk            (core_clk),
    .core_rst_n          (core_unit_rst_n),
    .units_released      (core_units_released),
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
    .reply_valid         (reply_valid),
    .reply_kind          (reply_kind),
    .reply_code          (reply_code),
    .reply_done          (reply_done),
    .tx_open             (tx_open),
    .busy                (rx_busy),
    .wake                (rx_wake),
    .scan_en             (scan_en)
  );

  clock_gate u_config_store_gate (
    .clk         (core_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (config_store_clk)
  );

  config_store #(.LANES(LANES_CHECKED)) u_config_store (
    .clk             (config_store_clk),
    .rst_n           (core_unit_rst_n),
    .abort           (abort),
    .head0_valid     (cfg_head0_valid),
    .head1_valid     (cfg_head1_valid),
    .payload_valid   (cfg_payload_valid),
    .beat            (cfg_beat),
    .close           (cfg_close),
    .close_ok        (cfg_close_ok),
    .header_ready    (cfg_header_ready),
    .header_code     (cfg_header_code),
    .expected_length (cfg_expected_length),
    .finish          (cfg_finish),
    .finish_code     (cfg_finish_code),
    .configured      (configured),
    .step_length     (step_length),
    .order           (cfg_n),
    .reg_p           (cfg_reg_p),
    .reg_d           (cfg_reg_d),
    .tau             (cfg_tau),
    .delta           (cfg_delta),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_mem      (cfg_wr_mem),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .build_start     (build_start),
    .build_done      (build_done),
    .idle            (config_store_idle)
  );

  stream_tx u_stream_tx (
    .core_clk            (core_clk),
    .core_rst_n          (core_unit_rst_n),
    .units_released      (core_units_released),
    .link_rst_n          (link_rst_n),
    .abort               (abort),
    .format_enable       (unit_enable),
    .busy                (tx_busy),
    .reply_valid         (reply_valid),
    .reply_kind          (reply_kind),
    .reply_code          (reply_code),
    .order               (cfg_n),
    .reply_done          (reply_done),
    .reply_done_code     (reply_done_code),
    .result_done         (result_done),
    .tx_open             (tx_open),
    .res_valid           (res_valid),
    .res_replaced_primal (res_replaced_primal),
    .res_replaced_dual   (res_replaced_dual),
    .res_positive        (res_positive),
    .res_negative        (res_negative),
    .res_min_pivot       (res_min_pivot),
    .res_min_column      (res_min_column),
    .res_nonfinite       (res_nonfinite),
    .res_nonfinite_assembly (res_nonfinite_assembly),
    .res_nonfinite_factor   (res_nonfinite_factor),
    .res_nonfinite_solve    (res_nonfinite_solve),
    .x_rd_en             (x_rd_en),
    .x_rd_addr           (x_rd_addr),
    .x_rd_data           (x_rd_data),
    .res_done            (res_done),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_sync_n),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .scan_en             (scan_en)
  );

  // ===========================================================================
  // UNIT CLOCK ENABLE (core_clk, ungated)
  // ===========================================================================
  // The gates of config_store, the solver units and the reply formatter share one enable. It
  // rises with the first beat in the input FIFO, so it is high in the first cycle in which the
  // parser can take that beat, and it falls DRAIN_CYCLES after the last cycle with a beat or a
  // packet open, a unit busy or the link in reset.

  localparam int DRAIN_CYCLES = 8;

  logic       core_wake;
  logic       core_active;
  logic [3:0] drain_count;

  assign core_wake = rx_wake | tx_busy | ~config_store_idle | ~solver_idle | abort;

  // Open from reset, so every unit sees the cycles after it
  always_ff @(posedge core_clk or negedge core_unit_rst_n) begin
    if (!core_unit_rst_n) begin
      drain_count <= 4'(DRAIN_CYCLES);
      core_active <= 1'b1;
    end else begin
      if (core_wake) begin
        drain_count <= 4'(DRAIN_CYCLES);
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end
      core_active <= core_wake | (drain_count > 4'd1);
    end
  end

  // An abort reaches the units in its first cycle
  assign unit_enable = core_active | abort;

  config_store_closed: assert property (@(posedge core_clk) disable iff (!core_unit_rst_n)
    !unit_enable |-> config_store_idle && !cfg_head0_valid && !cfg_head1_valid && !cfg_payload_valid
                     && !cfg_close && !build_done);

  // ===========================================================================
  // SOLVER AND MEMORIES
  // ===========================================================================

  logic [7:0]      fb_men;
  logic [7:0]      fb_wen;
  logic [8*9-1:0]  fb_addr;
  logic [8*64-1:0] fb_din;
  logic [8*64-1:0] fb_dout;
  logic [1:0]      cb_men;
  logic [1:0]      cb_wen;
  logic [2*9-1:0]  cb_addr;
  logic [2*64-1:0] cb_din;
  logic [2*64-1:0] cb_dout;
  logic            sb_men;
  logic            sb_wen;
  logic [8:0]      sb_addr;
  logic [63:0]     sb_din;
  logic [63:0]     sb_dout;
  logic            ib_men;
  logic            ib_wen;
  logic [8:0]      ib_addr;
  logic [63:0]     ib_din;
  logic [63:0]     ib_dout;
  logic            rb_men;
  logic            rb_wen;
  logic [7:0]      rb_addr;
  logic [31:0]     rb_din;
  logic [31:0]     rb_dout;
  logic            xb_men;
  logic            xb_wen;
  logic [7:0]      xb_addr;
  logic [31:0]     xb_din;
  logic [31:0]     xb_dout;

  solver_core #(.LANES(LANES_CHECKED)) u_solver_core (
    .clk                 (core_clk),
    .rst_n               (core_unit_rst_n),
    .abort               (abort),
    .scan_en             (scan_en),
    .unit_enable         (unit_enable),
    .cfg_wr_valid        (cfg_wr_valid),
    .cfg_wr_mem          (cfg_wr_mem),
    .cfg_wr_addr         (cfg_wr_addr),
    .cfg_wr_data         (cfg_wr_data),
    .cfg_n               (cfg_n),
    .cfg_reg_p           (cfg_reg_p),
    .cfg_reg_d           (cfg_reg_d),
    .cfg_tau             (cfg_tau),
    .cfg_delta           (cfg_delta),
    .build_start         (build_start),
    .build_done          (build_done),
    .step_start          (step_start),
    .pay_valid           (pay_valid),
    .pay_data            (pay_data),
    .pay_ready           (pay_ready),
    .step_go             (step_go),
    .step_cancel         (step_cancel),
    .res_valid           (res_valid),
    .res_replaced_primal (res_replaced_primal),
    .res_replaced_dual   (res_replaced_dual),
    .res_positive        (res_positive),
    .res_negative        (res_negative),
    .res_min_pivot       (res_min_pivot),
    .res_min_column      (res_min_column),
    .res_nonfinite       (res_nonfinite),
    .res_nonfinite_assembly (res_nonfinite_assembly),
    .res_nonfinite_factor   (res_nonfinite_factor),
    .res_nonfinite_solve    (res_nonfinite_solve),
    .x_rd_en             (x_rd_en),
    .x_rd_addr           (x_rd_addr),
    .x_rd_data           (x_rd_data),
    .res_done            (res_done),
    .busy                (solver_busy),
    .idle                (solver_idle),
    .fb_men              (fb_men),
    .fb_wen              (fb_wen),
    .fb_addr             (fb_addr),
    .fb_din              (fb_din),
    .fb_dout             (fb_dout),
    .cb_men              (cb_men),
    .cb_wen              (cb_wen),
    .cb_addr             (cb_addr),
    .cb_din              (cb_din),
    .cb_dout             (cb_dout),
    .sb_men              (sb_men),
    .sb_wen              (sb_wen),
    .sb_addr             (sb_addr),
    .sb_din              (sb_din),
    .sb_dout             (sb_dout),
    .ib_men              (ib_men),
    .ib_wen              (ib_wen),
    .ib_addr             (ib_addr),
    .ib_din              (ib_din),
    .ib_dout             (ib_dout),
    .rb_men              (rb_men),
    .rb_wen              (rb_wen),
    .rb_addr             (rb_addr),
    .rb_din              (rb_din),
    .rb_dout             (rb_dout),
    .xb_men              (xb_men),
    .xb_wen              (xb_wen),
    .xb_addr             (xb_addr),
    .xb_din              (xb_din),
    .xb_dout             (xb_dout)
  );

  // Factor banks, column m in bank m mod 8
  sram_512x64 u_factor_bank_0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (fb_men[0]),
    .wen       (fb_wen[0]),
    .addr      (fb_addr[0*9 +: 9]),
    .din       (fb_din[0*64 +: 64]),
    .dout      (fb_dout[0*64 +: 64])
  );

  sram_512x64 u_factor_bank_1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (fb_men[1]),
    .wen       (fb_wen[1]),
    .addr      (fb_addr[1*9 +: 9]),
    .din       (fb_din[1*64 +: 64]),
    .dout      (fb_dout[1*64 +: 64])
  );

  sram_512x64 u_factor_bank_2 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (fb_men[2]),
    .wen       (fb_wen[2]),
    .addr      (fb_addr[2*9 +: 9]),
    .din       (fb_din[2*64 +: 64]),
    .dout      (fb_dout[2*64 +: 64])
  );

  sram_512x64 u_factor_bank_3 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (fb_men[3]),
    .wen       (fb_wen[3]),
    .addr      (fb_addr[3*9 +: 9]),
    .din       (fb_din[3*64 +: 64]),
    .dout      (fb_dout[3*64 +: 64])
  );

  sram_512x64 u_factor_bank_4 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (fb_men[4]),
    .wen       (fb_wen[4]),
    .addr      (fb_addr[4*9 +: 9]),
    .din       (fb_din[4*64 +: 64]),
    .dout      (fb_dout[4*64 +: 64])
  );

  sram_512x64 u_factor_bank_5 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (fb_men[5]),
    .wen       (fb_wen[5]),
    .addr      (fb_addr[5*9 +: 9]),
    .din       (fb_din[5*64 +: 64]),
    .dout      (fb_dout[5*64 +: 64])
  );

  sram_512x64 u_factor_bank_6 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (fb_men[6]),
    .wen       (fb_wen[6]),
    .addr      (fb_addr[6*9 +: 9]),
    .din       (fb_din[6*64 +: 64]),
    .dout      (fb_dout[6*64 +: 64])
  );

  sram_512x64 u_factor_bank_7 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (fb_men[7]),
    .wen       (fb_wen[7]),
    .addr      (fb_addr[7*9 +: 9]),
    .din       (fb_din[7*64 +: 64]),
    .dout      (fb_dout[7*64 +: 64])
  );

  // Constant values, schedule and row indices
  sram_512x64 u_const_bank_0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (cb_men[0]),
    .wen       (cb_wen[0]),
    .addr      (cb_addr[0*9 +: 9]),
    .din       (cb_din[0*64 +: 64]),
    .dout      (cb_dout[0*64 +: 64])
  );

  sram_512x64 u_const_bank_1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (cb_men[1]),
    .wen       (cb_wen[1]),
    .addr      (cb_addr[1*9 +: 9]),
    .din       (cb_din[1*64 +: 64]),
    .dout      (cb_dout[1*64 +: 64])
  );

  sram_512x64 u_sched_bank (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (sb_men),
    .wen       (sb_wen),
    .addr      (sb_addr),
    .din       (sb_din),
    .dout      (sb_dout)
  );

  sram_512x64 u_index_bank (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (ib_men),
    .wen       (ib_wen),
    .addr      (ib_addr),
    .din       (ib_din),
    .dout      (ib_dout)
  );

  // Right-hand side, and weights then solution
  sram_256x32 u_rhs_bank (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (rb_men),
    .wen       (rb_wen),
    .addr      (rb_addr),
    .din       (rb_din),
    .dout      (rb_dout)
  );

  sram_256x32 u_sol_bank (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .men       (xb_men),
    .wen       (xb_wen),
    .addr      (xb_addr),
    .din       (xb_din),
    .dout      (xb_dout)
  );

  // ===========================================================================
  // STATUS (core_clk, ungated)
  // ===========================================================================

  logic status_busy_next;

  assign status_busy_next = rx_busy | solver_busy;

  // Step done is a level: set by a RESULT, cleared when busy rises for the next packet. The
  // abort of a fabric reset wins over the set, so a flushed RESULT never raises it.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      status_busy       <= 1'b0;
      status_configured <= 1'b0;
      status_error      <= 4'd0;
      status_step_done  <= 1'b0;
    end else begin
      status_busy       <= status_busy_next;
      status_configured <= configured;
      status_step_done  <= ~abort & (result_done | (status_step_done & ~status_busy_next));
      if (reply_done) begin
        status_error <= reply_done_code;
      end
    end
  end

endmodule
