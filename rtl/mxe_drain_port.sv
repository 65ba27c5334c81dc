// Drain read port: request register, bank read and output register.
module mxe_drain_port #(
  parameter int LANES = 8,
  localparam int BANKS = LANES / 2,
  localparam int HALF = LANES / 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  drn_req,
  input  logic                  drn_buf,
  input  logic [6:0]            drn_row,
  input  logic                  drn_half,
  output logic                  read_valid,
  output logic                  read_buf,
  output logic                  read_half,
  output logic [6:0]            read_row,
  input  logic [2*BANKS*64-1:0] bank_rd_data,
  output logic                  drn_valid,
  output logic [HALF*32-1:0]    drn_data
);

  logic                 request_clk;
  logic                 issued;
  logic                 issued_buf;
  logic                 issued_half;
  logic                 arrived;
  logic                 arrived_buf;
  logic                 arrived_half;
  logic [LANES*32-1:0]  buffer_rd_data;
  logic                 data_clk;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= drn_req;
    end
  end

  mxe_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (drn_req),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    read_buf  <= drn_buf;
    read_row  <= drn_row;
    read_half <= drn_half;
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued  <= 1'b0;
      arrived <= 1'b0;
    end else begin
      issued  <= read_valid;
      arrived <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      issued_buf  <= read_buf;
      issued_half <= read_half;
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      arrived_buf  <= issued_buf;
      arrived_half <= issued_half;
    end
  end

  // OUTPUT REGISTER
  assign buffer_rd_data = arrived_buf ? bank_rd_data[BANKS*64 +: BANKS*64] : bank_rd_data[0 +: BANKS*64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
    end else begin
      drn_valid <= arrived;
    end
  end

  mxe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (arrived),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    drn_data <= arrived_half ? buffer_rd_data[HALF*32 +: HALF*32] : buffer_rd_data[0 +: HALF*32];
  end

endmodule
