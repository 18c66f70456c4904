// A full adder between the inputs and a register: its CON to SN arc lies in
// the cone of a, b and ci, so the port-cone check must fail on it.
module adder_cone (input clk, input a, input b, input ci, output q);
  wire con_n, sn_n, qn;
  FAx1_ASAP7_75t_R u_add (.A(a), .B(b), .CI(ci), .CON(con_n), .SN(sn_n));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(sn_n), .QN(qn));
  INVx1_ASAP7_75t_R u_out (.A(qn), .Y(q));
endmodule
