`timescale 1ns / 1ps

module mxe_top_tb;
  import mxe_model_pkg::*;

  // CLOCKS
  // Both clocks are built from whole picoseconds, so that the bench knows the time of every
  // edge. The core period is period_ns rounded to an even number of picoseconds.
  real period_ns = 1.0;
  longint core_half_ps = 500;
  localparam real PERIOD_MIN_NS = 0.5;
  localparam real PERIOD_MAX_NS = 2.0;
  localparam longint RING_FIRST_PS = 2370;
  localparam longint RING_PERIOD_PS = 10000;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Inputs change a quarter period after the sampling edge, so that gated clocks inside the
  // design never see them at their own edge.
  real core_skew = 0.25;
  real ring_skew = 2.5;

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

  // The ring clock starts off any core edge so that aligned pin changes never meet both clocks.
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
  logic op_valid = 1'b0;
  logic op_ready;
  logic [OP_WIDTH-1:0] op_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [127:0] res_data;
  logic res_last;
  logic [1:0] res_status;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  mxe_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .res_status(res_status),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BOOKKEEPING
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit monitor_on = 1'b0;
  bit core_reset_active = 1'b0;
  bit ring_reset_active = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL [cycle %0d] %s", cycle, message);
  endfunction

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

  // Watchdog in core cycles, checked in time so that a stopped clock is caught too. Below 1.0 ns
  // it keeps the time of 1.0 ns, because the ring traffic takes as long at any core period.
  initial begin
    #1;
    #((period_ns > 1.0 ? period_ns : 1.0) * 700000.0);
    $display("BENCH FAIL watchdog expired in test %s", test_name);
    $fatal(1, "watchdog");
  end

  // MODEL STATE
  mxe_tile source_queue[$];
  mxe_tile expect_queue[$];
  mxe_error_log logs[PARTS];
  int source_index = 0;
  int result_index = 0;
  int bubble_percent = 0;
  int ready_percent = 100;
  int next_number = 0;
  bit log_auto = 1'b1;
  bit ready_previous = 1'b0;
  int tiles_accepted = 0;
  int tiles_drained = 0;

  // Tile buffers as the top assigns them: buffer 0 first after a core reset, then alternating.
  // The drain phase starts between the correction, which reaches its bank at E0 + 141, and the
  // first drain read at E0 + 146, with E0 the edge at which S1 takes the last beat.
  localparam int DRAIN_READ_EDGE = 143;
  mxe_access_monitor access = new(PARTS);
  bit access_on = 1'b0;
  bit next_buffer = 1'b0;
  longint drain_from[2] = '{-1, -1};

  initial begin
    foreach (logs[p]) logs[p] = new();
  end

  // OPERAND SOURCE
  always @(posedge clk) begin
    mxe_tile current;
    bit transfer;
    transfer = op_valid && op_ready === 1'b1;
    if (monitor_on && !core_reset_active) begin
      if (op_ready === 1'bx) fail("op_ready unknown after reset");
      if (ready_previous && op_ready === 1'b0 && source_index != 0) begin
        fail($sformatf("op_ready fell inside a tile block at beat %0d", source_index));
      end
    end
    ready_previous = op_ready === 1'b1;
    if (transfer && source_queue.size() > 0) begin
      current = source_queue[0];
      if (source_index == 0) begin
        current.first_accept = cycle;
        current.buffer = next_buffer;
        next_buffer = !next_buffer;
      end
      if (source_index % BLOCK_BEATS == 0) begin
        int blk;
        blk = source_index / BLOCK_BEATS;
        for (int p = 0; p < PARTS; p++) access.enter(p, 1'(current.buffer), blk == 0 ? PHASE_FIRST : PHASE_LATER, blk);
      end
      source_index++;
      if (source_index == current.total_beats()) begin
        current.last_accept = cycle;
        for (int p = 0; p < PARTS; p++) begin
          access.enter(p, 1'(current.buffer), PHASE_CHECK, 0,
                       current.cls[p] == CLASS_CORRECTED ? current.loc_lane[p] / 2 : -1);
        end
        drain_from[current.buffer] = cycle + 1 + DRAIN_READ_EDGE;
        current.number = next_number;
        next_number = (next_number + 1) % 65536;
        if (log_auto) begin
          for (int p = 0; p < PARTS; p++) logs[p].record(current.cls[p], current.event_word(p));
        end
        expect_queue.push_back(current);
        void'(source_queue.pop_front());
        source_index = 0;
        tiles_accepted++;
      end
    end else if (transfer) begin
      fail("operand beat accepted with no valid beat offered");
    end
    if (source_queue.size() > 0 && (op_valid && !transfer || ($urandom % 100) >= bubble_percent)) begin
      op_valid <= #(core_skew) 1'b1;
      op_data <= #(core_skew) source_queue[0].op_data(source_index);
    end else begin
      op_valid <= #(core_skew) 1'b0;
      op_data <= #(core_skew) {($bits(op_data) / 32 + 1){$urandom}};
    end
  end

  // MACRO ACCESSES
  always @(negedge clk) begin
    if (access_on) begin
      if (rst_n !== 1'b1) begin
        next_buffer = 1'b0;
        drain_from = '{-1, -1};
      end
      for (int u = 0; u < 2; u++) begin
        if (drain_from[u] >= 0 && cycle >= drain_from[u]) begin
          for (int p = 0; p < PARTS; p++) access.enter(p, 1'(u), PHASE_DRAIN);
          drain_from[u] = -1;
        end
      end
      access.sample(cycle, rst_n !== 1'b1);
      while (access.errors.size() > 0) fail(access.errors.pop_front());
    end
  end

  // RESULT CHECK
  always @(posedge clk) begin
    mxe_tile current;
    if (monitor_on && !core_reset_active && res_valid !== 1'b0 && res_valid !== 1'b1) fail("res_valid unknown");
    if (monitor_on && res_valid === 1'b1 && res_ready) begin
      if (expect_queue.size() == 0) begin
        fail("result beat with no tile block expected");
      end else begin
        current = expect_queue[0];
        if (res_data !== current.res_data(result_index)) begin
          fail($sformatf("tile %0d beat %0d (row %0d part %0d half %0d): res_data %h expected %h", current.number,
                         result_index, result_index / 16, (result_index / 2) % 8, result_index % 2, res_data,
                         current.res_data(result_index)));
        end
        if (res_last !== current.res_last(result_index)) begin
          fail($sformatf("tile %0d beat %0d: res_last %b", current.number, result_index, res_last));
        end
        if (res_status !== current.res_status(result_index)) begin
          fail($sformatf("tile %0d beat %0d: res_status %0d expected %0d", current.number, result_index, res_status,
                         current.res_status(result_index)));
        end
        if (result_index == 0) current.first_result = cycle;
        result_index++;
        if (result_index == DRAIN_BEATS) begin
          current.last_result = cycle;
          if (current.buffer >= 0 && access.phase[0][current.buffer] == PHASE_DRAIN) begin
            for (int p = 0; p < PARTS; p++) access.enter(p, 1'(current.buffer), PHASE_IDLE);
          end
          void'(expect_queue.pop_front());
          result_index = 0;
          tiles_drained++;
        end
      end
    end
    res_ready <= #(core_skew) ($urandom % 100) < ready_percent;
  end

  // RING MONITOR
  bit [47:0] ring_sent[$];
  longint ring_sent_time[$];
  bit [47:0] ring_received[$];
  int ring_received_length[$];
  longint ring_received_time[$];
  bit [47:0] ring_frame = '0;
  int ring_length = 0;
  longint ring_start = 0;

  always @(posedge ring_clk) begin
    if (monitor_on && !ring_reset_active && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail("ring_out_valid unknown");
    end
    if (monitor_on && ring_out_valid === 1'b1) begin
      if (ring_length == 0) ring_start = ring_cycle;
      if (ring_length < 6) ring_frame[8 * ring_length +: 8] = ring_out_data;
      ring_length++;
      if (ring_length == 7) fail("ring frame longer than six bytes");
    end else if (ring_length > 0) begin
      ring_received.push_back(ring_frame);
      ring_received_length.push_back(ring_length);
      ring_received_time.push_back(ring_start);
      ring_length = 0;
    end
  end

  // RING DRIVER
  task automatic ring_send(bit [47:0] frame, int length = 6);
    @(posedge ring_clk);
    ring_sent.push_back(frame);
    ring_sent_time.push_back(ring_cycle + 1);
    for (int n = 0; n < length; n++) begin
      ring_in_valid <= #(ring_skew) 1'b1;
      ring_in_data <= #(ring_skew) n < 6 ? frame[8 * n +: 8] : 8'($urandom);
      @(posedge ring_clk);
    end
    ring_in_valid <= #(ring_skew) 1'b0;
    ring_in_data <= #(ring_skew) 8'($urandom);
  endtask

  function automatic bit [47:0] make_frame(bit write, int hop, bit [7:0] address, bit [31:0] data);
    return {data, address, write, 3'd0, 4'(hop)};
  endfunction

  // Waits for every frame sent so far, and checks the echo of each.
  task automatic ring_wait(output bit [31:0] last_data);
    int waited = 0;
    last_data = '0;
    while (ring_received.size() < ring_sent.size() && waited < 300) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_received.size() != ring_sent.size()) begin
      fail($sformatf("ring: %0d frames sent, %0d returned", ring_sent.size(), ring_received.size()));
      ring_clear();
      return;
    end
    while (ring_sent.size() > 0) begin
      bit [47:0] sent = ring_sent.pop_front();
      bit [47:0] got = ring_received.pop_front();
      int length = ring_received_length.pop_front();
      longint sent_time = ring_sent_time.pop_front();
      longint got_time = ring_received_time.pop_front();
      bit [7:0] hop_out = {sent[7], 3'd0, 4'(sent[3:0] - 4'd9)};
      if (length != 6) fail($sformatf("ring frame returned with %0d bytes", length));
      if (got[15:0] !== {sent[15:8], hop_out}) begin
        fail($sformatf("ring frame header returned %h, sent %h", got[15:0], sent[15:0]));
      end
      if (got_time - sent_time != 10) fail($sformatf("ring latency %0d cycles", got_time - sent_time));
      if (sent[7] && got[47:16] !== sent[47:16]) fail($sformatf("ring write data returned %h", got[47:16]));
      last_data = got[47:16];
    end
  endtask

  task automatic ring_clear();
    repeat (30) @(posedge ring_clk);
    ring_sent.delete();
    ring_sent_time.delete();
    ring_received.delete();
    ring_received_length.delete();
    ring_received_time.delete();
  endtask

  task automatic write_reg(int hop, bit [7:0] address, bit [31:0] data);
    ring_send(make_frame(1'b1, hop, address, data));
  endtask

  task automatic read_reg(int hop, bit [7:0] address, output bit [31:0] data);
    ring_send(make_frame(1'b0, hop, address, $urandom));
    ring_wait(data);
  endtask

  task automatic expect_reg(int hop, bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    read_reg(hop, address, data);
    if (data !== expected) fail($sformatf("%s: node %0d register %h reads %h, expected %h", what, hop, address, data,
                                          expected));
  endtask

  task automatic poll_reg(int hop, bit [7:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_reg(hop, address, data);
      if ((data & mask) == expected) return;
    end
    fail($sformatf("%s: node %0d register %h stays %h, waiting for %h", what, hop, address, data, expected));
  endtask

  // CONFIGURATION
  task automatic configure(int kb);
    bit [31:0] count = 32'(kb - 1) << 4;
    write_reg(0, REG_CTRL, count);
    poll_reg(0, REG_STATUS, 32'h1f1, count | 32'h100, "stop for a new count");
    write_reg(0, REG_CTRL, count | 32'h1);
    poll_reg(0, REG_STATUS, 32'h0f1, count | 32'h1, "start with a new count");
  endtask

  // FAULT INJECTION
  task automatic arm(mxe_tile tile);
    bit armed[PARTS];
    for (int p = 0; p < PARTS; p++) begin
      armed[p] = tile.has_injection(p);
      if (armed[p]) begin
        write_reg(1 + p, REG_INJ0, inj_word(tile.inj[p][0]));
        write_reg(1 + p, REG_INJ0_MASK, tile.inj[p][0].mask);
        write_reg(1 + p, REG_INJ1, inj_word(tile.inj[p][1]));
        write_reg(1 + p, REG_INJ1_MASK, tile.inj[p][1].mask);
        write_reg(1 + p, REG_INJ_ARM, 32'h1);
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      if (armed[p]) poll_reg(1 + p, REG_INJ_ARM, 32'h1, 32'h0, "arm taken by the core");
    end
  endtask

  // ring_wait drops the frames, so the log check keeps its own copy of the read data.
  task automatic read_logs(output bit [31:0] values[PARTS][4], input bit [PARTS-1:0] which = '1);
    int waited = 0;
    int base = ring_sent.size();
    int index = base;
    for (int p = 0; p < PARTS; p++) begin
      for (int address = 0; address < 4; address++) begin
        values[p][address] = '0;
        if (which[p]) ring_send(make_frame(1'b0, 1 + p, 8'(address), $urandom));
      end
    end
    while (ring_received.size() < ring_sent.size() && waited < 600) begin
      @(posedge ring_clk);
      waited++;
    end
    for (int p = 0; p < PARTS; p++) begin
      for (int address = 0; address < 4; address++) begin
        if (which[p]) begin
          values[p][address] = index < ring_received.size() ? ring_received[index][47:16] : 32'hdead_beef;
          index++;
        end
      end
    end
    begin
      bit [31:0] ignored;
      ring_wait(ignored);
    end
  endtask

  // Reads registers 0 to count-1 of one node with frames sent back to back, kept valid for
  // length to length+2 cycles. A node that does not own the frames returns the data sent.
  task automatic read_block(int hop, int count, output bit [31:0] values[16], input int length = 6);
    int waited = 0;
    int index = ring_sent.size();
    for (int address = 0; address < count; address++) begin
      ring_send(make_frame(1'b0, hop, 8'(address), {8'(hop), 8'(address), 16'h5a3c}), length + address % 3);
    end
    while (ring_received.size() < ring_sent.size() && waited < 600) begin
      @(posedge ring_clk);
      waited++;
    end
    for (int address = 0; address < 16; address++) begin
      values[address] = '0;
      if (address < count) begin
        values[address] = index < ring_received.size() ? ring_received[index][47:16] : 32'hdead_beef;
        index++;
      end
    end
    begin
      bit [31:0] ignored;
      ring_wait(ignored);
    end
  endtask

  task automatic expect_block(int hop, bit [31:0] expected[9], string what, input int length = 6);
    bit [31:0] values[16];
    read_block(hop, 9, values, length);
    for (int address = 0; address < 9; address++) begin
      if (values[address] !== expected[address]) begin
        fail($sformatf("%s: node %0d register %h reads %h, expected %h", what, hop, address, values[address],
                       expected[address]));
      end
    end
  endtask

  task automatic compare_logs(string where, input bit [PARTS-1:0] which = '1);
    bit [31:0] values[PARTS][4];
    read_logs(values, which);
    for (int p = 0; p < PARTS; p++) begin
      if (!which[p]) continue;
      if (values[p][0] !== 32'(logs[p].corrected)) begin
        fail($sformatf("%s: part %0d CORRECTED %0d expected %0d", where, p, values[p][0], logs[p].corrected));
      end
      if (values[p][1] !== 32'(logs[p].uncorrectable)) begin
        fail($sformatf("%s: part %0d UNCORRECTABLE %0d expected %0d", where, p, values[p][1], logs[p].uncorrectable));
      end
      if (values[p][2] !== 32'(logs[p].csum_only)) begin
        fail($sformatf("%s: part %0d CSUM_ONLY %0d expected %0d", where, p, values[p][2], logs[p].csum_only));
      end
      if (values[p][3] !== logs[p].last) begin
        fail($sformatf("%s: part %0d LAST %h expected %h", where, p, values[p][3], logs[p].last));
      end
    end
  endtask

  // TRAFFIC
  function automatic mxe_tile make_tile(int kb, int mode);
    mxe_tile tile = new(kb);
    tile.fill(mode);
    return tile;
  endfunction

  task automatic send(mxe_tile tile);
    tile.compute();
    source_queue.push_back(tile);
  endtask

  task automatic wait_drained(string what);
    longint start = cycle;
    while ((source_queue.size() > 0 || expect_queue.size() > 0) && cycle - start < 200000) @(posedge clk);
    if (source_queue.size() > 0 || expect_queue.size() > 0) begin
      fail($sformatf("%s: %0d tile blocks unsent and %0d undrained (beat %0d, result %0d)", what,
                     source_queue.size(), expect_queue.size(), source_index, result_index));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_beats(int beats);
    while (source_index < beats) @(posedge clk);
  endtask

  task automatic wait_accepted(int count);
    longint start = cycle;
    while (tiles_accepted < count && cycle - start < 100000) @(posedge clk);
    if (tiles_accepted < count) fail("tile block not accepted in time");
  endtask

  function automatic void flush_traffic();
    source_queue.delete();
    expect_queue.delete();
    source_index = 0;
    result_index = 0;
  endfunction

  // RESETS
  int close_edge = 4;                  // first sample after the pin falls at which ports must be closed

  // rst_n alone: 4 ring_clk periods plus 8 clk periods. With ring_rst_n: until 5 ring_clk periods
  // plus 8 clk periods after ring_rst_n has fallen. Both count the generated core period, which
  // can differ from period_ns by a picosecond.
  function automatic int core_reset_minimum();
    return int'((4 * RING_PERIOD_PS + 2 * core_half_ps - 1) / (2 * core_half_ps)) + 8;
  endfunction

  function automatic int core_reset_together_minimum();
    return int'((5 * RING_PERIOD_PS + 2 * core_half_ps - 1) / (2 * core_half_ps)) + 8;
  endfunction

  // Core reset aligned to a core edge; the ports must be closed from the fourth edge after the pin
  // falls until the fourth edge after it rises.
  task automatic core_reset(int low_cycles);
    @(posedge clk);
    rst_n <= #(core_skew) 1'b0;
    // The source counts a beat taken at this edge first, whatever order the simulator runs the
    // processes in, and its next offer is overridden.
    #(core_skew);
    op_valid <= 1'b0;
    source_queue.delete();
    source_index = 0;
    for (int edge_count = 1; edge_count <= low_cycles; edge_count++) begin
      @(posedge clk);
      if (edge_count == 4) begin
        core_reset_active = 1'b1;
        flush_traffic();
      end
      if (edge_count >= close_edge && monitor_on && (op_ready !== 1'b0 || res_valid !== 1'b0)) begin
        fail($sformatf("ports open %0d edges into core reset (op_ready %b res_valid %b)", edge_count, op_ready,
                       res_valid));
      end
    end
    rst_n <= #(core_skew) 1'b1;
    next_number = 0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      if (monitor_on && (op_ready !== 1'b0 || res_valid !== 1'b0)) begin
        fail($sformatf("ports open %0d edges after core reset release", edge_count));
      end
    end
    core_reset_active = 1'b0;
  endtask

  task automatic ring_reset(int low_cycles);
    @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b0;
    for (int edge_count = 1; edge_count <= low_cycles; edge_count++) begin
      @(posedge ring_clk);
      if (edge_count == 4) ring_reset_active = 1'b1;
      if (edge_count >= close_edge && monitor_on && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring output valid %b %0d edges into ring reset", ring_out_valid, edge_count));
      end
    end
    ring_rst_n <= #(ring_skew) 1'b1;
    foreach (logs[p]) logs[p].clear();
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge ring_clk);
      if (monitor_on && ring_out_valid !== 1'b0) fail("ring output valid before ring reset release");
    end
    ring_reset_active = 1'b0;
  endtask

  // Both pins low from power-up; traffic and checks start once reset has acted.
  task automatic power_up(int core_cycles, int ring_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        rst_n <= #(core_skew) 1'b1;
      end
      begin
        repeat (ring_cycles) @(posedge ring_clk);
        ring_rst_n <= #(ring_skew) 1'b1;
      end
    join
    repeat (5) @(posedge ring_clk);
    monitor_on = 1'b1;
    access.bind_models();
    access_on = 1'b1;
    ring_clear();
  endtask

  task automatic wait_ready(string what);
    longint start = cycle;
    while (op_ready !== 1'b1 && cycle - start < 20000) @(posedge clk);
    if (op_ready !== 1'b1) fail($sformatf("%s: op_ready never rose", what));
  endtask

  // Core periods in a time, rounded up.
  function automatic int core_cycles(real ns);
    return int'((longint'(ns * 1000.0) + 2 * core_half_ps - 1) / (2 * core_half_ps));
  endfunction

  // A core reset of 2 us with CTRL written from 0.2 us into it, while the ring runs.
  task automatic core_reset_writing(bit [31:0] values[$]);
    fork
      core_reset(core_cycles(2000.0));
      begin
        @(negedge rst_n);
        #200;
        foreach (values[n]) write_reg(0, REG_CTRL, values[n]);
        expect_reg(0, REG_CTRL, values[values.size() - 1], "CTRL written during a core reset");
        if (rst_n !== 1'b0) fail("CTRL writes not done before the core reset ended");
      end
    join
  endtask

  // TESTS
  task automatic test_workload();
    mxe_tile tiles[5];
    power_up(100, 12);
    foreach (tiles[n]) begin
      tiles[n] = make_tile(1, n == 4 ? 2 : 0);
      send(tiles[n]);
    end
    wait_drained("workload");
    for (int n = 1; n < 5; n++) begin
      longint interval = tiles[n].first_accept - tiles[n - 1].first_accept;
      if (interval != BLOCK_BEATS) fail($sformatf("tile interval %0d between blocks %0d and %0d", interval, n - 1, n));
    end
    $display("FIGURE tile_cycles %0d", tiles[3].first_accept - tiles[2].first_accept);
    for (int n = 0; n < 5; n++) begin
      longint span = tiles[n].last_result - tiles[n].first_result + 1;
      if (span != DRAIN_BEATS) fail($sformatf("tile %0d drained in %0d cycles", n, span));
    end
    $display("FIGURE drain_cycles %0d", tiles[3].last_result - tiles[3].first_result + 1);
    compare_logs("workload");
  endtask

  task automatic test_latency();
    int rows[3] = '{0, 63, 127};
    longint delay;
    mxe_tile tile;
    power_up(100, 12);
    tile = make_tile(1, 0);
    send(tile);
    wait_drained("lone tile");
    delay = tile.first_result - tile.last_accept;
    if (delay != LATENCY_TOTAL) fail($sformatf("lone tile latency %0d cycles, expected %0d", delay, LATENCY_TOTAL));
    $display("FIGURE check_latency_cycles %0d", delay - LATENCY_FIXED);
    foreach (rows[n]) begin
      tile = make_tile(1, 0);
      for (int p = 0; p < PARTS; p++) tile.add_injection(p, 0, (p + n) % LANES, rows[n], 1'b0, $urandom | 32'h1);
      arm(tile);
      send(tile);
      wait_drained("lone tile with an error");
      for (int p = 0; p < PARTS; p++) begin
        if (tile.cls[p] != CLASS_CORRECTED) fail("model does not correct a single data error");
      end
      delay = tile.first_result - tile.last_accept;
      $display("latency with an error in row %0d: %0d cycles", rows[n], delay);
      if (delay != LATENCY_TOTAL) fail($sformatf("latency %0d cycles with an error in row %0d", delay, rows[n]));
    end
    compare_logs("latency");
  endtask

  task automatic test_random_tiles();
    int counts[3] = '{2, 3, 4};
    power_up(100, 12);
    foreach (counts[n]) begin
      configure(counts[n]);
      send(make_tile(counts[n], n == 0 ? 1 : (n == 2 ? 2 : 0)));
      wait_drained($sformatf("tile block of %0d K-blocks", counts[n]));
    end
    compare_logs("random tiles");
  endtask

  task automatic test_stalls();
    power_up(100, 12);
    bubble_percent = 30;
    ready_percent = 45;
    for (int n = 0; n < 3; n++) send(make_tile(1, n == 1 ? 3 : 0));
    wait_drained("stalls");
    bubble_percent = 0;
    ready_percent = 100;
    begin
      mxe_tile tile = make_tile(1, 0);
      send(tile);
      wait_drained("stalls, then full rate");
      if (tile.last_result - tile.first_result + 1 != DRAIN_BEATS) begin
        fail($sformatf("drain took %0d cycles with res_ready high", tile.last_result - tile.first_result + 1));
      end
    end
  endtask

  // Tile blocks with faults, each armed while the one before it streams. res_ready is held low
  // often enough that a buffer still drains when the check of the next one completes.
  task automatic run_error_tiles(mxe_tile tiles[], int first, int last, string what);
    arm(tiles[first]);
    send(tiles[first]);
    for (int n = first; n < last; n++) begin
      longint start = cycle;
      while (tiles[n].first_accept < 0 && cycle - start < 100000) @(posedge clk);
      arm(tiles[n + 1]);
      send(tiles[n + 1]);
    end
    wait_drained(what);
    compare_logs(what);
  endtask

  // Partition p takes a correction in tiles where this is 1. Corrected and other tiles alternate
  // in pairs that span both buffers, and the class changes from every buffer 0 tile to the next.
  function automatic bit corrected_slot(int n, int p);
    return ((n + 1) / 2 + p) % 2 == 0;
  endfunction

  function automatic bit [31:0] random_mask();
    bit [31:0] mask = $urandom;
    return mask == 0 ? 32'h1 : mask;
  endfunction

  // Sets the bank word of one lane pair at a row to all ones or all zeros, and keeps the other lanes
  // of the partition in that row different from it. Row r of C becomes -B[p][*] through A[r][p] = -1,
  // and each partition uses its own k, so no two partitions' rows are alike.
  function automatic void set_pair(mxe_tile tile, int part, int pair, int row, bit ones);
    byte target = ones ? 8'sd1 : 8'sd0;
    for (int blk = 0; blk < tile.kb; blk++) begin
      for (int k = 0; k < KDIM; k++) tile.a[tile.a_index(blk, row, k)] = (blk == 0 && k == part) ? -8'sd1 : 8'sd0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int index = tile.b_index(0, part, LANES * part + lane);
      if (lane / 2 == pair) tile.b[index] = target;
      else if (tile.b[index] == target) tile.b[index] = 8'sd3;
    end
  endfunction

  // One entry that must have no effect: disabled, or aimed at a lane that does not exist.
  function automatic void add_idle_entry(mxe_tile tile, int p, int entry, int n);
    if ((n + p) % 2 == 0) begin
      tile.add_injection(p, entry, (p + n) % (LANES + 1), 11 * n, n % 3 == 0, random_mask());
      tile.inj[p][entry].enable = 1'b0;
    end else begin
      tile.add_injection(p, entry, 9 + (p + n) % 7, 11 * n, n % 3 == 1, random_mask());
    end
  endfunction

  function automatic void check_classes(mxe_tile tile, int wanted[PARTS], int n);
    for (int p = 0; p < PARTS; p++) begin
      if (tile.cls[p] != wanted[p]) fail($sformatf("tile %0d part %0d: model class %0d, expected %0d", n, p,
                                                   tile.cls[p], wanted[p]));
    end
  endfunction

  // Single faults in every partition, corrections over every lane pair of both buffers.
  task automatic test_errors_single();
    mxe_tile tiles[8];
    int corrections[PARTS] = '{default: 0};
    int others[PARTS] = '{default: 0};
    bit [31:0] cancel[PARTS];
    power_up(100, 12);
    ready_percent = 35;
    foreach (tiles[n]) begin
      int wanted[PARTS];
      tiles[n] = make_tile(1, 0);
      for (int p = 0; p < PARTS; p++) begin
        int entry = (n + p / 2) % 2;
        int row = (37 * p + 41 * n) % ROWS;
        if (corrected_slot(n, p)) begin
          int pair = (p + corrections[p]) % 4;
          if (p == 7 && corrections[p] == 3) row = ROWS - 1;
          set_pair(tiles[n], p, pair, row, 1'b1);
          tiles[n].add_injection(p, entry, 2 * pair + (p + n) % 2, row, 1'b0, random_mask());
          add_idle_entry(tiles[n], p, 1 - entry, n);
          wanted[p] = CLASS_CORRECTED;
          corrections[p]++;
        end else begin
          case (others[p])
            0: begin
              tiles[n].add_injection(p, entry, 8, row, 1'b0, random_mask());
              add_idle_entry(tiles[n], p, 1 - entry, n);
              wanted[p] = CLASS_CSUM_ONLY;
            end
            1: begin
              tiles[n].add_injection(p, entry, (p + n) % (LANES + 1), row, 1'b1, random_mask());
              add_idle_entry(tiles[n], p, 1 - entry, n);
              wanted[p] = CLASS_CSUM_ONLY;
            end
            default: begin
              // the same mask from both entries on one element cancels; the second tile uses the complement
              cancel[p] = others[p] == 2 ? random_mask() : ~cancel[p];
              tiles[n].add_injection(p, 0, (p + 3) % LANES, row, 1'b0, cancel[p]);
              tiles[n].add_injection(p, 1, (p + 3) % LANES, row, 1'b0, cancel[p]);
              wanted[p] = CLASS_CLEAN;
            end
          endcase
          others[p]++;
        end
      end
      tiles[n].compute();
      check_classes(tiles[n], wanted, n);
    end
    run_error_tiles(tiles, 0, 3, "single errors, first half");
    run_error_tiles(tiles, 4, 7, "single errors, second half");
  endtask

  // Two entries in every partition: pairs on one element, which correct or cancel, and
  // uncorrectable pairs.
  task automatic test_errors_double();
    mxe_tile tiles[10];
    int corrections[PARTS] = '{default: 0};
    int others[PARTS] = '{default: 0};
    bit [31:0] cancel[PARTS];
    power_up(100, 12);
    ready_percent = 35;
    foreach (tiles[n]) begin
      int wanted[PARTS];
      tiles[n] = make_tile(1, 0);
      for (int p = 0; p < PARTS; p++) begin
        int row = (53 * p + 19 * n + 64) % ROWS;
        if (corrected_slot(n, p)) begin
          int pair = (p + corrections[p] + 1) % 4;
          int lane = 2 * pair + (p + n + 1) % 2;
          bit [31:0] mask = random_mask();
          bit [31:0] other = random_mask();
          if (other == mask) other = ~mask;
          set_pair(tiles[n], p, pair, row, 1'b0);
          tiles[n].add_injection(p, 0, lane, row, 1'b0, mask);
          tiles[n].add_injection(p, 1, lane, row, 1'b0, other);
          wanted[p] = CLASS_CORRECTED;
          corrections[p]++;
        end else begin
          int lane = (p + 2 * n) % (LANES + 1);
          wanted[p] = CLASS_CLEAN;
          case (others[p])
            0, 2: begin
              cancel[p] = others[p] == 0 ? random_mask() : ~cancel[p];
              tiles[n].add_injection(p, 0, (p + 1) % (LANES + 1), 0, 1'b1, cancel[p]);
              tiles[n].add_injection(p, 1, (p + 1) % (LANES + 1), 100, 1'b1, cancel[p]);
            end
            1: begin
              wanted[p] = CLASS_UNCORRECTABLE;
              case (p % 3)
                0: begin
                  tiles[n].add_injection(p, 0, lane % LANES, row, 1'b0, random_mask());
                  tiles[n].add_injection(p, 1, lane % LANES, 0, 1'b1, random_mask());
                end
                1: begin
                  tiles[n].add_injection(p, 1, lane % LANES, row, 1'b0, random_mask());
                  tiles[n].add_injection(p, 0, (lane + 1) % LANES, (row + 1) % ROWS, 1'b0, random_mask());
                end
                default: begin
                  tiles[n].add_injection(p, 0, lane % LANES, row, 1'b0, random_mask());
                  tiles[n].add_injection(p, 1, 8, row, 1'b0, random_mask());
                end
              endcase
            end
            default: begin
              cancel[p] = others[p] == 3 ? random_mask() : ~cancel[p];
              tiles[n].add_injection(p, 1, 8, row, 1'b0, cancel[p]);
              tiles[n].add_injection(p, 0, 8, row, 1'b0, cancel[p]);
            end
          endcase
          others[p]++;
        end
      end
      tiles[n].compute();
      check_classes(tiles[n], wanted, n);
    end
    run_error_tiles(tiles, 0, 4, "double errors, first half");
    run_error_tiles(tiles, 5, 9, "double errors, second half");
    last_log_rules();
  endtask

  task automatic test_ring_config();
    bit [31:0] data;
    power_up(100, 12);
    expect_reg(0, REG_CTRL, 32'h1, "CTRL default");
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h101, "STATUS after reset");
    write_reg(0, REG_CTRL, 32'hffff_ff30);
    expect_reg(0, REG_CTRL, 32'h30, "CTRL write");
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h130, "STATUS after stop");
    write_reg(0, REG_STATUS, 32'h0);
    expect_reg(0, REG_STATUS, 32'h130, "STATUS is read only");
    write_reg(0, REG_CTRL, 32'h1);
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h101, "STATUS after restart");
    expect_reg(0, 8'h02, 32'h0, "top unknown address");
    expect_reg(0, 8'hff, 32'h0, "top unknown address");

    // A frame seven idle cycles behind an owned write leaves the written register alone. The second
    // frame has no owner, so that nothing else may write.
    for (int hop = 0; hop <= PARTS; hop++) begin
      bit [7:0] address = hop == 0 ? REG_CTRL : REG_INJ1_MASK;
      bit [31:0] value = hop == 0 ? 32'h1 : {8'(hop), 24'hc3_96a5};
      ring_send(make_frame(1'b1, hop, address, value));
      repeat (6) @(posedge ring_clk);
      ring_send(make_frame(1'b0, 10, REG_CTRL, $urandom));
      ring_wait(data);
      expect_reg(hop, address, value, "register after a frame seven idle cycles behind its write");
    end

    // every node by hop count
    for (int p = 0; p < PARTS; p++) begin
      write_reg(1 + p, REG_INJ0, 32'hffff_f080 | 32'(p) << 8 | 32'(17 * p));
      write_reg(1 + p, REG_INJ0_MASK, 32'ha500_0000 | 32'(p));
      write_reg(1 + p, REG_INJ1, 32'h0000_1000 | 32'(p + 1) << 8 | 32'(100 + p));
      write_reg(1 + p, REG_INJ1_MASK, 32'h005a_0000 | 32'(p) << 4);
      write_reg(1 + p, 8'h09, 32'hffff_ffff);
      write_reg(1 + p, 8'h45, 32'hffff_ffff);
    end
    // frames kept valid past the sixth byte: six bytes return, and nothing changes
    for (int hop = 0; hop < 10; hop++) begin
      bit [31:0] image[9];
      foreach (image[address]) image[address] = {8'(hop), 8'(address), 16'h5a3c};
      if (hop == 0) image = '{32'h1, 32'h101, 0, 0, 0, 0, 0, 0, 0};
      if (hop > 0 && hop <= PARTS) begin
        image = '{0, 0, 0, 0, 32'h0001_1000 | 32'(hop - 1) << 8 | 32'(17 * (hop - 1)), 32'ha500_0000 | 32'(hop - 1),
                  32'h0000_1000 | 32'(hop) << 8 | 32'(99 + hop), 32'h005a_0000 | 32'(hop - 1) << 4, 0};
      end
      expect_block(hop, image, "long read frames", 7 + hop % 3);
      ring_send(make_frame(1'b1, hop, 8'h09, 32'hffff_ffff), 8);
    end
    ring_wait(data);

    for (int p = 0; p < PARTS; p++) begin
      expect_reg(1 + p, REG_CORRECTED, 32'h0, "CORRECTED");
      expect_reg(1 + p, REG_UNCORRECTABLE, 32'h0, "UNCORRECTABLE");
      expect_reg(1 + p, REG_CSUM_ONLY, 32'h0, "CSUM_ONLY");
      expect_reg(1 + p, REG_LAST, 32'h0, "LAST");
      expect_reg(1 + p, REG_INJ0, 32'h0001_1000 | 32'(p) << 8 | 32'(17 * p), "INJ0");
      expect_reg(1 + p, REG_INJ0_MASK, 32'ha500_0000 | 32'(p), "INJ0_MASK");
      expect_reg(1 + p, REG_INJ1, 32'h0000_1000 | 32'(p + 1) << 8 | 32'(100 + p), "INJ1");
      expect_reg(1 + p, REG_INJ1_MASK, 32'h005a_0000 | 32'(p) << 4, "INJ1_MASK");
      expect_reg(1 + p, REG_INJ_ARM, 32'h0, "INJ_ARM");
      expect_reg(1 + p, 8'h09, 32'h0, "partition unknown address");
      expect_reg(1 + p, 8'h45, 32'h0, "partition unknown address");
    end

    // hop counts past the last node own nothing
    for (int hop = 9; hop < 16; hop++) begin
      write_reg(hop, REG_CTRL, 32'h0);
      write_reg(hop, REG_INJ0_MASK, 32'h0);
      read_reg(hop, REG_CTRL, data);
    end
    expect_reg(0, REG_CTRL, 32'h1, "CTRL after unowned frames");
    expect_reg(8, REG_INJ0_MASK, 32'ha500_0007, "INJ0_MASK after unowned frames");

    // arm with disabled entries clears itself
    for (int p = 0; p < PARTS; p++) begin
      write_reg(1 + p, REG_INJ0, 32'h0);
      write_reg(1 + p, REG_INJ1, 32'h0);
    end
    write_reg(4, REG_INJ_ARM, 32'h1);
    poll_reg(4, REG_INJ_ARM, 32'hffff_ffff, 32'h0, "INJ_ARM clears itself");

    // A ring reset that ends inside a write frame: bytes 0 to 2 fall in reset, the rest after it.
    ring_clear();
    @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b0;
    ring_reset_active = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b1;
    for (int n = 0; n < 6; n++) begin
      ring_in_valid <= #(ring_skew) 1'b1;
      ring_in_data <= #(ring_skew) make_frame(1'b1, 0, REG_CTRL, 32'h30) >> (8 * n);
      @(posedge ring_clk);
      if (n >= 3 && ring_out_valid !== 1'b0) fail("ring output valid right after ring reset");
    end
    ring_in_valid <= #(ring_skew) 1'b0;
    ring_reset_active = 1'b0;
    foreach (logs[p]) logs[p].clear();
    repeat (30) @(posedge ring_clk);
    if (ring_received.size() != 0) fail("remainder of a frame cut by a ring reset was forwarded");
    ring_clear();
    expect_reg(0, REG_CTRL, 32'h1, "CTRL after a frame cut by reset");
    expect_reg(8, REG_INJ0_MASK, 32'h0, "INJ0_MASK default after ring reset");

    // a frame in the first cycle after the ring reset ends
    @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b0;
    ring_reset_active = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_reset_active = 1'b0;
    ring_send(make_frame(1'b1, 0, REG_CTRL, 32'h20));
    ring_wait(data);
    expect_reg(0, REG_CTRL, 32'h20, "write in the first cycle after ring reset");
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h120, "STATUS after a write right after ring reset");
    @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b0;
    ring_reset_active = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= #(ring_skew) 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_reset_active = 1'b0;
    ring_send(make_frame(1'b1, 8, REG_INJ1_MASK, 32'h600d_f00d));
    ring_wait(data);
    expect_reg(8, REG_INJ1_MASK, 32'h600d_f00d, "partition write in the first cycle after ring reset");
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h101, "STATUS back to defaults");
    send(make_tile(1, 0));
    wait_drained("ring configuration");
  endtask

  task automatic test_count_while_streaming();
    mxe_tile tiles[3];
    bit [31:0] data;
    power_up(100, 12);
    tiles[0] = make_tile(1, 0);
    tiles[1] = make_tile(1, 0);
    tiles[2] = make_tile(2, 0);
    send(tiles[0]);
    send(tiles[1]);
    wait_beats(100);
    write_reg(0, REG_CTRL, 32'h31);
    expect_reg(0, REG_CTRL, 32'h31, "CTRL count while streaming");
    repeat (5) read_reg(0, REG_STATUS, data);
    if (data[7:0] !== 8'h01) fail($sformatf("count applied while streaming (STATUS %h)", data));
    wait_accepted(1);
    wait_beats(100);
    write_reg(0, REG_CTRL, 32'h30);
    expect_reg(0, REG_CTRL, 32'h30, "CTRL stop");
    send(tiles[2]);
    wait_accepted(2);
    write_reg(0, REG_CTRL, 32'h10);
    write_reg(0, REG_CTRL, 32'h11);
    ring_wait(data);
    if (expect_queue.size() == 0) fail("the last tile block drained before the new count was written");
    wait_drained("count while streaming");
    if (tiles[2].first_accept <= tiles[1].last_result) fail("new tile block accepted before the engine was idle");
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h111, "STATUS with the new count");
  endtask

  task automatic test_reset_core();
    mxe_tile tiles[4];
    power_up(100, 12);
    configure(2);
    tiles[0] = make_tile(2, 0);
    tiles[1] = make_tile(2, 0);
    send(tiles[0]);
    send(tiles[1]);
    wait_accepted(1);
    wait_beats(200);
    tiles[2] = make_tile(2, 0);
    tiles[2].add_injection(2, 0, 6, 20, 1'b0, 32'h4);
    arm(tiles[2]);
    wait_beats(1500);
    if (result_index == 0) fail("reset test: the first tile block is not draining at the reset");
    fork
      core_reset(60);
      begin
        // access in the first cycle after reset: offered from the release on
        repeat (61) @(posedge clk);
        tiles[2] = make_tile(2, 0);
        send(tiles[2]);
      end
    join
    wait_accepted(tiles_accepted + 1);
    tiles[3] = make_tile(2, 0);
    tiles[3].add_injection(5, 0, 1, 99, 1'b0, 32'h8);
    arm(tiles[3]);
    send(tiles[3]);
    wait_drained("core reset");
    if (tiles[2].number != 0 || tiles[3].number != 1) fail("tile numbers do not restart at core reset");
    if (logs[5].last !== last_word(99, 1, CLASS_CORRECTED, 1)) fail("model tile number");
    compare_logs("core reset");
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h111, "STATUS after core reset");
  endtask

  task automatic test_reset_ring();
    mxe_tile tiles[2];
    bit [31:0] data;
    power_up(100, 12);
    configure(2);
    tiles[0] = make_tile(2, 0);
    tiles[0].add_injection(4, 0, 2, 64, 1'b0, 32'h20);
    tiles[1] = make_tile(2, 0);
    arm(tiles[0]);
    send(tiles[0]);
    send(tiles[1]);
    wait_accepted(1);
    while (tiles_drained < 1) @(posedge clk);
    expect_reg(5, REG_CORRECTED, 32'h1, "CORRECTED before ring reset");
    wait_beats(3000);
    ring_reset(12);
    // a frame whose first byte the node samples on its first edge out of reset
    ring_send(make_frame(1'b1, 1, REG_INJ0_MASK, 32'h1234_5678));
    ring_wait(data);
    expect_reg(1, REG_INJ0_MASK, 32'h1234_5678, "write in the first cycle after ring reset");
    expect_reg(0, REG_CTRL, 32'h1, "CTRL default after ring reset");
    compare_logs("after ring reset");
    wait_drained("ring reset");
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h111, "STATUS keeps the applied count while enabled");
    write_reg(1, REG_INJ0_MASK, 32'h0);

    // Copies that the cores have taken survive a ring reset, and every register reads its default.
    begin
      mxe_tile tile = make_tile(2, 0);
      bit [31:0] defaults[9] = '{default: 0};
      for (int p = 0; p < PARTS; p++) tile.add_injection(p, p % 2, (p + 5) % LANES, 9 * p + 3, 1'b0, $urandom | 32'h1);
      tile.compute();
      arm(tile);
      ring_reset(8);
      for (int p = 0; p < PARTS; p++) expect_block(1 + p, defaults, "after ring reset with copies taken");
      expect_reg(0, REG_CTRL, 32'h1, "CTRL after ring reset with copies taken");
      source_queue.push_back(tile);
      wait_drained("copies across a ring reset");
      compare_logs("copies across a ring reset");
    end
  endtask

  task automatic test_reset_both_min();
    int core_min = core_reset_minimum();
    int core_together = core_reset_together_minimum();
    mxe_tile tile;
    power_up(core_together, 8);
    send(make_tile(1, 0));
    wait_drained("after both resets at power-up");

    send(make_tile(1, 0));
    wait_beats(2000);
    core_reset(core_min);
    wait_ready("after a minimum core reset");
    tile = make_tile(1, 0);
    send(tile);
    wait_beats(1000);
    ring_reset(8);
    expect_reg(0, REG_CTRL, 32'h1, "CTRL after minimum ring reset");
    wait_drained("after minimum core and ring resets");

    send(make_tile(1, 0));
    wait_beats(3000);
    fork
      ring_reset(8);
      begin
        @(negedge ring_rst_n);
        core_reset(core_together);
      end
    join
    ring_clear();
    wait_ready("after both resets at minimum length");
    send(make_tile(1, 0));
    wait_drained("after both resets together");
    compare_logs("after minimum resets");
  endtask

  // Configuration writes with a reset swept across their crossing, then error events likewise.
  task automatic test_reset_crossing();
    bit [31:0] data;
    bit [31:0] values[PARTS][4];
    int core_min = core_reset_minimum();
    power_up(100, 12);

    for (int offset = 0; offset < 16; offset++) begin
      bit [31:0] setting = 32'(offset % 4 + 1) << 4;
      bit [31:0] ctrl;
      bit use_core = offset % 2 == 0;
      ring_send(make_frame(1'b1, 0, REG_CTRL, setting));
      #(9.1 * real'(offset / 2));
      if (use_core) core_reset(core_min);
      else ring_reset(8);
      ring_clear();
      read_reg(0, REG_CTRL, ctrl);
      if (use_core && ctrl !== setting) fail($sformatf("CTRL %h after a core reset, written %h", ctrl, setting));
      if (!use_core && ctrl !== setting && ctrl !== 32'h1) fail($sformatf("CTRL %h after a ring reset", ctrl));
      poll_reg(0, REG_STATUS, 32'hffff_ffff, (ctrl & 32'hf1) | 32'h100, "STATUS follows CTRL after a reset");
    end
    write_reg(0, REG_CTRL, 32'h0);
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h100, "STATUS back to one K-block");
    write_reg(0, REG_CTRL, 32'h1);
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h101, "STATUS running");

    // ring resets across events of a running stream
    log_auto = 1'b0;
    begin
      mxe_tile tiles[6];
      int accepted_before = tiles_accepted;
      foreach (tiles[n]) begin
        tiles[n] = make_tile(1, 3);
        tiles[n].add_injection(0, 0, n % 8, 3 + 7 * n, 1'b0, 32'h10 << n);
        tiles[n].add_injection(7, 0, 8, 100 - n, 1'b0, 32'h1);
      end
      arm(tiles[0]);
      send(tiles[0]);
      wait_beats(50);
      arm(tiles[1]);
      send(tiles[1]);
      // Each tile block is sent only once its copy has been taken, since at a short core period
      // the ring traffic of one round can outlast the tile block that streams meanwhile.
      for (int n = 0; n < 5; n++) begin
        wait_accepted(accepted_before + n + 1);
        while (cycle < tiles[n].last_accept + 95 + 22 * n) @(posedge clk);
        ring_reset(8);
        repeat (20) @(posedge ring_clk);
        read_logs(values, 8'h81);
        foreach (values[p]) begin
          int counted = values[p][0] + values[p][2];
          if (values[p][1] != 0 || counted > 1) fail($sformatf("false count after ring reset, part %0d", p));
          if (counted == 1 && values[p][3] !== tiles[n].event_word(p)) begin
            fail($sformatf("event after ring reset logged %h, expected %h", values[p][3], tiles[n].event_word(p)));
          end
          if (counted == 0 && values[p][3] !== 0) fail($sformatf("LAST %h with no count", values[p][3]));
        end
        if (n + 2 < 6) begin
          arm(tiles[n + 2]);
          send(tiles[n + 2]);
        end
      end
      wait_drained("ring resets across events");
    end

    // core resets across events of lone tiles
    foreach (logs[p]) logs[p].clear();
    ring_reset(8);
    for (int n = 0; n < 5; n++) begin
      mxe_tile tile = make_tile(1, 3);
      bit [31:0] previous[PARTS][4];
      read_logs(previous, 8'h44);
      tile.add_injection(2, 0, n, 50 + n, 1'b0, 32'h100);
      tile.add_injection(6, 0, 0, 0, 1'b1, 32'h3);
      wait_ready("core reset sweep");
      arm(tile);
      send(tile);
      wait_accepted(tiles_accepted + 1);
      while (cycle < tile.last_accept + 136 + 12 * n) @(posedge clk);
      #(0.3 * real'(n));
      core_reset(core_min);
      repeat (20) @(posedge ring_clk);
      read_logs(values, 8'h44);
      foreach (values[p]) begin
        int delta = values[p][0] + values[p][1] + values[p][2] - previous[p][0] - previous[p][1] - previous[p][2];
        if (delta < 0 || delta > 1 || (delta == 1 && !tile.has_injection(p))) begin
          fail($sformatf("false count after core reset, part %0d", p));
        end
        if (delta == 1 && values[p][3] !== tile.event_word(p)) begin
          fail($sformatf("event logged %h across a core reset, expected %h", values[p][3], tile.event_word(p)));
        end
        if (delta == 0 && values[p][3] !== previous[p][3]) fail("LAST changed with no count");
      end
    end
    log_auto = 1'b1;
    wait_ready("after the crossing sweep");
    send(make_tile(1, 0));
    wait_drained("after the crossing sweep");
  endtask

  // CONFIGURATION AND STATUS ACROSS RESETS
  // Each case runs after a reset test and starts from the state that test leaves.
  task automatic case_reset_core_count();
    bit [31:0] writes[$] = '{32'h20, 32'h21};
    bit [31:0] status;
    configure(1);
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h101, "STATUS before the core reset");
    core_reset_writing(writes);
    #1000;

    // The tile block runs only with its count applied. With one K-block the engine would take
    // it as three tile blocks, and the mismatches would hide the messages of the next case.
    read_reg(0, REG_STATUS, status);
    if (status !== 32'h121) begin
      fail({"STATUS 1 us after a core reset with CTRL 21 written during it: ",
            $sformatf("node 0 register %h reads %h, expected %h", REG_STATUS, status, 32'h121)});
    end else begin
      send(make_tile(3, 0));
      wait_drained("three K-blocks after the core reset");
    end
  endtask

  // op_ready is watched for 1 us, many times the two configuration transfers that bring a
  // copy to the core.
  task automatic case_reset_core_disable();
    bit [31:0] writes[$] = '{32'h0};
    int watch_cycles = core_cycles(1000.0);
    int opened = 0;
    int first_open = 0;
    configure(1);
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h101, "STATUS before the core reset");
    core_reset_writing(writes);

    // core_reset has watched edges 1 to 4 after the release
    for (int edge_count = 5; edge_count < 5 + watch_cycles; edge_count++) begin
      @(posedge clk);
      if (op_ready !== 1'b0) begin
        if (opened == 0) first_open = edge_count;
        opened++;
      end
    end
    if (opened > 0) begin
      fail($sformatf("op_ready high at %0d core edges from edge %0d after a core reset with ENABLE 0 written in it",
                     opened, first_open));
    end
    expect_reg(0, REG_STATUS, 32'h100, "STATUS after a core reset with ENABLE 0 written during it");

    write_reg(0, REG_CTRL, 32'h1);
    wait_ready("ENABLE written after the core reset");
    send(make_tile(1, 0));
    wait_drained("after ENABLE");
  endtask

  // Both pins fall together and the ring leaves reset first, as at power-up. CTRL is written
  // 1 us after ring_rst_n rises, and rst_n rises at the first core input slot 4 us after it.
  task automatic case_power_up_config();
    fork
      ring_reset(8);
      begin
        longint release_ps;
        @(negedge ring_rst_n);
        release_ps = now_ps() + 8 * RING_PERIOD_PS + 4000000;
        core_reset(core_cycles(real'(release_ps - core_edge_ps(cycle)) / 1000.0 - core_skew));
      end
      begin
        @(posedge ring_rst_n);
        #1000;
        write_reg(0, REG_CTRL, 32'h20);
        write_reg(0, REG_CTRL, 32'h21);
        expect_reg(0, REG_CTRL, 32'h21, "CTRL written while the core is in its power-up reset");
        if (rst_n !== 1'b0) fail("CTRL writes not done before the core reset ended");
      end
    join
    #1000;
    expect_reg(0, REG_STATUS, 32'h121, "STATUS after power-up with CTRL 21 written before the core reset ended");
    send(make_tile(3, 0));
    wait_drained("three K-blocks after power-up");
  endtask

  // The last beats of a checked tile block wait in the result FIFO across a ring reset of
  // 1.2 us, so the core's report from before the reset is busy. res_ready rises 0.2 us into
  // the reset and the engine is idle long before the release. STATUS is read with byte 0 at
  // ring edges 5 to 25 after the pin rises, three reads a round, seven rounds.
  task automatic case_status_after_ring_reset();
    bit [31:0] status_at[int];           // STATUS read, by the ring edge that samples byte 0
    int last_zero = 0;
    int first_report = 0;
    configure(1);
    poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h101, "STATUS before the held tile blocks");
    for (int round = 0; round < 7; round++) begin
      longint edge_one;
      bit [31:0] data[$];
      send(make_tile(1, 0));
      while (expect_queue.size() == 0 || result_index < DRAIN_BEATS - 20) @(posedge clk);
      ready_percent = 0;
      repeat (100) @(posedge clk);
      poll_reg(0, REG_STATUS, 32'hffff_ffff, 32'h001, "STATUS with the last result beats held");
      fork
        ring_reset(120);
        begin
          @(negedge ring_rst_n);
          #200;
          ready_percent = 100;
          // the counter already holds the number of the first edge after the pin rises
          @(posedge ring_rst_n);
          edge_one = ring_cycle;
          if (expect_queue.size() != 0) fail("tile block still draining when the ring reset ended");
        end
      join
      for (int sample = 5 + round; sample <= 25; sample += 7) begin
        ring_send_at(edge_one + sample - 1, make_frame(1'b0, 0, REG_STATUS, $urandom));
      end
      timed_results(data);
      foreach (data[n]) status_at[5 + round + 7 * n] = data[n];
      wait_drained("tile block held across a ring reset");
    end

    foreach (status_at[sample]) begin
      if (status_at[sample] !== 32'h0 && status_at[sample] !== 32'h101) begin
        fail($sformatf("STATUS %h read at ring edge %0d after a ring reset, expected 0 or 101", status_at[sample],
                       sample));
      end else if (status_at[sample] == 32'h0) begin
        last_zero = sample;
      end else if (first_report == 0) begin
        first_report = sample;
      end
    end
    if (first_report == 0 || last_zero > first_report) begin
      fail($sformatf("STATUS after a ring reset reads 0 up to ring edge %0d and 101 from edge %0d, expected 0 first",
                     last_zero, first_report));
    end
    if (status_at[25] !== 32'h101) fail($sformatf("STATUS %h at ring edge 25 after a ring reset, expected 101",
                                                  status_at[25]));
    $display("status after ring reset: 0 up to ring edge %0d, 101 from edge %0d", last_zero, first_report);
  endtask

  // LAST LOG
  // Each tile here is sent once the engine is idle, and its events are placed in ring edges
  // from the clock times. Every partition raises its event request at a known core edge after
  // the tile's last beat, the first ring edge after that edge samples it, and the node counts
  // it a fixed number of ring edges later. The clocks' ratio and phase change only which ring
  // edge samples the request. The first tiles find the fixed count from counter reads of
  // u_part0 and u_part7 at chosen edges, and the later ones put reads, clearing writes and a
  // ring reset at the event's edge. A frame whose byte 0 the top node samples at edge s is
  // captured by u_part{p} at s + p + 2, and its write takes effect there at s + p + 7.
  typedef enum int {
    FIND_EDGE,
    READ_AT_EVENT,
    CLEAR_AT_EVENT,
    RESET_AT_EVENT
  } last_plan_t;

  localparam bit [PARTS-1:0] LAST_PARTS = 8'b1001_0011;  // partitions with events, to keep the run short

  // The partitions' status registers load at STATUS_EDGE after the last beat, and the event
  // requests rise two edges later.
  localparam int REQUEST_EDGE = STATUS_EDGE + 2;

  mxe_edge_search search = new();      // ring edges from the request's first ring edge to the count
  int last_round = 0;

  // How long before its sampling ring edge a tile's request rises. The search and the ring reset
  // keep to the middle of the ring period, where an error of the ring plan shorter than half a
  // period moves no edge. The read and clear tiles, whose partitions show the event's edge
  // exactly, and the counter reads once the count is found put the request just before or just
  // after a ring edge, so that a plan off by a core cycle fails them. A read one edge after the
  // event's edge takes the request just before a ring edge, a read at it just after one.
  localparam longint LATE_EDGE_PS = 100;

  function automatic longint late_target(last_plan_t plan);
    case (plan)
      READ_AT_EVENT: return LATE_EDGE_PS;
      CLEAR_AT_EVENT: return RING_PERIOD_PS - LATE_EDGE_PS;
      FIND_EDGE: if (search.found()) return last_round % 2 == 1 ? LATE_EDGE_PS : RING_PERIOD_PS - LATE_EDGE_PS;
      default: ;
    endcase
    return RING_PERIOD_PS / 2;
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

  task automatic ring_send_at(longint start, bit [47:0] frame);
    do @(posedge ring_clk); while (ring_cycle < start - 1);
    if (ring_cycle != start - 1) fail($sformatf("ring frame for edge %0d sent at edge %0d", start, ring_cycle + 1));
    ring_sent.push_back(frame);
    ring_sent_time.push_back(start);
    for (int n = 0; n < 6; n++) begin
      ring_in_valid <= #(ring_skew) 1'b1;
      ring_in_data <= #(ring_skew) frame[8 * n +: 8];
      @(posedge ring_clk);
    end
    ring_in_valid <= #(ring_skew) 1'b0;
    ring_in_data <= #(ring_skew) 8'($urandom);
  endtask

  task automatic read_at(int part, longint capture, bit [7:0] address);
    ring_send_at(capture - part - 2, make_frame(1'b0, 1 + part, address, $urandom));
  endtask

  task automatic clear_at(int part, longint effect);
    ring_send_at(effect - part - 7, make_frame(1'b1, 1 + part, REG_LAST, $urandom | 32'h1));
  endtask

  // Data fields of every frame sent since the ring was last emptied, in order.
  task automatic timed_results(output bit [31:0] data[$]);
    int waited = 0;
    bit [31:0] ignored;
    while (ring_received.size() < ring_sent.size() && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    data.delete();
    foreach (ring_sent[n]) data.push_back(n < ring_received.size() ? ring_received[n][47:16] : 32'hdead_beef);
    ring_wait(ignored);
  endtask

  function automatic mxe_tile event_tile(bit [1:0] cls, int n);
    mxe_tile tile = make_tile(1, 0);
    for (int p = 0; p < PARTS; p++) begin
      int lane = (p + 3 * n + 1) % LANES;
      int row = (37 * p + 11 * n + 5) % ROWS;
      if (!LAST_PARTS[p]) continue;
      case (cls)
        CLASS_CORRECTED: tile.add_injection(p, n % 2, lane, row, 1'b0, random_mask());
        CLASS_CSUM_ONLY: tile.add_injection(p, n % 2, 8, row, 1'b0, random_mask());
        default: begin
          tile.add_injection(p, 0, lane, row, 1'b0, random_mask());
          tile.add_injection(p, 1, lane, 0, 1'b1, random_mask());
        end
      endcase
    end
    tile.compute();
    for (int p = 0; p < PARTS; p++) begin
      if (LAST_PARTS[p] && tile.cls[p] != cls) begin
        fail($sformatf("LAST tile %0d part %0d: model class %0d, expected %0d", n, p, tile.cls[p], cls));
      end
    end
    return tile;
  endfunction

  function automatic void record_all(mxe_tile tile);
    for (int p = 0; p < PARTS; p++) logs[p].record(tile.cls[p], tile.event_word(p));
  endfunction

  // One tile with its ring plan. FIND_EDGE reads the counter of the tile's class in u_part7
  // and u_part0 at the same edge; the other plans need the count found and return the data of
  // their frames.
  task automatic last_tile(mxe_tile tile, last_plan_t plan, output bit [31:0] data[$], output longint event_edge);
    longint final_accept;                // core edge that takes the last beat
    longint sample_edge;                 // first ring edge after the event requests rise
    bit [7:0] counter = tile.cls[0] == CLASS_CORRECTED ? REG_CORRECTED :
                        (tile.cls[0] == CLASS_CSUM_ONLY ? REG_CSUM_ONLY : REG_UNCORRECTABLE);
    int count_before = logs[0].count(tile.cls[0]);
    last_round++;
    arm(tile);
    wait_ready("LAST tile");
    if (plan != FIND_EDGE && !search.found()) fail("LAST test: event edge not found before the same-edge tiles");
    // The source offers the first beat at the core edge after the push, and it is taken one edge
    // later.
    @(posedge ring_clk);
    @(posedge clk);
    repeat (phase_wait(cycle + 1 + tile.total_beats() + REQUEST_EDGE, late_target(plan)))
      @(posedge clk);
    #(core_skew);
    source_queue.push_back(tile);

    // The stream has no bubbles here, so the first beat fixes the edge of the last one.
    while (tile.first_accept < 0) @(posedge clk);
    final_accept = tile.first_accept + tile.total_beats() - 1;
    sample_edge = ring_edge_after(core_edge_ps(final_accept + REQUEST_EDGE));
    event_edge = sample_edge + search.low;
    fork
      begin
        while (tile.last_accept < 0) @(posedge clk);
        if (tile.last_accept != final_accept) begin
          fail($sformatf("tile beats ended at core edge %0d, the ring plan expects %0d", tile.last_accept,
                         final_accept));
        end
      end
      last_plan(tile, plan, sample_edge, counter, count_before, data);
    join
    if (plan == FIND_EDGE) begin
      $display("last_log: event counted %0d to %0d ring edges after edge %0d, which samples its request %0d ps late",
               search.low, search.high, sample_edge,
               ring_edge_ps(sample_edge) - core_edge_ps(final_accept + REQUEST_EDGE));
    end else begin
      $display("last_log: ring edge %0d samples the requests %0d ps late", sample_edge,
               ring_edge_ps(sample_edge) - core_edge_ps(final_accept + REQUEST_EDGE));
    end
    wait_drained("LAST tile");
  endtask

  task automatic last_plan(mxe_tile tile, last_plan_t plan, longint sample_edge, bit [7:0] counter, int count_before,
                           output bit [31:0] data[$]);
    longint event_edge = sample_edge + search.low;
    longint captures[$];
    case (plan)
      FIND_EDGE: begin
        if (!search.bounded()) begin
          while (tile.last_accept < 0) @(posedge ring_clk);
          for (int n = 1; n <= 6; n++) captures.push_back(ring_cycle + 14 * n);
        end else if (!search.found()) begin
          captures.push_back(sample_edge + search.middle());
        end else begin
          // count found: alternate reads at the event's edge and one later, which must still agree
          captures.push_back(sample_edge + search.low + last_round % 2);
        end
        foreach (captures[n]) begin
          read_at(7, captures[n], counter);
          read_at(0, captures[n], counter);
        end
        timed_results(data);
        foreach (captures[n]) begin
          bit [31:0] late = data[2 * n];
          bit [31:0] early = data[2 * n + 1];
          if (late !== early || (early !== 32'(count_before) && early !== 32'(count_before + 1))) begin
            fail($sformatf("counter %h of u_part7 and u_part0 reads %h and %h at edge %0d, expected both %0d or %0d",
                           counter, late, early, captures[n], count_before, count_before + 1));
          end
          search.read_at(int'(captures[n] - sample_edge), early == 32'(count_before + 1));
        end
        if (!search.bounded()) begin
          fail("no event counted within 84 ring edges of the last beat");
        end else if (search.low > search.high) begin
          fail($sformatf("counter reads disagree on the event edge (%0d, %0d)", search.low, search.high));
        end
      end
      READ_AT_EVENT: begin
        read_at(7, event_edge, REG_LAST);
        read_at(0, event_edge + 1, REG_LAST);
        timed_results(data);
        $display("last_log: u_part7 reads LAST at ring edge %0d, the event's edge, and u_part0 at %0d", event_edge,
                 event_edge + 1);
      end
      CLEAR_AT_EVENT: begin
        clear_at(7, event_edge - 1);
        clear_at(1, event_edge);
        read_at(0, event_edge + 1, counter);
        timed_results(data);
        $display("last_log: clearing writes at ring edges %0d (u_part7) and %0d (u_part1), the event's edge",
                 event_edge - 1, event_edge);
      end
      default: begin
        // partition nodes in reset from edge E - 3 to E + 4
        while (ring_cycle < event_edge - 9) @(posedge ring_clk);
        ring_reset(8);
        $display("last_log: ring reset over ring edges %0d to %0d, event due at %0d", event_edge - 3, event_edge + 4,
                 event_edge);
      end
    endcase
  endtask

  task automatic last_log_rules();
    bit [31:0] data[$];
    bit [31:0] last_before;
    longint event_edge;
    mxe_tile tile;
    log_auto = 1'b0;
    ready_percent = 100;
    wait_drained("before the LAST tiles");

    // class 3, then class 1 and class 2, which only count, then a second class 3
    begin
      bit [1:0] order[4] = '{CLASS_UNCORRECTABLE, CLASS_CORRECTED, CLASS_CSUM_ONLY, CLASS_UNCORRECTABLE};
      foreach (order[n]) begin
        tile = event_tile(order[n], n);
        last_tile(tile, FIND_EDGE, data, event_edge);
        record_all(tile);
        compare_logs($sformatf("LAST a, b: class %0d event %0d", order[n], n), LAST_PARTS);
      end
    end

    // a clearing write, whatever its data, then a class 1 event
    for (int p = 0; p < PARTS; p++) begin
      if (!LAST_PARTS[p]) continue;
      write_reg(1 + p, REG_LAST, $urandom | 32'h8000_0000);
      logs[p].clear_last();
    end
    compare_logs("LAST c: after clearing writes", LAST_PARTS);
    tile = event_tile(CLASS_CORRECTED, 4);
    last_tile(tile, FIND_EDGE, data, event_edge);
    record_all(tile);
    compare_logs("LAST c: class 1 event after clearing writes", LAST_PARTS);
    if (!search.found()) fail($sformatf("event edge not found, between %0d and %0d", search.low, search.high));

    // A read captured at the event's edge returns LAST before the event. The read of u_part0
    // one edge later shows it, so the event is counted at exactly that edge.
    last_before = logs[7].last;
    tile = event_tile(CLASS_UNCORRECTABLE, 5);
    last_tile(tile, READ_AT_EVENT, data, event_edge);
    record_all(tile);
    if (data[0] !== last_before) begin
      fail($sformatf("LAST d: u_part7 LAST read at the event's edge %h, expected %h", data[0], last_before));
    end
    if (data[1] !== logs[0].last) begin
      fail($sformatf("LAST d: u_part0 LAST read one edge after the event %h, expected %h", data[1], logs[0].last));
    end
    compare_logs("LAST d: after reads at the event's edge", LAST_PARTS);

    // Class 1 events with LAST holding class 3: a clearing write one edge before the event in
    // u_part7 and at the event's edge in u_part1 let the event load. u_part0's counter read one
    // edge after the event shows it.
    tile = event_tile(CLASS_CORRECTED, 6);
    last_tile(tile, CLEAR_AT_EVENT, data, event_edge);
    logs[7].clear_last();
    for (int p = 0; p < PARTS; p++) logs[p].record(tile.cls[p], tile.event_word(p), p == 1);
    if (data[2] !== 32'(logs[0].corrected)) begin
      fail($sformatf("LAST d: u_part0 CORRECTED read one edge after the event %0d, expected %0d", data[2],
                     logs[0].corrected));
    end
    compare_logs("LAST d: clearing writes at and before the event's edge", LAST_PARTS);

    // Class 1 events pending across a ring reset are lost, with LAST holding class 3 in u_part0
    // and u_part4 before the reset. The next event, of class 2, loads LAST.
    tile = event_tile(CLASS_CORRECTED, 7);
    last_tile(tile, RESET_AT_EVENT, data, event_edge);
    compare_logs("LAST e: after a ring reset over pending events", LAST_PARTS);
    tile = event_tile(CLASS_CSUM_ONLY, 8);
    last_tile(tile, FIND_EDGE, data, event_edge);
    record_all(tile);
    compare_logs("LAST e: class 2 event after the ring reset", LAST_PARTS);
    log_auto = 1'b1;
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random_tiles": test_random_tiles();
      "stalls": test_stalls();
      "errors_single": test_errors_single();
      "errors_double": test_errors_double();
      "ring_config": test_ring_config();
      "count_while_streaming": test_count_while_streaming();
      "reset_core": begin
        test_reset_core();
        case_reset_core_count();
        case_reset_core_disable();
      end
      "reset_ring": begin
        test_reset_ring();
        case_status_after_ring_reset();
      end
      "reset_both_min": begin
        test_reset_both_min();
        case_power_up_config();
      end
      "reset_crossing": test_reset_crossing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    access.finish();
    while (access.errors.size() > 0) fail(access.errors.pop_front());
    $display("macro accesses: %0d phases checked against the schedule", access.phases_checked);
    $display("test %s: %0d tile blocks accepted, %0d drained, %0d core cycles", test_name, tiles_accepted,
             tiles_drained, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
