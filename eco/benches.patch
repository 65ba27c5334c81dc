diff --git a/tb/mxe_model_pkg.sv b/tb/mxe_model_pkg.sv
index 5023a39..4b3e460 100644
--- a/tb/mxe_model_pkg.sv
+++ b/tb/mxe_model_pkg.sv
@@ -311,6 +311,9 @@ package mxe_model_pkg;
   endclass
 
   // ERROR LOG OF ONE PARTITION NODE
+  // LAST keeps a class 3 event against later class 1 and 2 events until a clearing write
+  // (an owned write to LAST). A clearing write at the event's own edge clears first, and
+  // the event then loads LAST whatever its class.
   class mxe_error_log;
     int corrected;
     int uncorrectable;
@@ -321,6 +324,7 @@ package mxe_model_pkg;
       clear();
     endfunction
 
+    // ring reset
     function void clear();
       corrected = 0;
       uncorrectable = 0;
@@ -328,14 +332,22 @@ package mxe_model_pkg;
       last = '0;
     endfunction
 
-    function void record(bit [1:0] cls, bit [31:0] word);
+    // One node edge: an event of class cls (0 for none), with or without a clearing write.
+    function void record(bit [1:0] cls, bit [31:0] word, bit clearing = 1'b0);
+      bit keep = last[13:12] == CLASS_UNCORRECTABLE && cls != CLASS_UNCORRECTABLE && !clearing;
+      if (clearing) last = '0;
       case (cls)
         CLASS_CORRECTED: if (corrected < 65535) corrected++;
         CLASS_UNCORRECTABLE: if (uncorrectable < 65535) uncorrectable++;
         CLASS_CSUM_ONLY: if (csum_only < 65535) csum_only++;
         default: return;
       endcase
-      last = word;
+      if (!keep) last = word;
+    endfunction
+
+    // clearing write with no event at its edge
+    function void clear_last();
+      record(CLASS_CLEAN, '0, 1'b1);
     endfunction
 
     function int count(bit [1:0] cls);
@@ -348,6 +360,38 @@ package mxe_model_pkg;
     endfunction
   endclass
 
+  // EVENT EDGE SEARCH
+  // Bounds of the ring edge, counted from a tile's start edge, at which the node counts the
+  // tile's event. A counter read captured at edge c shows the event only if it was counted
+  // before c.
+  class mxe_edge_search;
+    int low;
+    int high;
+
+    function new();
+      low = 0;
+      high = 1 << 30;
+    endfunction
+
+    function void read_at(int capture, bit counted);
+      if (counted && capture - 1 < high) high = capture - 1;
+      if (!counted && capture > low) low = capture;
+    endfunction
+
+    function bit bounded();
+      return high < (1 << 30);
+    endfunction
+
+    function bit found();
+      return low == high;
+    endfunction
+
+    // capture edge that halves the bounds
+    function int middle();
+      return low + (high - low) / 2 + 1;
+    endfunction
+  endclass
+
   // CONFIGURATION APPLICATION IN THE CORE
   class mxe_config;
     bit shadow_enable;
diff --git a/tb/mxe_part_tb.sv b/tb/mxe_part_tb.sv
index dc4380e..d8e913f 100644
--- a/tb/mxe_part_tb.sv
+++ b/tb/mxe_part_tb.sv
@@ -94,6 +94,7 @@ module mxe_part_tb;
   longint cycle = 0;
   bit monitor_on = 1'b0;
   mxe_error_log log_model = new();
+  bit log_auto = 1'b1;
   int next_number = 0;
   mxe_access_monitor access = new(1);
   bit access_on = 1'b0;
@@ -215,7 +216,7 @@ module mxe_part_tb;
     end
     tile.number = next_number;
     next_number++;
-    log_model.record(tile.cls[PART], tile.event_word(PART));
+    if (log_auto) log_model.record(tile.cls[PART], tile.event_word(PART));
     access.enter(0, buffer, PHASE_DRAIN);
     drain(tile, buffer);
     access.enter(0, buffer, PHASE_IDLE);
@@ -265,6 +266,9 @@ module mxe_part_tb;
   bit [47:0] received[$];
   bit [47:0] frame = '0;
   int length = 0;
+  longint ring_cycle = 0;
+
+  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;
 
   always @(posedge ring_clk) begin
     if (monitor_on && ring_out_valid === 1'b1) begin
@@ -693,6 +697,234 @@ module mxe_part_tb;
     long_frames();
   endtask
 
+  // LAST LOG
+  // Each tile of this test starts at a ring edge, so that the node counts its event the same
+  // number of ring edges after that start. The first tiles find that number from counter
+  // reads at chosen edges, and the later ones put a read, a clearing write or a ring reset
+  // at it.
+  typedef enum int {
+    FIND_EDGE,
+    READ_AT_EVENT,
+    CLEAR_AT_EVENT,
+    RESET_AT_EVENT
+  } last_plan_t;
+
+  mxe_edge_search search = new();
+  longint drive_edges = -1;            // ring edges from a tile's start edge to the end of its beats
+  bit [47:0] timed_sent[$];
+  int last_round = 0;
+
+  // A frame whose byte 0 the node samples at edge start: a read is captured at start + 1 and
+  // a write takes effect at start + 6.
+  task automatic frame_at(longint start, bit write, bit [7:0] address, bit [31:0] data);
+    bit [47:0] sent = {data, address, write, 3'd0, 4'd0};
+    do @(posedge ring_clk); while (ring_cycle < start - 1);
+    if (ring_cycle != start - 1) fail($sformatf("ring frame for edge %0d sent at edge %0d", start, ring_cycle + 1));
+    timed_sent.push_back(sent);
+    for (int n = 0; n < 6; n++) begin
+      ring_in_valid <= #(ring_skew) 1'b1;
+      ring_in_data <= #(ring_skew) sent[8 * n +: 8];
+      @(posedge ring_clk);
+    end
+    ring_in_valid <= #(ring_skew) 1'b0;
+  endtask
+
+  // Data fields of the frames sent by frame_at, as they return.
+  task automatic timed_results(output bit [31:0] data[$]);
+    int waited = 0;
+    while (received.size() < timed_sent.size() && waited < 40) begin
+      @(posedge ring_clk);
+      waited++;
+    end
+    if (received.size() != timed_sent.size()) begin
+      fail($sformatf("%0d timed ring frames sent, %0d returned", timed_sent.size(), received.size()));
+    end
+    data.delete();
+    while (timed_sent.size() > 0) begin
+      bit [47:0] sent = timed_sent.pop_front();
+      bit [47:0] got = received.size() > 0 ? received.pop_front() : '0;
+      if (got[15:0] !== {sent[15:4], 4'hf}) fail($sformatf("timed ring frame header returned %h", got[15:0]));
+      if (sent[7] && got[47:16] !== sent[47:16]) fail("timed ring write data changed");
+      data.push_back(got[47:16]);
+    end
+  endtask
+
+  function automatic mxe_tile event_tile(bit [1:0] cls, int n);
+    mxe_tile tile = make_tile(1, 0);
+    int lane = (3 * n + 1) % LANES;
+    int row = (37 * n + 5) % ROWS;
+    case (cls)
+      CLASS_CORRECTED: tile.add_injection(PART, n % 2, lane, row, 1'b0, $urandom | 32'h1);
+      CLASS_CSUM_ONLY: tile.add_injection(PART, n % 2, 8, row, 1'b0, $urandom | 32'h1);
+      default: begin
+        tile.add_injection(PART, 0, lane, row, 1'b0, $urandom | 32'h1);
+        tile.add_injection(PART, 1, lane, 0, 1'b1, $urandom | 32'h2);
+      end
+    endcase
+    tile.compute();
+    if (tile.cls[PART] != cls) fail($sformatf("LAST tile %0d: model class %0d, expected %0d", n, tile.cls[PART], cls));
+    return tile;
+  endfunction
+
+  // One tile with its ring plan. FIND_EDGE reads the counter of the tile's class; the other
+  // plans need the edge found and return the data of their frames.
+  task automatic last_tile(mxe_tile tile, last_plan_t plan, output bit [31:0] data[$],
+                           output longint event_edge);
+    longint start;
+    longint last_drive;
+    bit driven = 1'b0;
+    bit buffer = 1'(last_round);
+    bit [7:0] counter = tile.cls[PART] == CLASS_CORRECTED ? REG_CORRECTED :
+                        (tile.cls[PART] == CLASS_CSUM_ONLY ? REG_CSUM_ONLY : REG_UNCORRECTABLE);
+    int count_before = log_model.count(tile.cls[PART]);
+    longint captures[$];
+    last_round++;
+    arm(tile);
+    if (plan != FIND_EDGE && !search.found()) fail("LAST test: event edge not found before the same-edge tiles");
+    received.delete();
+    timed_sent.delete();
+    @(posedge ring_clk);
+    start = ring_cycle;
+    event_edge = start + search.low;
+    fork
+      begin
+        drive_tile(tile, buffer, 0, last_drive);
+        driven = 1'b1;
+        check_tile(tile, buffer, last_drive);
+      end
+      begin
+        while (!driven) @(posedge ring_clk);
+        if (drive_edges < 0) drive_edges = ring_cycle - start;
+        if (ring_cycle - start != drive_edges) begin
+          fail($sformatf("tile beats ended %0d ring edges after the start, expected %0d", ring_cycle - start,
+                         drive_edges));
+        end
+      end
+      begin
+        case (plan)
+          FIND_EDGE: begin
+            if (!search.bounded()) begin
+              while (!driven) @(posedge ring_clk);
+              for (int n = 0; n < 12; n++) captures.push_back(ring_cycle + 3 + 7 * n);
+            end else if (!search.found()) begin
+              captures.push_back(start + search.middle());
+            end else begin
+              // edge found: alternate reads at the edge and one later, which must still agree
+              captures.push_back(start + search.low + last_round % 2);
+            end
+            foreach (captures[n]) frame_at(captures[n] - 1, 1'b0, counter, $urandom);
+            timed_results(data);
+            foreach (captures[n]) begin
+              if (data[n] !== 32'(count_before) && data[n] !== 32'(count_before + 1)) begin
+                fail($sformatf("counter %h reads %h during the edge search, expected %0d or %0d", counter, data[n],
+                               count_before, count_before + 1));
+              end
+              search.read_at(int'(captures[n] - start), data[n] == 32'(count_before + 1));
+            end
+          end
+          READ_AT_EVENT: begin
+            frame_at(event_edge - 1, 1'b0, REG_LAST, $urandom);
+            frame_at(event_edge + 6, 1'b0, REG_LAST, $urandom);
+            timed_results(data);
+            $display("last_log: LAST read captured at ring edge %0d, the event's edge", event_edge);
+          end
+          CLEAR_AT_EVENT: begin
+            frame_at(event_edge - 6, 1'b1, REG_LAST, $urandom | 32'h1);
+            frame_at(event_edge + 1, 1'b0, REG_LAST, $urandom);
+            timed_results(data);
+            $display("last_log: clearing write takes effect at ring edge %0d, the event's edge", event_edge);
+          end
+          default: begin
+            // the node is in reset from edge E - 3 to E + 4
+            while (ring_cycle < event_edge - 6) @(posedge ring_clk);
+            ring_reset();
+            $display("last_log: ring reset over ring edges %0d to %0d, event due at %0d", event_edge - 3,
+                     event_edge + 4, event_edge);
+          end
+        endcase
+      end
+    join
+    if (plan == FIND_EDGE) begin
+      if (!search.bounded()) begin
+        fail("no event counted within 80 ring edges of the last beat");
+      end else if (search.low > search.high) begin
+        fail($sformatf("counter reads disagree on the event edge (%0d, %0d)", search.low, search.high));
+      end
+      $display("last_log: event counted %0d to %0d ring edges after the start edge %0d", search.low, search.high,
+               start);
+    end
+  endtask
+
+  task automatic test_last_log();
+    bit [31:0] data[$];
+    bit [31:0] last_before;
+    longint event_edge;
+    mxe_tile tile;
+    power_up();
+    log_auto = 1'b0;
+
+    // class 3, then class 1 and class 2, which only count, then a second class 3
+    begin
+      bit [1:0] order[4] = '{CLASS_UNCORRECTABLE, CLASS_CORRECTED, CLASS_CSUM_ONLY, CLASS_UNCORRECTABLE};
+      foreach (order[n]) begin
+        tile = event_tile(order[n], n);
+        last_tile(tile, FIND_EDGE, data, event_edge);
+        log_model.record(tile.cls[PART], tile.event_word(PART));
+        compare_log($sformatf("last_log a, b: class %0d event %0d", order[n], n));
+      end
+    end
+    if (!search.found()) fail($sformatf("event edge not found, between %0d and %0d", search.low, search.high));
+
+    // a clearing write, whatever its data, then a class 1 event
+    write_reg(REG_LAST, $urandom | 32'h8000_0000);
+    log_model.clear_last();
+    compare_log("last_log c: after a clearing write");
+    tile = event_tile(CLASS_CORRECTED, 4);
+    last_tile(tile, FIND_EDGE, data, event_edge);
+    log_model.record(tile.cls[PART], tile.event_word(PART));
+    compare_log("last_log c: class 1 event after a clearing write");
+
+    // a read captured at the event's edge returns LAST before the event
+    last_before = log_model.last;
+    tile = event_tile(CLASS_UNCORRECTABLE, 5);
+    last_tile(tile, READ_AT_EVENT, data, event_edge);
+    log_model.record(tile.cls[PART], tile.event_word(PART));
+    if (data[0] !== last_before) begin
+      fail($sformatf("last_log d: LAST read at the event's edge %h, expected %h", data[0], last_before));
+    end
+    if (data[1] !== log_model.last) begin
+      fail($sformatf("last_log d: LAST read 7 edges after the event %h, expected %h", data[1], log_model.last));
+    end
+    compare_log("last_log d: after a read at the event's edge");
+
+    // A clearing write at the edge of a class 1 event, with LAST holding class 3: the event
+    // loads. The read two edges later would show 0 had the node counted the event after the write.
+    tile = event_tile(CLASS_CORRECTED, 6);
+    last_tile(tile, CLEAR_AT_EVENT, data, event_edge);
+    log_model.record(tile.cls[PART], tile.event_word(PART), 1'b1);
+    if (data[1] !== log_model.last) begin
+      fail($sformatf("last_log d: LAST read 2 edges after a clear at the event's edge %h, expected %h", data[1],
+                     log_model.last));
+    end
+    compare_log("last_log d: clearing write at the event's edge");
+
+    // A class 1 event pending across a ring reset is lost, with LAST holding class 3 before the
+    // reset. The next event, of class 2, loads LAST.
+    tile = event_tile(CLASS_UNCORRECTABLE, 7);
+    last_tile(tile, FIND_EDGE, data, event_edge);
+    log_model.record(tile.cls[PART], tile.event_word(PART));
+    compare_log("last_log e: class 3 before the ring reset");
+    tile = event_tile(CLASS_CORRECTED, 8);
+    last_tile(tile, RESET_AT_EVENT, data, event_edge);
+    repeat (3) @(posedge ring_clk);
+    compare_log("last_log e: after a ring reset over a pending event");
+    tile = event_tile(CLASS_CSUM_ONLY, 9);
+    last_tile(tile, FIND_EDGE, data, event_edge);
+    log_model.record(tile.cls[PART], tile.event_word(PART));
+    compare_log("last_log e: class 2 event after the ring reset");
+    log_auto = 1'b1;
+  endtask
+
   // RUN SELECTION
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -702,6 +934,7 @@ module mxe_part_tb;
       "tile": test_tile();
       "errors": test_errors();
       "ring": test_ring();
+      "last_log": test_last_log();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(posedge clk);
diff --git a/tb/mxe_top_tb.sv b/tb/mxe_top_tb.sv
index de46001..e2e8bbb 100644
--- a/tb/mxe_top_tb.sv
+++ b/tb/mxe_top_tb.sv
@@ -435,10 +435,11 @@ module mxe_top_tb;
     end
   endtask
 
-  task automatic compare_logs(string where);
+  task automatic compare_logs(string where, input bit [PARTS-1:0] which = '1);
     bit [31:0] values[PARTS][4];
-    read_logs(values);
+    read_logs(values, which);
     for (int p = 0; p < PARTS; p++) begin
+      if (!which[p]) continue;
       if (values[p][0] !== 32'(logs[p].corrected)) begin
         fail($sformatf("%s: part %0d CORRECTED %0d expected %0d", where, p, values[p][0], logs[p].corrected));
       end
@@ -836,6 +837,7 @@ module mxe_top_tb;
     end
     run_error_tiles(tiles, 0, 4, "double errors, first half");
     run_error_tiles(tiles, 5, 9, "double errors, second half");
+    last_log_rules();
   endtask
 
   task automatic test_ring_config();
@@ -1206,6 +1208,253 @@ module mxe_top_tb;
     wait_drained("after the crossing sweep");
   endtask
 
+  // LAST LOG
+  // Each tile here starts at a ring edge once the engine is idle, so that every partition
+  // counts its event the same number of ring edges after that start. The first tiles find
+  // that number from counter reads of u_part0 and u_part7 at chosen edges, and the later ones
+  // put reads, clearing writes and a ring reset at it. A frame whose byte 0 the top node
+  // samples at edge s is captured by u_part{p} at s + p + 2, and its write takes effect there
+  // at s + p + 7.
+  typedef enum int {
+    FIND_EDGE,
+    READ_AT_EVENT,
+    CLEAR_AT_EVENT,
+    RESET_AT_EVENT
+  } last_plan_t;
+
+  localparam bit [PARTS-1:0] LAST_PARTS = 8'b1001_0011;  // partitions with events, to keep the run short
+
+  mxe_edge_search search = new();
+  longint drive_edges = -1;            // ring edges from a tile's start edge to its last beat
+  int last_round = 0;
+
+  task automatic ring_send_at(longint start, bit [47:0] frame);
+    do @(posedge ring_clk); while (ring_cycle < start - 1);
+    if (ring_cycle != start - 1) fail($sformatf("ring frame for edge %0d sent at edge %0d", start, ring_cycle + 1));
+    ring_sent.push_back(frame);
+    ring_sent_time.push_back(start);
+    for (int n = 0; n < 6; n++) begin
+      ring_in_valid <= #(ring_skew) 1'b1;
+      ring_in_data <= #(ring_skew) frame[8 * n +: 8];
+      @(posedge ring_clk);
+    end
+    ring_in_valid <= #(ring_skew) 1'b0;
+    ring_in_data <= #(ring_skew) 8'($urandom);
+  endtask
+
+  task automatic read_at(int part, longint capture, bit [7:0] address);
+    ring_send_at(capture - part - 2, make_frame(1'b0, 1 + part, address, $urandom));
+  endtask
+
+  task automatic clear_at(int part, longint effect);
+    ring_send_at(effect - part - 7, make_frame(1'b1, 1 + part, REG_LAST, $urandom | 32'h1));
+  endtask
+
+  // Data fields of every frame sent since the ring was last emptied, in order.
+  task automatic timed_results(output bit [31:0] data[$]);
+    int waited = 0;
+    bit [31:0] ignored;
+    while (ring_received.size() < ring_sent.size() && waited < 100) begin
+      @(posedge ring_clk);
+      waited++;
+    end
+    data.delete();
+    foreach (ring_sent[n]) data.push_back(n < ring_received.size() ? ring_received[n][47:16] : 32'hdead_beef);
+    ring_wait(ignored);
+  endtask
+
+  function automatic mxe_tile event_tile(bit [1:0] cls, int n);
+    mxe_tile tile = make_tile(1, 0);
+    for (int p = 0; p < PARTS; p++) begin
+      int lane = (p + 3 * n + 1) % LANES;
+      int row = (37 * p + 11 * n + 5) % ROWS;
+      if (!LAST_PARTS[p]) continue;
+      case (cls)
+        CLASS_CORRECTED: tile.add_injection(p, n % 2, lane, row, 1'b0, random_mask());
+        CLASS_CSUM_ONLY: tile.add_injection(p, n % 2, 8, row, 1'b0, random_mask());
+        default: begin
+          tile.add_injection(p, 0, lane, row, 1'b0, random_mask());
+          tile.add_injection(p, 1, lane, 0, 1'b1, random_mask());
+        end
+      endcase
+    end
+    tile.compute();
+    for (int p = 0; p < PARTS; p++) begin
+      if (LAST_PARTS[p] && tile.cls[p] != cls) begin
+        fail($sformatf("LAST tile %0d part %0d: model class %0d, expected %0d", n, p, tile.cls[p], cls));
+      end
+    end
+    return tile;
+  endfunction
+
+  function automatic void record_all(mxe_tile tile);
+    for (int p = 0; p < PARTS; p++) logs[p].record(tile.cls[p], tile.event_word(p));
+  endfunction
+
+  // One tile with its ring plan. FIND_EDGE reads the counter of the tile's class in u_part7
+  // and u_part0 at the same edge; the other plans need the edge found and return the data of
+  // their frames.
+  task automatic last_tile(mxe_tile tile, last_plan_t plan, output bit [31:0] data[$], output longint event_edge);
+    longint start;
+    bit [7:0] counter = tile.cls[0] == CLASS_CORRECTED ? REG_CORRECTED :
+                        (tile.cls[0] == CLASS_CSUM_ONLY ? REG_CSUM_ONLY : REG_UNCORRECTABLE);
+    int count_before = logs[0].count(tile.cls[0]);
+    last_round++;
+    arm(tile);
+    wait_ready("LAST tile");
+    if (plan != FIND_EDGE && !search.found()) fail("LAST test: event edge not found before the same-edge tiles");
+    @(posedge ring_clk);
+    start = ring_cycle;
+    event_edge = start + search.low;
+    source_queue.push_back(tile);
+    fork
+      begin
+        while (tile.last_accept < 0) @(posedge ring_clk);
+        if (drive_edges < 0) drive_edges = ring_cycle - start;
+        if (ring_cycle - start != drive_edges) begin
+          fail($sformatf("tile beats ended %0d ring edges after the start, expected %0d", ring_cycle - start,
+                         drive_edges));
+        end
+      end
+      last_plan(tile, plan, start, counter, count_before, data);
+    join
+    wait_drained("LAST tile");
+  endtask
+
+  task automatic last_plan(mxe_tile tile, last_plan_t plan, longint start, bit [7:0] counter, int count_before,
+                           output bit [31:0] data[$]);
+    longint event_edge = start + search.low;
+    longint captures[$];
+    case (plan)
+      FIND_EDGE: begin
+        if (!search.bounded()) begin
+          while (tile.last_accept < 0) @(posedge ring_clk);
+          for (int n = 1; n <= 6; n++) captures.push_back(ring_cycle + 14 * n);
+        end else if (!search.found()) begin
+          captures.push_back(start + search.middle());
+        end else begin
+          // edge found: alternate reads at the edge and one later, which must still agree
+          captures.push_back(start + search.low + last_round % 2);
+        end
+        foreach (captures[n]) begin
+          read_at(7, captures[n], counter);
+          read_at(0, captures[n], counter);
+        end
+        timed_results(data);
+        foreach (captures[n]) begin
+          bit [31:0] late = data[2 * n];
+          bit [31:0] early = data[2 * n + 1];
+          if (late !== early || (early !== 32'(count_before) && early !== 32'(count_before + 1))) begin
+            fail($sformatf("counter %h of u_part7 and u_part0 reads %h and %h at edge %0d, expected both %0d or %0d",
+                           counter, late, early, captures[n], count_before, count_before + 1));
+          end
+          search.read_at(int'(captures[n] - start), early == 32'(count_before + 1));
+        end
+        if (!search.bounded()) begin
+          fail("no event counted within 84 ring edges of the last beat");
+        end else if (search.low > search.high) begin
+          fail($sformatf("counter reads disagree on the event edge (%0d, %0d)", search.low, search.high));
+        end
+        $display("last_log: event counted %0d to %0d ring edges after the start edge %0d", search.low, search.high,
+                 start);
+      end
+      READ_AT_EVENT: begin
+        read_at(7, event_edge, REG_LAST);
+        read_at(0, event_edge + 1, REG_LAST);
+        timed_results(data);
+        $display("last_log: u_part7 reads LAST at ring edge %0d, the event's edge, and u_part0 at %0d", event_edge,
+                 event_edge + 1);
+      end
+      CLEAR_AT_EVENT: begin
+        clear_at(7, event_edge - 1);
+        clear_at(1, event_edge);
+        read_at(0, event_edge + 1, counter);
+        timed_results(data);
+        $display("last_log: clearing writes at ring edges %0d (u_part7) and %0d (u_part1), the event's edge",
+                 event_edge - 1, event_edge);
+      end
+      default: begin
+        // partition nodes in reset from edge E - 3 to E + 4
+        while (ring_cycle < event_edge - 9) @(posedge ring_clk);
+        ring_reset(8);
+        $display("last_log: ring reset over ring edges %0d to %0d, event due at %0d", event_edge - 3, event_edge + 4,
+                 event_edge);
+      end
+    endcase
+  endtask
+
+  task automatic last_log_rules();
+    bit [31:0] data[$];
+    bit [31:0] last_before;
+    longint event_edge;
+    mxe_tile tile;
+    log_auto = 1'b0;
+    ready_percent = 100;
+    wait_drained("before the LAST tiles");
+
+    // class 3, then class 1 and class 2, which only count, then a second class 3
+    begin
+      bit [1:0] order[4] = '{CLASS_UNCORRECTABLE, CLASS_CORRECTED, CLASS_CSUM_ONLY, CLASS_UNCORRECTABLE};
+      foreach (order[n]) begin
+        tile = event_tile(order[n], n);
+        last_tile(tile, FIND_EDGE, data, event_edge);
+        record_all(tile);
+        compare_logs($sformatf("LAST a, b: class %0d event %0d", order[n], n), LAST_PARTS);
+      end
+    end
+
+    // a clearing write, whatever its data, then a class 1 event
+    for (int p = 0; p < PARTS; p++) begin
+      if (!LAST_PARTS[p]) continue;
+      write_reg(1 + p, REG_LAST, $urandom | 32'h8000_0000);
+      logs[p].clear_last();
+    end
+    compare_logs("LAST c: after clearing writes", LAST_PARTS);
+    tile = event_tile(CLASS_CORRECTED, 4);
+    last_tile(tile, FIND_EDGE, data, event_edge);
+    record_all(tile);
+    compare_logs("LAST c: class 1 event after clearing writes", LAST_PARTS);
+    if (!search.found()) fail($sformatf("event edge not found, between %0d and %0d", search.low, search.high));
+
+    // A read captured at the event's edge returns LAST before the event. The read of u_part0
+    // one edge later shows it, so the event is counted at exactly that edge.
+    last_before = logs[7].last;
+    tile = event_tile(CLASS_UNCORRECTABLE, 5);
+    last_tile(tile, READ_AT_EVENT, data, event_edge);
+    record_all(tile);
+    if (data[0] !== last_before) begin
+      fail($sformatf("LAST d: u_part7 LAST read at the event's edge %h, expected %h", data[0], last_before));
+    end
+    if (data[1] !== logs[0].last) begin
+      fail($sformatf("LAST d: u_part0 LAST read one edge after the event %h, expected %h", data[1], logs[0].last));
+    end
+    compare_logs("LAST d: after reads at the event's edge", LAST_PARTS);
+
+    // Class 1 events with LAST holding class 3: a clearing write one edge before the event in
+    // u_part7 and at the event's edge in u_part1 let the event load. u_part0's counter read one
+    // edge after the event shows it.
+    tile = event_tile(CLASS_CORRECTED, 6);
+    last_tile(tile, CLEAR_AT_EVENT, data, event_edge);
+    logs[7].clear_last();
+    for (int p = 0; p < PARTS; p++) logs[p].record(tile.cls[p], tile.event_word(p), p == 1);
+    if (data[2] !== 32'(logs[0].corrected)) begin
+      fail($sformatf("LAST d: u_part0 CORRECTED read one edge after the event %0d, expected %0d", data[2],
+                     logs[0].corrected));
+    end
+    compare_logs("LAST d: clearing writes at and before the event's edge", LAST_PARTS);
+
+    // Class 1 events pending across a ring reset are lost, with LAST holding class 3 in u_part0
+    // and u_part4 before the reset. The next event, of class 2, loads LAST.
+    tile = event_tile(CLASS_CORRECTED, 7);
+    last_tile(tile, RESET_AT_EVENT, data, event_edge);
+    compare_logs("LAST e: after a ring reset over pending events", LAST_PARTS);
+    tile = event_tile(CLASS_CSUM_ONLY, 8);
+    last_tile(tile, FIND_EDGE, data, event_edge);
+    record_all(tile);
+    compare_logs("LAST e: class 2 event after the ring reset", LAST_PARTS);
+    log_auto = 1'b1;
+  endtask
+
   // RUN SELECTION
   initial begin
     void'($value$plusargs("test=%s", test_name));
