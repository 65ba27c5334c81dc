// Core-domain logic of one partition: lanes, banks, checker and drain.
module mxe_part_core #(
  parameter int LANES = 8,
  localparam int BANKS = LANES / 2,
  localparam int DATA_ACC_WIDTH = 23,
  localparam int CSUM_ACC_WIDTH = 26
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                opr_valid,
  input  logic [17:0]         opr_a,
  input  logic [16*LANES-1:0] opr_b,
  input  logic [21:0]         opr_f,
  input  logic [4:0]          opr_beat,
  input  logic [7:0]          opr_pass,
  input  logic                opr_buf,
  input  logic                opr_first,
  input  logic                opr_last,
  input  logic                drn_req,
  input  logic                drn_buf,
  input  logic [6:0]          drn_row,
  input  logic                drn_half,
  output logic                drn_valid,
  output logic [16*LANES-1:0] drn_data,
  output logic                sts_valid,
  output logic [1:0]          sts_class,
  input  logic                inj_valid,
  input  logic [89:0]         inj_data,
  output logic                evt_send,
  output logic [28:0]         evt_data,
  input  logic                evt_busy
);

  logic                            beat_valid;
  logic [17:0]                     beat_a;
  logic [16*LANES-1:0]             beat_b;
  logic [21:0]                     beat_f;
  logic [4:0]                      beat_index;
  logic [7:0]                      beat_pass;
  logic                            beat_buf;
  logic                            beat_first;
  logic                            beat_last;
  logic                            tile_start;
  logic                            product_valid;
  logic                            product_load;
  logic [LANES*DATA_ACC_WIDTH-1:0] data_acc;
  logic [CSUM_ACC_WIDTH-1:0]       csum_acc;
  logic                            pass_done;
  logic [7:0]                      done_pass;
  logic                            done_buf;
  logic                            done_first;
  logic                            done_last;
  logic [LANES*32-1:0]             data_mask;
  logic [31:0]                     csum_mask;
  logic [(LANES+1)*32-1:0]         row_mask;
  logic [(LANES+1)*32-1:0]         row_sum;
  logic                            tile_request;
  logic                            tile_write;
  logic                            tile_buf;
  logic [6:0]                      tile_row;
  logic [LANES*32-1:0]             tile_wdata;
  logic                            compute_csum_read;
  logic [7:0]                      compute_csum_addr;
  logic                            queue_push;
  logic [39:0]                     queue_entry;
  logic                            queue_valid;
  logic [39:0]                     queue_head;
  logic                            queue_ready;
  logic                            check_start;
  logic                            check_start_buf;
  logic                            check_busy;
  logic                            check_read;
  logic                            check_read_buf;
  logic [6:0]                      check_read_row;
  logic                            correct_valid;
  logic                            correct_buf;
  logic [3:0]                      correct_bank;
  logic [6:0]                      correct_row;
  logic [63:0]                     correct_wdata;
  logic                            result_valid;
  logic [1:0]                      result_class;
  logic [3:0]                      result_lane;
  logic [6:0]                      result_row;
  logic                            drain_read;
  logic                            drain_buf;
  logic                            drain_half;
  logic [6:0]                      drain_row;
  logic [2*BANKS*64-1:0]           bank_rd_data;
  logic [31:0]                     csum_rd_data;
  logic                            csum_valid;
  logic                            csum_write;
  logic [7:0]                      csum_addr;
  logic [2*BANKS-1:0]              bank_valid;
  logic [2*BANKS-1:0]              bank_write;
  logic [6:0]                      bank_addr [2*BANKS];
  logic [63:0]                     bank_wdata [2*BANKS];

  // OPERAND STAGE
  mxe_operand_reg #(
    .LANES (LANES)
  ) u_operand (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .opr_valid  (opr_valid),
    .opr_a      (opr_a),
    .opr_b      (opr_b),
    .opr_f      (opr_f),
    .opr_beat   (opr_beat),
    .opr_pass   (opr_pass),
    .opr_buf    (opr_buf),
    .opr_first  (opr_first),
    .opr_last   (opr_last),
    .beat_valid (beat_valid),
    .beat_a     (beat_a),
    .beat_b     (beat_b),
    .beat_f     (beat_f),
    .beat_index (beat_index),
    .beat_pass  (beat_pass),
    .beat_buf   (beat_buf),
    .beat_first (beat_first),
    .beat_last  (beat_last)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mxe_lane #(
      .B_WIDTH (8)
    ) u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .beat_valid    (beat_valid),
      .beat_a        (beat_a),
      .beat_b        (beat_b[16*lane +: 16]),
      .product_valid (product_valid),
      .product_load  (product_load),
      .acc           (data_acc[DATA_ACC_WIDTH*lane +: DATA_ACC_WIDTH])
    );
  end

  mxe_lane #(
    .B_WIDTH (11)
  ) u_csum_lane (
    .clk           (clk),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_a        (beat_a),
    .beat_b        (beat_f),
    .product_valid (product_valid),
    .product_load  (product_load),
    .acc           (csum_acc)
  );

  // PASS WRITES
  mxe_writeback #(
    .LANES (LANES)
  ) u_writeback (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_pass      (beat_pass),
    .beat_buf       (beat_buf),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .product_valid  (product_valid),
    .product_load   (product_load),
    .data_acc       (data_acc),
    .csum_acc       (csum_acc),
    .pass_done      (pass_done),
    .done_pass      (done_pass),
    .done_buf       (done_buf),
    .done_first     (done_first),
    .done_last      (done_last),
    .data_mask      (data_mask),
    .csum_mask      (csum_mask),
    .bank_rd_data   (bank_rd_data),
    .csum_rd_data   (csum_rd_data),
    .tile_request   (tile_request),
    .tile_write     (tile_write),
    .tile_buf       (tile_buf),
    .tile_row       (tile_row),
    .tile_wdata     (tile_wdata),
    .csum_read      (compute_csum_read),
    .csum_read_addr (compute_csum_addr),
    .queue_push     (queue_push),
    .queue_entry    (queue_entry),
    .check_start    (check_start),
    .check_buf      (check_start_buf)
  );

  mxe_checksum_row #(
    .LANES (LANES)
  ) u_checksum_row (
    .clk           (clk),
    .scan_en       (scan_en),
    .pass_done     (pass_done),
    .done_checksum (done_pass[7]),
    .done_high     (done_pass[0]),
    .done_buf      (done_buf),
    .done_first    (done_first),
    .data_acc      (data_acc),
    .csum_acc      (csum_acc),
    .row_mask      (row_mask),
    .select_buf    (check_read_buf),
    .row_sum       (row_sum)
  );

  // FAULT INJECTION
  assign tile_start = beat_valid & beat_first & (beat_pass == 8'd0) & (beat_index == 5'd0);

  mxe_injection #(
    .LANES (LANES)
  ) u_injection (
    .clk        (clk),
    .rst_n      (rst_n),
    .inj_valid  (inj_valid),
    .inj_data   (inj_data),
    .tile_start (tile_start),
    .tile_buf   (beat_buf),
    .done_buf   (done_buf),
    .done_row   (done_pass[6:0]),
    .done_last  (done_last),
    .data_mask  (data_mask),
    .csum_mask  (csum_mask),
    .row_mask   (row_mask)
  );

  // CHECKSUM LANE WRITE QUEUE
  mxe_csum_queue #(
    .WIDTH (40)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_entry (queue_entry),
    .pop_ready  (queue_ready),
    .head_valid (queue_valid),
    .head_entry (queue_head)
  );

  // CHECKER
  mxe_checker #(
    .LANES (LANES)
  ) u_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (check_start),
    .start_buf     (check_start_buf),
    .busy          (check_busy),
    .read_valid    (check_read),
    .read_buf      (check_read_buf),
    .read_row      (check_read_row),
    .bank_rd_data  (bank_rd_data),
    .csum_rd_data  (csum_rd_data),
    .row_sum       (row_sum),
    .correct_valid (correct_valid),
    .correct_buf   (correct_buf),
    .correct_bank  (correct_bank),
    .correct_row   (correct_row),
    .correct_wdata (correct_wdata),
    .result_valid  (result_valid),
    .result_class  (result_class),
    .result_lane   (result_lane),
    .result_row    (result_row)
  );

  mxe_error_event u_error_event (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_class (result_class),
    .result_lane  (result_lane),
    .result_row   (result_row),
    .sts_valid    (sts_valid),
    .sts_class    (sts_class),
    .evt_busy     (evt_busy),
    .evt_send     (evt_send),
    .evt_data     (evt_data)
  );

  // DRAIN
  mxe_drain_port #(
    .LANES (LANES)
  ) u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .drn_req      (drn_req),
    .drn_buf      (drn_buf),
    .drn_row      (drn_row),
    .drn_half     (drn_half),
    .read_valid   (drain_read),
    .read_buf     (drain_buf),
    .read_half    (drain_half),
    .read_row     (drain_row),
    .bank_rd_data (bank_rd_data),
    .drn_valid    (drn_valid),
    .drn_data     (drn_data)
  );

  // ASSERTION ENABLE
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

  // ACCUMULATOR BANKS
  // The checker, the drain and compute never meet on one buffer's banks, so the order below
  // only settles a protocol violation, which the assertion reports.
  for (genvar bank = 0; bank < 2 * BANKS; bank++) begin : g_bank
    localparam bit BUFFER = 1'(bank / BANKS);
    localparam int PAIR = bank % BANKS;
    localparam int HALF_LANES = LANES / 2;

    logic        check_select;
    logic        correct_select;
    logic        drain_select;
    logic        compute_select;
    logic        request_valid;
    logic        request_write;
    logic [6:0]  request_addr;
    logic [63:0] request_wdata;
    logic        drain_needs;

    if (2 * PAIR + 1 < HALF_LANES) begin : g_low
      assign drain_needs = ~drain_half;
    end else if (2 * PAIR >= HALF_LANES) begin : g_high
      assign drain_needs = drain_half;
    end else begin : g_both
      assign drain_needs = 1'b1;
    end

    assign check_select   = check_read & (check_read_buf == BUFFER);
    assign correct_select = correct_valid & (correct_buf == BUFFER) & (correct_bank == 4'(PAIR));
    assign drain_select   = drain_read & (drain_buf == BUFFER) & drain_needs;
    assign compute_select = tile_request & (tile_buf == BUFFER);

    always_comb begin
      request_valid = 1'b1;
      request_write = 1'b0;
      request_addr  = tile_row;
      request_wdata = tile_wdata[64*PAIR +: 64];
      if (check_select) begin
        request_addr = check_read_row;
      end else if (correct_select) begin
        request_write = 1'b1;
        request_addr  = correct_row;
        request_wdata = correct_wdata;
      end else if (drain_select) begin
        request_addr = drain_row;
      end else if (compute_select) begin
        request_write = tile_write;
      end else begin
        request_valid = 1'b0;
      end
    end

    assign bank_valid[bank] = request_valid;
    assign bank_write[bank] = request_write;
    assign bank_addr[bank]  = request_addr;
    assign bank_wdata[bank] = request_wdata;

    a_single_owner : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) (4'(check_select) + 4'(correct_select) + 4'(drain_select) + 4'(compute_select)) <= 4'd1);
  end

  // Instances carry their bank index in the name, so they are written out for eight lanes.
  mxe_bank u_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (bank_valid[0]),
    .req_write (bank_write[0]),
    .req_addr  (bank_addr[0]),
    .req_wdata (bank_wdata[0]),
    .rd_data   (bank_rd_data[0 +: 64])
  );

  mxe_bank u_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (bank_valid[1]),
    .req_write (bank_write[1]),
    .req_addr  (bank_addr[1]),
    .req_wdata (bank_wdata[1]),
    .rd_data   (bank_rd_data[64 +: 64])
  );

  mxe_bank u_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (bank_valid[2]),
    .req_write (bank_write[2]),
    .req_addr  (bank_addr[2]),
    .req_wdata (bank_wdata[2]),
    .rd_data   (bank_rd_data[128 +: 64])
  );

  mxe_bank u_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (bank_valid[3]),
    .req_write (bank_write[3]),
    .req_addr  (bank_addr[3]),
    .req_wdata (bank_wdata[3]),
    .rd_data   (bank_rd_data[192 +: 64])
  );

  mxe_bank u_bank4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (bank_valid[4]),
    .req_write (bank_write[4]),
    .req_addr  (bank_addr[4]),
    .req_wdata (bank_wdata[4]),
    .rd_data   (bank_rd_data[256 +: 64])
  );

  mxe_bank u_bank5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (bank_valid[5]),
    .req_write (bank_write[5]),
    .req_addr  (bank_addr[5]),
    .req_wdata (bank_wdata[5]),
    .rd_data   (bank_rd_data[320 +: 64])
  );

  mxe_bank u_bank6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (bank_valid[6]),
    .req_write (bank_write[6]),
    .req_addr  (bank_addr[6]),
    .req_wdata (bank_wdata[6]),
    .rd_data   (bank_rd_data[384 +: 64])
  );

  mxe_bank u_bank7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (bank_valid[7]),
    .req_write (bank_write[7]),
    .req_addr  (bank_addr[7]),
    .req_wdata (bank_wdata[7]),
    .rd_data   (bank_rd_data[448 +: 64])
  );

  // SHARED CHECKSUM BANK
  assign queue_ready = ~check_read & ~compute_csum_read;

  always_comb begin
    csum_valid = 1'b1;
    csum_write = 1'b0;
    csum_addr  = queue_head[39:32];
    if (check_read) begin
      csum_addr = {check_read_buf, check_read_row};
    end else if (compute_csum_read) begin
      csum_addr = compute_csum_addr;
    end else if (queue_valid) begin
      csum_write = 1'b1;
    end else begin
      csum_valid = 1'b0;
    end
  end

  mxe_csum_bank u_csum (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (csum_valid),
    .req_write (csum_write),
    .req_addr  (csum_addr),
    .req_wdata (queue_head[31:0]),
    .rd_data   (csum_rd_data)
  );

  // ASSERTIONS
  a_no_compute_read_in_check : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !check_busy || !compute_csum_read);

endmodule
