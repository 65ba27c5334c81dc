module mxe_top (clk, op_data);
  input clk;
  input [1:0] op_data;
  wire s1;
  wire s2;
  wire s3;
  wire s4;
  DFFHQNx1_ASAP7_75t_R s1_reg (
    .CLK(clk),
    .D(op_data[0]),
    .QN(s1)
  );
  DFFHQNx1_ASAP7_75t_R s2_reg (
    .CLK(clk),
    .D(s1),
    .QN(s2)
  );
  DFFHQNx1_ASAP7_75t_R extra_reg (
    .CLK(clk),
    .D(s2),
    .QN(s3)
  );
  INVx1_ASAP7_75t_R u_invert (
    .A(s3),
    .Y(s4)
  );
  mxe_part u_part0 (
    .clk(clk),
    .opr_a({s4, s4})
  );
endmodule
