// Tile status outputs, tile number and error events toward the ring.
module mxe_error_event (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [1:0]  result_class,
  input  logic [3:0]  result_lane,
  input  logic [6:0]  result_row,
  output logic        sts_valid,
  output logic [1:0]  sts_class,
  input  logic        evt_busy,
  output logic        evt_send,
  output logic [28:0] evt_data
);

  logic        report;
  logic [15:0] tile_number;

  // CORRECTION SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report <= 1'b0;
    end else begin
      report <= result_valid;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_class <= 2'd0;
    end else begin
      sts_valid <= report;
      if (report) begin
        sts_class <= result_class;
      end
    end
  end

  // TILE NUMBER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_number <= 16'd0;
    end else if (report) begin
      tile_number <= tile_number + 16'd1;
    end
  end

  // EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_send <= 1'b0;
    end else begin
      evt_send <= report & (result_class != 2'd0) & ~evt_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (report) begin
      evt_data <= {tile_number, result_class, result_lane, result_row};
    end
  end

endmodule
