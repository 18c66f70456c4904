module lanecodec(dfi_clk, a, y);
  input dfi_clk;
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R _100_ (
    .A(a),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg_dec0.state$_DFF_P_  (
    .CLK(dfi_clk),
    .D(n1),
    .QN(y)
  );
endmodule
