module case_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire stage;
  wire stage_n;
  wire q_n;
  BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_leaf), .D(d), .QN(stage_n));
  INVx1_ASAP7_75t_R u_invert (.A(stage_n), .Y(stage));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk_leaf), .D(stage), .QN(q_n));
  INVx1_ASAP7_75t_R u_output (.A(q_n), .Y(q));
endmodule
