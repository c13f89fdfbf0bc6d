module rdi(core_clk, spec_tdata, spec_tready);
  input core_clk;
  input [1:0] spec_tdata;
  output spec_tready;
  wire _1_;
  wire _2_;
  wire _3_;
  DFFHQNx1_ASAP7_75t_L \u_capture.spec_tready$_DFF_P_  (
    .QN(_3_),
    .CLK(core_clk),
    .D(_2_)
  );
  NAND2xp5_ASAP7_75t_L _4_ (
    .Y(_1_),
    .A(spec_tdata[0]),
    .B(spec_tdata[1])
  );
  INVx1_ASAP7_75t_L _5_ (_2_, _1_);
  INVx1_ASAP7_75t_L _6_ (
    .Y(spec_tready),
    .A(_3_)
  );
endmodule
