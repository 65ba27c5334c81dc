module mxe_part (clk, opr_a);
  input clk;
  input [1:0] opr_a;
  wire stage;
  DFFHQNx1_ASAP7_75t_R \u_core.input_reg  (
    .CLK(clk),
    .D(opr_a[0]),
    .QN(stage)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.u_operand.beat_a[0]$_DFF_P_  (
    .CLK(clk),
    .D(stage),
    .QN()
  );
endmodule
