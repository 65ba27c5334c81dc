// Four-phase request and acknowledge crossing between two clock domains.
module mxe_handshake #(
  parameter int WIDTH      = 8,
  parameter bit PREV_RESET = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_done,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // SOURCE DOMAIN
  logic [WIDTH-1:0] src_held;    // stable while the request is high
  logic             src_start;
  logic             src_load;    // held data loaded, request rises next
  logic             src_req;
  logic             src_ack_synced;

  assign src_start = src_send & ~src_busy;

  // held data
  always_ff @(posedge src_clk) begin
    if (src_rst_n && src_start) begin
      src_held <= src_data;
    end
  end

  // Busy comes out of reset set and clears only once the acknowledge reads low, because an
  // acknowledge from before the reset would otherwise complete the next transfer falsely.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_busy <= 1'b1;
      src_load <= 1'b0;
      src_req <= 1'b0;
      src_done <= 1'b0;
    end else begin
      src_load <= src_start;
      src_done <= src_req & src_ack_synced;

      if (src_start) begin
        src_busy <= 1'b1;
      end else if (!src_load && !src_req && !src_ack_synced) begin
        src_busy <= 1'b0;
      end

      if (src_load) begin
        src_req <= 1'b1;
      end else if (src_ack_synced) begin
        src_req <= 1'b0;
      end
    end
  end

  // acknowledge synchronizer
  logic dst_ack;

  mxe_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (src_clk),
    .d   (dst_ack),
    .q   (src_ack_synced)
  );

  // DESTINATION DOMAIN
  logic dst_req_synced;
  logic dst_req_previous;
  logic dst_take;

  mxe_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (dst_clk),
    .d   (src_req),
    .q   (dst_req_synced)
  );

  assign dst_take = dst_req_synced & ~dst_req_previous;

  // edge detect and acknowledge
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_req_previous <= PREV_RESET;
      dst_ack <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      dst_req_previous <= dst_req_synced;
      dst_ack <= dst_req_synced;
      dst_valid <= dst_take;
    end
  end

  // received data
  always_ff @(posedge dst_clk) begin
    if (dst_rst_n && dst_take) begin
      dst_data <= src_held;
    end
  end

  // ASSERTIONS
  // Checked only after eight cycles of each side in reset, since the state before a first
  // reset is arbitrary, even the reset registers'. Nothing else reads these flags, so
  // synthesis removes them.
  logic [7:0] src_reset_history = 8'd0;
  logic [7:0] dst_reset_history = 8'd0;
  logic       src_checking = 1'b0;
  logic       dst_checking = 1'b0;

  always_ff @(posedge src_clk) begin
    src_reset_history <= {src_reset_history[6:0], !src_rst_n};
    if (&src_reset_history) begin
      src_checking <= 1'b1;
    end
  end

  always_ff @(posedge dst_clk) begin
    dst_reset_history <= {dst_reset_history[6:0], !dst_rst_n};
    if (&dst_reset_history) begin
      dst_checking <= 1'b1;
    end
  end

  held_stable: assert property (@(posedge src_clk) disable iff (!src_checking || src_rst_n !== 1'b1)
    !(src_start && (src_load || src_req)));

  busy_covers_request: assert property (@(posedge src_clk) disable iff (!src_checking || src_rst_n !== 1'b1)
    src_busy || !(src_load || src_req));

  single_take: assert property (@(posedge dst_clk) disable iff (!dst_checking || dst_rst_n !== 1'b1)
    !(dst_valid && dst_take));

endmodule
