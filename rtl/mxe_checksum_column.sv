// Checksum column of one partition's B slice, the sum of its bytes for both k of a beat.
module mxe_checksum_column #(
  parameter int LANES = 8
) (
  input  logic [16*LANES-1:0] slice,
  output logic [21:0]         f
);

  localparam int PAIRS = LANES / 2;

  // BYTE PAIRS
  logic signed [9:0] even_pair [PAIRS];
  logic signed [9:0] odd_pair [PAIRS];

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      even_pair[i] = 10'(signed'(slice[32*i +: 8])) + 10'(signed'(slice[32*i+16 +: 8]));
      odd_pair[i] = 10'(signed'(slice[32*i+8 +: 8])) + 10'(signed'(slice[32*i+24 +: 8]));
    end
  end

  // PAIR SUMS
  logic signed [10:0] even_sum;
  logic signed [10:0] odd_sum;

  always_comb begin
    even_sum = 11'(even_pair[0]);
    odd_sum = 11'(odd_pair[0]);
    for (int i = 1; i < PAIRS; i++) begin
      even_sum = even_sum + 11'(even_pair[i]);
      odd_sum = odd_sum + 11'(odd_pair[i]);
    end
  end

  assign f = {odd_sum, even_sum};

endmodule
