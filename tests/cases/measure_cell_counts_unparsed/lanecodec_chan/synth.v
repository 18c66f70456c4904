module lanecodec_chan(dfi_clk, a, y);
  input dfi_clk;
  input a;
  output y;
  wire n1;
  reg q;
  INVx1_ASAP7_75t_R u_first (
    .A(a),
    .Y(n1)
  );
  always @(posedge dfi_clk) q <= n1;
  INVx1_ASAP7_75t_R u_second (
    .A(q),
    .Y(y)
  );
endmodule
