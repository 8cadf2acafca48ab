// Reset synchronizer whose output asserts and releases on a clock edge, with power-on clear and scan bypass.
module reset_sync_clocked (
  input  logic clk,
  input  logic rst_n_in,
  input  logic clear_n,              // asynchronous, only with every domain in reset
  input  logic scan_mode,
  output logic rst_n_out,
  output logic released              // the same level as data, ahead of the bypass
);

  logic       held_n;
  logic [1:0] stages;

  // The port only clears the first flop, as in reset_sync, so it drives no data pin. The two flops
  // behind it resolve that flop's asynchronous fall before the output changes.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      held_n <= 1'b0;
    end else begin
      held_n <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], held_n};
    end
  end

  // The bypass is the last element, so every flop below it is reset from the port in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : stages[1];
  assign released  = stages[1];

endmodule
