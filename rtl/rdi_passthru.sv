// Two fabric-clock register stages for the point-cloud bus.
module rdi_passthru (
  input  logic         clk,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_side,
  output logic [127:0] out_data,
  output logic [15:0]  out_side
);

  logic [127:0] stage_data;
  logic [15:0]  stage_side;

  // The bus belongs to the neighbours, so neither stage is reset.
  always_ff @(posedge clk) begin
    stage_data <= in_data;
    stage_side <= in_side;
    out_data   <= stage_data;
    out_side   <= stage_side;
  end

endmodule
