module mxe_part (clk,
    opr_valid,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input opr_valid;
 input scan_en;
 input scan_in;
 output scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire valid_qn;

 BUFx2_ASAP7_75t_R input1 (.A(opr_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold1 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_R input2 (.A(scan_en),
    .Y(net3));
 BUFx2_ASAP7_75t_R hold2 .A(net3),
    .Y(net4));
 BUFx2_ASAP7_75t_R hold3 (.A(net4),
    .Y(net5));
 SDFHx1_ASAP7_75t_R \u_core.u_queue.valid_q$_DFF_P_  (.CLK(clk),
    .D(net2),
    .SE(net5),
    .SI(scan_in),
    .QN(valid_qn));
 assign scan_out = valid_qn;
endmodule
