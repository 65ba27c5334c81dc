// Two-term dot-product lane with its pass accumulator.
module mxe_lane #(
  parameter int B_WIDTH = 8,
  localparam int PRODUCT_WIDTH = 9 + B_WIDTH,
  localparam int ACC_WIDTH = PRODUCT_WIDTH + 6
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   beat_valid,
  input  logic [17:0]            beat_a,
  input  logic [2*B_WIDTH-1:0]   beat_b,
  input  logic                   product_valid,
  input  logic                   product_load,
  output logic [ACC_WIDTH-1:0]   acc
);

  logic                            product_clk;
  logic                            acc_clk;
  logic signed [PRODUCT_WIDTH-1:0] product_even;
  logic signed [PRODUCT_WIDTH-1:0] product_odd;
  logic [ACC_WIDTH-1:0]            addend_acc;
  logic [ACC_WIDTH-1:0]            addend_even;
  logic [ACC_WIDTH-1:0]            addend_odd;
  logic [ACC_WIDTH-1:0]            save_sum;
  logic [ACC_WIDTH-1:0]            save_carry;

  // PRODUCTS
  mxe_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_even <= signed'(beat_a[8:0]) * signed'(beat_b[B_WIDTH-1:0]);
    product_odd  <= signed'(beat_a[17:9]) * signed'(beat_b[2*B_WIDTH-1:B_WIDTH]);
  end

  // ACCUMULATE
  assign addend_acc  = product_load ? '0 : acc;
  assign addend_even = ACC_WIDTH'(product_even);
  assign addend_odd  = ACC_WIDTH'(product_odd);
  assign save_sum    = addend_acc ^ addend_even ^ addend_odd;
  assign save_carry  = {((addend_acc[ACC_WIDTH-2:0] & addend_even[ACC_WIDTH-2:0]) | (addend_acc[ACC_WIDTH-2:0] & addend_odd[ACC_WIDTH-2:0]) | (addend_even[ACC_WIDTH-2:0] & addend_odd[ACC_WIDTH-2:0])), 1'b0};

  mxe_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= save_sum + save_carry;
  end

endmodule
