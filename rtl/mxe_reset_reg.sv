// One register stage on an already synchronized reset.
module mxe_reset_reg (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_q
);

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n_in;
  end

endmodule
