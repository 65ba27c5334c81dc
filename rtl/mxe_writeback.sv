// Compute-side beat control, old-row read and end-of-pass tile writes.
module mxe_writeback #(
  parameter int LANES = 8,
  localparam int BANKS = LANES / 2,
  localparam int DATA_ACC_WIDTH = 23,
  localparam int CSUM_ACC_WIDTH = 26
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        beat_valid,
  input  logic [4:0]                  beat_index,
  input  logic [7:0]                  beat_pass,
  input  logic                        beat_buf,
  input  logic                        beat_first,
  input  logic                        beat_last,
  output logic                        product_valid,
  output logic                        product_load,
  input  logic [LANES*DATA_ACC_WIDTH-1:0] data_acc,
  input  logic [CSUM_ACC_WIDTH-1:0]   csum_acc,
  output logic                        pass_done,
  output logic [7:0]                  done_pass,
  output logic                        done_buf,
  output logic                        done_first,
  output logic                        done_last,
  input  logic [LANES*32-1:0]         data_mask,
  input  logic [31:0]                 csum_mask,
  input  logic [2*BANKS*64-1:0]       bank_rd_data,
  input  logic [31:0]                 csum_rd_data,
  output logic                        tile_request,
  output logic                        tile_write,
  output logic                        tile_buf,
  output logic [6:0]                  tile_row,
  output logic [LANES*32-1:0]         tile_wdata,
  output logic                        csum_read,
  output logic [7:0]                  csum_read_addr,
  output logic                        queue_push,
  output logic [39:0]                 queue_entry,
  output logic                        check_start,
  output logic                        check_buf
);

  // Old rows are read at this beat of a pass, late enough to miss the previous pass's write.
  localparam logic [4:0] READ_BEAT = 5'd2;

  logic                  stage_clk;
  logic                  product_end;
  logic [7:0]            product_pass;
  logic                  product_buf;
  logic                  product_first;
  logic                  product_last;
  logic                  read_issue;
  logic                  write_issue;
  logic                  read_pending;
  logic                  read_pending_buf;
  logic                  read_arrived;
  logic                  read_arrived_buf;
  logic                  old_clk;
  logic [LANES*32-1:0]   old_data;
  logic [31:0]           old_csum;
  logic [LANES*32-1:0]   buffer_rd_data;
  logic [31:0]           csum_word;

  // PRODUCT STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= beat_valid;
    end
  end

  mxe_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    product_load  <= (beat_index == 5'd0);
    product_end   <= (beat_index == 5'd31);
    product_pass  <= beat_pass;
    product_buf   <= beat_buf;
    product_first <= beat_first;
    product_last  <= beat_last;
  end

  // ACCUMULATOR STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= product_valid & product_end;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid & product_end) begin
      done_pass  <= product_pass;
      done_buf   <= product_buf;
      done_first <= product_first;
      done_last  <= product_last;
    end
  end

  // OLD ROW READ
  assign read_issue = beat_valid & (beat_index == READ_BEAT) & ~beat_pass[7] & ~beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_pending <= read_issue;
      read_arrived <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_buf <= beat_buf;
    read_arrived_buf <= read_pending_buf;
  end

  assign buffer_rd_data = read_arrived_buf ? bank_rd_data[BANKS*64 +: BANKS*64] : bank_rd_data[0 +: BANKS*64];

  mxe_clock_gate u_old_gate (
    .clk       (clk),
    .enable    (read_arrived),
    .scan_en   (scan_en),
    .gated_clk (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_data <= buffer_rd_data;
    old_csum <= csum_rd_data;
  end

  // TILE ROW UPDATE
  assign write_issue = pass_done & ~done_pass[7];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_word
    logic [31:0] base;
    logic [31:0] sum;

    assign base = done_first ? 32'd0 : old_data[32*lane +: 32];
    assign sum  = base + 32'(signed'(data_acc[DATA_ACC_WIDTH*lane +: DATA_ACC_WIDTH]));
    assign tile_wdata[32*lane +: 32] = sum ^ data_mask[32*lane +: 32];
  end

  assign csum_word = (done_first ? 32'd0 : old_csum) + 32'(signed'(csum_acc));

  // BANK AND QUEUE REQUESTS
  assign tile_request   = read_issue | write_issue;
  assign tile_write     = write_issue;
  assign tile_buf       = write_issue ? done_buf : beat_buf;
  assign tile_row       = write_issue ? done_pass[6:0] : beat_pass[6:0];
  assign csum_read      = read_issue;
  assign csum_read_addr = {beat_buf, beat_pass[6:0]};
  assign queue_push     = write_issue;
  assign queue_entry    = {done_buf, done_pass[6:0], csum_word ^ csum_mask};

  // CHECK START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_start <= 1'b0;
    end else begin
      check_start <= pass_done & (done_pass == 8'd129) & done_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_done) begin
      check_buf <= done_buf;
    end
  end

  // ASSERTIONS
  // Checked only after eight cycles in reset, since the state before a first reset is
  // arbitrary, even the reset register's. Nothing else reads these flags, so synthesis
  // removes them.
  logic [7:0] reset_history = 8'd0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
    if (&reset_history) begin
      checking <= 1'b1;
    end
  end

  a_read_write_apart : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !(read_issue && write_issue));

endmodule
