module mxe_bank (clk, addr, rd);
  input clk;
  input [5:0] addr;
  output [255:0] rd;
  fakeram7_64x256 u_ram (
    .clk(clk),
    .addr_in(addr),
    .rd_out(rd)
  );
endmodule
