// A clock gate and a copy whose enable setup repair rebuilt: the original gates on
// NOR(a, !b), the copy on AND(!a, b) from a register that both cones read, which is the
// same function. merge_gate_copies.py must prove it and merge the copy (1 copy merged,
// exit 0); with --max-support 1 it must leave the question undecided and fail (exit 1).
// Written by hand for the script's test.
module copies (clk, a, se, d, q1, q2, q3);
  input clk;
  input a;
  input se;
  input d;
  output q1;
  output q2;
  output q3;
  wire gclk;
  wire gclk_copy1;
  wire clk_b;
  wire b_n;
  wire b;
  wire en;
  wire a_n;
  wire en_copy;
  DFFHQNx1_ASAP7_75t_R rb (.CLK(clk), .D(d), .QN(b));
  INVx1_ASAP7_75t_R b_inv (.A(b), .Y(b_n));
  NOR2x1_ASAP7_75t_R en_nor (.A(a), .B(b_n), .Y(en));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(se), .GCLK(gclk));
  BUFx2_ASAP7_75t_R clkbuf (.A(clk), .Y(clk_b));
  INVx1_ASAP7_75t_SL a_inv (.A(a), .Y(a_n));
  AND2x2_ASAP7_75t_SL remap1 (.A(a_n), .B(b), .Y(en_copy));
  ICGx1_ASAP7_75t_R u_icg_copy1 (.CLK(clk_b), .ENA(en_copy), .SE(se), .GCLK(gclk_copy1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(gclk), .D(d), .QN(q1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(gclk_copy1), .D(d), .QN(q2));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(b), .QN(q3));
endmodule
