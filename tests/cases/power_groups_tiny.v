module power_groups_tiny (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire clk_root;
  wire clk_gated;
  wire d_late;
  wire q_n;
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_root), .ENA(enable), .SE(1'b0), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(d_late));
  SDFHx1_ASAP7_75t_R u_reg (.CLK(clk_gated), .D(d_late), .SE(1'b0), .SI(1'b0), .QN(q_n));
  INVx1_ASAP7_75t_R output1 (.A(q_n), .Y(q));
  FILLER_ASAP7_75t_R FILLER_0_0 ();
endmodule
