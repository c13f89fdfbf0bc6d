// Reset synchronizer with clocked assertion and release, and a port reset one edge ahead.
module rdi_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic port_rst,
  output logic logic_rst
);

  logic stage1;  // first stage, may go metastable
  logic stage2;
  logic stage3;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // The ports close one edge before the logic behind them enters reset, so that a transfer at that
  // edge is still taken by running logic.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  assign port_rst  = ~stage2;
  assign logic_rst = ~stage3;

endmodule
