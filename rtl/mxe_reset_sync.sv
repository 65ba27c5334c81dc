// Reset pin synchronizer followed by the domain's reset register.
module mxe_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  output logic port_rst_n,
  output logic rst_n_q
);

  logic pin_rst_n_synced;

  mxe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (pin_rst_n),
    .q   (pin_rst_n_synced)
  );

  // PORT RESET
  // The port registers take the synchronizer output, so they close at the edge at which the
  // reset register asserts.
  assign port_rst_n = pin_rst_n_synced;

  // RESET REGISTER
  always_ff @(posedge clk) begin
    rst_n_q <= pin_rst_n_synced;
  end

endmodule
