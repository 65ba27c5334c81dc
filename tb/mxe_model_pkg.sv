package mxe_model_pkg;

  // SIZES
  localparam int PARTS = 8;
  localparam int LANES = 8;
  localparam int COLS = 64;
  localparam int ROWS = 128;
  localparam int KDIM = 64;
  localparam int PASSES = 130;
  localparam int BEATS = 32;
  localparam int BLOCK_BEATS = PASSES * BEATS;
  localparam int DRAIN_BEATS = ROWS * PARTS * 2;
  localparam int OP_WIDTH = 16 + 16 * COLS;

  // Fixed stage counts around the check, so that the check latency is the remainder.
  localparam int LATENCY_FIXED = 147;
  localparam int LATENCY_TOTAL = 151;
  localparam int STATUS_EDGE = 141;

  // CLASSES
  localparam bit [1:0] CLASS_CLEAN = 2'd0;
  localparam bit [1:0] CLASS_CORRECTED = 2'd1;
  localparam bit [1:0] CLASS_CSUM_ONLY = 2'd2;
  localparam bit [1:0] CLASS_UNCORRECTABLE = 2'd3;

  // RING ADDRESSES
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h01;
  localparam bit [7:0] REG_CORRECTED = 8'h00;
  localparam bit [7:0] REG_UNCORRECTABLE = 8'h01;
  localparam bit [7:0] REG_CSUM_ONLY = 8'h02;
  localparam bit [7:0] REG_LAST = 8'h03;
  localparam bit [7:0] REG_INJ0 = 8'h04;
  localparam bit [7:0] REG_INJ0_MASK = 8'h05;
  localparam bit [7:0] REG_INJ1 = 8'h06;
  localparam bit [7:0] REG_INJ1_MASK = 8'h07;
  localparam bit [7:0] REG_INJ_ARM = 8'h08;

  typedef logic [OP_WIDTH-1:0] op_beat_t;

  typedef struct packed {
    bit        enable;
    bit        csrow;
    bit [3:0]  lane;
    bit [6:0]  row;
    bit [31:0] mask;
  } inj_entry_t;

  // INJ0 and INJ1 register image of one entry
  function automatic bit [31:0] inj_word(inj_entry_t entry);
    return {15'd0, entry.enable, 3'd0, entry.csrow, entry.lane, 1'b0, entry.row};
  endfunction

  function automatic inj_entry_t make_entry(int lane, int row, bit csrow, bit [31:0] mask);
    inj_entry_t entry;
    entry.enable = 1'b1;
    entry.csrow = csrow;
    entry.lane = 4'(lane);
    entry.row = 7'(row);
    entry.mask = mask;
    return entry;
  endfunction

  // LAST register image of one event
  function automatic bit [31:0] last_word(int row, int lane, bit [1:0] cls, int tile);
    return {16'(tile), 2'd0, cls, 4'(lane), 1'b0, 7'(row)};
  endfunction

  // ONE TILE BLOCK
  class mxe_tile;
    int kb;
    int number;
    byte a[];                            // [block][row][k]
    byte b[];                            // [block][k][column]
    byte filler[];                       // A field of passes 128 and 129, which the engine ignores
    inj_entry_t inj[PARTS][2];
    bit [31:0] c_true[ROWS][COLS];
    bit [31:0] c_out[ROWS][COLS];
    bit [1:0] cls[PARTS];
    int loc_row[PARTS];
    int loc_lane[PARTS];
    bit [31:0] row_syndrome_first[PARTS];
    int buffer;                          // tile buffer, where the bench follows it
    longint first_accept;                // bench timestamps in core cycles
    longint last_accept;
    longint first_result;
    longint last_result;

    function new(int kb_in);
      kb = kb_in;
      number = -1;
      buffer = -1;
      first_accept = -1;
      last_accept = -1;
      first_result = -1;
      last_result = -1;
      a = new[kb * ROWS * KDIM];
      b = new[kb * KDIM * COLS];
      filler = new[kb * 2 * BEATS * 2];
      foreach (inj[p, e]) inj[p][e] = '0;
    endfunction

    function automatic int a_index(int blk, int row, int k);
      return (blk * ROWS + row) * KDIM + k;
    endfunction

    function automatic int b_index(int blk, int k, int col);
      return (blk * KDIM + k) * COLS + col;
    endfunction

    // Mode 0 full range, 1 all -128, 2 only -128 and 127, 3 small values.
    function void fill(int mode);
      foreach (a[n]) a[n] = pick(mode);
      foreach (b[n]) b[n] = pick(mode);
      foreach (filler[n]) filler[n] = byte'($urandom);
    endfunction

    static function byte pick(int mode);
      case (mode)
        1: return -8'sd128;
        2: return ($urandom % 2) ? 8'sd127 : -8'sd128;
        3: return byte'(int'($urandom % 7) - 3);
        default: return byte'($urandom);
      endcase
    endfunction

    function void add_injection(int part, int entry, int lane, int row, bit csrow, bit [31:0] mask);
      inj[part][entry] = make_entry(lane, row, csrow, mask);
    endfunction

    function bit has_injection(int part);
      return inj[part][0].enable || inj[part][1].enable;
    endfunction

    // A checksum row e[k] of one K-block, 15-bit signed
    function automatic int e_sum(int blk, int k);
      int total = 0;
      for (int row = 0; row < ROWS; row++) total += int'(a[a_index(blk, row, k)]);
      return total;
    endfunction

    // OPERAND BEAT
    function automatic op_beat_t op_data(int index);
      op_beat_t beat;
      int blk = index / BLOCK_BEATS;
      int pass = (index % BLOCK_BEATS) / BEATS;
      int t = index % BEATS;
      if (pass < ROWS) begin
        beat[7:0] = a[a_index(blk, pass, 2 * t)];
        beat[15:8] = a[a_index(blk, pass, 2 * t + 1)];
      end else begin
        beat[7:0] = filler[((blk * 2 + pass - ROWS) * BEATS + t) * 2];
        beat[15:8] = filler[((blk * 2 + pass - ROWS) * BEATS + t) * 2 + 1];
      end
      for (int col = 0; col < COLS; col++) begin
        beat[16 + 16 * col +: 8] = b[b_index(blk, 2 * t, col)];
        beat[16 + 16 * col + 8 +: 8] = b[b_index(blk, 2 * t + 1, col)];
      end
      return beat;
    endfunction

    function int total_beats();
      return kb * BLOCK_BEATS;
    endfunction

    // REFERENCE RESULT AND CHECK
    function void compute();
      bit [31:0] stored[ROWS][LANES + 1];
      bit [31:0] csum_row[LANES + 1];
      bit [31:0] row_syn[ROWS];
      bit [31:0] col_syn[LANES + 1];
      bit [31:0] colsum[LANES + 1];

      foreach (c_true[row, col]) begin
        bit [31:0] acc = '0;
        for (int blk = 0; blk < kb; blk++) begin
          for (int k = 0; k < KDIM; k++) begin
            acc += 32'(int'(a[a_index(blk, row, k)]) * int'(b[b_index(blk, k, col)]));
          end
        end
        c_true[row][col] = acc;
      end
      c_out = c_true;

      for (int part = 0; part < PARTS; part++) begin
        // lanes and checksum lane
        for (int row = 0; row < ROWS; row++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            stored[row][lane] = c_true[row][LANES * part + lane];
          end
          stored[row][LANES] = '0;
        end
        foreach (csum_row[j]) csum_row[j] = '0;
        for (int blk = 0; blk < kb; blk++) begin
          for (int k = 0; k < KDIM; k++) begin
            int e_val = e_sum(blk, k);
            int e_low = e_val & 255;
            int e_high = e_val >>> 8;
            int f_k = 0;
            for (int lane = 0; lane < LANES; lane++) f_k += int'(b[b_index(blk, k, LANES * part + lane)]);
            for (int row = 0; row < ROWS; row++) begin
              stored[row][LANES] += 32'(int'(a[a_index(blk, row, k)]) * f_k);
            end
            for (int lane = 0; lane < LANES; lane++) begin
              int bv = int'(b[b_index(blk, k, LANES * part + lane)]);
              csum_row[lane] += 32'(e_low * bv) + (32'(e_high * bv) << 8);
            end
            csum_row[LANES] += 32'(e_low * f_k) + (32'(e_high * f_k) << 8);
          end
        end

        // injected faults on the final writes
        for (int entry = 0; entry < 2; entry++) begin
          inj_entry_t ie = inj[part][entry];
          if (ie.enable) begin
            if (ie.csrow) begin
              if (ie.lane <= LANES) csum_row[ie.lane] ^= ie.mask;
            end else if (ie.lane <= LANES) begin
              stored[ie.row][ie.lane] ^= ie.mask;
            end
          end
        end

        // row and column syndromes
        foreach (colsum[j]) colsum[j] = '0;
        for (int row = 0; row < ROWS; row++) begin
          bit [31:0] sum = '0;
          for (int lane = 0; lane < LANES; lane++) sum += stored[row][lane];
          row_syn[row] = sum - stored[row][LANES];
          for (int j = 0; j <= LANES; j++) colsum[j] += stored[row][j];
        end
        for (int j = 0; j <= LANES; j++) col_syn[j] = colsum[j] - csum_row[j];

        classify(part, stored, row_syn, col_syn);

        for (int row = 0; row < ROWS; row++) begin
          for (int lane = 0; lane < LANES; lane++) c_out[row][LANES * part + lane] = stored[row][lane];
        end
      end
    endfunction

    function void classify(int part, ref bit [31:0] stored[ROWS][LANES + 1], ref bit [31:0] row_syn[ROWS],
                           ref bit [31:0] col_syn[LANES + 1]);
      int bad_rows = 0;
      int first_row = 0;
      int bad_cols = 0;
      int bad_col = 0;
      bit [31:0] syndrome = '0;
      for (int row = ROWS - 1; row >= 0; row--) begin
        if (row_syn[row] != 0) begin
          bad_rows++;
          first_row = row;
        end
      end
      for (int j = 0; j <= LANES; j++) begin
        if (col_syn[j] != 0) begin
          bad_cols++;
          bad_col = j;
        end
      end
      syndrome = row_syn[first_row];
      row_syndrome_first[part] = bad_rows > 0 ? syndrome : '0;
      loc_row[part] = bad_rows > 0 ? first_row : 0;
      loc_lane[part] = 15;
      cls[part] = CLASS_UNCORRECTABLE;
      if (bad_rows == 0 && bad_cols == 0) begin
        cls[part] = CLASS_CLEAN;
      end else if (bad_rows == 1) begin
        if (bad_cols == 1 && bad_col < LANES && col_syn[bad_col] == syndrome) begin
          cls[part] = CLASS_CORRECTED;
          loc_lane[part] = bad_col;
          stored[first_row][bad_col] -= syndrome;
        end else if (bad_cols == 1 && bad_col == LANES && col_syn[LANES] == -syndrome) begin
          cls[part] = CLASS_CSUM_ONLY;
          loc_lane[part] = LANES;
        end
      end else if (bad_rows == 0 && bad_cols == 1) begin
        cls[part] = CLASS_CSUM_ONLY;
        loc_lane[part] = bad_col;
      end
    endfunction

    // RESULT BEATS
    function automatic logic [127:0] res_data(int index);
      logic [127:0] data;
      int row = index / (PARTS * 2);
      int part = (index / 2) % PARTS;
      int half = index % 2;
      for (int q = 0; q < 4; q++) data[32 * q +: 32] = c_out[row][LANES * part + 4 * half + q];
      return data;
    endfunction

    function automatic bit [1:0] res_status(int index);
      return cls[(index / 2) % PARTS];
    endfunction

    function automatic bit res_last(int index);
      return index == DRAIN_BEATS - 1;
    endfunction

    // Drain of one partition: row and half as the partition serves them
    function automatic logic [127:0] part_data(int part, int row, int half);
      logic [127:0] data;
      for (int q = 0; q < 4; q++) data[32 * q +: 32] = c_out[row][LANES * part + 4 * half + q];
      return data;
    endfunction

    function bit [31:0] event_word(int part);
      return last_word(loc_row[part], loc_lane[part], cls[part], number);
    endfunction
  endclass

  // ERROR LOG OF ONE PARTITION NODE
  // LAST keeps a class 3 event against later class 1 and 2 events until a clearing write
  // (an owned write to LAST). A clearing write at the event's own edge clears first, and
  // the event then loads LAST whatever its class.
  class mxe_error_log;
    int corrected;
    int uncorrectable;
    int csum_only;
    bit [31:0] last;

    function new();
      clear();
    endfunction

    // ring reset
    function void clear();
      corrected = 0;
      uncorrectable = 0;
      csum_only = 0;
      last = '0;
    endfunction

    // One node edge: an event of class cls (0 for none), with or without a clearing write.
    function void record(bit [1:0] cls, bit [31:0] word, bit clearing = 1'b0);
      bit keep = last[13:12] == CLASS_UNCORRECTABLE && cls != CLASS_UNCORRECTABLE && !clearing;
      if (clearing) last = '0;
      case (cls)
        CLASS_CORRECTED: if (corrected < 65535) corrected++;
        CLASS_UNCORRECTABLE: if (uncorrectable < 65535) uncorrectable++;
        CLASS_CSUM_ONLY: if (csum_only < 65535) csum_only++;
        default: return;
      endcase
      if (!keep) last = word;
    endfunction

    // clearing write with no event at its edge
    function void clear_last();
      record(CLASS_CLEAN, '0, 1'b1);
    endfunction

    function int count(bit [1:0] cls);
      case (cls)
        CLASS_CORRECTED: return corrected;
        CLASS_UNCORRECTABLE: return uncorrectable;
        CLASS_CSUM_ONLY: return csum_only;
        default: return 0;
      endcase
    endfunction
  endclass

  // EVENT EDGE SEARCH
  // Bounds of the ring edge, counted from a reference edge of each tile, at which the node
  // counts the tile's event. A counter read captured at edge c shows the event only if it was
  // counted before c.
  class mxe_edge_search;
    int low;
    int high;

    function new();
      low = 0;
      high = 1 << 30;
    endfunction

    function void read_at(int capture, bit counted);
      if (counted && capture - 1 < high) high = capture - 1;
      if (!counted && capture > low) low = capture;
    endfunction

    function bit bounded();
      return high < (1 << 30);
    endfunction

    function bit found();
      return low == high;
    endfunction

    // capture edge that halves the bounds
    function int middle();
      return low + (high - low) / 2 + 1;
    endfunction
  endclass

  // CONFIGURATION APPLICATION IN THE CORE
  class mxe_config;
    bit shadow_enable;
    int shadow_kb_m1;
    bit applied_enable;
    int applied_kb_m1;

    function new();
      core_reset();
      shadow_enable = 1'b1;
      shadow_kb_m1 = 0;
    endfunction

    function void core_reset();
      applied_enable = 1'b0;
      applied_kb_m1 = 0;
    endfunction

    // One step at a tile boundary or while idle
    function void settle(bit idle);
      if (shadow_enable == 1'b0) applied_enable = 1'b0;
      if (!applied_enable && idle) applied_kb_m1 = shadow_kb_m1;
      if (shadow_enable && shadow_kb_m1 == applied_kb_m1) applied_enable = 1'b1;
    endfunction
  endclass

  // MACRO ACCESS SCHEDULE
  // Phases of one tile buffer, as the specification's access schedule lists them.
  typedef enum int {
    PHASE_IDLE,
    PHASE_FIRST,
    PHASE_LATER,
    PHASE_CHECK,
    PHASE_DRAIN
  } phase_t;

  localparam int BUFFER_BANKS = 4;
  localparam int CSUM_MACRO = BUFFER_BANKS;  // macro index after the four data banks of a buffer
  localparam int QUEUE_LIMIT = 4;
  localparam int QUEUE_EMPTY_CYCLES = 4;

  // Reads and writes that one macro of buffer u takes in one phase.
  function automatic void scheduled_accesses(phase_t phase, int macro, int correction_bank, output int reads,
                                             output int writes);
    bit csum = macro == CSUM_MACRO;
    reads = 0;
    writes = 0;
    case (phase)
      PHASE_FIRST: writes = ROWS;
      PHASE_LATER: begin
        reads = ROWS;
        writes = ROWS;
      end
      PHASE_CHECK: begin
        reads = ROWS;
        writes = macro == correction_bank ? 1 : 0;
      end
      PHASE_DRAIN: reads = csum ? 0 : ROWS;
      default: ;
    endcase
  endfunction

  function automatic string phase_name(phase_t phase, int kblock);
    case (phase)
      PHASE_FIRST: return "first K-block";
      PHASE_LATER: return $sformatf("K-block %0d", kblock);
      PHASE_CHECK: return "check and correction";
      PHASE_DRAIN: return "drain";
      default: return "idle";
    endcase
  endfunction

  // Number written after key in text, or -1.
  function automatic int number_after(string text, string key);
    for (int start = 0; start + key.len() < text.len(); start++) begin
      if (text.substr(start, start + key.len() - 1) == key) begin
        int value = 0;
        int digits = 0;
        for (int n = start + key.len(); n < text.len() && text[n] >= "0" && text[n] <= "9"; n++) begin
          value = 10 * value + int'(text[n] - "0");
          digits++;
        end
        if (digits > 0) return value;
      end
    end
    return -1;
  endfunction

  // MACRO ACCESS MONITOR
  // Counts every macro access against the schedule of its buffer's phase. The queue's
  // occupancy is seen from the macros alone: a checksum-lane word enters the queue at the
  // edge that issues the data banks' row write, and leaves it at the edge that issues its
  // own write. Sampled once per cycle after the macros' edge.
  class mxe_access_monitor;
    int parts;
    string errors[$];
    int reported;

    int bank_part[$];                  // per model slot
    int bank_index[$];
    int csum_part[$];
    int unsigned bank_reads_before[$];
    int unsigned bank_writes_before[$];
    int unsigned csum_reads_before[$];
    int unsigned csum_writes_before[$];
    int unsigned bank_accesses_before;
    int unsigned csum_accesses_before;

    phase_t phase[PARTS][2];
    int kblock[PARTS][2];
    int correction_bank[PARTS][2];
    int reads[PARTS][2][BUFFER_BANKS + 1];
    int writes[PARTS][2][BUFFER_BANKS + 1];
    int next_check_row[PARTS][2];
    longint last_check_read[PARTS][2];

    longint row_writes[PARTS];
    longint csum_writes[PARTS];
    longint empty_due[PARTS];
    longint pushed_by_last_read[PARTS];
    bit queue_reported[PARTS];
    int phases_checked;

    function new(int parts_in);
      parts = parts_in;
      reported = 0;
      phases_checked = 0;
      foreach (queue_reported[p]) queue_reported[p] = 1'b0;
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < PARTS; p++) begin
        for (int u = 0; u < 2; u++) begin
          phase[p][u] = PHASE_IDLE;
          kblock[p][u] = 0;
          correction_bank[p][u] = -1;
          next_check_row[p][u] = 0;
          last_check_read[p][u] = -1;
          foreach (reads[p][u][m]) begin
            reads[p][u][m] = 0;
            writes[p][u][m] = 0;
          end
        end
        row_writes[p] = 0;
        csum_writes[p] = 0;
        empty_due[p] = -1;
        pushed_by_last_read[p] = 0;
      end
    endfunction

    // Finds every macro of the design in the models' lists by its instance name.
    function void bind_models();
      int seen[PARTS][2 * BUFFER_BANKS + 1];
      foreach (seen[p, m]) seen[p][m] = 0;
      bank_part.delete();
      bank_index.delete();
      csum_part.delete();
      foreach (fakeram7_128x64_access::name[slot]) begin
        string name = fakeram7_128x64_access::name[slot];
        int part = parts == 1 ? 0 : number_after(name, "u_part");
        int bank = number_after(name, "u_bank");
        if (part < 0 || part >= parts || bank < 0 || bank >= 2 * BUFFER_BANKS) begin
          report($sformatf("128x64 instance %s is no bank of the design", name));
          part = 0;
          bank = 0;
        end
        seen[part][bank]++;
        bank_part.push_back(part);
        bank_index.push_back(bank);
      end
      foreach (fakeram7_256x32_access::name[slot]) begin
        string name = fakeram7_256x32_access::name[slot];
        int part = parts == 1 ? 0 : number_after(name, "u_part");
        if (part < 0 || part >= parts) begin
          report($sformatf("256x32 instance %s is in no partition", name));
          part = 0;
        end
        seen[part][2 * BUFFER_BANKS]++;
        csum_part.push_back(part);
      end
      for (int p = 0; p < parts; p++) begin
        for (int m = 0; m <= 2 * BUFFER_BANKS; m++) begin
          if (seen[p][m] != 1) begin
            report($sformatf("part %0d %s: %0d model instances found, expected 1", p,
                             m < 2 * BUFFER_BANKS ? $sformatf("bank %0d", m) : "256x32", seen[p][m]));
          end
        end
      end
      bank_reads_before = fakeram7_128x64_access::reads;
      bank_writes_before = fakeram7_128x64_access::writes;
      csum_reads_before = fakeram7_256x32_access::reads;
      csum_writes_before = fakeram7_256x32_access::writes;
      bank_accesses_before = fakeram7_128x64_access::accesses;
      csum_accesses_before = fakeram7_256x32_access::accesses;
    endfunction

    // Closes the buffer's current phase against the schedule and opens the next one.
    function void enter(int part, bit buffer, phase_t next, int next_kblock = 0, int next_correction = -1);
      if (phase[part][buffer] != PHASE_IDLE) phases_checked++;
      for (int m = 0; m <= BUFFER_BANKS; m++) begin
        int want_reads;
        int want_writes;
        scheduled_accesses(phase[part][buffer], m, correction_bank[part][buffer], want_reads, want_writes);
        if (reads[part][buffer][m] != want_reads || writes[part][buffer][m] != want_writes) begin
          report($sformatf("part %0d %s, %s: %0d reads and %0d writes, expected %0d and %0d", part,
                           macro_name(buffer, m), phase_name(phase[part][buffer], kblock[part][buffer]),
                           reads[part][buffer][m], writes[part][buffer][m], want_reads, want_writes));
        end
        reads[part][buffer][m] = 0;
        writes[part][buffer][m] = 0;
      end
      if (phase[part][buffer] == PHASE_CHECK && next_check_row[part][buffer] != ROWS) begin
        report($sformatf("part %0d buffer %0d: the check read rows up to %0d, expected 0 to %0d in order",
                         part, buffer, next_check_row[part][buffer] - 1, ROWS - 1));
      end
      phase[part][buffer] = next;
      kblock[part][buffer] = next_kblock;
      correction_bank[part][buffer] = next_correction;
      next_check_row[part][buffer] = 0;
    endfunction

    function string macro_name(bit buffer, int macro);
      if (macro == CSUM_MACRO) return $sformatf("256x32 words of buffer %0d", buffer);
      return $sformatf("bank %0d", BUFFER_BANKS * buffer + macro);
    endfunction

    function void count(int part, bit buffer, int macro, bit write, int address, longint cycle);
      if (phase[part][buffer] == PHASE_IDLE) begin
        report($sformatf("part %0d %s took a %s of word %0d while buffer %0d is idle", part,
                         macro_name(buffer, macro), write ? "write" : "read", address, buffer));
      end
      if (write) writes[part][buffer][macro]++;
      else reads[part][buffer][macro]++;

      // row writes of compute, each of which queues one checksum-lane word
      if (write && macro == 0 && (phase[part][buffer] == PHASE_FIRST || phase[part][buffer] == PHASE_LATER)) begin
        row_writes[part]++;
      end
      if (macro != CSUM_MACRO) return;
      if (write) csum_writes[part]++;

      // check reads: rows 0 to 127 of the buffer on consecutive cycles
      if (!write && phase[part][buffer] == PHASE_CHECK) begin
        int row = address % ROWS;
        if (row != next_check_row[part][buffer]) begin
          report($sformatf("part %0d: check of buffer %0d read row %0d, expected row %0d", part, buffer, row,
                           next_check_row[part][buffer]));
        end else if (row > 0 && cycle != last_check_read[part][buffer] + 1) begin
          report($sformatf("part %0d: check of buffer %0d read row %0d %0d cycles after row %0d, expected 1",
                           part, buffer, row, cycle - last_check_read[part][buffer], row - 1));
        end
        next_check_row[part][buffer] = row + 1;
        last_check_read[part][buffer] = cycle;
        if (row == ROWS - 1) begin
          empty_due[part] = cycle + QUEUE_EMPTY_CYCLES;
          pushed_by_last_read[part] = row_writes[part];
        end
      end
    endfunction

    // One sample after the macros' edge of this cycle. In a core reset every access is
    // ignored and the buffers start again from idle.
    function void sample(longint cycle, bit in_reset);
      bit quiet = fakeram7_128x64_access::accesses == bank_accesses_before &&
                  fakeram7_256x32_access::accesses == csum_accesses_before;
      bank_accesses_before = fakeram7_128x64_access::accesses;
      csum_accesses_before = fakeram7_256x32_access::accesses;
      if (in_reset) clear();
      if (!quiet) sweep(cycle, in_reset);
      if (in_reset) return;

      // queue occupancy, and the queue empty again after a check's last read
      for (int p = 0; p < parts; p++) begin
        longint held = row_writes[p] - csum_writes[p];
        if ((held < 0 || held > QUEUE_LIMIT) && !queue_reported[p]) begin
          queue_reported[p] = 1'b1;
          report($sformatf("part %0d: the 256x32 has taken %0d checksum-lane writes for %0d row writes",
                           p, csum_writes[p], row_writes[p]),
                 $sformatf("which leaves %0d words queued, expected 0 to %0d", held, QUEUE_LIMIT));
        end
        if (cycle == empty_due[p] && csum_writes[p] < pushed_by_last_read[p]) begin
          report($sformatf("part %0d: %0d checksum-lane words still queued %0d cycles after the check's last read",
                           p, pushed_by_last_read[p] - csum_writes[p], QUEUE_EMPTY_CYCLES), "expected 0");
        end
      end
    endfunction

    // Counts the accesses of every macro whose counts moved since the last sample.
    function void sweep(longint cycle, bit in_reset);
      foreach (bank_part[slot]) begin
        int unsigned now_reads = fakeram7_128x64_access::reads[slot];
        int unsigned now_writes = fakeram7_128x64_access::writes[slot];
        int bank = bank_index[slot];
        bit buffer = 1'(bank / BUFFER_BANKS);
        if (!in_reset && now_reads != bank_reads_before[slot]) begin
          count(bank_part[slot], buffer, bank % BUFFER_BANKS, 1'b0, fakeram7_128x64_access::address[slot], cycle);
        end
        if (!in_reset && now_writes != bank_writes_before[slot]) begin
          count(bank_part[slot], buffer, bank % BUFFER_BANKS, 1'b1, fakeram7_128x64_access::address[slot], cycle);
        end
        bank_reads_before[slot] = now_reads;
        bank_writes_before[slot] = now_writes;
      end
      foreach (csum_part[slot]) begin
        int unsigned now_reads = fakeram7_256x32_access::reads[slot];
        int unsigned now_writes = fakeram7_256x32_access::writes[slot];
        int address = fakeram7_256x32_access::address[slot];
        if (!in_reset && now_reads != csum_reads_before[slot]) begin
          count(csum_part[slot], 1'(address / ROWS), CSUM_MACRO, 1'b0, address, cycle);
        end
        if (!in_reset && now_writes != csum_writes_before[slot]) begin
          count(csum_part[slot], 1'(address / ROWS), CSUM_MACRO, 1'b1, address, cycle);
        end
        csum_reads_before[slot] = now_reads;
        csum_writes_before[slot] = now_writes;
      end
    endfunction

    // The first few messages are kept, which is enough to show a fault.
    function void report(string message, string detail = "");
      if (reported < 40) errors.push_back(detail == "" ? message : {message, ", ", detail});
      reported++;
    endfunction

    // Closes every buffer's phase at the end of a test.
    function void finish();
      for (int p = 0; p < parts; p++) begin
        for (int u = 0; u < 2; u++) enter(p, 1'(u), PHASE_IDLE);
      end
      if (phases_checked == 0) report("no phase of a tile block was checked against the access schedule");
    endfunction
  endclass

endpackage
