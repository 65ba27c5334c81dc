// Operand sequencer with the tile buffers, op_ready and the applied configuration.
module mxe_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_rst_n,
  input  logic       op_valid,
  output logic       op_ready,
  output logic       accept,
  output logic [4:0] beat,
  output logic [7:0] pass,
  output logic       compute_buf,
  output logic       first_block,
  output logic       last_block,
  input  logic       cfg_valid,
  input  logic [4:0] cfg_data,         // {KBLOCKS_M1, ENABLE}
  output logic [5:0] status,           // {idle, applied KBLOCKS_M1, applied enable}
  input  logic       check_done,
  output logic       check_buf,
  input  logic       release_valid,
  input  logic       release_buf
);

  localparam logic [1:0] FREE  = 2'd0;
  localparam logic [1:0] FILL  = 2'd1;
  localparam logic [1:0] CHECK = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  localparam logic [4:0] LAST_BEAT = 5'd31;
  localparam logic [7:0] LAST_PASS = 8'd129;

  logic [3:0]      kblock;
  logic [1:0][1:0] owner;
  logic [1:0][1:0] owner_next;
  logic [1:0]      free_next;
  logic            in_progress;
  logic            in_progress_next;
  logic            tile_last_beat;
  logic            tile_start;
  logic            tile_end;
  logic            compute_buf_next;
  logic            op_ready_next;
  logic            idle;

  // DRAIN REPORTS
  // The drain sits in the south strip. Its reports are registered here before use, so no path
  // into op_ready crosses the block. A buffer therefore returns to compute one cycle after
  // the drain reports it.
  logic check_done_q;
  logic release_valid_q;
  logic release_buf_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_done_q <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      check_done_q <= check_done;
      release_valid_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_buf_q <= release_buf;
  end

  // TILE POSITION
  assign in_progress = owner[compute_buf] == FILL;
  assign tile_last_beat = beat == LAST_BEAT && pass == LAST_PASS && last_block;
  assign accept = op_valid & op_ready;
  assign tile_start = accept & ~in_progress;
  assign tile_end = accept & tile_last_beat;
  assign in_progress_next = accept ? ~tile_last_beat : in_progress;
  assign compute_buf_next = compute_buf ^ tile_end;
  assign first_block = kblock == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 5'd0;
      pass <= 8'd0;
      kblock <= 4'd0;
      compute_buf <= 1'b0;
    end else begin
      compute_buf <= compute_buf_next;
      if (accept) begin
        beat <= beat + 5'd1;
        if (beat == LAST_BEAT) begin
          pass <= pass == LAST_PASS ? 8'd0 : pass + 8'd1;
          if (pass == LAST_PASS) begin
            kblock <= last_block ? 4'd0 : kblock + 4'd1;
          end
        end
      end
    end
  end

  // BUFFER OWNERS
  // A buffer is filled by compute, then owned by the checker until all partitions report,
  // then by the drain until its last beat has been read back.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      owner_next[b] = owner[b];
      if (tile_start && compute_buf == 1'(b)) begin
        owner_next[b] = FILL;
      end
      if (tile_end && compute_buf == 1'(b)) begin
        owner_next[b] = CHECK;
      end
      if (check_done_q && owner[b] == CHECK) begin
        owner_next[b] = DRAIN;
      end
      if (release_valid_q && release_buf_q == 1'(b)) begin
        owner_next[b] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= {FREE, FREE};
    end else begin
      owner <= owner_next;
    end
  end

  assign check_buf = owner[1] == CHECK;
  assign idle = owner[0] == FREE && owner[1] == FREE;

  // buffers free after this edge, apart from a tile block starting on one
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free_next[b] = owner[b] == FREE || (release_valid_q && release_buf_q == 1'(b));
    end
  end

  // CONFIGURATION
  logic       cfg_seen;
  logic       shadow_enable;
  logic [3:0] shadow_count;
  logic       applied_enable;
  logic       applied_enable_next;
  logic [3:0] applied_count;
  logic [3:0] applied_count_next;
  logic       enable_stopped;

  assign shadow_enable = cfg_data[0];
  assign shadow_count = cfg_data[4:1];

  // Enable changes take effect only where no tile block is in progress after this edge, so
  // a beat accepted at the same edge finishes its tile block first.
  always_comb begin
    enable_stopped = applied_enable;
    if (cfg_seen) begin
      if (!shadow_enable) begin
        enable_stopped = 1'b0;
      end else if (shadow_count == applied_count) begin
        enable_stopped = 1'b1;
      end
    end
  end

  assign applied_enable_next = in_progress_next ? applied_enable : enable_stopped;
  assign applied_count_next = cfg_seen && !applied_enable && idle ? shadow_count : applied_count;
  assign last_block = kblock == applied_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_seen <= 1'b0;
      applied_enable <= 1'b0;
      applied_count <= 4'd0;
    end else begin
      cfg_seen <= cfg_seen | cfg_valid;
      applied_enable <= applied_enable_next;
      applied_count <= applied_count_next;
    end
  end

  assign status = {idle, applied_count, applied_enable};

  // OPERAND READY
  // The next state is split on the accept, so op_valid passes only the accept gate and one
  // multiplexer. Both inputs of the multiplexer come from registers in the north strip.
  logic ready_on_accept;
  logic ready_on_hold;

  assign ready_on_accept = ~tile_last_beat | (enable_stopped & free_next[~compute_buf]);
  assign ready_on_hold = in_progress | (enable_stopped & free_next[compute_buf]);
  assign op_ready_next = accept ? ready_on_accept : ready_on_hold;

  // op_ready is cleared from the synchronizer output, so it closes at the edge at which the
  // reset register asserts.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= op_ready_next;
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

  ready_low_at_boundary: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    op_ready || (beat == 5'd0 && pass == 8'd0 && kblock == 4'd0));

  start_on_free_buffer: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    !tile_start || owner[compute_buf] == FREE);

  one_buffer_in_check: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    !(owner[0] == CHECK && owner[1] == CHECK));

  status_for_checked_buffer: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    !check_done_q || owner[0] == CHECK || owner[1] == CHECK);

  ready_as_owners: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    op_ready_next == (in_progress_next || (applied_enable_next && owner_next[compute_buf_next] == FREE)));

  count_only_when_stopped: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    applied_count_next == applied_count || (!applied_enable && idle));

endmodule
