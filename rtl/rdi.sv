// Range-Doppler migration-compensated integrator, top level.
module rdi #(
  parameter int LANES = 5
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // SPECTRUM INPUT
  input  logic [31:0]  spec_tdata,
  input  logic         spec_tvalid,
  input  logic         spec_tlast,
  output logic         spec_tready,

  // DETECTION OUTPUT
  output logic [63:0]  det_tdata,
  output logic         det_tvalid,
  output logic         det_tlast,
  input  logic         det_tready,

  // REGISTER PORT
  input  logic         ctrl_req,
  input  logic         ctrl_we,
  input  logic [7:0]   ctrl_addr,
  input  logic [31:0]  ctrl_wdata,
  output logic         ctrl_ack,
  output logic [31:0]  ctrl_rdata,
  output logic         ctrl_irq,

  // POINT-CLOUD BUS
  input  logic [127:0] pcw_in_data,
  input  logic [15:0]  pcw_in_side,
  output logic [127:0] pcw_out_data,
  output logic [15:0]  pcw_out_side,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
