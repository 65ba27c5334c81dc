// Operand input register under the operand pins, loaded when a beat is transferred.
module mxe_input_reg #(
  parameter int LANES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         load,
  input  logic [16+128*LANES-1:0]      op_data,
  input  logic [4:0]                   beat,
  input  logic [7:0]                   pass,
  input  logic                         compute_buf,
  input  logic                         first_block,
  input  logic                         last_block,
  output logic                         s1_valid,
  output logic [15:0]                  s1_a,
  output logic [7:0][16*LANES-1:0]     s1_b,
  output logic [4:0]                   s1_beat,
  output logic [7:0]                   s1_pass,
  output logic                         s1_buf,
  output logic                         s1_first,
  output logic                         s1_last
);

  localparam int SLICE = 16 * LANES;

  // BEAT VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= load;
    end
  end

  // A BYTES AND MARKERS
  logic marker_clk;

  mxe_clock_gate u_marker_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    s1_a     <= op_data[15:0];
    s1_beat  <= beat;
    s1_pass  <= pass;
    s1_buf   <= compute_buf;
    s1_first <= first_block;
    s1_last  <= last_block;
  end

  // B SLICES
  // One gate per partition column, because the slices of u_part{c} and u_part{c+4} sit
  // together above that column.
  for (genvar c = 0; c < 4; c++) begin : gen_column
    logic             column_clk;
    logic [SLICE-1:0] north_q;
    logic [SLICE-1:0] south_q;

    mxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      north_q <= op_data[16+SLICE*c +: SLICE];
      south_q <= op_data[16+SLICE*(c+4) +: SLICE];
    end

    assign s1_b[c] = north_q;
    assign s1_b[c + 4] = south_q;
  end

endmodule
