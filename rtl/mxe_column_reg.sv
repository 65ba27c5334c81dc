// Column register above one partition column, feeding its north and south partitions.
module mxe_column_reg #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                s1_valid,
  input  logic [17:0]         a_operand,
  input  logic [16*LANES-1:0] north_slice,
  input  logic [16*LANES-1:0] south_slice,
  input  logic [4:0]          s1_beat,
  input  logic [7:0]          s1_pass,
  input  logic                s1_buf,
  input  logic                s1_first,
  input  logic                s1_last,
  output logic                opr_valid,
  output logic [17:0]         opr_a,
  output logic [16*LANES-1:0] north_b,
  output logic [21:0]         north_f,
  output logic [16*LANES-1:0] south_b,
  output logic [21:0]         south_f,
  output logic [4:0]          opr_beat,
  output logic [7:0]          opr_pass,
  output logic                opr_buf,
  output logic                opr_first,
  output logic                opr_last
);

  // B CHECKSUM COLUMNS
  logic [21:0] north_sum;
  logic [21:0] south_sum;

  mxe_checksum_column #(
    .LANES (LANES)
  ) u_north_checksum (
    .slice (north_slice),
    .f     (north_sum)
  );

  mxe_checksum_column #(
    .LANES (LANES)
  ) u_south_checksum (
    .slice (south_slice),
    .f     (south_sum)
  );

  // BEAT VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opr_valid <= 1'b0;
    end else begin
      opr_valid <= s1_valid;
    end
  end

  // OPERANDS AND MARKERS
  logic beat_clk;

  mxe_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    opr_a     <= a_operand;
    north_b   <= north_slice;
    north_f   <= north_sum;
    south_b   <= south_slice;
    south_f   <= south_sum;
    opr_beat  <= s1_beat;
    opr_pass  <= s1_pass;
    opr_buf   <= s1_buf;
    opr_first <= s1_first;
    opr_last  <= s1_last;
  end

endmodule
