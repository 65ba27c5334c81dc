// Tile checker: row reads, reduction tree, syndromes, classification and correction.
module mxe_checker #(
  parameter int LANES = 8,
  localparam int BANKS = LANES / 2,
  localparam int TERMS = LANES + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    start_buf,
  output logic                    busy,
  output logic                    read_valid,
  output logic                    read_buf,
  output logic [6:0]              read_row,
  input  logic [2*BANKS*64-1:0]   bank_rd_data,
  input  logic [31:0]             csum_rd_data,
  input  logic [TERMS*32-1:0]     row_sum,
  output logic                    correct_valid,
  output logic                    correct_buf,
  output logic [3:0]              correct_bank,
  output logic [6:0]              correct_row,
  output logic [63:0]             correct_wdata,
  output logic                    result_valid,
  output logic [1:0]              result_class,
  output logic [3:0]              result_lane,
  output logic [6:0]              result_row
);

  localparam logic [1:0] CLASS_CLEAN = 2'd0;
  localparam logic [1:0] CLASS_CORRECTED = 2'd1;
  localparam logic [1:0] CLASS_CHECKSUM = 2'd2;
  localparam logic [1:0] CLASS_UNCORRECTABLE = 2'd3;
  localparam logic [3:0] LANE_NONE = 4'd15;

  function automatic int next_count(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(int level);
    int count;
    count = TERMS;
    for (int step = 0; step < level; step++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int count;
    int depth;
    count = TERMS;
    depth = 0;
    while (count > 2) begin
      count = next_count(count);
      depth++;
    end
    return depth;
  endfunction

  localparam int TREE_DEPTH = tree_depth();

  logic                  issuing;
  logic [6:0]            issue_row;
  logic                  check_buf;
  logic [3:0]            stage_valid;
  logic [6:0]            issued_row;
  logic [6:0]            macro_row;
  logic [6:0]            gather_row;
  logic [6:0]            tree_row;
  logic                  gather_clk;
  logic [LANES*32-1:0]   gather_data;
  logic [31:0]           gather_csum;
  logic [LANES*32-1:0]   buffer_rd_data;
  logic [TERMS*32-1:0]   tree_input;
  logic [63:0]           tree_result;
  logic                  tree_clk;
  logic [31:0]           tree_sum;
  logic [31:1]           tree_carry;
  logic [31:0]           row_syndrome;
  logic                  row_nonzero;
  logic                  hold_clk;
  logic                  suspect_clk;
  logic                  found;
  logic [1:0]            suspect_count;
  logic [31:0]           syndrome;
  logic [6:0]            suspect_row;
  logic [LANES*32-1:0]   suspect_data;
  logic                  column_clk;
  logic [TERMS*32-1:0]   column_sum;
  logic                  rows_done;
  logic                  flags_valid;
  logic [TERMS-1:0]      column_zero;
  logic [LANES-1:0]      column_match;
  logic                  checksum_negated;
  logic [1:0]            flag_count;
  logic [LANES-1:0]      data_error;
  logic [TERMS-1:0]      column_error;
  logic                  single_data;
  logic                  single_column;
  logic [3:0]            data_index;
  logic [3:0]            column_index;
  logic                  corrected;
  logic                  checksum_lane;
  logic                  checksum_row;
  logic                  clean;
  logic [1:0]            next_class;
  logic [3:0]            next_lane;
  logic                  result_clk;
  logic [31:0]           error_word;
  logic [31:0]           fixed_word;
  logic [31:0]           pair_even;
  logic [31:0]           pair_odd;
  logic                  odd_lane;

  // ROW READ ISSUE
  assign read_valid = start | issuing;
  assign read_row   = issue_row;
  assign read_buf   = start ? start_buf : check_buf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing   <= 1'b0;
      issue_row <= 7'd0;
    end else if (read_valid) begin
      issuing   <= (issue_row != 7'd127);
      issue_row <= issue_row + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      check_buf <= start_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (result_valid) begin
      busy <= 1'b0;
    end
  end

  // ROW PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    issued_row <= issue_row;
    macro_row  <= issued_row;
  end

  // GATHER
  assign buffer_rd_data = check_buf ? bank_rd_data[BANKS*64 +: BANKS*64] : bank_rd_data[0 +: BANKS*64];

  mxe_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_data <= buffer_rd_data;
    gather_csum <= csum_rd_data;
    gather_row  <= macro_row;
  end

  // REDUCTION TREE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_tree_input
    assign tree_input[32*lane +: 32] = gather_data[32*lane +: 32];
  end

  assign tree_input[32*LANES +: 32] = ~gather_csum;

  for (genvar level = 0; level < TREE_DEPTH; level++) begin : g_tree_level
    localparam int COUNT = level_count(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = next_count(COUNT);

    logic [COUNT*32-1:0] level_in;
    logic [NEXT*32-1:0]  level_out;

    if (level == 0) begin : g_first
      assign level_in = tree_input;
    end else begin : g_next
      assign level_in = g_tree_level[level-1].level_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;
      logic        carry_in;

      // The +1 that completes the checksum lane's two's complement goes into a free carry bit
      // one level before the last, which leaves no constant bit in the tree register.
      assign carry_in = (level == TREE_DEPTH - 2) && (group == 0);

      assign x = level_in[32*(3*group) +: 32];
      assign y = level_in[32*(3*group+1) +: 32];
      assign z = level_in[32*(3*group+2) +: 32];
      assign level_out[32*(2*group) +: 32]   = x ^ y ^ z;
      assign level_out[32*(2*group+1) +: 32] = {((x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0])), carry_in};
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign level_out[32*(2*GROUPS + rest - 3*GROUPS) +: 32] = level_in[32*rest +: 32];
    end
  end

  assign tree_result = g_tree_level[TREE_DEPTH-1].level_out;

  mxe_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_sum   <= tree_result[31:0];
    tree_carry <= tree_result[63:33];
    tree_row   <= gather_row;
  end

  // ROW SYNDROME AND SUSPECT ROW
  assign row_syndrome = tree_sum + {tree_carry, 1'b0};
  assign row_nonzero  = (row_syndrome != 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found         <= 1'b0;
      suspect_count <= 2'd0;
    end else if (start) begin
      found         <= 1'b0;
      suspect_count <= 2'd0;
    end else if (stage_valid[3] & row_nonzero) begin
      found         <= 1'b1;
      suspect_count <= (suspect_count == 2'd2) ? 2'd2 : suspect_count + 2'd1;
    end
  end

  mxe_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (stage_valid[3] & ~found),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    syndrome    <= row_syndrome;
    suspect_row <= tree_row;
  end

  // Row data is taken from the gather register one cycle ahead of its syndrome, and the load
  // stops as soon as the row in the tree register shows a nonzero syndrome.
  mxe_clock_gate u_suspect_gate (
    .clk       (clk),
    .enable    (stage_valid[2] & ~found & ~(stage_valid[3] & row_nonzero)),
    .scan_en   (scan_en),
    .gated_clk (suspect_clk)
  );

  always_ff @(posedge suspect_clk) begin
    suspect_data <= gather_data;
  end

  // COLUMN SUMS
  mxe_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  for (genvar column = 0; column < TERMS; column++) begin : g_column
    logic [31:0] base;
    logic [31:0] word;

    assign base = (gather_row == 7'd0) ? 32'd0 : column_sum[32*column +: 32];

    if (column == LANES) begin : g_checksum
      assign word = gather_csum;
    end else begin : g_data
      assign word = gather_data[32*column +: 32];
    end

    always_ff @(posedge column_clk) begin
      column_sum[32*column +: 32] <= base + word;
    end
  end

  // COLUMN SYNDROMES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done   <= 1'b0;
      flags_valid <= 1'b0;
    end else begin
      rows_done   <= stage_valid[3] & (tree_row == 7'd127);
      flags_valid <= rows_done;
    end
  end

  for (genvar column = 0; column < TERMS; column++) begin : g_flag
    logic [31:0] total;
    logic [31:0] expected;

    assign total    = column_sum[32*column +: 32];
    assign expected = row_sum[32*column +: 32];

    always_ff @(posedge clk) begin
      if (rows_done) begin
        column_zero[column] <= (total == expected);
      end
    end

    if (column < LANES) begin : g_match
      always_ff @(posedge clk) begin
        if (rows_done) begin
          column_match[column] <= (total == expected + syndrome);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rows_done) begin
      checksum_negated <= (column_sum[32*LANES +: 32] + syndrome == row_sum[32*LANES +: 32]);
      flag_count       <= suspect_count;
    end
  end

  // CLASSIFICATION
  assign column_error = ~column_zero;
  assign data_error   = column_error[LANES-1:0];
  assign single_data  = (data_error != '0) & ((data_error & (data_error - 1'b1)) == '0);
  assign single_column = (column_error != '0) & ((column_error & (column_error - 1'b1)) == '0);

  always_comb begin
    data_index   = 4'd0;
    column_index = 4'd0;
    for (int column = 0; column < TERMS; column++) begin
      if (column_error[column]) begin
        column_index = 4'(column);
      end
    end
    for (int column = 0; column < LANES; column++) begin
      if (data_error[column]) begin
        data_index = 4'(column);
      end
    end
  end

  assign corrected     = (flag_count == 2'd1) & column_zero[LANES] & single_data & ((data_error & column_match) != '0);
  assign checksum_lane = (flag_count == 2'd1) & checksum_negated & (data_error == '0);
  assign checksum_row  = (flag_count == 2'd0) & single_column;
  assign clean         = (flag_count == 2'd0) & (column_error == '0);

  always_comb begin
    if (clean) begin
      next_class = CLASS_CLEAN;
      next_lane  = LANE_NONE;
    end else if (corrected) begin
      next_class = CLASS_CORRECTED;
      next_lane  = data_index;
    end else if (checksum_lane) begin
      next_class = CLASS_CHECKSUM;
      next_lane  = 4'(LANES);
    end else if (checksum_row) begin
      next_class = CLASS_CHECKSUM;
      next_lane  = column_index;
    end else begin
      next_class = CLASS_UNCORRECTABLE;
      next_lane  = LANE_NONE;
    end
  end

  // CORRECTION WORD
  always_comb begin
    error_word = 32'd0;
    pair_even  = 32'd0;
    pair_odd   = 32'd0;
    odd_lane   = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      error_word = error_word | ({32{data_error[lane]}} & suspect_data[32*lane +: 32]);
    end
    for (int pair = 0; pair < BANKS; pair++) begin
      pair_even = pair_even | ({32{data_error[2*pair] | data_error[2*pair+1]}} & suspect_data[64*pair +: 32]);
      pair_odd  = pair_odd | ({32{data_error[2*pair] | data_error[2*pair+1]}} & suspect_data[64*pair+32 +: 32]);
      odd_lane  = odd_lane | data_error[2*pair+1];
    end
  end

  assign fixed_word = error_word - syndrome;

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      correct_valid <= 1'b0;
    end else begin
      result_valid  <= flags_valid;
      correct_valid <= flags_valid & corrected;
    end
  end

  mxe_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (flags_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_class  <= next_class;
    result_lane   <= next_lane;
    result_row    <= found ? suspect_row : 7'd0;
    correct_buf   <= check_buf;
    correct_bank  <= data_index >> 1;
    correct_row   <= suspect_row;
    correct_wdata <= odd_lane ? {fixed_word, pair_even} : {pair_odd, fixed_word};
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

  a_start_idle : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !start || !busy);
  a_rows_from_zero : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !start || (read_row == 7'd0));
  a_rows_consecutive : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !stage_valid[0] || (issued_row == 7'd127) || (read_valid && (read_row == issued_row + 7'd1)));

endmodule
