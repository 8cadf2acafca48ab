// Constant templates, step payload store and column loads with the assembled diagonal.
module assembly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        flush,
  input  logic [8:0]  cfg_n,
  input  logic [31:0] cfg_reg_p,
  input  logic [31:0] cfg_reg_d,

  input  logic        build_start,
  output logic        build_done,
  output logic        build_busy,

  input  logic        step_start,
  input  logic        pay_valid,
  input  logic [63:0] pay_data,
  output logic        pay_ready,
  output logic        pay_done,
  output logic        pay_w_done,
  output logic [8:0]  pay_rhs_count,

  // configuration banks, registered requests
  output logic        sched_req,
  output logic [8:0]  sched_addr,
  input  logic [63:0] sched_data,
  output logic        index_req,
  output logic [8:0]  index_addr,
  input  logic [63:0] index_data,
  output logic [1:0]  const_req,
  output logic [8:0]  const_addr,
  input  logic [127:0] const_data,

  // right-hand side and solution banks
  output logic        rhs_men,
  output logic        rhs_wen,
  output logic [7:0]  rhs_addr,
  output logic [31:0] rhs_din,
  input  logic [31:0] rhs_dout,
  output logic        sol_men,
  output logic        sol_wen,
  output logic [7:0]  sol_addr,
  output logic [31:0] sol_din,
  input  logic [31:0] sol_dout,

  // factor banks through operand_xbar
  output logic        fx_req,
  output logic        fx_we,
  output logic [2:0]  fx_bank,
  output logic [8:0]  fx_addr,
  output logic [63:0] fx_wdata,
  output logic [5:0]  fx_tag,
  input  logic        fx_grant,
  input  logic        fx_rvalid,
  input  logic [5:0]  fx_rtag,
  input  logic [63:0] fx_rdata,

  // column load command from factor_seq
  input  logic        cmd_valid,
  input  logic [7:0]  cmd_column,
  input  logic [3:0]  cmd_lane,
  input  logic [1:0]  cmd_slot,
  input  logic        cmd_dual,
  output logic        cmd_ready,

  // column load bus to the lanes
  output logic        load_valid,
  output logic [3:0]  load_lane,
  output logic [1:0]  load_slot,
  output logic [2:0]  load_word,
  output logic [63:0] load_data,
  output logic        load_last,
  output logic [7:0]  load_column,
  output logic        nonfinite,
  output logic        idle
);

  localparam logic [31:0] ONE      = 32'h3f80_0000;
  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;

  typedef enum logic [2:0] {T_IDLE, T_SCHED, T_CONST, T_DRAIN, T_WRITE} tstate_t;
  typedef enum logic [1:0] {P_IDLE, P_RUN, P_DONE} pstate_t;
  typedef enum logic [2:0] {L_IDLE, L_READ, L_WAIT, L_LAST} lstate_t;

  function automatic logic nonfinite_word(input logic [7:0] exponent);
    return exponent == 8'hff;
  endfunction

  // TEMPLATE BUILD
  tstate_t     tstate;
  lstate_t     lstate;
  logic [8:0]  t_col;
  logic [11:0] t_next;             // next constant to read
  logic [11:0] t_end;
  logic [1:0]  t_wait;
  logic [2:0]  t_word;
  logic [31:0] template_slot [15];
  logic [2:0]  t_pipe_valid;
  logic [2:0]  t_pipe_byte [3];
  logic        t_pipe_bank [3];
  logic        t_pipe_half [3];
  logic        t_write_req;
  logic [63:0] t_write_data;
  logic        t_issue;
  logic [7:0]  t_row;
  logic [31:0] t_value;
  logic [8:0]  t_offset;

  assign t_issue = (tstate == T_CONST) & (t_next != t_end);
  assign t_row = index_data[8*t_pipe_byte[2] +: 8];
  assign t_value = t_pipe_bank[2]
                 ? (t_pipe_half[2] ? const_data[127:96] : const_data[95:64])
                 : (t_pipe_half[2] ? const_data[63:32] : const_data[31:0]);
  assign t_offset = {1'b0, t_row} - t_col;
  assign t_write_req = (tstate == T_WRITE);
  assign t_write_data = (t_word == 3'd7) ? {32'd0, template_slot[14]}
                      : {template_slot[{t_word, 1'b1}], template_slot[{t_word, 1'b0}]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tstate <= T_IDLE;
      t_col <= '0;
      t_next <= '0;
      t_end <= '0;
      t_wait <= '0;
      t_word <= '0;
      t_pipe_valid <= '0;
      build_done <= 1'b0;
      for (int p = 0; p < 3; p++) begin
        t_pipe_byte[p] <= '0;
        t_pipe_bank[p] <= 1'b0;
        t_pipe_half[p] <= 1'b0;
      end
    end else begin
      build_done <= 1'b0;
      t_pipe_valid <= {t_pipe_valid[1:0], t_issue};
      t_pipe_byte[0] <= t_next[2:0];
      t_pipe_bank[0] <= t_next[10];
      t_pipe_half[0] <= t_next[0];
      for (int p = 1; p < 3; p++) begin
        t_pipe_byte[p] <= t_pipe_byte[p-1];
        t_pipe_bank[p] <= t_pipe_bank[p-1];
        t_pipe_half[p] <= t_pipe_half[p-1];
      end
      case (tstate)
        T_IDLE: begin
          if (build_start) begin
            tstate <= T_SCHED;
            t_col <= '0;
            t_wait <= '0;
          end
        end
        T_SCHED: begin
          // schedule word read on entry, data three cycles later
          t_wait <= t_wait + 2'd1;
          if (t_wait == 2'd3) begin
            t_next <= {1'b0, sched_data[26:16]};
            t_end <= {1'b0, sched_data[26:16]} + {7'd0, sched_data[36:32]};
            tstate <= T_CONST;
          end
        end
        T_CONST: begin
          if (t_issue) begin
            t_next <= t_next + 12'd1;
          end else begin
            tstate <= T_DRAIN;
            t_wait <= '0;
          end
        end
        T_DRAIN: begin
          t_wait <= t_wait + 2'd1;
          if (t_wait == 2'd2) begin
            tstate <= T_WRITE;
            t_word <= '0;
          end
        end
        T_WRITE: begin
          if (fx_grant && fx_req && fx_we) begin
            t_word <= t_word + 3'd1;
            if (t_word == 3'd7) begin
              if (t_col + 9'd1 == cfg_n) begin
                tstate <= T_IDLE;
                build_done <= 1'b1;
              end else begin
                t_col <= t_col + 9'd1;
                tstate <= T_SCHED;
                t_wait <= '0;
              end
            end
          end
        end
        default: begin
        end
      endcase
      // An abort drops the build with its CONFIG
      if (abort) begin
        tstate <= T_IDLE;
        build_done <= 1'b0;
      end
    end
  end

  // later constants of a column overwrite earlier ones
  for (genvar i = 0; i < 15; i++) begin : gen_template
    logic slot_clk;
    logic slot_clear;

    assign slot_clear = (tstate == T_SCHED);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_clear | (t_pipe_valid[2] & (t_offset == 9'(i)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge slot_clk) begin
      stored <= slot_clear ? 32'd0 : t_value;
    end

    assign template_slot[i] = stored;
  end

  assign build_busy = (tstate != T_IDLE);

  // STEP PAYLOAD
  // w(m) of the primal columns in ascending m go to u_sol_bank, then b(0..n-1) to u_rhs_bank.
  // A scan of the schedule words queues the primal columns ahead of the w values.
  pstate_t     pstate;
  logic [8:0]  scan_col;
  logic [2:0]  scan_pipe;
  logic [7:0]  scan_pipe_col [3];
  logic [7:0]  primal_fifo [4];
  logic [2:0]  pf_wr;
  logic [2:0]  pf_rd;
  logic [2:0]  pf_count;
  logic        scan_issue;
  logic        scan_done;
  logic        pf_push;
  logic [63:0] beat_data [2];
  logic [1:0]  beat_count;
  logic        beat_head;
  logic        beat_half;
  logic        beat_valid;
  logic        beat_take;
  logic [8:0]  b_index;
  logic [31:0] value;
  logic        w_phase;
  logic        write_w;
  logic        write_b;
  logic        skip_value;
  logic        advance;
  logic        load_claim;

  assign pf_count = pf_wr - pf_rd;
  assign scan_issue = (pstate == P_RUN) & (scan_col < cfg_n)
                    & ({1'b0, pf_count} + 4'(scan_pipe[0]) + 4'(scan_pipe[1]) + 4'(scan_pipe[2]) < 4'd4);
  assign scan_done = (scan_col == cfg_n) & (scan_pipe == 3'd0);
  assign pf_push = scan_pipe[2] & ~sched_data[0];
  assign beat_valid = (beat_count != 2'd0);
  assign value = beat_half ? beat_data[beat_head][63:32] : beat_data[beat_head][31:0];
  assign w_phase = ~scan_done | (pf_count != 3'd0);

  // a column load reads u_rhs_bank, so it takes the port ahead of the payload
  assign load_claim = cmd_valid & (lstate == L_IDLE) & (tstate == T_IDLE);
  assign write_w = (pstate == P_RUN) & beat_valid & (pf_count != 3'd0);
  assign write_b = (pstate == P_RUN) & beat_valid & ~w_phase & (b_index < cfg_n) & ~load_claim;
  assign skip_value = (pstate == P_RUN) & beat_valid & ~w_phase & (b_index >= cfg_n);
  assign advance = write_w | write_b | skip_value;
  assign beat_take = pay_valid & pay_ready;
  assign pay_ready = (pstate == P_RUN) & (beat_count != 2'd2);
  assign pay_done = (pstate == P_DONE);
  assign pay_w_done = ((pstate == P_RUN) & ~w_phase) | (pstate == P_DONE);
  assign pay_rhs_count = b_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pstate <= P_IDLE;
      scan_col <= '0;
      scan_pipe <= '0;
      pf_wr <= '0;
      pf_rd <= '0;
      beat_count <= '0;
      beat_head <= 1'b0;
      beat_half <= 1'b0;
      b_index <= '0;
      for (int p = 0; p < 3; p++) begin
        scan_pipe_col[p] <= '0;
      end
      for (int q = 0; q < 4; q++) begin
        primal_fifo[q] <= '0;
      end
    end else if (flush) begin
      pstate <= P_IDLE;
      scan_pipe <= '0;
      beat_count <= '0;
    end else if (step_start) begin
      pstate <= P_RUN;
      scan_col <= '0;
      scan_pipe <= '0;
      pf_wr <= '0;
      pf_rd <= '0;
      beat_count <= '0;
      beat_head <= 1'b0;
      beat_half <= 1'b0;
      b_index <= '0;
    end else begin
      scan_pipe <= {scan_pipe[1:0], scan_issue};
      scan_pipe_col[0] <= scan_col[7:0];
      scan_pipe_col[1] <= scan_pipe_col[0];
      scan_pipe_col[2] <= scan_pipe_col[1];
      if (scan_issue) begin
        scan_col <= scan_col + 9'd1;
      end
      if (pf_push) begin
        primal_fifo[pf_wr[1:0]] <= scan_pipe_col[2];
        pf_wr <= pf_wr + 3'd1;
      end
      if (write_w) begin
        pf_rd <= pf_rd + 3'd1;
      end
      if (write_b) begin
        b_index <= b_index + 9'd1;
      end
      if (advance) begin
        beat_half <= ~beat_half;
        if (beat_half) begin
          beat_head <= ~beat_head;
        end
      end
      beat_count <= beat_count + 2'(beat_take) - 2'(advance & beat_half);
      if (pstate == P_RUN && !w_phase && b_index == cfg_n && !beat_valid) begin
        pstate <= P_DONE;
      end
    end
  end

  for (genvar q = 0; q < 2; q++) begin : gen_beat
    logic beat_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_take & ((beat_head ^ beat_count[0]) == 1'(q))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge beat_clk) begin
      stored <= pay_data;
    end

    assign beat_data[q] = stored;
  end

  // COLUMN LOADS
  logic [7:0]  l_col;
  logic [3:0]  l_lane;
  logic [1:0]  l_slot;
  logic        l_dual;
  logic [3:0]  l_issued;
  logic [3:0]  l_returned;
  logic [2:0]  l_side;             // rhs and sol read in flight
  logic [31:0] l_b;
  logic [31:0] l_w;
  logic [31:0] l_cdiag;
  logic [31:0] l_chigh;
  logic        l_have_w;
  logic        l_have_c;
  logic        l_fma1_sent;
  logic [31:0] l_diag;
  logic        l_have_diag;
  logic        fma_valid;
  logic [31:0] fma_a;
  logic [31:0] fma_c;
  logic        fma_pass;
  logic        fma_out_valid;
  logic [31:0] fma_result;
  logic        fma_out_pass;
  logic        fma_out_nonfinite;
  logic        l_read;
  logic        adder_idle;

  assign cmd_ready = load_claim;
  assign l_read = (lstate == L_READ) & (l_issued != 4'd8);

  fp32_fma #(.TAGW(1)) u_adder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (fma_valid),
    .a             (fma_a),
    .b             (ONE),
    .c             (fma_c),
    .in_tag        (fma_pass),
    .out_valid     (fma_out_valid),
    .result        (fma_result),
    .out_tag       (fma_out_pass),
    .out_nonfinite (fma_out_nonfinite),
    .idle          (adder_idle)
  );

  // The diagonal is fadd(fadd(C, w), reg_p) for a primal column. A dual column takes
  // fadd(C, -reg_d) and then fadd(., -0), which is exact, so both take two passes.
  logic fma1_go;
  logic fma2_go;

  assign fma1_go = (lstate != L_IDLE) & l_have_w & l_have_c & ~l_fma1_sent;
  assign fma2_go = fma_out_valid & ~fma_out_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fma_valid <= 1'b0;
      fma_pass <= 1'b0;
    end else begin
      fma_valid <= (fma1_go | fma2_go) & ~flush;
      fma_pass <= fma2_go;
    end
  end

  always_ff @(posedge clk) begin
    if (fma2_go) begin
      fma_a <= fma_result;
      fma_c <= l_dual ? NEG_ZERO : cfg_reg_p;
    end else if (fma1_go) begin
      fma_a <= l_cdiag;
      fma_c <= l_dual ? {~cfg_reg_d[31], cfg_reg_d[30:0]} : l_w;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lstate <= L_IDLE;
      l_col <= '0;
      l_lane <= '0;
      l_slot <= '0;
      l_dual <= 1'b0;
      l_issued <= '0;
      l_returned <= '0;
      l_side <= '0;
      l_have_w <= 1'b0;
      l_have_c <= 1'b0;
      l_fma1_sent <= 1'b0;
      l_have_diag <= 1'b0;
    end else if (flush) begin
      lstate <= L_IDLE;
      l_side <= '0;
    end else begin
      l_side <= {l_side[1:0], 1'b0};
      case (lstate)
        L_IDLE: begin
          if (cmd_valid && cmd_ready) begin
            lstate <= L_READ;
            l_col <= cmd_column;
            l_lane <= cmd_lane;
            l_slot <= cmd_slot;
            l_dual <= cmd_dual;
            l_issued <= '0;
            l_returned <= '0;
            l_side <= 3'b001;
            l_have_w <= 1'b0;
            l_have_c <= 1'b0;
            l_fma1_sent <= 1'b0;
            l_have_diag <= 1'b0;
          end
        end
        L_READ: begin
          if (fx_req && fx_grant && !fx_we) begin
            l_issued <= l_issued + 4'd1;
            if (l_issued == 4'd7) begin
              lstate <= L_WAIT;
            end
          end
        end
        L_WAIT: begin
          if (l_returned == 4'd8 && l_have_diag) begin
            lstate <= L_LAST;
          end
        end
        L_LAST: begin
          lstate <= L_IDLE;
        end
        default: begin
        end
      endcase
      if (l_side[2]) begin
        l_have_w <= 1'b1;
      end
      if (fx_rvalid && lstate != L_IDLE) begin
        l_returned <= l_returned + 4'd1;
        if (fx_rtag[2:0] == 3'd0) begin
          l_have_c <= 1'b1;
        end
      end
      if (fma1_go) begin
        l_fma1_sent <= 1'b1;
      end
      if (fma_out_valid && fma_out_pass) begin
        l_have_diag <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l_side[2]) begin
      l_b <= rhs_dout;
      l_w <= sol_dout;
    end
    if (fx_rvalid && fx_rtag[2:0] == 3'd0) begin
      l_cdiag <= fx_rdata[31:0];
      l_chigh <= fx_rdata[63:32];
    end
    if (fma_out_valid && fma_out_pass) begin
      l_diag <= fma_result;
    end
  end

  // load bus, words 1..7 as they return and word 0 last with the diagonal
  logic        send_word;
  logic        send_last;
  logic [2:0]  send_index;
  logic [63:0] send_data;
  logic [15:0] send_rows_ok;

  assign send_word = fx_rvalid & (lstate != L_IDLE) & (fx_rtag[2:0] != 3'd0);
  assign send_last = (lstate == L_LAST);
  assign send_index = send_last ? 3'd0 : fx_rtag[2:0];
  assign send_data = send_last ? {l_chigh, l_diag}
                   : (fx_rtag[2:0] == 3'd7) ? {l_b, fx_rdata[31:0]} : fx_rdata;

  // only rows below n are assembled entries
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      send_rows_ok[i] = ({1'b0, l_col} + 9'(i) < cfg_n);
    end
    send_rows_ok[15] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_lane <= '0;
      load_slot <= '0;
      load_word <= '0;
      load_last <= 1'b0;
      load_column <= '0;
      nonfinite <= 1'b0;
    end else begin
      load_valid <= (send_word | send_last) & ~flush;
      load_lane <= l_lane;
      load_slot <= l_slot;
      load_word <= send_index;
      load_last <= send_last;
      load_column <= l_col;
      nonfinite <= (send_word | send_last) & ~flush
                 & ((nonfinite_word(send_data[30:23]) & send_rows_ok[{send_index, 1'b0}])
                  | (nonfinite_word(send_data[62:55]) & send_rows_ok[{send_index, 1'b1}]));
    end
  end

  always_ff @(posedge clk) begin
    load_data <= send_data;
  end

  // SRAM REQUESTS
  logic t_sched_issue;

  assign t_sched_issue = (tstate == T_SCHED) & (t_wait == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_req <= 1'b0;
      sched_addr <= '0;
      index_req <= 1'b0;
      index_addr <= '0;
      const_req <= '0;
      const_addr <= '0;
      rhs_men <= 1'b0;
      rhs_wen <= 1'b0;
      rhs_addr <= '0;
      sol_men <= 1'b0;
      sol_wen <= 1'b0;
      sol_addr <= '0;
    end else begin
      sched_req <= t_sched_issue | scan_issue;
      sched_addr <= t_sched_issue ? t_col : scan_col;
      index_req <= t_issue;
      index_addr <= t_next[11:3];
      const_req <= {t_issue & t_next[10], t_issue & ~t_next[10]};
      const_addr <= t_next[9:1];
      rhs_men <= write_b | load_claim;
      rhs_wen <= write_b;
      rhs_addr <= write_b ? b_index[7:0] : cmd_column;
      sol_men <= write_w | load_claim;
      sol_wen <= write_w;
      sol_addr <= write_w ? primal_fifo[pf_rd[1:0]] : cmd_column;
    end
  end

  always_ff @(posedge clk) begin
    rhs_din <= value;
    sol_din <= value;
  end

  // factor bank requests, held until granted
  assign fx_req = t_write_req | l_read;
  assign fx_we = t_write_req;
  assign fx_bank = t_write_req ? t_col[2:0] : l_col[2:0];
  assign fx_addr = t_write_req ? {1'b1, t_col[7:3], t_word} : {1'b1, l_col[7:3], l_issued[2:0]};
  assign fx_wdata = t_write_data;
  assign fx_tag = {3'd0, l_issued[2:0]};

  // IDLE
  // No build, payload or column load under way and nothing in a pipeline or on an output strobe
  assign idle = (tstate == T_IDLE) & (pstate != P_RUN) & (lstate == L_IDLE) & (t_pipe_valid == '0)
              & (scan_pipe == '0) & (l_side == '0) & ~fma_valid & adder_idle & ~build_done & ~sched_req
              & ~index_req & (const_req == '0) & ~rhs_men & ~sol_men & ~load_valid & ~nonfinite;

endmodule
