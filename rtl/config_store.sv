// Configuration checks, memory writes and regularization registers.
module config_store #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  // PARSER
  input  logic        head0_valid,
  input  logic        head1_valid,
  input  logic        payload_valid,
  input  logic [63:0] beat,
  input  logic        close,
  input  logic        close_ok,
  output logic        header_ready,
  output logic [3:0]  header_code,
  output logic [16:0] expected_length,
  output logic        finish,
  output logic [3:0]  finish_code,
  output logic        configured,
  output logic [15:0] step_length,

  // SOLVER
  output logic [8:0]  order,
  output logic [31:0] reg_p,
  output logic [31:0] reg_d,
  output logic [31:0] tau,
  output logic [31:0] delta,
  output logic        cfg_wr_valid,
  output logic [1:0]  cfg_wr_mem,
  output logic [9:0]  cfg_wr_addr,
  output logic [63:0] cfg_wr_data,
  output logic        build_start,
  input  logic        build_done,
  output logic        idle
);

  localparam logic [3:0] CODE_LIMIT   = 4'd3;
  localparam logic [3:0] CODE_LANES   = 4'd4;
  localparam logic [3:0] CODE_BAD_REG = 4'd5;

  localparam logic [1:0] MEM_SCHEDULE = 2'd0;
  localparam logic [1:0] MEM_INDEX    = 2'd1;
  localparam logic [1:0] MEM_CONST    = 2'd2;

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

  // Sign and exponent of an FP32 value
  function automatic logic non_negative_finite(input logic [8:0] sign_exponent);
    return ~sign_exponent[8] & (sign_exponent[7:0] != 8'hFF);
  endfunction

  function automatic logic positive_normal(input logic [8:0] sign_exponent);
    return ~sign_exponent[8] & (sign_exponent[7:0] != 8'hFF) & (sign_exponent[7:0] != 8'h00);
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    HEAD1,
    CHECK_SIZES,
    CHECK_LENGTH,
    PAYLOAD,
    FLUSH,
    BUILD
  } phase_t;

  typedef enum logic [2:0] {
    SECTION_SCHEDULE,
    SECTION_INDEX,
    SECTION_CONST,
    SECTION_REG0,
    SECTION_REG1,
    SECTION_DONE
  } section_t;

  phase_t      phase;
  section_t    section;
  logic [3:0]  error_code;
  logic [8:0]  order_field;
  logic [15:0] schedule_count;
  logic [15:0] const_count;
  logic [15:0] index_count;
  logic [15:0] factor_count;
  logic [13:0] index_beats;
  logic [15:0] const_beats;
  logic [16:0] schedule_beats_plus;   // S + 1 header beat + 2 regularization beats
  logic [9:0]  word_count;
  logic        section_end;
  logic [3:0]  head0_code;
  logic        close_ok_held;

  // HEADER CHECKS
  logic [15:0] head0_order;
  logic [15:0] head0_schedule;
  logic        head0_limit;
  logic        head0_lanes;
  logic        head1_limit;

  assign head0_order    = beat[47:32];
  assign head0_schedule = beat[63:48];
  assign head0_limit    = (head0_order == 16'd0) | (head0_order > 16'd256) | (head0_schedule > 16'd512) | (head0_schedule != head0_order);
  assign head0_lanes    = beat[15:8] != 8'(LANES);
  assign head0_code     = head0_limit ? CODE_LIMIT : (head0_lanes ? CODE_LANES : 4'd0);

  // C, I, F limits, I equal to C, reserved top field
  assign head1_limit = (beat[15:0] > 16'd2048) | (beat[31:16] > 16'd4096) | (beat[47:32] > 16'd8192) | (beat[31:16] != beat[15:0]) | (beat[63:48] != 16'd0);

  // SECTION WALK
  always_comb begin
    case (section)
      SECTION_SCHEDULE: section_end = word_count == 10'(schedule_count - 16'd1);
      SECTION_INDEX:    section_end = word_count == 10'(index_beats - 14'd1);
      SECTION_CONST:    section_end = word_count == 10'(const_beats - 16'd1);
      default:          section_end = 1'b1;
    endcase
  end

  // SCHEDULE WORD PIPELINE
  logic        schedule_valid;
  logic [63:0] schedule_word;
  logic [8:0]  schedule_column;
  logic        popcount_valid;
  logic [3:0]  mask_popcount;
  logic [13:0] factor_sum;
  logic [8:0]  primal_count;
  logic [7:0]  rows_below;
  logic [13:0] allowed_mask;
  logic        schedule_bad;
  logic [3:0]  popcount_next;
  logic [15:0] constants_end;
  logic        reserved_bad;
  logic        mask_bad;
  logic        constants_bad;

  assign rows_below = 8'(order_field - 9'd1 - schedule_column);

  always_comb begin
    for (int s = 0; s < 14; s++) begin
      allowed_mask[s] = 8'(s) < rows_below;
    end
  end

  always_comb begin
    popcount_next = 4'd0;
    for (int s = 1; s <= 14; s++) begin
      popcount_next = popcount_next + {3'd0, schedule_word[s]};
    end
  end

  // Reserved bits, mask rows past n, and constants past C
  assign constants_end = {5'd0, schedule_word[26:16]} + {11'd0, schedule_word[36:32]};
  assign reserved_bad  = schedule_word[15] | (schedule_word[31:27] != 5'd0) | schedule_word[36] | (schedule_word[63:37] != 27'd0);
  assign mask_bad      = (schedule_word[14:1] & ~allowed_mask) != 14'd0;
  assign constants_bad = (schedule_word[36:32] != 5'd0) & (constants_end > const_count);
  assign schedule_bad  = reserved_bad | mask_bad | constants_bad;

  // FINDINGS OF THIS CYCLE
  logic [3:0] cycle_error;

  always_comb begin
    cycle_error = 4'd0;
    if (schedule_valid && schedule_bad) begin
      cycle_error = CODE_LIMIT;
    end
    if (phase == HEAD1 && head1_valid && head1_limit) begin
      cycle_error = CODE_LIMIT;
    end
    if (cycle_error == 4'd0 && phase == PAYLOAD && payload_valid && section == SECTION_REG0) begin
      if (!non_negative_finite(beat[31:23]) || !non_negative_finite(beat[63:55])) begin
        cycle_error = CODE_BAD_REG;
      end
    end
    if (cycle_error == 4'd0 && phase == PAYLOAD && payload_valid && section == SECTION_REG1) begin
      if (!positive_normal(beat[31:23]) || !positive_normal(beat[63:55])) begin
        cycle_error = CODE_BAD_REG;
      end
    end
  end

  // MAIN SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase               <= IDLE;
      section             <= SECTION_SCHEDULE;
      error_code          <= 4'd0;
      order_field         <= 9'd0;
      schedule_count      <= 16'd0;
      const_count         <= 16'd0;
      index_count         <= 16'd0;
      factor_count        <= 16'd0;
      index_beats         <= 14'd0;
      const_beats         <= 16'd0;
      schedule_beats_plus <= 17'd0;
      word_count          <= 10'd0;
      header_ready        <= 1'b0;
      header_code         <= 4'd0;
      expected_length     <= 17'd0;
      finish              <= 1'b0;
      finish_code         <= 4'd0;
      close_ok_held       <= 1'b0;
      configured          <= 1'b0;
      step_length         <= 16'd0;
      reg_p               <= 32'd0;
      reg_d               <= 32'd0;
      tau                 <= 32'd0;
      delta               <= 32'd0;
      cfg_wr_valid        <= 1'b0;
      cfg_wr_mem          <= MEM_SCHEDULE;
      cfg_wr_addr         <= 10'd0;
      build_start         <= 1'b0;
      schedule_valid      <= 1'b0;
      schedule_column     <= 9'd0;
      popcount_valid      <= 1'b0;
      mask_popcount       <= 4'd0;
      factor_sum          <= 14'd0;
      primal_count        <= 9'd0;
    end else begin
      finish         <= 1'b0;
      build_start    <= 1'b0;
      cfg_wr_valid   <= 1'b0;
      schedule_valid <= 1'b0;
      popcount_valid <= 1'b0;

      // Schedule words: check, then count
      if (schedule_valid) begin
        popcount_valid <= 1'b1;
        mask_popcount  <= popcount_next;
        primal_count   <= primal_count + {8'd0, ~schedule_word[0]};
      end
      if (popcount_valid) begin
        factor_sum <= factor_sum + 14'd2 + {10'd0, mask_popcount};
      end

      error_code <= first_error(error_code, cycle_error);

      if (abort) begin
        phase <= IDLE;
      end else if (head0_valid) begin
        configured     <= 1'b0;
        header_ready   <= 1'b0;
        error_code     <= head0_code;
        order_field    <= beat[40:32];
        schedule_count <= beat[63:48];
        factor_sum     <= 14'd0;
        primal_count   <= 9'd0;
        phase          <= HEAD1;
      end else if (close) begin
        close_ok_held <= close_ok;
        phase         <= FLUSH;
      end else begin
        case (phase)
          HEAD1: begin
            if (head1_valid) begin
              const_count  <= beat[15:0];
              index_count  <= beat[31:16];
              factor_count <= beat[47:32];
              phase        <= CHECK_SIZES;
            end
          end

          CHECK_SIZES: begin
            index_beats         <= 14'(({1'b0, index_count} + 17'd7) >> 3);
            const_beats         <= 16'(({1'b0, const_count} + 17'd1) >> 1);
            schedule_beats_plus <= {1'b0, schedule_count} + 17'd3;
            phase               <= CHECK_LENGTH;
          end

          CHECK_LENGTH: begin
            expected_length <= schedule_beats_plus + {3'd0, index_beats} + {1'b0, const_beats};
            header_code     <= error_code;
            header_ready    <= 1'b1;
            section         <= SECTION_SCHEDULE;
            word_count      <= 10'd0;
            phase           <= PAYLOAD;
          end

          PAYLOAD: begin
            if (payload_valid) begin
              word_count <= section_end ? 10'd0 : word_count + 10'd1;
              case (section)
                SECTION_SCHEDULE: begin
                  schedule_valid  <= 1'b1;
                  schedule_column <= word_count[8:0];
                  cfg_wr_valid    <= error_code == 4'd0;
                  cfg_wr_mem      <= MEM_SCHEDULE;
                  cfg_wr_addr     <= word_count;
                  if (section_end) begin
                    section <= (index_beats != 14'd0) ? SECTION_INDEX : SECTION_REG0;
                  end
                end
                SECTION_INDEX: begin
                  cfg_wr_valid <= error_code == 4'd0;
                  cfg_wr_mem   <= MEM_INDEX;
                  cfg_wr_addr  <= word_count;
                  if (section_end) begin
                    section <= SECTION_CONST;
                  end
                end
                SECTION_CONST: begin
                  cfg_wr_valid <= error_code == 4'd0;
                  cfg_wr_mem   <= MEM_CONST;
                  cfg_wr_addr  <= word_count;
                  if (section_end) begin
                    section <= SECTION_REG0;
                  end
                end
                SECTION_REG0: begin
                  reg_p   <= beat[31:0];
                  reg_d   <= beat[63:32];
                  section <= SECTION_REG1;
                end
                SECTION_REG1: begin
                  tau     <= beat[31:0];
                  delta   <= beat[63:32];
                  section <= SECTION_DONE;
                end
                default: begin
                  section <= SECTION_DONE;
                end
              endcase
            end
          end

          // Wait for the last schedule word to be counted, then judge F
          FLUSH: begin
            if (!schedule_valid && !popcount_valid) begin
              step_length <= 16'(({7'd0, primal_count} + {7'd0, order_field} + 16'd1) >> 1);
              if (close_ok_held && error_code == 4'd0 && {2'd0, factor_sum} == factor_count) begin
                build_start <= 1'b1;
                phase       <= BUILD;
              end else begin
                finish      <= 1'b1;
                finish_code <= (close_ok_held && {2'd0, factor_sum} != factor_count) ? first_error(error_code, CODE_LIMIT) : error_code;
                phase       <= IDLE;
              end
            end
          end

          BUILD: begin
            if (build_done) begin
              configured  <= 1'b1;
              finish      <= 1'b1;
              finish_code <= 4'd0;
              phase       <= IDLE;
            end
          end

          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

  // Latched on every beat; only written when cfg_wr_valid is set
  always_ff @(posedge clk) begin
    if (payload_valid) begin
      cfg_wr_data <= beat;
    end
    if (payload_valid && section == SECTION_SCHEDULE) begin
      schedule_word <= beat;
    end
  end

  assign order = order_field;

  // No CONFIG under way and nothing on a strobe or in the schedule word pipeline
  assign idle = (phase == IDLE) & ~schedule_valid & ~popcount_valid & ~finish & ~build_start & ~cfg_wr_valid;

endmodule
