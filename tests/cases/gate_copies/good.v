// A clock gate and a true copy of it: the copy's clock comes through a buffer and its
// enable through two inverters, from the same nets as the original's. merge_gate_copies.py
// must merge it (1 copy merged, exit 0). Written by hand for the script's test.
module copies (clk, en, se, d, q1, q2);
  input clk;
  input en;
  input se;
  input d;
  output q1;
  output q2;
  wire gclk;
  wire gclk_copy1;
  wire clk_b;
  wire en_n;
  wire en_b;
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(se), .GCLK(gclk));
  BUFx2_ASAP7_75t_R clkbuf (.A(clk), .Y(clk_b));
  INVx1_ASAP7_75t_R en_inv0 (.A(en), .Y(en_n));
  INVx1_ASAP7_75t_R en_inv1 (.A(en_n), .Y(en_b));
  ICGx1_ASAP7_75t_R u_icg_copy1 (.CLK(clk_b), .ENA(en_b), .SE(se), .GCLK(gclk_copy1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(gclk), .D(d), .QN(q1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(gclk_copy1), .D(d), .QN(q2));
endmodule
