`timescale 1ns / 1ps

module mxe_part_tb;
  import mxe_model_pkg::*;

  localparam int PART = 0;             // the columns this partition serves in the model

  // CLOCKS
  real period_ns = 1.0;
  real core_skew = 0.25;
  real ring_skew = 2.5;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    core_skew = period_ns / 4.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #2.37;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic opr_valid = 1'b0;
  logic [17:0] opr_a = '0;
  logic [127:0] opr_b = '0;
  logic [21:0] opr_f = '0;
  logic [4:0] opr_beat = '0;
  logic [7:0] opr_pass = '0;
  logic opr_buf = 1'b0;
  logic opr_first = 1'b0;
  logic opr_last = 1'b0;
  logic drn_req = 1'b0;
  logic drn_buf = 1'b0;
  logic [6:0] drn_row = '0;
  logic drn_half = 1'b0;
  logic drn_valid;
  logic [127:0] drn_data;
  logic sts_valid;
  logic [1:0] sts_class;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  mxe_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .opr_valid(opr_valid),
    .opr_a(opr_a),
    .opr_b(opr_b),
    .opr_f(opr_f),
    .opr_beat(opr_beat),
    .opr_pass(opr_pass),
    .opr_buf(opr_buf),
    .opr_first(opr_first),
    .opr_last(opr_last),
    .drn_req(drn_req),
    .drn_buf(drn_buf),
    .drn_row(drn_row),
    .drn_half(drn_half),
    .drn_valid(drn_valid),
    .drn_data(drn_data),
    .sts_valid(sts_valid),
    .sts_class(sts_class),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BOOKKEEPING
  string test_name = "tile";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  bit monitor_on = 1'b0;
  mxe_error_log log_model = new();
  int next_number = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL [cycle %0d] %s", cycle, message);
  endfunction

  initial begin
    #1;
    #(period_ns * 300000.0);
    $display("BENCH FAIL watchdog expired in test %s", test_name);
    $fatal(1, "watchdog");
  end

  // STATUS MONITOR
  longint status_seen[$];
  bit [1:0] status_class[$];

  always @(posedge clk) begin
    if (monitor_on) begin
      if (sts_valid !== 1'b0 && sts_valid !== 1'b1) fail("sts_valid unknown");
      if (drn_valid !== 1'b0 && drn_valid !== 1'b1) fail("drn_valid unknown");
      if (sts_valid === 1'b1) begin
        status_seen.push_back(cycle);
        status_class.push_back(sts_class);
      end
    end
  end

  // OPERAND DRIVER
  function automatic logic [8:0] extend(int value);
    return 9'(value);
  endfunction

  // Drives one tile block into buffer u, one beat per cycle; returns the cycle of the edge that drove
  // the last beat.
  task automatic drive_tile(mxe_tile tile, bit buffer, int bubble_percent, output longint last_drive);
    for (int blk = 0; blk < tile.kb; blk++) begin
      int e_val[KDIM];
      for (int k = 0; k < KDIM; k++) e_val[k] = tile.e_sum(blk, k);
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int t = 0; t < BEATS; t++) begin
          logic [17:0] a_field;
          logic [127:0] b_field;
          logic [21:0] f_field;
          while (($urandom % 100) < bubble_percent) begin
            @(posedge clk);
            #(core_skew);
            opr_valid = 1'b0;
          end
          for (int half = 0; half < 2; half++) begin
            int k = 2 * t + half;
            int f_k = 0;
            if (pass < ROWS) a_field[9 * half +: 9] = extend(int'(tile.a[tile.a_index(blk, pass, k)]));
            else if (pass == ROWS) a_field[9 * half +: 9] = extend(e_val[k] & 255);
            else a_field[9 * half +: 9] = extend(e_val[k] >>> 8);
            for (int lane = 0; lane < LANES; lane++) begin
              int bv = int'(tile.b[tile.b_index(blk, k, LANES * PART + lane)]);
              b_field[16 * lane + 8 * half +: 8] = 8'(bv);
              f_k += bv;
            end
            f_field[11 * half +: 11] = 11'(f_k);
          end
          @(posedge clk);
          last_drive = cycle;
          #(core_skew);
          opr_valid = 1'b1;
          opr_a = a_field;
          opr_b = b_field;
          opr_f = f_field;
          opr_beat = 5'(t);
          opr_pass = 8'(pass);
          opr_buf = buffer;
          opr_first = blk == 0;
          opr_last = blk == tile.kb - 1;
        end
      end
    end
    @(posedge clk);
    #(core_skew);
    opr_valid = 1'b0;
    opr_a = 18'($urandom);
  endtask

  // Status at the stated edge, then the whole buffer drained and compared.
  task automatic check_tile(mxe_tile tile, bit buffer, longint last_drive);
    longint sampled = last_drive + 1;
    while (cycle < sampled + STATUS_EDGE - 1 + 8) @(posedge clk);
    if (status_seen.size() == 0) begin
      fail("no sts_valid after the tile block");
      return;
    end
    begin
      longint seen = status_seen.pop_front();
      bit [1:0] cls = status_class.pop_front();
      if (seen != sampled + STATUS_EDGE - 1) begin
        fail($sformatf("sts_valid %0d cycles after the last beat was sampled, expected %0d", seen - sampled,
                       STATUS_EDGE - 1));
      end
      if (cls !== tile.cls[PART]) fail($sformatf("sts_class %0d expected %0d", cls, tile.cls[PART]));
    end
    tile.number = next_number;
    next_number++;
    log_model.record(tile.cls[PART], tile.event_word(PART));
    drain(tile, buffer);
  endtask

  task automatic drain(mxe_tile tile, bit buffer);
    longint issued[$];
    int rows[$];
    int halves[$];
    for (int n = 0; n < ROWS * 2 + 6; n++) begin
      @(posedge clk);
      if (drn_valid === 1'b1) begin
        if (issued.size() == 0) begin
          fail("drn_valid with no request");
        end else begin
          longint when = issued.pop_front();
          int row = rows.pop_front();
          int half = halves.pop_front();
          if (cycle != when + 5) begin
            fail($sformatf("drn_valid sampled %0d edges after the request was sampled, expected 4", cycle - when - 1));
          end
          if (drn_data !== tile.part_data(PART, row, half)) begin
            fail($sformatf("drain row %0d half %0d: %h expected %h", row, half, drn_data,
                           tile.part_data(PART, row, half)));
          end
        end
      end
      if (n < ROWS * 2) begin
        issued.push_back(cycle);
        rows.push_back(n / 2);
        halves.push_back(n % 2);
        #(core_skew);
        drn_req = 1'b1;
        drn_buf = buffer;
        drn_row = 7'(n / 2);
        drn_half = n % 2;
      end else begin
        #(core_skew);
        drn_req = 1'b0;
        drn_row = 7'($urandom);
      end
    end
    if (issued.size() != 0) fail($sformatf("%0d drain requests unanswered", issued.size()));
  endtask

  // RING
  bit [47:0] received[$];
  bit [47:0] frame = '0;
  int length = 0;

  always @(posedge ring_clk) begin
    if (monitor_on && ring_out_valid === 1'b1) begin
      if (length < 6) frame[8 * length +: 8] = ring_out_data;
      length++;
    end else if (length > 0) begin
      if (length != 6) fail($sformatf("ring frame of %0d bytes", length));
      received.push_back(frame);
      length = 0;
    end
  end

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] result);
    bit [47:0] sent = {data, address, write, 7'd0};
    int waited = 0;
    received.delete();
    @(posedge ring_clk);
    for (int n = 0; n < 6; n++) begin
      ring_in_valid <= #(ring_skew) 1'b1;
      ring_in_data <= #(ring_skew) sent[8 * n +: 8];
      @(posedge ring_clk);
    end
    ring_in_valid <= #(ring_skew) 1'b0;
    while (received.size() == 0 && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    result = '0;
    if (received.size() == 0) begin
      fail($sformatf("ring frame to %h not returned", address));
    end else begin
      bit [47:0] got = received.pop_front();
      if (got[15:0] !== {address, write, 7'h0f}) fail($sformatf("ring header returned %h", got[15:0]));
      if (write && got[47:16] !== data) fail("ring write data changed");
      result = got[47:16];
    end
  endtask

  task automatic write_reg(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_reg(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    ring_access(1'b0, address, $urandom, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic arm(mxe_tile tile);
    bit [31:0] data;
    write_reg(REG_INJ0, inj_word(tile.inj[PART][0]));
    write_reg(REG_INJ0_MASK, tile.inj[PART][0].mask);
    write_reg(REG_INJ1, inj_word(tile.inj[PART][1]));
    write_reg(REG_INJ1_MASK, tile.inj[PART][1].mask);
    write_reg(REG_INJ_ARM, 32'h1);
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_access(1'b0, REG_INJ_ARM, '0, data);
      if (data == 0) return;
    end
    fail("INJ_ARM never cleared");
  endtask

  task automatic compare_log(string where);
    expect_reg(REG_CORRECTED, 32'(log_model.corrected), {where, " CORRECTED"});
    expect_reg(REG_UNCORRECTABLE, 32'(log_model.uncorrectable), {where, " UNCORRECTABLE"});
    expect_reg(REG_CSUM_ONLY, 32'(log_model.csum_only), {where, " CSUM_ONLY"});
    expect_reg(REG_LAST, log_model.last, {where, " LAST"});
  endtask

  // RESET
  task automatic power_up();
    fork
      begin
        repeat (20) @(posedge clk);
        rst_n <= #(core_skew) 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= #(ring_skew) 1'b1;
      end
    join
    repeat (3) @(posedge ring_clk);
    monitor_on = 1'b1;
  endtask

  function automatic mxe_tile make_tile(int kb, int mode);
    mxe_tile tile = new(kb);
    tile.fill(mode);
    return tile;
  endfunction

  // TESTS
  task automatic test_tile();
    mxe_tile tiles[3];
    longint last_drive[3];
    power_up();
    tiles[0] = make_tile(1, 0);
    tiles[1] = make_tile(1, 2);
    tiles[2] = make_tile(2, 0);
    foreach (tiles[n]) tiles[n].compute();
    // the check of buffer 0 overlaps the first K-block of buffer 1
    fork
      begin
        drive_tile(tiles[0], 1'b0, 0, last_drive[0]);
        drive_tile(tiles[1], 1'b1, 0, last_drive[1]);
      end
      begin
        while (last_drive[0] == 0 || cycle <= last_drive[0]) @(posedge clk);
        check_tile(tiles[0], 1'b0, last_drive[0]);
      end
    join
    check_tile(tiles[1], 1'b1, last_drive[1]);
    drive_tile(tiles[2], 1'b0, 20, last_drive[2]);
    check_tile(tiles[2], 1'b0, last_drive[2]);
    compare_log("tile");
  endtask

  task automatic test_errors();
    mxe_tile tile;
    longint last_drive;
    power_up();
    for (int round = 0; round < 5; round++) begin
      tile = make_tile(1, 0);
      case (round)
        0: tile.add_injection(PART, 0, 6, 77, 1'b0, 32'h0000_1000);
        1: tile.add_injection(PART, 1, 8, 3, 1'b0, 32'h8000_0001);
        2: tile.add_injection(PART, 0, 2, 0, 1'b1, 32'h0000_0040);
        3: begin
          tile.add_injection(PART, 0, 1, 9, 1'b0, 32'h10);
          tile.add_injection(PART, 1, 1, 120, 1'b0, 32'h20);
        end
        default: begin
          tile.add_injection(PART, 0, 4, 31, 1'b0, 32'h100);
          tile.add_injection(PART, 1, 7, 0, 1'b1, 32'h200);
        end
      endcase
      tile.compute();
      arm(tile);
      drive_tile(tile, 1'(round), 0, last_drive);
      check_tile(tile, 1'(round), last_drive);
      compare_log($sformatf("errors round %0d", round));
    end
  endtask

  task automatic test_ring();
    power_up();
    compare_log("after reset");
    write_reg(REG_INJ0, 32'hffff_ffff);
    write_reg(REG_INJ0_MASK, 32'h1357_9bdf);
    write_reg(REG_INJ1, 32'h0000_0a05);
    write_reg(REG_INJ1_MASK, 32'hfdb9_7531);
    write_reg(REG_CORRECTED, 32'h5);
    write_reg(8'h0c, 32'hffff_ffff);
    expect_reg(REG_INJ0, 32'h0001_1f7f, "INJ0");
    expect_reg(REG_INJ0_MASK, 32'h1357_9bdf, "INJ0_MASK");
    expect_reg(REG_INJ1, 32'h0000_0a05, "INJ1");
    expect_reg(REG_INJ1_MASK, 32'hfdb9_7531, "INJ1_MASK");
    expect_reg(REG_CORRECTED, 32'h0, "CORRECTED is read only");
    expect_reg(8'h0c, 32'h0, "unknown address");
    expect_reg(8'hff, 32'h0, "unknown address");
    write_reg(REG_INJ0, 32'h0);
    write_reg(REG_INJ_ARM, 32'h1);
    begin
      bit [31:0] data;
      for (int attempt = 0; attempt < 50; attempt++) begin
        ring_access(1'b0, REG_INJ_ARM, '0, data);
        if (data == 0) break;
      end
      if (data != 0) fail("INJ_ARM never cleared");
    end
    begin
      mxe_tile tile = make_tile(1, 1);
      longint last_drive;
      tile.compute();
      drive_tile(tile, 1'b0, 0, last_drive);
      check_tile(tile, 1'b0, last_drive);
    end
    compare_log("ring");
    @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b1;
    log_model.clear();
    repeat (3) @(posedge ring_clk);
    compare_log("after ring reset");
    expect_reg(REG_INJ1_MASK, 32'h0, "INJ1_MASK after ring reset");
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "tile": test_tile();
      "errors": test_errors();
      "ring": test_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    $display("test %s: %0d core cycles", test_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
