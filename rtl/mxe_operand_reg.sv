// Partition input register for operand beats, the multiplier operand stage.
module mxe_operand_reg #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 opr_valid,
  input  logic [17:0]          opr_a,
  input  logic [16*LANES-1:0]  opr_b,
  input  logic [21:0]          opr_f,
  input  logic [4:0]           opr_beat,
  input  logic [7:0]           opr_pass,
  input  logic                 opr_buf,
  input  logic                 opr_first,
  input  logic                 opr_last,
  output logic                 beat_valid,
  output logic [17:0]          beat_a,
  output logic [16*LANES-1:0]  beat_b,
  output logic [21:0]          beat_f,
  output logic [4:0]           beat_index,
  output logic [7:0]           beat_pass,
  output logic                 beat_buf,
  output logic                 beat_first,
  output logic                 beat_last
);

  logic beat_clk;

  // BEAT VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= opr_valid;
    end
  end

  // OPERANDS AND MARKERS
  mxe_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (opr_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_a     <= opr_a;
    beat_b     <= opr_b;
    beat_f     <= opr_f;
    beat_index <= opr_beat;
    beat_pass  <= opr_pass;
    beat_buf   <= opr_buf;
    beat_first <= opr_first;
    beat_last  <= opr_last;
  end

endmodule
