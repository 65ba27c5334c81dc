`timescale 1ns/1ps

module scan_shift_tb;

`ifdef MXE_TOP
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 5;
`endif
  localparam real PERIOD = 10.0;  // both clocks at 100 MHz in shift mode

  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN UNDER TEST
  // Resets are held, since the scan mux sits after the reset logic and SE
  // selects SI whatever the reset does.
`ifdef MXE_TOP
  mxe_top u_dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (1'b0),
    .ring_rst_n    (1'b0),
    .op_valid      (1'b0),
    .op_ready      (),
    .op_data       ('0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_data      (),
    .res_last      (),
    .res_status    (),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  mxe_part u_dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b0),
    .opr_valid     (1'b0),
    .opr_a         ('0),
    .opr_b         ('0),
    .opr_f         ('0),
    .opr_beat      ('0),
    .opr_pass      ('0),
    .opr_buf       (1'b0),
    .opr_first     (1'b0),
    .opr_last      (1'b0),
    .drn_req       (1'b0),
    .drn_buf       (1'b0),
    .drn_row       ('0),
    .drn_half      (1'b0),
    .drn_valid     (),
    .drn_data      (),
    .sts_valid     (),
    .sts_class     (),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // CHAIN STATE
  // Every flop starts unknown, so a chain output stays unknown until the first
  // bit shifted in arrives. That edge count is the chain length.
  bit   shifted [CHAINS][$];         // bits shifted in, in order
  int   length [CHAINS];             // -1 until the first bit arrives
  bit   inverted [CHAINS];
  int   expected [CHAINS];           // 0 where no expected length is given
  int   edges;
  int   errors;

  function automatic void read_expected(string path);
    int file;
    int index;
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d", index, value) == 2) begin
      if (index < 0 || index >= CHAINS) begin
        $fatal(1, "%s: chain %0d out of range", path, index);
      end
      expected[index] = value;
    end
    $fclose(file);
  endfunction

  // One shift: drive the next bit of every chain, clock once, check the outputs.
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted[chain].push_back(bits[chain]);
    end
    #(PERIOD / 2);
    clk = 1'b1;
    ring_clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    ring_clk = 1'b0;
    edges++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        if (!$isunknown(scan_out[chain])) begin
          length[chain] = edges;
          inverted[chain] = (scan_out[chain] != shifted[chain][0]);
        end
      end else if ($isunknown(scan_out[chain])) begin
        if (errors < 20) $error("chain %0d: unknown output after %0d edges", chain, edges);
        errors++;
      end else if (scan_out[chain] != (shifted[chain][edges - length[chain]] ^ inverted[chain])) begin
        if (errors < 20) $error("chain %0d: bit %0d came out as %b, expected %b", chain,
                                edges - length[chain], scan_out[chain],
                                shifted[chain][edges - length[chain]] ^ inverted[chain]);
        errors++;
      end
    end
  endtask

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > result) result = length[chain];
    end
    return result;
  endfunction

  function automatic bit all_arrived();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int    max_edges;
    int    margin;
    string expected_path;

    if (!$value$plusargs("max_edges=%d", max_edges)) max_edges = 20000;
    if (!$value$plusargs("margin=%d", margin)) margin = 64;
    foreach (length[chain]) begin
      length[chain] = -1;
      expected[chain] = 0;
    end
    if ($value$plusargs("expected=%s", expected_path)) read_expected(expected_path);
    edges = 0;
    errors = 0;
    #(PERIOD);

    // WALKING ONE
    // A single one, then zeros, until every chain has delivered it.
    shift('1);
    while (!all_arrived() && edges < max_edges) begin
      shift('0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $error("chain %0d: nothing arrived within %0d edges", chain, max_edges);
        errors++;
      end
    end
    repeat (margin) shift('0);

    // RANDOM PATTERN
    // Long enough that every chain is refilled with random bits and unloads them.
    if (all_arrived()) begin
      repeat (longest() + margin) shift(CHAINS'({$urandom, $urandom}));
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0b", chain, length[chain], inverted[chain]);
      if (length[chain] == 0) begin
        $error("chain %0d: output follows the input with no flop", chain);
        errors++;
      end
      if (expected[chain] != 0 && length[chain] != expected[chain]) begin
        $error("chain %0d: length %0d, the layout reports %0d", chain, length[chain], expected[chain]);
        errors++;
      end
    end
    if (errors != 0) begin
      $error("scan shift: %0d errors after %0d edges", errors, edges);
    end else begin
      $display("scan shift: %0d chains passed after %0d edges", CHAINS, edges);
    end
    $finish;
  end

endmodule
