// both registers fed from one full adder
module eco_case (clk, a, b, c, sum_n, carry_n);
  input clk, a, b, c;
  output sum_n, carry_n;
  wire d_sum, d_carry;

  FAx1_ASAP7_75t_R u_add (.A(a), .B(b), .CI(c), .SN(d_sum), .CON(d_carry));
  DFFHQNx1_ASAP7_75t_R sum_reg (.CLK(clk), .D(d_sum), .QN(sum_n));
  DFFHQNx1_ASAP7_75t_R carry_reg (.CLK(clk), .D(d_carry), .QN(carry_n));
endmodule
