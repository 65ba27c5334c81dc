// Drain of checked tile buffers into the result stream, against credits of the result FIFO.
module mxe_drain #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               sts_valid,
  input  logic [7:0][1:0]          sts_class,
  output logic                     check_done,
  input  logic                     check_buf,
  input  logic [1:0]               buffer_checked,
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

  localparam int WIDTH = 16 * LANES;
  localparam int DEPTH = 8;                  // request to FIFO write is 5 cycles
  localparam int STAGES = 5;                 // request register to partition output register
  localparam logic [3:0] CREDITS = 4'd9;     // FIFO entries and the result register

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

  // DRAIN SEQUENCE
  // Beat order is row, then partition, then half, so the position counter is
  // {row, partition, half}.
  logic        active;
  logic        drain_buf;
  logic [10:0] position;
  logic        launch;
  logic        credit_ok;
  logic        issue;
  logic        final_issue;
  logic [3:0]  outstanding;
  logic        transfer;

  assign launch = active | buffer_checked[drain_buf];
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
  // Stage 0 runs beside the request registers, stage 4 beside the partition output registers.
  logic [STAGES-1:0]      tag_valid;
  logic [STAGES-1:0][2:0] tag_part;
  logic [STAGES-1:0]      tag_buf;
  logic [STAGES-1:0]      tag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_part <= {tag_part[STAGES-2:0], position[3:1]};
    tag_buf <= {tag_buf[STAGES-2:0], drain_buf};
    tag_last <= {tag_last[STAGES-2:0], &position};
  end

  // CAPTURE
  // The FIFO entry written at the answer is the capture register, so the answer reaches the
  // result register one edge later when the FIFO is empty.
  logic             write;
  logic [WIDTH-1:0] write_data;
  logic [1:0]       write_status;

  assign write = tag_valid[STAGES-1];

  always_comb begin
    write_data = '0;
    for (int p = 0; p < 8; p++) begin
      write_data = write_data | (drn_data[p] & {WIDTH{drn_valid[p]}});
    end
  end

  assign write_status = tile_class[tag_buf[STAGES-1]][tag_part[STAGES-1]];
  assign release_valid = write & tag_last[STAGES-1];
  assign release_buf = tag_buf[STAGES-1];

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_status <= 2'd0;
      res_last <= 1'b0;
    end else if (result_load) begin
      res_valid <= level != 4'd0;
      if (read) begin
        res_status <= entry_status[read_pointer];
        res_last <= entry_last[read_pointer];
      end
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
  fifo_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !write || read || level < 4'(DEPTH));

  request_to_checked_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !issue || buffer_checked[drain_buf]);

  answer_as_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    drn_valid == (write ? 8'd1 << tag_part[STAGES-1] : 8'd0));

endmodule
