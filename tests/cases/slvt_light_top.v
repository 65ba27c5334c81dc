module mxe_top (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_R u_first (
    .A(a),
    .Y(n1)
  );
  BUFx2_ASAP7_75t_R u_second (
    .A(n1),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_R u_third (
    .A(n2),
    .Y(y)
  );
endmodule
