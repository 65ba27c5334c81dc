// Checksum row of A, accumulated over the row passes and sent as two byte passes.
module mxe_checksum_row_top (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        s1_valid,
  input  logic [15:0] s1_a,
  input  logic [7:0]  s1_pass,
  output logic [17:0] a_operand
);

  localparam logic [7:0] PASS_LOW = 8'd128;
  localparam logic [7:0] PASS_HIGH = 8'd129;

  // ACCUMULATOR PAIRS
  // The 32 pairs e[2t], e[2t+1] rotate by one entry on every beat, so the pair of beat t is
  // always at the head and no 32-way read multiplexer is needed. Beats of a pass always
  // come in order 0 to 31, and pass 0 loads every pair afresh.
  logic [31:0][29:0] pairs;
  logic       [14:0] head_even;
  logic       [14:0] head_odd;
  logic       [14:0] next_even;
  logic       [14:0] next_odd;
  logic              pair_clk;

  assign head_even = pairs[0][14:0];
  assign head_odd = pairs[0][29:15];

  always_comb begin
    if (s1_pass == 8'd0) begin
      next_even = 15'(signed'(s1_a[7:0]));
      next_odd = 15'(signed'(s1_a[15:8]));
    end else if (s1_pass < PASS_LOW) begin
      next_even = head_even + 15'(signed'(s1_a[7:0]));
      next_odd = head_odd + 15'(signed'(s1_a[15:8]));
    end else begin
      next_even = head_even;
      next_odd = head_odd;
    end
  end

  mxe_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int i = 0; i < 31; i++) begin
      pairs[i] <= pairs[i + 1];
    end
    pairs[31] <= {next_odd, next_even};
  end

  // A OPERAND
  // Pass 128 carries the low bytes unsigned and pass 129 the high bytes signed.
  always_comb begin
    case (s1_pass)
      PASS_LOW: a_operand = {1'b0, head_odd[7:0], 1'b0, head_even[7:0]};
      PASS_HIGH: a_operand = {{2{head_odd[14]}}, head_odd[14:8], {2{head_even[14]}}, head_even[14:8]};
      default: a_operand = {s1_a[15], s1_a[15:8], s1_a[7], s1_a[7:0]};
    endcase
  end

endmodule
