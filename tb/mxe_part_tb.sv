`timescale 1ns / 1ps

module mxe_part_tb;
  import mxe_model_pkg::*;

  localparam int PART = 0;             // the columns this partition serves in the model

  // CLOCKS
  // Both clocks are built from whole picoseconds, so that the bench knows the time of every
  // edge. The core period is period_ns rounded to an even number of picoseconds.
  real period_ns = 1.0;
  real core_skew = 0.25;
  real ring_skew = 2.5;
  longint core_half_ps = 500;
  localparam real PERIOD_MIN_NS = 0.5;
  localparam real PERIOD_MAX_NS = 2.0;
  localparam longint RING_FIRST_PS = 2370;   // off every core edge at 1.0 ns
  localparam longint RING_PERIOD_PS = 10000;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    core_half_ps = longint'(period_ns * 500.0);
    core_skew = period_ns / 4.0;
    if (period_ns < PERIOD_MIN_NS || period_ns > PERIOD_MAX_NS) begin
      $display("BENCH FAIL period_ns %0.3f is outside the %0.1f to %0.1f ns that the bench supports", period_ns,
               PERIOD_MIN_NS, PERIOD_MAX_NS);
      $fatal(1, "period_ns");
    end
    forever #(real'(core_half_ps) / 1000.0) clk = ~clk;
  end

  initial begin
    #(real'(RING_FIRST_PS) / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(real'(RING_PERIOD_PS) / 2000.0);
      ring_clk = 1'b0;
      #(real'(RING_PERIOD_PS) / 2000.0);
    end
  end

  // Times in picoseconds of core edge k and ring edge e, each counted from 0 as the bench's
  // cycle counters number them.
  function automatic longint core_edge_ps(longint k);
    return core_half_ps * (2 * k + 1);
  endfunction

  function automatic longint ring_edge_ps(longint e);
    return RING_FIRST_PS + RING_PERIOD_PS * e;
  endfunction

  // The first ring edge after time t. A ring edge at t itself samples what was there before,
  // since the registers of both domains update only after every edge of that instant.
  function automatic longint ring_edge_after(longint t);
    if (t < RING_FIRST_PS) return 0;
    return (t - RING_FIRST_PS) / RING_PERIOD_PS + 1;
  endfunction

  // The time passes through a real variable, since a cast of an expression with $realtime
  // gives an integer time in Verilator.
  function automatic longint now_ps();
    real now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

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
  bit log_auto = 1'b1;
  int next_number = 0;
  mxe_access_monitor access = new(1);
  bit access_on = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL [cycle %0d] %s", cycle, message);
  endfunction

  // Watchdog in core cycles. Below 1.0 ns it keeps the time of 1.0 ns, because the ring traffic
  // takes as long at any core period.
  initial begin
    #1;
    #((period_ns > 1.0 ? period_ns : 1.0) * 300000.0);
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

  // MACRO ACCESSES
  always @(negedge clk) begin
    if (access_on) begin
      access.sample(cycle, rst_n !== 1'b1);
      while (access.errors.size() > 0) fail(access.errors.pop_front());
    end
  end

  // OPERAND DRIVER
  function automatic logic [8:0] extend(int value);
    return 9'(value);
  endfunction

  // Drives one tile block into buffer u, one beat per cycle; returns the cycle of the edge that drove
  // the last beat. With a beat limit it stops after that many beats and leaves the last one offered.
  task automatic drive_tile(mxe_tile tile, bit buffer, int bubble_percent, output longint last_drive,
                            input int beat_limit = 0);
    int beat_count = 0;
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
          if (pass == 0 && t == 0) access.enter(0, buffer, blk == 0 ? PHASE_FIRST : PHASE_LATER, blk);
          beat_count++;
          if (beat_count == beat_limit) return;
        end
      end
    end
    @(posedge clk);
    #(core_skew);
    opr_valid = 1'b0;
    opr_a = 18'($urandom);
    access.enter(0, buffer, PHASE_CHECK, 0, tile.cls[PART] == CLASS_CORRECTED ? tile.loc_lane[PART] / 2 : -1);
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
    if (log_auto) log_model.record(tile.cls[PART], tile.event_word(PART));
    access.enter(0, buffer, PHASE_DRAIN);
    drain(tile, buffer);
    access.enter(0, buffer, PHASE_IDLE);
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
  longint ring_cycle = 0;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // every edge where the ring plans expect it
  bit clock_reported = 1'b0;

  always @(posedge clk) begin
    if (now_ps() != core_edge_ps(cycle) && !clock_reported) begin
      clock_reported = 1'b1;
      fail($sformatf("core edge %0d at %0d ps, expected at %0d ps", cycle, now_ps(), core_edge_ps(cycle)));
    end
  end

  always @(posedge ring_clk) begin
    if (now_ps() != ring_edge_ps(ring_cycle) && !clock_reported) begin
      clock_reported = 1'b1;
      fail($sformatf("ring edge %0d at %0d ps, expected at %0d ps", ring_cycle, now_ps(), ring_edge_ps(ring_cycle)));
    end
  end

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

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] result,
                            input int hop = 0, int length = 6);
    bit [47:0] sent = {data, address, write, 3'd0, 4'(hop)};
    int waited = 0;
    received.delete();
    @(posedge ring_clk);
    for (int n = 0; n < length; n++) begin
      ring_in_valid <= #(ring_skew) 1'b1;
      ring_in_data <= #(ring_skew) n < 6 ? sent[8 * n +: 8] : 8'($urandom);
      @(posedge ring_clk);
    end
    ring_in_valid <= #(ring_skew) 1'b0;
    while (received.size() == 0 && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (length - 4) @(posedge ring_clk);
    result = '0;
    if (received.size() != 1) begin
      fail($sformatf("ring frame to %h: %0d frames returned", address, received.size()));
    end else begin
      bit [47:0] got = received.pop_front();
      if (got[15:0] !== {address, write, 3'd0, 4'(hop - 1)}) fail($sformatf("ring header returned %h", got[15:0]));
      if ((write || hop != 0) && got[47:16] !== data) fail("ring frame data changed");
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
  // Both pins are low from time 0. The core leaves reset no earlier than 5 ring_clk periods plus
  // 8 clk periods after that, so that no crossing hands it a request from before the ring reset.
  task automatic power_up();
    fork
      begin
        repeat (20) @(posedge clk);
        while (now_ps() < 5 * RING_PERIOD_PS + 16 * core_half_ps) @(posedge clk);
        rst_n <= #(core_skew) 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= #(ring_skew) 1'b1;
      end
    join
    repeat (3) @(posedge ring_clk);
    monitor_on = 1'b1;
    access.bind_models();
    access_on = 1'b1;
  endtask

  function automatic mxe_tile make_tile(int kb, int mode);
    mxe_tile tile = new(kb);
    tile.fill(mode);
    return tile;
  endfunction

  // TESTS
  // Tile blocks back to back on alternating buffers, so that every check overlaps the first
  // K-block of the other buffer.
  task automatic run_tiles(mxe_tile tiles[], int bubble_percent);
    longint last_drive[] = new[tiles.size()];
    bit driven[] = new[tiles.size()];
    fork
      for (int n = 0; n < tiles.size(); n++) begin
        drive_tile(tiles[n], 1'(n), n == tiles.size() - 1 ? bubble_percent : 0, last_drive[n]);
        driven[n] = 1'b1;
      end
      for (int n = 0; n < tiles.size(); n++) begin
        while (!driven[n] || cycle <= last_drive[n]) @(posedge clk);
        check_tile(tiles[n], 1'(n), last_drive[n]);
      end
    join
  endtask

  // Core reset in the middle of a drain, with a pending injection copy that the reset discards.
  task automatic core_reset_in_drain();
    mxe_tile tile = make_tile(1, 0);
    longint last_drive;
    tile.add_injection(PART, 0, 3, 40, 1'b0, $urandom | 32'h1);
    tile.compute();
    arm(tile);
    drive_tile(tile, 1'b0, 0, last_drive);
    while (cycle < last_drive + STATUS_EDGE + 8) @(posedge clk);
    if (status_seen.size() != 1 || status_class[0] !== tile.cls[PART]) fail("status before the core reset");
    status_seen.delete();
    status_class.delete();
    tile.number = next_number;
    log_model.record(tile.cls[PART], tile.event_word(PART));
    repeat (10) @(posedge ring_clk);
    compare_log("before core reset");
    begin
      mxe_tile unused = make_tile(1, 0);
      unused.add_injection(PART, 1, 6, 2, 1'b0, 32'h0100_0000);
      arm(unused);
    end

    // The last request is taken with the reset, as at the top, and its answer must not appear.
    access.enter(0, 1'b0, PHASE_DRAIN);
    for (int n = 0; n < 100; n++) begin
      @(posedge clk);
      #(core_skew);
      drn_req = 1'b1;
      drn_buf = 1'b0;
      drn_row = 7'(n / 2);
      drn_half = n % 2;
      if (n == 99) rst_n = 1'b0;
    end
    @(posedge clk);
    #(core_skew);
    drn_req = 1'b0;
    for (int edge_count = 2; edge_count <= 60; edge_count++) begin
      @(posedge clk);
      if (edge_count >= 3 && (drn_valid !== 1'b0 || sts_valid !== 1'b0)) begin
        fail($sformatf("drn_valid %b sts_valid %b %0d edges into core reset", drn_valid, sts_valid, edge_count - 1));
      end
    end
    #(core_skew);
    rst_n = 1'b1;
    next_number = 0;
    repeat (8) begin
      @(posedge clk);
      if (drn_valid !== 1'b0 || sts_valid !== 1'b0) fail("drain or status output after core reset");
    end
    if (sts_class !== 2'd0) fail($sformatf("sts_class %0d after core reset", sts_class));

    // the copy armed before the reset is gone, and the tile number restarts
    begin
      mxe_tile tiles[2];
      tiles[0] = make_tile(1, 0);
      tiles[1] = make_tile(1, 0);
      tiles[1].add_injection(PART, 1, 7, 127, 1'b0, $urandom | 32'h4);
      foreach (tiles[n]) tiles[n].compute();
      run_tiles('{tiles[0]}, 0);
      arm(tiles[1]);
      begin
        longint drive_end;
        drive_tile(tiles[1], 1'b1, 0, drive_end);
        check_tile(tiles[1], 1'b1, drive_end);
      end
      if (tiles[1].number != 1) fail("model tile number after core reset");
    end
    compare_log("after core reset");

    // Core reset inside a tile block on buffer 0, then a clean tile block on the same buffer
    begin
      mxe_tile cut = make_tile(1, 0);
      mxe_tile fresh = make_tile(1, 0);
      longint drive_end;
      int cut_beats = 1 + $urandom % BLOCK_BEATS;
      fresh.compute();
      drive_tile(cut, 1'b0, 0, drive_end, cut_beats);
      rst_n = 1'b0;
      @(posedge clk);
      #(core_skew);
      opr_valid = 1'b0;
      repeat (60) @(posedge clk);
      #(core_skew);
      rst_n = 1'b1;
      next_number = 0;
      repeat (8) @(posedge clk);
      if (status_seen.size() != 0) fail("sts_valid for a tile block cut by a core reset");
      drive_tile(fresh, 1'b0, 0, drive_end);
      check_tile(fresh, 1'b0, drive_end);
    end
    compare_log("after a core reset inside a tile block");
  endtask

  task automatic test_tile();
    mxe_tile tiles[5];
    power_up();
    tiles[0] = make_tile(1, 0);
    tiles[1] = make_tile(1, 2);
    tiles[2] = make_tile(2, 0);
    tiles[3] = make_tile(1, 3);
    tiles[4] = make_tile(2, 0);
    foreach (tiles[n]) tiles[n].compute();
    run_tiles(tiles, 20);
    compare_log("tile");
    core_reset_in_drain();
  endtask

  // One tile block per round, with the round's injection pattern.
  task automatic error_round(int round, int kind, int lane, int row, bit [31:0] mask, bit [31:0] other);
    mxe_tile tile = make_tile(1, 0);
    longint last_drive;
    int entry = round % 2;
    bit [1:0] wanted[7] = '{CLASS_CORRECTED, CLASS_UNCORRECTABLE, CLASS_CSUM_ONLY, CLASS_CLEAN, CLASS_CLEAN,
                            CLASS_CSUM_ONLY, CLASS_CLEAN};
    case (kind)
      // single data lane error, corrected
      0: tile.add_injection(PART, entry, lane, row, 1'b0, mask);
      // data lane error with a checksum row error in the same column
      1: begin
        tile.add_injection(PART, entry, lane, row, 1'b0, mask);
        tile.add_injection(PART, 1 - entry, lane, 0, 1'b1, other);
      end
      // checksum lane error, with an entry on a lane that does not exist
      2: begin
        tile.add_injection(PART, entry, 8, row, 1'b0, mask);
        tile.add_injection(PART, 1 - entry, 9 + round % 7, row, round % 3 == 0, other);
      end
      // two entries on one element with the same mask cancel
      3: begin
        tile.add_injection(PART, 0, lane, row, 1'b0, mask);
        tile.add_injection(PART, 1, lane, row, 1'b0, mask);
      end
      4: begin
        tile.add_injection(PART, 0, lane, row, 1'b1, mask);
        tile.add_injection(PART, 1, lane, (row + 5) % ROWS, 1'b1, mask);
      end
      // single checksum row error
      5: tile.add_injection(PART, entry, lane, row, 1'b1, mask);
      // disabled entries
      default: begin
        tile.add_injection(PART, 0, lane, row, 1'b0, mask);
        tile.add_injection(PART, 1, lane, row, 1'b1, other);
        tile.inj[PART][0].enable = 1'b0;
        tile.inj[PART][1].enable = 1'b0;
      end
    endcase
    tile.compute();
    if (tile.cls[PART] != wanted[kind]) fail($sformatf("round %0d: model class %0d", round, tile.cls[PART]));
    arm(tile);
    drive_tile(tile, 1'(round), 0, last_drive);
    check_tile(tile, 1'(round), last_drive);
    compare_log($sformatf("errors round %0d", round));
  endtask

  task automatic test_errors();
    mxe_tile tile;
    longint last_drive;
    int round = 0;
    bit [31:0] mask;
    power_up();
    for (int n = 0; n < 5; n++) begin
      tile = make_tile(1, 0);
      case (n)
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
      round++;
    end

    // corrections on every lane in both buffers, entries alternating
    for (int lane = 0; lane < LANES; lane++) begin
      error_round(round, 0, lane, (53 * lane + 7) % ROWS, $urandom | 32'h1, 0);
      round++;
    end

    // a data error and a checksum row error in the same column are uncorrectable
    for (int lane = 0; lane <= LANES; lane++) begin
      error_round(round, 1, lane, 127 - 13 * lane, $urandom | 32'h1, $urandom | 32'h2);
      round++;
    end

    // checksum lane and checksum row errors from both entries
    for (int n = 0; n < 4; n++) begin
      error_round(round, 2, 8, 17 * n + 90, $urandom | 32'h1, $urandom);
      round++;
    end
    for (int n = 0; n < 4; n++) begin
      error_round(round, 5, (5 * n + 2) % (LANES + 1), n, $urandom | 32'h1, 0);
      round++;
    end

    // cancelling pairs, with each mask and then its complement
    for (int n = 0; n < 6; n++) begin
      int lane = n < 2 ? 5 : (n < 4 ? 8 : 2 * n - 3);
      if (n % 2 == 0) mask = $urandom | 32'h1;
      else mask = ~mask;
      error_round(round, 3, lane, 29 * n + 11, mask, 0);
      round++;
    end
    for (int n = 0; n < 4; n++) begin
      if (n % 2 == 0) mask = $urandom | 32'h1;
      else mask = ~mask;
      error_round(round, 4, n < 2 ? 4 : 8, 0, mask, 0);
      round++;
    end
    error_round(round, 6, 3, 64, 32'hffff_ffff, 32'hffff_ffff);
  endtask

  // Registers are unchanged by frames whose valid stays high past the sixth byte, and every
  // node forwards exactly six bytes of them.
  task automatic long_frames();
    bit [31:0] data;
    bit [31:0] image[9] = '{32'(log_model.corrected), 32'(log_model.uncorrectable), 32'(log_model.csum_only),
                            log_model.last, 32'h0001_0b2a, 32'hc0de_0001, 32'h0000_1855, 32'h8000_7ffe, 32'h0};
    write_reg(REG_INJ0, image[4]);
    write_reg(REG_INJ0_MASK, image[5]);
    write_reg(REG_INJ1, image[6]);
    write_reg(REG_INJ1_MASK, image[7]);
    for (int address = 0; address < 9; address++) begin
      ring_access(1'b0, 8'(address), $urandom, data, 0, 7 + address % 4);
      if (data !== image[address]) fail($sformatf("long read of %h returned %h", address, data));
      ring_access(1'b0, 8'(address), $urandom, data, 1 + address, 8);
      ring_access(1'b1, 8'(address), $urandom, data, 9 + address % 7, 10);
    end
    ring_access(1'b1, 8'h0d, $urandom, data, 0, 9);
    for (int address = 0; address < 9; address++) begin
      expect_reg(8'(address), image[address], "after long frames");
    end
    expect_reg(8'h0d, 32'h0, "unknown address after a long write");
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b1;
    log_model.clear();
  endtask

  task automatic test_ring();
    bit [31:0] data;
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
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_access(1'b0, REG_INJ_ARM, '0, data);
      if (data == 0) break;
    end
    if (data != 0) fail("INJ_ARM never cleared");
    begin
      mxe_tile tile = make_tile(1, 1);
      longint last_drive;
      tile.compute();
      drive_tile(tile, 1'b0, 0, last_drive);
      check_tile(tile, 1'b0, last_drive);
    end
    compare_log("ring");
    long_frames();

    // ARM and every register read their defaults straight after a ring reset
    ring_reset();
    repeat (3) @(posedge ring_clk);
    expect_reg(REG_INJ_ARM, 32'h0, "INJ_ARM right after ring reset");
    compare_log("after ring reset");
    for (int address = REG_INJ0; address <= REG_INJ_ARM; address++) expect_reg(8'(address), 32'h0, "after ring reset");

    // A copy that the core has taken survives a ring reset and applies to the next tile block.
    begin
      mxe_tile tile = make_tile(1, 0);
      longint last_drive;
      tile.add_injection(PART, 1, 2, 66, 1'b0, $urandom | 32'h8);
      tile.compute();
      arm(tile);
      ring_reset();
      repeat (3) @(posedge ring_clk);
      expect_reg(REG_INJ_ARM, 32'h0, "INJ_ARM after a ring reset with a copy taken");
      for (int address = REG_CORRECTED; address <= REG_INJ_ARM; address++) begin
        expect_reg(8'(address), 32'h0, "after ring reset with a copy taken");
      end
      drive_tile(tile, 1'b1, 0, last_drive);
      check_tile(tile, 1'b1, last_drive);
    end
    compare_log("copy across a ring reset");
    long_frames();
  endtask

  // LAST LOG
  // The event of a tile is placed in ring edges from the clock times. Its request rises at a
  // known core edge, the first ring edge after that edge samples it, and the node counts it a
  // fixed number of ring edges later. The clocks' ratio and phase change only which ring edge
  // samples the request. The first tiles find the fixed count from counter reads at chosen
  // edges, and the later ones put a read, a clearing write or a ring reset at the event's edge.
  typedef enum int {
    FIND_EDGE,
    READ_AT_EVENT,
    CLEAR_AT_EVENT,
    RESET_AT_EVENT
  } last_plan_t;

  // The status register loads two edges before the monitor's STATUS_EDGE - 1, and the event
  // request rises two edges after it, so at STATUS_EDGE from the edge that samples the last beat.
  localparam int REQUEST_EDGE = STATUS_EDGE;

  mxe_edge_search search = new();      // ring edges from the request's first ring edge to the count
  bit [47:0] timed_sent[$];
  int last_round = 0;

  // How long before its sampling ring edge a tile's request rises. The search and the same-edge
  // tiles keep to the middle of the ring period, where an error of the ring plan shorter than
  // half a period moves no edge. Once the count is found, a counter read at the event's edge
  // puts the request just after a ring edge and a read one edge later just before one, so that
  // a plan off by a core cycle fails that read.
  localparam longint LATE_EDGE_PS = 100;

  function automatic longint late_target(last_plan_t plan);
    if (plan != FIND_EDGE || !search.found()) return RING_PERIOD_PS / 2;
    return last_round % 2 == 1 ? LATE_EDGE_PS : RING_PERIOD_PS - LATE_EDGE_PS;
  endfunction

  // Core cycles to wait, less than a ring period, that bring the request nearest that target when
  // it rises at core edge request_base plus the wait.
  function automatic int phase_wait(longint request_base, longint target_ps);
    int best = 0;
    longint best_error = -1;
    for (int wait_cycles = 0; 2 * core_half_ps * wait_cycles < RING_PERIOD_PS; wait_cycles++) begin
      longint request_ps = core_edge_ps(request_base + wait_cycles);
      longint late = ring_edge_ps(ring_edge_after(request_ps)) - request_ps;
      longint error = late > target_ps ? late - target_ps : target_ps - late;
      if (best_error < 0 || error < best_error) begin
        best = wait_cycles;
        best_error = error;
      end
    end
    return best;
  endfunction

  // A frame whose byte 0 the node samples at edge start: a read is captured at start + 1 and
  // a write takes effect at start + 6.
  task automatic frame_at(longint start, bit write, bit [7:0] address, bit [31:0] data);
    bit [47:0] sent = {data, address, write, 3'd0, 4'd0};
    do @(posedge ring_clk); while (ring_cycle < start - 1);
    if (ring_cycle != start - 1) fail($sformatf("ring frame for edge %0d sent at edge %0d", start, ring_cycle + 1));
    timed_sent.push_back(sent);
    for (int n = 0; n < 6; n++) begin
      ring_in_valid <= #(ring_skew) 1'b1;
      ring_in_data <= #(ring_skew) sent[8 * n +: 8];
      @(posedge ring_clk);
    end
    ring_in_valid <= #(ring_skew) 1'b0;
  endtask

  // Data fields of the frames sent by frame_at, as they return.
  task automatic timed_results(output bit [31:0] data[$]);
    int waited = 0;
    while (received.size() < timed_sent.size() && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() != timed_sent.size()) begin
      fail($sformatf("%0d timed ring frames sent, %0d returned", timed_sent.size(), received.size()));
    end
    data.delete();
    while (timed_sent.size() > 0) begin
      bit [47:0] sent = timed_sent.pop_front();
      bit [47:0] got = received.size() > 0 ? received.pop_front() : '0;
      if (got[15:0] !== {sent[15:4], 4'hf}) fail($sformatf("timed ring frame header returned %h", got[15:0]));
      if (sent[7] && got[47:16] !== sent[47:16]) fail("timed ring write data changed");
      data.push_back(got[47:16]);
    end
  endtask

  function automatic mxe_tile event_tile(bit [1:0] cls, int n);
    mxe_tile tile = make_tile(1, 0);
    int lane = (3 * n + 1) % LANES;
    int row = (37 * n + 5) % ROWS;
    case (cls)
      CLASS_CORRECTED: tile.add_injection(PART, n % 2, lane, row, 1'b0, $urandom | 32'h1);
      CLASS_CSUM_ONLY: tile.add_injection(PART, n % 2, 8, row, 1'b0, $urandom | 32'h1);
      default: begin
        tile.add_injection(PART, 0, lane, row, 1'b0, $urandom | 32'h1);
        tile.add_injection(PART, 1, lane, 0, 1'b1, $urandom | 32'h2);
      end
    endcase
    tile.compute();
    if (tile.cls[PART] != cls) fail($sformatf("LAST tile %0d: model class %0d, expected %0d", n, tile.cls[PART], cls));
    return tile;
  endfunction

  // One tile with its ring plan. FIND_EDGE reads the counter of the tile's class; the other
  // plans need the count found and return the data of their frames.
  task automatic last_tile(mxe_tile tile, last_plan_t plan, output bit [31:0] data[$],
                           output longint event_edge);
    longint final_drive;                 // core edge that drives the last beat
    longint sample_edge;                 // first ring edge after the event request rises
    longint last_drive;
    bit driven = 1'b0;
    bit buffer = 1'(last_round);
    bit [7:0] counter = tile.cls[PART] == CLASS_CORRECTED ? REG_CORRECTED :
                        (tile.cls[PART] == CLASS_CSUM_ONLY ? REG_CSUM_ONLY : REG_UNCORRECTABLE);
    int count_before = log_model.count(tile.cls[PART]);
    longint captures[$];
    last_round++;
    arm(tile);
    if (plan != FIND_EDGE && !search.found()) fail("LAST test: event edge not found before the same-edge tiles");
    received.delete();
    timed_sent.delete();
    @(posedge ring_clk);

    // The beats are driven from the core edge after the wait on, one per cycle.
    @(posedge clk);
    repeat (phase_wait(cycle + tile.total_beats() + 1 + REQUEST_EDGE, late_target(plan)))
      @(posedge clk);
    final_drive = cycle + tile.total_beats();
    sample_edge = ring_edge_after(core_edge_ps(final_drive + 1 + REQUEST_EDGE));
    event_edge = sample_edge + search.low;
    fork
      begin
        drive_tile(tile, buffer, 0, last_drive);
        driven = 1'b1;
        check_tile(tile, buffer, last_drive);
      end
      begin
        while (!driven) @(posedge clk);
        if (last_drive != final_drive) begin
          fail($sformatf("tile beats ended at core edge %0d, the ring plan expects %0d", last_drive, final_drive));
        end
      end
      begin
        case (plan)
          FIND_EDGE: begin
            if (!search.bounded()) begin
              while (!driven) @(posedge ring_clk);
              for (int n = 0; n < 12; n++) captures.push_back(ring_cycle + 3 + 7 * n);
            end else if (!search.found()) begin
              captures.push_back(sample_edge + search.middle());
            end else begin
              // count found: alternate reads at the event's edge and one later, which must still agree
              captures.push_back(sample_edge + search.low + last_round % 2);
            end
            foreach (captures[n]) frame_at(captures[n] - 1, 1'b0, counter, $urandom);
            timed_results(data);
            foreach (captures[n]) begin
              if (data[n] !== 32'(count_before) && data[n] !== 32'(count_before + 1)) begin
                fail($sformatf("counter %h reads %h during the edge search, expected %0d or %0d", counter, data[n],
                               count_before, count_before + 1));
              end
              search.read_at(int'(captures[n] - sample_edge), data[n] == 32'(count_before + 1));
            end
          end
          READ_AT_EVENT: begin
            frame_at(event_edge - 1, 1'b0, REG_LAST, $urandom);
            frame_at(event_edge + 6, 1'b0, REG_LAST, $urandom);
            timed_results(data);
            $display("last_log: LAST read captured at ring edge %0d, the event's edge", event_edge);
          end
          CLEAR_AT_EVENT: begin
            frame_at(event_edge - 6, 1'b1, REG_LAST, $urandom | 32'h1);
            frame_at(event_edge + 1, 1'b0, REG_LAST, $urandom);
            timed_results(data);
            $display("last_log: clearing write takes effect at ring edge %0d, the event's edge", event_edge);
          end
          default: begin
            // the node is in reset from edge E - 3 to E + 4
            while (ring_cycle < event_edge - 6) @(posedge ring_clk);
            ring_reset();
            $display("last_log: ring reset over ring edges %0d to %0d, event due at %0d", event_edge - 3,
                     event_edge + 4, event_edge);
          end
        endcase
      end
    join
    if (plan == FIND_EDGE) begin
      if (!search.bounded()) begin
        fail("no event counted within 80 ring edges of the last beat");
      end else if (search.low > search.high) begin
        fail($sformatf("counter reads disagree on the event edge (%0d, %0d)", search.low, search.high));
      end
      $display("last_log: event counted %0d to %0d ring edges after edge %0d, which samples its request %0d ps late",
               search.low, search.high, sample_edge,
               ring_edge_ps(sample_edge) - core_edge_ps(final_drive + 1 + REQUEST_EDGE));
    end else begin
      $display("last_log: ring edge %0d samples the request %0d ps late", sample_edge,
               ring_edge_ps(sample_edge) - core_edge_ps(final_drive + 1 + REQUEST_EDGE));
    end
  endtask

  task automatic test_last_log();
    bit [31:0] data[$];
    bit [31:0] last_before;
    longint event_edge;
    mxe_tile tile;
    power_up();
    log_auto = 1'b0;

    // class 3, then class 1 and class 2, which only count, then a second class 3
    begin
      bit [1:0] order[4] = '{CLASS_UNCORRECTABLE, CLASS_CORRECTED, CLASS_CSUM_ONLY, CLASS_UNCORRECTABLE};
      foreach (order[n]) begin
        tile = event_tile(order[n], n);
        last_tile(tile, FIND_EDGE, data, event_edge);
        log_model.record(tile.cls[PART], tile.event_word(PART));
        compare_log($sformatf("last_log a, b: class %0d event %0d", order[n], n));
      end
    end
    if (!search.found()) fail($sformatf("event edge not found, between %0d and %0d", search.low, search.high));

    // a clearing write, whatever its data, then a class 1 event
    write_reg(REG_LAST, $urandom | 32'h8000_0000);
    log_model.clear_last();
    compare_log("last_log c: after a clearing write");
    tile = event_tile(CLASS_CORRECTED, 4);
    last_tile(tile, FIND_EDGE, data, event_edge);
    log_model.record(tile.cls[PART], tile.event_word(PART));
    compare_log("last_log c: class 1 event after a clearing write");

    // a read captured at the event's edge returns LAST before the event
    last_before = log_model.last;
    tile = event_tile(CLASS_UNCORRECTABLE, 5);
    last_tile(tile, READ_AT_EVENT, data, event_edge);
    log_model.record(tile.cls[PART], tile.event_word(PART));
    if (data[0] !== last_before) begin
      fail($sformatf("last_log d: LAST read at the event's edge %h, expected %h", data[0], last_before));
    end
    if (data[1] !== log_model.last) begin
      fail($sformatf("last_log d: LAST read 7 edges after the event %h, expected %h", data[1], log_model.last));
    end
    compare_log("last_log d: after a read at the event's edge");

    // A clearing write at the edge of a class 1 event, with LAST holding class 3: the event
    // loads. The read two edges later would show 0 had the node counted the event after the write.
    tile = event_tile(CLASS_CORRECTED, 6);
    last_tile(tile, CLEAR_AT_EVENT, data, event_edge);
    log_model.record(tile.cls[PART], tile.event_word(PART), 1'b1);
    if (data[1] !== log_model.last) begin
      fail($sformatf("last_log d: LAST read 2 edges after a clear at the event's edge %h, expected %h", data[1],
                     log_model.last));
    end
    compare_log("last_log d: clearing write at the event's edge");

    // A class 1 event pending across a ring reset is lost, with LAST holding class 3 before the
    // reset. The next event, of class 2, loads LAST.
    tile = event_tile(CLASS_UNCORRECTABLE, 7);
    last_tile(tile, FIND_EDGE, data, event_edge);
    log_model.record(tile.cls[PART], tile.event_word(PART));
    compare_log("last_log e: class 3 before the ring reset");
    tile = event_tile(CLASS_CORRECTED, 8);
    last_tile(tile, RESET_AT_EVENT, data, event_edge);
    repeat (3) @(posedge ring_clk);
    compare_log("last_log e: after a ring reset over a pending event");
    tile = event_tile(CLASS_CSUM_ONLY, 9);
    last_tile(tile, FIND_EDGE, data, event_edge);
    log_model.record(tile.cls[PART], tile.event_word(PART));
    compare_log("last_log e: class 2 event after the ring reset");
    log_auto = 1'b1;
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
      "last_log": test_last_log();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    access.finish();
    while (access.errors.size() > 0) fail(access.errors.pop_front());
    $display("macro accesses: %0d phases checked against the schedule", access.phases_checked);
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
