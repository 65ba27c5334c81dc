// Checksum row registers, one set for each tile buffer.
module mxe_checksum_row #(
  parameter int LANES = 8,
  localparam int DATA_ACC_WIDTH = 23,
  localparam int CSUM_ACC_WIDTH = 26
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            pass_done,
  input  logic                            done_checksum,
  input  logic                            done_high,
  input  logic                            done_buf,
  input  logic                            done_first,
  input  logic [LANES*DATA_ACC_WIDTH-1:0] data_acc,
  input  logic [CSUM_ACC_WIDTH-1:0]       csum_acc,
  input  logic [(LANES+1)*32-1:0]         row_mask,
  input  logic                            select_buf,
  output logic [(LANES+1)*32-1:0]         row_sum
);

  logic                        update;
  logic [(LANES+1)*32-1:0]     lane_sum;
  logic [(LANES+1)*32-1:0]     next_row;
  logic [(LANES+1)*32-1:0]     row_set [2];

  // LANE SUMS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_data_sum
    assign lane_sum[32*lane +: 32] = 32'(signed'(data_acc[DATA_ACC_WIDTH*lane +: DATA_ACC_WIDTH]));
  end

  assign lane_sum[32*LANES +: 32] = 32'(signed'(csum_acc));

  // UPDATE
  assign update = pass_done & done_checksum;

  for (genvar column = 0; column <= LANES; column++) begin : g_column
    logic [31:0] base;
    logic [31:0] term;

    assign base = (done_first & ~done_high) ? 32'd0 : row_set[done_buf][32*column +: 32];
    assign term = done_high ? {lane_sum[32*column +: 24], 8'd0} : lane_sum[32*column +: 32];
    assign next_row[32*column +: 32] = (base + term) ^ (done_high ? row_mask[32*column +: 32] : 32'd0);
  end

  // REGISTER SETS
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic                    set_clk;
    logic [(LANES+1)*32-1:0] row_q;

    mxe_clock_gate u_set_gate (
      .clk       (clk),
      .enable    (update & (done_buf == 1'(set))),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk) begin
      row_q <= next_row;
    end

    assign row_set[set] = row_q;
  end

  assign row_sum = row_set[select_buf];

endmodule
