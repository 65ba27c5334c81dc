module mxe_lane (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_invert (.A(a), .Y(y));
  this line is no statement;
endmodule
