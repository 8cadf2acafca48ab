// Solver core: assembly, factorization, back substitution and their memory ports.
module solver_core #(
  parameter int LANES = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           abort,
  input  logic           scan_en,
  input  logic           unit_enable,      // the block has work

  input  logic           cfg_wr_valid,
  input  logic [1:0]     cfg_wr_mem,
  input  logic [9:0]     cfg_wr_addr,
  input  logic [63:0]    cfg_wr_data,
  input  logic [8:0]     cfg_n,
  input  logic [31:0]    cfg_reg_p,
  input  logic [31:0]    cfg_reg_d,
  input  logic [31:0]    cfg_tau,
  input  logic [31:0]    cfg_delta,
  input  logic           build_start,
  output logic           build_done,

  input  logic           step_start,
  input  logic           pay_valid,
  input  logic [63:0]    pay_data,
  output logic           pay_ready,
  input  logic           step_go,
  input  logic           step_cancel,

  output logic           res_valid,
  output logic [8:0]     res_replaced_primal,
  output logic [8:0]     res_replaced_dual,
  output logic [8:0]     res_positive,
  output logic [8:0]     res_negative,
  output logic [31:0]    res_min_pivot,
  output logic [7:0]     res_min_column,
  output logic           res_nonfinite,
  output logic           res_nonfinite_assembly,
  output logic           res_nonfinite_factor,
  output logic           res_nonfinite_solve,
  input  logic           x_rd_en,
  input  logic [7:0]     x_rd_addr,
  output logic [31:0]    x_rd_data,
  input  logic           res_done,
  output logic           busy,
  output logic           idle,

  output logic [7:0]     fb_men,
  output logic [7:0]     fb_wen,
  output logic [8*9-1:0] fb_addr,
  output logic [8*64-1:0] fb_din,
  input  logic [8*64-1:0] fb_dout,
  output logic [1:0]     cb_men,
  output logic [1:0]     cb_wen,
  output logic [2*9-1:0] cb_addr,
  output logic [2*64-1:0] cb_din,
  input  logic [2*64-1:0] cb_dout,
  output logic           sb_men,
  output logic           sb_wen,
  output logic [8:0]     sb_addr,
  output logic [63:0]    sb_din,
  input  logic [63:0]    sb_dout,
  output logic           ib_men,
  output logic           ib_wen,
  output logic [8:0]     ib_addr,
  output logic [63:0]    ib_din,
  input  logic [63:0]    ib_dout,
  output logic           rb_men,
  output logic           rb_wen,
  output logic [7:0]     rb_addr,
  output logic [31:0]    rb_din,
  input  logic [31:0]    rb_dout,
  output logic           xb_men,
  output logic           xb_wen,
  output logic [7:0]     xb_addr,
  output logic [31:0]    xb_din,
  input  logic [31:0]    xb_dout
);

  // UNIT CLOCK GATES
  // Every unit and the configuration write registers run on a gate of their own, above the
  // units' own gates. All take the one enable, which stays high while the block has work and
  // for a drain time after it.
  logic             write_clk;
  logic             assembly_clk;
  logic             factor_seq_clk;
  logic             pivot_unit_clk;
  logic             operand_xbar_clk;
  logic             solve_seq_clk;
  logic [LANES-1:0] lane_clk;

  clock_gate u_config_write_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  clock_gate u_factor_seq_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (factor_seq_clk)
  );

  clock_gate u_pivot_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (pivot_unit_clk)
  );

  clock_gate u_operand_xbar_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_xbar_clk)
  );

  clock_gate u_solve_seq_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (solve_seq_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (unit_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );
  end

  // CONFIGURATION WRITES
  // Registered here, ahead of every other user of the configuration banks.
  logic        cfg_q;
  logic [1:0]  cfg_mem_q;
  logic [9:0]  cfg_addr_q;
  logic [63:0] cfg_data_q;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_q <= 1'b0;
      cfg_mem_q <= '0;
      cfg_addr_q <= '0;
    end else begin
      cfg_q <= cfg_wr_valid;
      cfg_mem_q <= cfg_wr_mem;
      cfg_addr_q <= cfg_wr_addr;
    end
  end

  always_ff @(posedge write_clk) begin
    cfg_data_q <= cfg_wr_data;
  end

  // UNIT WIRING
  logic        flush;
  logic        active;
  logic        fac_start;
  logic        bs_start;
  logic        build_busy;
  logic        pay_done;
  logic        pay_w_done;
  logic [8:0]  pay_rhs_count;
  logic        solve_done;
  logic        asm_nonfinite;

  logic        asm_sched_req;
  logic [8:0]  asm_sched_addr;
  logic        fac_sched_req;
  logic [8:0]  fac_sched_addr;
  logic        sol_sched_req;
  logic [8:0]  sol_sched_addr;
  logic        asm_index_req;
  logic [8:0]  asm_index_addr;
  logic [1:0]  asm_const_req;
  logic [8:0]  asm_const_addr;
  logic        asm_rhs_men;
  logic        asm_rhs_wen;
  logic [7:0]  asm_rhs_addr;
  logic [31:0] asm_rhs_din;
  logic        asm_sol_men;
  logic        asm_sol_wen;
  logic [7:0]  asm_sol_addr;
  logic [31:0] asm_sol_din;
  logic        seq_sol_men;
  logic        seq_sol_wen;
  logic [7:0]  seq_sol_addr;
  logic [31:0] seq_sol_din;

  logic        fx_req;
  logic        fx_we;
  logic [2:0]  fx_bank;
  logic [8:0]  fx_addr;
  logic [63:0] fx_wdata;
  logic [5:0]  fx_tag;
  logic        fx_grant;
  logic        fx_rvalid;
  logic [5:0]  fx_rtag;
  logic [63:0] fx_rdata;

  logic        cmd_valid;
  logic [7:0]  cmd_column;
  logic [3:0]  cmd_lane;
  logic [1:0]  cmd_slot;
  logic        cmd_dual;
  logic        cmd_ready;

  logic        load_valid;
  logic [3:0]  load_lane;
  logic [1:0]  load_slot;
  logic [2:0]  load_word;
  logic [63:0] load_data;
  logic        load_last;
  logic [7:0]  load_column;

  logic        desc_valid;
  logic [7:0]  desc_column;
  logic [13:0] desc_mask;
  logic        wbus_valid;
  logic        wbus_parity;
  logic [3:0]  wbus_slot;
  logic [31:0] wbus_data;
  logic        rbus_valid;
  logic        rbus_parity;
  logic [31:0] rbus_data;

  logic        piv_clear;
  logic        piv_in_valid;
  logic [8:0]  piv_taken;
  logic [8:0]  w_sent;
  logic [31:0] piv_diag;
  logic        piv_dual;
  logic [7:0]  piv_column;
  logic        piv_out_valid;
  logic [31:0] piv_recip;
  logic [7:0]  piv_out_column;
  logic        piv_nonfinite;

  logic        row_take;
  logic [7:0]  row_index;
  logic [13:0] row_bits;
  logic        xbus_valid;
  logic [7:0]  xbus_row;
  logic [31:0] xbus_data;
  logic [8:0]  slowest_row;

  logic [LANES-1:0]    lane_req;
  logic [LANES-1:0]    lane_we;
  logic [LANES*3-1:0]  lane_bank;
  logic [LANES*9-1:0]  lane_addr;
  logic [LANES*64-1:0] lane_wdata;
  logic [LANES*6-1:0]  lane_tag;
  logic [LANES-1:0]    lane_grant;
  logic [LANES-1:0]    lane_rvalid;
  logic [LANES*6-1:0]  lane_rtag;
  logic [LANES*64-1:0] lane_rdata;

  logic [LANES*9-1:0]  lane_step;
  logic [LANES-1:0]    lane_store_idle;
  logic [LANES-1:0]    lane_r_seen;
  logic [LANES-1:0]    lane_diag_valid;
  logic [LANES*32-1:0] lane_diag_data;
  logic [LANES-1:0]    lane_wout_valid;
  logic [LANES-1:0]    lane_wout_parity;
  logic [LANES-1:0]    lane_wout_last;
  logic [LANES*4-1:0]  lane_wout_slot;
  logic [LANES*32-1:0] lane_wout_data;
  logic [LANES-1:0]    lane_nonfinite;
  logic [LANES-1:0]    lane_nonfinite_x;
  logic [LANES-1:0]    lane_row_ready;
  logic [LANES*9-1:0]  lane_current_row;
  logic [LANES-1:0]    lane_xout_valid;
  logic [LANES*8-1:0]  lane_xout_row;
  logic [LANES*32-1:0] lane_xout_data;
  logic [LANES-1:0]    lane_bs_done;

  logic                assembly_idle;
  logic                factor_seq_idle;
  logic                pivot_unit_idle;
  logic                operand_xbar_idle;
  logic                solve_seq_idle;
  logic [LANES-1:0]    lane_idle;

  // ASSEMBLY
  assembly u_assembly (
    .clk         (assembly_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .abort       (abort),
    .flush       (flush),
    .cfg_n       (cfg_n),
    .cfg_reg_p   (cfg_reg_p),
    .cfg_reg_d   (cfg_reg_d),
    .build_start (build_start),
    .build_done  (build_done),
    .build_busy  (build_busy),
    .step_start  (step_start),
    .pay_valid   (pay_valid),
    .pay_data    (pay_data),
    .pay_ready   (pay_ready),
    .pay_done    (pay_done),
    .pay_w_done  (pay_w_done),
    .pay_rhs_count (pay_rhs_count),
    .sched_req   (asm_sched_req),
    .sched_addr  (asm_sched_addr),
    .sched_data  (sb_dout),
    .index_req   (asm_index_req),
    .index_addr  (asm_index_addr),
    .index_data  (ib_dout),
    .const_req   (asm_const_req),
    .const_addr  (asm_const_addr),
    .const_data  (cb_dout),
    .rhs_men     (asm_rhs_men),
    .rhs_wen     (asm_rhs_wen),
    .rhs_addr    (asm_rhs_addr),
    .rhs_din     (asm_rhs_din),
    .rhs_dout    (rb_dout),
    .sol_men     (asm_sol_men),
    .sol_wen     (asm_sol_wen),
    .sol_addr    (asm_sol_addr),
    .sol_din     (asm_sol_din),
    .sol_dout    (xb_dout),
    .fx_req      (fx_req),
    .fx_we       (fx_we),
    .fx_bank     (fx_bank),
    .fx_addr     (fx_addr),
    .fx_wdata    (fx_wdata),
    .fx_tag      (fx_tag),
    .fx_grant    (fx_grant),
    .fx_rvalid   (fx_rvalid),
    .fx_rtag     (fx_rtag),
    .fx_rdata    (fx_rdata),
    .cmd_valid   (cmd_valid),
    .cmd_column  (cmd_column),
    .cmd_lane    (cmd_lane),
    .cmd_slot    (cmd_slot),
    .cmd_dual    (cmd_dual),
    .cmd_ready   (cmd_ready),
    .load_valid  (load_valid),
    .load_lane   (load_lane),
    .load_slot   (load_slot),
    .load_word   (load_word),
    .load_data   (load_data),
    .load_last   (load_last),
    .load_column (load_column),
    .nonfinite   (asm_nonfinite),
    .idle        (assembly_idle)
  );

  // FACTORIZATION SEQUENCER
  factor_seq #(.LANES(LANES)) u_factor_seq (
    .clk              (factor_seq_clk),
    .rst_n            (rst_n),
    .abort            (abort),
    .cfg_n            (cfg_n),
    .step_start       (step_start),
    .step_go          (step_go),
    .step_cancel      (step_cancel),
    .pay_done         (pay_done),
    .pay_w_done       (pay_w_done),
    .pay_rhs_count    (pay_rhs_count),
    .build_busy       (build_busy),
    .solve_done       (solve_done),
    .res_done         (res_done),
    .busy             (busy),
    .flush            (flush),
    .active           (active),
    .fac_start        (fac_start),
    .bs_start         (bs_start),
    .res_valid        (res_valid),
    .sched_req        (fac_sched_req),
    .sched_addr       (fac_sched_addr),
    .sched_data       (sb_dout),
    .cmd_valid        (cmd_valid),
    .cmd_column       (cmd_column),
    .cmd_lane         (cmd_lane),
    .cmd_slot         (cmd_slot),
    .cmd_dual         (cmd_dual),
    .cmd_ready        (cmd_ready),
    .lane_step        (lane_step),
    .lane_store_idle  (lane_store_idle),
    .lane_r_seen      (lane_r_seen),
    .lane_nonfinite   (lane_nonfinite),
    .lane_nonfinite_x (lane_nonfinite_x),
    .asm_nonfinite    (asm_nonfinite),
    .lane_wout_valid  (lane_wout_valid),
    .lane_wout_parity (lane_wout_parity),
    .lane_wout_last   (lane_wout_last),
    .lane_wout_slot   (lane_wout_slot),
    .lane_wout_data   (lane_wout_data),
    .piv_in_valid     (piv_in_valid),
    .desc_valid       (desc_valid),
    .desc_column      (desc_column),
    .desc_mask        (desc_mask),
    .wbus_valid       (wbus_valid),
    .wbus_parity      (wbus_parity),
    .wbus_slot        (wbus_slot),
    .wbus_data        (wbus_data),
    .rbus_valid       (rbus_valid),
    .rbus_parity      (rbus_parity),
    .rbus_data        (rbus_data),
    .piv_taken        (piv_taken),
    .w_sent           (w_sent),
    .piv_clear        (piv_clear),
    .piv_dual         (piv_dual),
    .piv_column       (piv_column),
    .piv_out_valid    (piv_out_valid),
    .piv_recip        (piv_recip),
    .piv_out_column   (piv_out_column),
    .piv_nonfinite    (piv_nonfinite),
    .res_nonfinite    (res_nonfinite),
    .res_nonfinite_assembly (res_nonfinite_assembly),
    .res_nonfinite_factor   (res_nonfinite_factor),
    .res_nonfinite_solve    (res_nonfinite_solve),
    .idle             (factor_seq_idle)
  );

  // PIVOT UNIT
  // The final diagonal comes straight from the hosting lane into pivot_unit's inbound register.
  always_comb begin
    piv_in_valid = |lane_diag_valid;
    piv_diag = '0;
    for (int l = 0; l < LANES; l++) begin
      piv_diag = piv_diag | ({32{lane_diag_valid[l]}} & lane_diag_data[32*l +: 32]);
    end
  end

  pivot_unit u_pivot_unit (
    .clk             (pivot_unit_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (piv_clear),
    .in_valid        (piv_in_valid),
    .diag            (piv_diag),
    .dual            (piv_dual),
    .column          (piv_column),
    .tau             (cfg_tau),
    .delta           (cfg_delta),
    .out_valid       (piv_out_valid),
    .recip           (piv_recip),
    .out_column      (piv_out_column),
    .replaced_primal (res_replaced_primal),
    .replaced_dual   (res_replaced_dual),
    .positive        (res_positive),
    .negative        (res_negative),
    .min_pivot       (res_min_pivot),
    .min_column      (res_min_column),
    .nonfinite       (piv_nonfinite),
    .idle            (pivot_unit_idle)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    update_lane #(.LANES(LANES), .LANE(l)) u_lane (
      .clk          (lane_clk[l]),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .flush        (flush),
      .active       (active),
      .cfg_n        (cfg_n),
      .fac_start    (fac_start),
      .desc_valid   (desc_valid),
      .desc_column  (desc_column),
      .desc_mask    (desc_mask),
      .wbus_valid   (wbus_valid),
      .wbus_parity  (wbus_parity),
      .wbus_slot    (wbus_slot),
      .wbus_data    (wbus_data),
      .rbus_valid   (rbus_valid),
      .rbus_parity  (rbus_parity),
      .rbus_data    (rbus_data),
      .piv_taken    (piv_taken),
      .w_sent       (w_sent),
      .load_valid   (load_valid),
      .load_lane    (load_lane),
      .load_slot    (load_slot),
      .load_word    (load_word),
      .load_data    (load_data),
      .load_last    (load_last),
      .load_column  (load_column),
      .step         (lane_step[9*l +: 9]),
      .store_idle   (lane_store_idle[l]),
      .r_seen       (lane_r_seen[l]),
      .diag_valid   (lane_diag_valid[l]),
      .diag_data    (lane_diag_data[32*l +: 32]),
      .wout_valid   (lane_wout_valid[l]),
      .wout_parity  (lane_wout_parity[l]),
      .wout_last    (lane_wout_last[l]),
      .wout_slot    (lane_wout_slot[4*l +: 4]),
      .wout_data    (lane_wout_data[32*l +: 32]),
      .nonfinite    (lane_nonfinite[l]),
      .nonfinite_x  (lane_nonfinite_x[l]),
      .bank_req     (lane_req[l]),
      .bank_we      (lane_we[l]),
      .bank_sel     (lane_bank[3*l +: 3]),
      .bank_addr    (lane_addr[9*l +: 9]),
      .bank_wdata   (lane_wdata[64*l +: 64]),
      .bank_tag     (lane_tag[6*l +: 6]),
      .bank_grant   (lane_grant[l]),
      .bank_rvalid  (lane_rvalid[l]),
      .bank_rtag    (lane_rtag[6*l +: 6]),
      .bank_rdata   (lane_rdata[64*l +: 64]),
      .bs_start     (bs_start),
      .row_ready    (lane_row_ready[l]),
      .row_take     (row_take),
      .row_index    (row_index),
      .row_bits     (row_bits),
      .xbus_valid   (xbus_valid),
      .xbus_row     (xbus_row),
      .xbus_data    (xbus_data),
      .slowest_row  (slowest_row),
      .current_row  (lane_current_row[9*l +: 9]),
      .xout_valid   (lane_xout_valid[l]),
      .xout_row     (lane_xout_row[8*l +: 8]),
      .xout_data    (lane_xout_data[32*l +: 32]),
      .bs_done      (lane_bs_done[l]),
      .idle         (lane_idle[l])
    );
  end

  // FACTOR BANKS
  operand_xbar #(.LANES(LANES)) u_operand_xbar (
    .clk         (operand_xbar_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lane_req    (lane_req),
    .lane_we     (lane_we),
    .lane_bank   (lane_bank),
    .lane_addr   (lane_addr),
    .lane_wdata  (lane_wdata),
    .lane_tag    (lane_tag),
    .lane_grant  (lane_grant),
    .lane_rvalid (lane_rvalid),
    .lane_rtag   (lane_rtag),
    .lane_rdata  (lane_rdata),
    .asm_req     (fx_req),
    .asm_we      (fx_we),
    .asm_bank    (fx_bank),
    .asm_addr    (fx_addr),
    .asm_wdata   (fx_wdata),
    .asm_tag     (fx_tag),
    .asm_grant   (fx_grant),
    .asm_rvalid  (fx_rvalid),
    .asm_rtag    (fx_rtag),
    .asm_rdata   (fx_rdata),
    .fb_men      (fb_men),
    .fb_wen      (fb_wen),
    .fb_addr     (fb_addr),
    .fb_din      (fb_din),
    .fb_dout     (fb_dout),
    .idle        (operand_xbar_idle)
  );

  // BACK SUBSTITUTION
  solve_seq #(.LANES(LANES)) u_solve_seq (
    .clk              (solve_seq_clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .cfg_n            (cfg_n),
    .start            (bs_start),
    .done             (solve_done),
    .sched_req        (sol_sched_req),
    .sched_addr       (sol_sched_addr),
    .sched_data       (sb_dout),
    .lane_row_ready   (lane_row_ready),
    .row_take         (row_take),
    .row_index        (row_index),
    .row_bits         (row_bits),
    .lane_xout_valid  (lane_xout_valid),
    .lane_xout_row    (lane_xout_row),
    .lane_xout_data   (lane_xout_data),
    .lane_current_row (lane_current_row),
    .lane_bs_done     (lane_bs_done),
    .xbus_valid       (xbus_valid),
    .xbus_row         (xbus_row),
    .xbus_data        (xbus_data),
    .slowest_row      (slowest_row),
    .sol_men          (seq_sol_men),
    .sol_wen          (seq_sol_wen),
    .sol_addr         (seq_sol_addr),
    .sol_din          (seq_sol_din),
    .idle             (solve_seq_idle)
  );

  // CONFIGURATION BANK PORTS
  // Users are never active together: configuration, template build, payload scan,
  // column loads and back substitution follow each other.
  logic cfg_sched;
  logic cfg_index;
  logic cfg_const;

  assign cfg_sched = cfg_q & (cfg_mem_q == 2'd0);
  assign cfg_index = cfg_q & (cfg_mem_q == 2'd1);
  assign cfg_const = cfg_q & (cfg_mem_q == 2'd2);

  always_comb begin
    sb_men = cfg_sched | asm_sched_req | fac_sched_req | sol_sched_req;
    sb_wen = cfg_sched;
    sb_din = cfg_data_q;
    if (cfg_sched) begin
      sb_addr = cfg_addr_q[8:0];
    end else if (asm_sched_req) begin
      sb_addr = asm_sched_addr;
    end else if (fac_sched_req) begin
      sb_addr = fac_sched_addr;
    end else begin
      sb_addr = sol_sched_addr;
    end

    ib_men = cfg_index | asm_index_req;
    ib_wen = cfg_index;
    ib_addr = cfg_index ? cfg_addr_q[8:0] : asm_index_addr;
    ib_din = cfg_data_q;

    for (int b = 0; b < 2; b++) begin
      logic mine;
      mine = cfg_const & (cfg_addr_q[9] == b[0]);
      cb_men[b] = mine | asm_const_req[b];
      cb_wen[b] = mine;
      cb_addr[9*b +: 9] = mine ? cfg_addr_q[8:0] : asm_const_addr;
      cb_din[64*b +: 64] = cfg_data_q;
    end
  end

  // RIGHT-HAND SIDE AND SOLUTION BANKS
  // The address of a read by stream_tx reaches the macro in the cycle of x_rd_en.
  assign rb_men = asm_rhs_men;
  assign rb_wen = asm_rhs_wen;
  assign rb_addr = asm_rhs_addr;
  assign rb_din = asm_rhs_din;

  always_comb begin
    if (res_valid) begin
      xb_men = x_rd_en;
      xb_wen = 1'b0;
      xb_addr = x_rd_addr;
      xb_din = seq_sol_din;
    end else if (seq_sol_men) begin
      xb_men = 1'b1;
      xb_wen = seq_sol_wen;
      xb_addr = seq_sol_addr;
      xb_din = seq_sol_din;
    end else begin
      xb_men = asm_sol_men;
      xb_wen = asm_sol_wen;
      xb_addr = asm_sol_addr;
      xb_din = asm_sol_din;
    end
  end

  assign x_rd_data = xb_dout;

  // Every unit idle and no configuration write under way
  assign idle = assembly_idle & factor_seq_idle & pivot_unit_idle & operand_xbar_idle & solve_seq_idle
              & (&lane_idle) & ~cfg_q;

  // CHECKS
  one_sched_user: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({cfg_sched, asm_sched_req, fac_sched_req, sol_sched_req}));

  one_sol_user: assert property (@(posedge clk) disable iff (!rst_n)
    !(seq_sol_men && asm_sol_men));

  // The reciprocal holds its last result between pivots, and r is broadcast only from a valid one
  r_from_valid: assert property (@(posedge clk) disable iff (!rst_n)
    rbus_valid |-> $past(piv_out_valid, 2));

  // A closed unit gate holds an idle unit, and nothing is sent to it
  config_write_closed: assert property (@(posedge clk) disable iff (!rst_n)
    !unit_enable |-> !cfg_q && !cfg_wr_valid);

  assembly_closed: assert property (@(posedge clk) disable iff (!rst_n)
    !unit_enable |-> assembly_idle && !build_start && !step_start && !pay_valid && !cmd_valid && !flush
                     && !fx_rvalid);

  factor_seq_closed: assert property (@(posedge clk) disable iff (!rst_n)
    !unit_enable |-> factor_seq_idle && !step_start && !step_go && !step_cancel && !res_done && !build_busy
                     && !solve_done && !piv_in_valid && !piv_out_valid && lane_wout_valid == '0
                     && !asm_nonfinite && lane_nonfinite == '0 && lane_nonfinite_x == '0);

  pivot_unit_closed: assert property (@(posedge clk) disable iff (!rst_n)
    !unit_enable |-> pivot_unit_idle && !piv_in_valid && !piv_clear);

  operand_xbar_closed: assert property (@(posedge clk) disable iff (!rst_n)
    !unit_enable |-> operand_xbar_idle && !fx_req && lane_req == '0);

  solve_seq_closed: assert property (@(posedge clk) disable iff (!rst_n)
    !unit_enable |-> solve_seq_idle && !bs_start && !flush && lane_xout_valid == '0);

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_check
    lane_closed: assert property (@(posedge clk) disable iff (!rst_n)
      !unit_enable |-> lane_idle[l] && !fac_start && !bs_start && !flush && !desc_valid && !wbus_valid
                       && !rbus_valid && !xbus_valid && !row_take && !(load_valid && load_lane == 4'(l))
                       && !lane_rvalid[l]);
  end

endmodule
