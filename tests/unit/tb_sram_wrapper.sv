// Random traffic through sram_512x64 and sram_256x32 on the kit's SRAM models.
module sram_wrapper_check #(
  parameter int    ADDR_BITS = 9,
  parameter int    DATA_BITS = 64,
  parameter int    CYCLES    = 400000,
  parameter string NAME      = "sram_512x64"
) (
  input  logic clk,
  output bit   done,
  output int   failed
);

  localparam int WORDS = 1 << ADDR_BITS;

  logic                 scan_mode = 1'b0;
  logic                 test_enable = 1'b0;
  logic                 men = 1'b0;
  logic                 wen = 1'b0;
  logic [ADDR_BITS-1:0] addr = '0;
  logic [DATA_BITS-1:0] din = '0;
  logic [DATA_BITS-1:0] dout;

  if (DATA_BITS == 64) begin : gen_wide
    sram_512x64 dut (
      .clk       (clk),
      .scan_mode (scan_mode),
`ifdef SRAM_TEST_PORT
      .`SRAM_TEST_PORT (test_enable),
`endif
      .men       (men),
      .wen       (wen),
      .addr      (addr),
      .din       (din),
      .dout      (dout)
    );
  end else begin : gen_narrow
    sram_256x32 dut (
      .clk       (clk),
      .scan_mode (scan_mode),
`ifdef SRAM_TEST_PORT
      .`SRAM_TEST_PORT (test_enable),
`endif
      .men       (men),
      .wen       (wen),
      .addr      (addr),
      .din       (din),
      .dout      (dout)
    );
  end

  // REFERENCE
  // A read sampled at edge N shows on dout after edge N + 1 and stays there until the next
  // read arrives. Writes and idle cycles leave dout alone.
  logic [DATA_BITS-1:0] memory [WORDS];
  logic [DATA_BITS-1:0] expected_dout;
  bit                   dout_known = 1'b0;
  bit                   read_now = 1'b0;        // read sampled at the coming edge
  logic [DATA_BITS-1:0] read_now_data;
  bit                   read_arriving = 1'b0;   // read sampled at the previous edge
  logic [DATA_BITS-1:0] read_arriving_data;

  int reads = 0;
  int writes = 0;
  int back_to_back = 0;
  int read_after_write = 0;
  int hold_checks = 0;
  int scan_cycles = 0;
  int dout_checks = 0;

  logic [ADDR_BITS-1:0] working_set [16];
  logic [ADDR_BITS-1:0] last_write_addr = '0;
  bit                   last_was_read = 1'b0;
  bit                   last_was_write = 1'b0;

  function automatic logic [DATA_BITS-1:0] random_word();
    logic [63:0] value;
    value = {$urandom(), $urandom()};
    return value[DATA_BITS-1:0];
  endfunction

  function automatic logic [ADDR_BITS-1:0] pick_address();
    if ($urandom_range(1) == 0) return working_set[$urandom_range(15)];
    return ADDR_BITS'($urandom());
  endfunction

  // Called at the falling edge, after the rising edge it accounts for
  task automatic advance_edge();
    if (read_arriving) begin
      expected_dout = read_arriving_data;
      dout_known = 1'b1;
    end
    read_arriving = read_now;
    read_arriving_data = read_now_data;
    read_now = 1'b0;
  endtask

  task automatic check_dout(input string what);
    if (!dout_known) return;
    dout_checks++;
    if (dout !== expected_dout) begin
      if (failed < 20) begin
        $display("FAIL %s %s at %0t: dout %h, want %h", NAME, what, $realtime, dout, expected_dout);
      end
      failed++;
    end
  endtask

  // One cycle of traffic, set up at the falling edge
  task automatic drive(input int kind, input logic [ADDR_BITS-1:0] address);
    men = 1'b0;
    wen = 1'b0;
    addr = ADDR_BITS'($urandom());
    din = random_word();
    case (kind)
      1: begin
        men = 1'b1;
        wen = 1'b0;
        addr = address;
        if (!scan_mode) begin
          read_now = 1'b1;
          read_now_data = memory[address];
          reads++;
          if (last_was_read) back_to_back++;
          if (last_was_write && address == last_write_addr) read_after_write++;
        end
      end
      2: begin
        men = 1'b1;
        wen = 1'b1;
        addr = address;
        if (!scan_mode) begin
          memory[address] = din;
          writes++;
        end
      end
      default: begin
        // Idle, with wen and the address wandering
        wen = $urandom_range(1) != 0;
      end
    endcase
    last_was_read = kind == 1 && !scan_mode;
    last_was_write = kind == 2 && !scan_mode;
    if (last_was_write) last_write_addr = address;
  endtask

  bit shift_next = 1'b0;

  task automatic cycle_with(input int kind, input logic [ADDR_BITS-1:0] address);
    @(negedge clk);
    scan_mode = shift_next;
    test_enable = shift_next;
    advance_edge();
    check_dout(read_arriving ? "before arrival" : (kind == 0 ? "idle hold" : "hold"));
    if (!read_arriving && dout_known) hold_checks++;
    drive(kind, address);
  endtask

  int                   count = 0;
  int                   segment;
  int                   length;
  logic [ADDR_BITS-1:0] address;

  initial begin
    done = 1'b0;
    failed = 0;
    for (int i = 0; i < 16; i++) working_set[i] = ADDR_BITS'($urandom());

    // Every word written once, in random order of address bits
    for (int i = 0; i < WORDS; i++) begin
      cycle_with(2, ADDR_BITS'(i) ^ ADDR_BITS'(WORDS / 3));
      count++;
    end

    while (count < CYCLES) begin
      segment = $urandom_range(9);
      length = $urandom_range(40, 1);
      case (segment)
        0, 1: repeat (length) begin                       // mixed traffic
          cycle_with($urandom_range(2), pick_address());
          count++;
        end
        2: repeat (length) begin                          // back-to-back reads
          cycle_with(1, pick_address());
          count++;
        end
        3: repeat (length) begin                          // write, then read the same word
          address = pick_address();
          cycle_with(2, address);
          repeat ($urandom_range(2)) cycle_with(0, address);
          cycle_with(1, address);
          count += 3;
        end
        4: begin                                          // one read, then a long wait
          cycle_with(1, pick_address());
          repeat ($urandom_range(60, 2)) cycle_with($urandom_range(1) == 0 ? 0 : 2, pick_address());
          count += 30;
        end
        5: repeat (length) begin                          // writes only, dout holds
          cycle_with(2, pick_address());
          count++;
        end
        6: repeat (length) begin                          // read and write one word in turn
          address = pick_address();
          cycle_with(1, address);
          cycle_with(2, address);
          cycle_with(1, address);
          count += 3;
        end
        7: begin                                          // shift mode, SRAM disabled
          cycle_with($urandom_range(2), pick_address());
          shift_next = 1'b1;
          repeat (length) begin
            cycle_with($urandom_range(2), pick_address());
            scan_cycles++;
          end
          shift_next = 1'b0;
          count += length;
        end
        default: repeat (length) begin                    // idle
          cycle_with(0, pick_address());
          count++;
        end
      endcase
    end
    repeat (4) cycle_with(0, '0);

    $display("%s: %0d reads (%0d back to back, %0d right after a write to the word), %0d writes,",
             NAME, reads, back_to_back, read_after_write, writes);
    $display("%s: %0d dout checks, %0d in cycles without an arriving read, %0d shift-mode cycles, %0d failed",
             NAME, dout_checks, hold_checks, scan_cycles, failed);
    if (reads == 0 || back_to_back == 0 || read_after_write == 0 || hold_checks == 0 || scan_cycles == 0) begin
      $display("FAIL %s: a traffic case never occurred", NAME);
      failed++;
    end
    done = 1'b1;
  end

endmodule

module tb_sram_wrapper;

  logic clk = 1'b0;
  always #(`CORE_PERIOD_NS * 0.5ns) clk = ~clk;

  bit wide_done;
  bit narrow_done;
  int wide_failed;
  int narrow_failed;

  sram_wrapper_check #(.ADDR_BITS(9), .DATA_BITS(64), .NAME("sram_512x64")) u_wide (
    .clk    (clk),
    .done   (wide_done),
    .failed (wide_failed)
  );

  sram_wrapper_check #(.ADDR_BITS(8), .DATA_BITS(32), .NAME("sram_256x32")) u_narrow (
    .clk    (clk),
    .done   (narrow_done),
    .failed (narrow_failed)
  );

  initial begin
    $timeformat(-9, 2, " ns", 0);
    wait (wide_done && narrow_done);
    if (wide_failed != 0 || narrow_failed != 0) begin
      $fatal(1, "BENCH FAIL: %0d mismatches", wide_failed + narrow_failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
