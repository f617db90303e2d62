// Two kept registers of a metal-only revision, for the ladder renaming test of the
// equivalence proof. Written by hand.
module kept (clk, d, q1, q2);
  input clk;
  input d;
  output q1;
  output q2;
  DFFHQNx1_ASAP7_75t_R \u_tag.flag_q$_DFF_P_  (.CLK(clk), .D(d), .QN(q1));
  DFFHQNx1_ASAP7_75t_R \u_tag.other_q$_DFF_P_  (.CLK(clk), .D(d), .QN(q2));
endmodule
