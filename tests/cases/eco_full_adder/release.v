// two registers fed from their own gates
module eco_case (clk, a, b, c, sum_n, carry_n);
  input clk, a, b, c;
  output sum_n, carry_n;
  wire d_sum, d_carry;

  NAND2xp5_ASAP7_75t_R u_old_sum (.A(a), .B(b), .Y(d_sum));
  NOR2xp33_ASAP7_75t_R u_old_carry (.A(b), .B(c), .Y(d_carry));
  DFFHQNx1_ASAP7_75t_R sum_reg (.CLK(clk), .D(d_sum), .QN(sum_n));
  DFFHQNx1_ASAP7_75t_R carry_reg (.CLK(clk), .D(d_carry), .QN(carry_n));
endmodule
