// Drain of checked tile buffers into the result stream, against credits of the result FIFO.
module mxe_drain #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               sts_valid,
  input  logic [7:0][1:0]          sts_class,
  output logic                     check_done,
  input  logic                     check_buf,
  output logic                     release_valid,
  output logic                     release_buf,
  output logic [7:0]               drn_req,
  output logic [7:0]               drn_buf,
  output logic [7:0][6:0]          drn_row,
  output logic [7:0]               drn_half,
  input  logic [7:0]               drn_valid,
  input  logic [7:0][16*LANES-1:0] drn_data,
  output logic                     res_valid,
  output logic [16*LANES-1:0]      res_data,
  output logic [1:0]               res_status,
  output logic                     res_last,
  input  logic                     res_ready
);

  // A request loads at edge E and its beat transfers at E + 8 at the earliest, so nine
  // credits keep one beat a cycle. The FIFO entries and the result register hold all nine.
  localparam int WIDTH = 16 * LANES;
  localparam int DEPTH = 8;
  localparam int STAGES = 6;                 // request register to column capture register
  localparam logic [3:0] CREDITS = 4'd9;

  // PARTITION STATUS
  logic [7:0]          sts_valid_q;
  logic [7:0][1:0]     sts_class_q;
  logic [7:0]          seen;
  logic [1:0][7:0][1:0] tile_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_valid_q <= 8'd0;
      seen <= 8'd0;
    end else begin
      sts_valid_q <= sts_valid;
      seen <= check_done ? 8'd0 : seen | sts_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sts_class_q <= sts_class;
  end

  assign check_done = &(seen | sts_valid_q);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (sts_valid_q[p]) begin
        tile_class[check_buf][p] <= sts_class_q[p];
      end
    end
  end

  // CHECKED BUFFERS
  // A checked buffer waits here until its last request, so a check that completes while the
  // other buffer drains is taken next.
  logic [1:0] waiting;
  logic [1:0] checked;
  logic       drain_buf;
  logic       final_issue;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      checked[b] = waiting[b] | (check_done & check_buf == 1'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        waiting[b] <= checked[b] & ~(final_issue & drain_buf == 1'(b));
      end
    end
  end

  // DRAIN SEQUENCE
  // Beat order is row, then partition, then half, so the position counter is
  // {row, partition, half}.
  logic        active;
  logic [10:0] position;
  logic        launch;
  logic        credit_ok;
  logic        issue;
  logic [3:0]  outstanding;
  logic        transfer;

  assign launch = active | checked[drain_buf];
  assign credit_ok = outstanding < CREDITS;
  assign issue = launch & credit_ok;
  assign final_issue = issue & (&position);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      drain_buf <= 1'b0;
      position <= 11'd0;
    end else begin
      active <= launch & ~final_issue;
      drain_buf <= drain_buf ^ final_issue;
      if (issue) begin
        position <= position + 11'd1;
      end
    end
  end

  // REQUEST REGISTERS
  // Row, half and buffer load every cycle, so only the request bit needs a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_req <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        drn_req[p] <= issue && position[3:1] == 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      drn_row[p] <= position[10:4];
      drn_half[p] <= position[0];
      drn_buf[p] <= drain_buf;
    end
  end

  // REQUEST TAGS
  // Stage s loads s edges after the request register, so stage 4 runs beside the partition
  // output registers and stage 5 beside the column capture registers. The last flag carries
  // the request's valid and has a reset, because it also returns the buffer.
  logic [STAGES-1:0]      tag_valid;
  logic [STAGES-1:0]      tag_last;
  logic [STAGES-1:0][2:0] tag_part;
  logic [STAGES-1:0]      tag_buf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-2:0], issue};
      tag_last <= {tag_last[STAGES-2:0], final_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_part <= {tag_part[STAGES-2:0], position[3:1]};
    tag_buf <= {tag_buf[STAGES-2:0], drain_buf};
  end

  assign release_valid = tag_last[4];
  assign release_buf = tag_buf[4];

  // COLUMN CAPTURE
  // One capture register below each partition column takes the answer of u_part{c} or
  // u_part{c+4}. Its select is a tag registered beside it rather than the partitions'
  // drn_valid, which would have to cross the south strip.
  logic [3:0]             column_take;
  logic [3:0]             column_south;
  logic [3:0][WIDTH-1:0]  column_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_take <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        column_take[c] <= tag_valid[3] && tag_part[3][1:0] == 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      column_south[c] <= tag_valid[3] && tag_part[3] == 3'(c + 4);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_column
    logic             capture_clk;
    logic [WIDTH-1:0] capture_q;

    mxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (column_take[c]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= column_south[c] ? drn_data[c + 4] : drn_data[c];
    end

    assign column_data[c] = capture_q;
  end

  // FIFO WRITE
  logic [3:0]       write_column;
  logic             write;
  logic [WIDTH-1:0] write_data;
  logic [1:0]       write_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_column <= 4'd0;
    end else begin
      write_column <= column_take;
    end
  end

  assign write = tag_valid[STAGES-1];

  always_comb begin
    write_data = '0;
    for (int c = 0; c < 4; c++) begin
      write_data = write_data | (column_data[c] & {WIDTH{write_column[c]}});
    end
  end

  assign write_status = tile_class[tag_buf[STAGES-1]][tag_part[STAGES-1]];

  // RESULT FIFO
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [DEPTH-1:0][1:0]       entry_status;
  logic [DEPTH-1:0]            entry_last;
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic [3:0]                  level;
  logic                        result_load;
  logic                        read;

  assign result_load = ~res_valid | res_ready;
  assign read = result_load & (level != 4'd0);

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;
    logic [1:0]       status_q;
    logic             last_q;

    mxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_pointer == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
      status_q <= write_status;
      last_q <= tag_last[STAGES-1];
    end

    assign entry_data[i] = data_q;
    assign entry_status[i] = status_q;
    assign entry_last[i] = last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      level <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(write);
      read_pointer <= read_pointer + 3'(read);
      level <= level + 4'(write) - 4'(read);
    end
  end

  // RESULT REGISTERS
  logic result_clk;

  assign transfer = res_valid & res_ready;

  // res_valid is cleared from the synchronizer output, so it closes at the edge at which the
  // reset register asserts.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      res_valid <= 1'b0;
    end else if (result_load) begin
      res_valid <= level != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_status <= 2'd0;
      res_last <= 1'b0;
    end else if (read) begin
      res_status <= entry_status[read_pointer];
      res_last <= entry_last[read_pointer];
    end
  end

  mxe_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= entry_data[read_pointer];
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + 4'(issue) - 4'(transfer);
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

  fifo_no_overflow: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    !write || read || level < 4'(DEPTH));

  request_to_checked_buffer: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    !issue || checked[drain_buf]);

  answer_as_requested: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    drn_valid == (tag_valid[4] ? 8'd1 << tag_part[4] : 8'd0));

endmodule
