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
  // A balanced tree: a chain of adds missed the cycle from S1 to S2 at the placed top.
  localparam int LEVELS = $clog2(PAIRS);

  logic signed [10:0] even_level [LEVELS+1][PAIRS];
  logic signed [10:0] odd_level [LEVELS+1][PAIRS];
  logic signed [10:0] even_sum;
  logic signed [10:0] odd_sum;

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      even_level[0][i] = 11'(even_pair[i]);
      odd_level[0][i] = 11'(odd_pair[i]);
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < PAIRS; i++) begin
        if (2*i+1 < PAIRS) begin
          even_level[level+1][i] = even_level[level][2*i] + even_level[level][2*i+1];
          odd_level[level+1][i] = odd_level[level][2*i] + odd_level[level][2*i+1];
        end else if (2*i < PAIRS) begin
          even_level[level+1][i] = even_level[level][2*i];
          odd_level[level+1][i] = odd_level[level][2*i];
        end else begin
          even_level[level+1][i] = 11'd0;
          odd_level[level+1][i] = 11'd0;
        end
      end
    end
    even_sum = even_level[LEVELS][0];
    odd_sum = odd_level[LEVELS][0];
  end

  assign f = {odd_sum, even_sum};

endmodule
