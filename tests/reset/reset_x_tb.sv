`timescale 1ns/1ps

module reset_x_tb;

`ifdef MXE_TOP
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 5;
`endif

  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  real shift_period_ns = 10.0;
  real core_skew;
  real ring_skew;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic clocks_on = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;

  // CLOCKS
  // Inputs change a quarter period after the sampling edge. The ring clock
  // starts out of phase with the core clock, as the two are asynchronous.
  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(ring_period_ns * 0.37);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // DESIGN UNDER TEST
  // Control inputs are idle. Data inputs stay unknown, so that nothing but the
  // resets can make the control outputs known.
`ifdef MXE_TOP
  logic         op_ready;
  logic         res_valid;
  logic         res_last;
  logic [1:0]   res_status;
  logic         ring_out_valid;
  logic [127:0] res_data;
  logic [7:0]   ring_out_data;
  logic [CHAINS-1:0] scan_out;

  mxe_top u_dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .op_valid      (1'b0),
    .op_ready      (op_ready),
    .op_data       ('x),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_status    (res_status),
    .ring_in_valid (1'b0),
    .ring_in_data  ('x),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wire [4:0] core_controls = {op_ready, res_valid, res_last, res_status};
  wire [0:0] ring_controls = ring_out_valid;
  localparam string CORE_NAMES = "op_ready res_valid res_last res_status[1:0]";
`else
  logic         drn_valid;
  logic         sts_valid;
  logic [1:0]   sts_class;
  logic         ring_out_valid;
  logic [127:0] drn_data;
  logic [7:0]   ring_out_data;
  logic [CHAINS-1:0] scan_out;

  mxe_part u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .opr_valid     (1'b0),
    .opr_a         ('x),
    .opr_b         ('x),
    .opr_f         ('x),
    .opr_beat      ('x),
    .opr_pass      ('x),
    .opr_buf       (1'bx),
    .opr_first     (1'bx),
    .opr_last      (1'bx),
    .drn_req       (1'b0),
    .drn_buf       (1'bx),
    .drn_row       ('x),
    .drn_half      (1'bx),
    .drn_valid     (drn_valid),
    .drn_data      (drn_data),
    .sts_valid     (sts_valid),
    .sts_class     (sts_class),
    .ring_in_valid (1'b0),
    .ring_in_data  ('x),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wire [3:0] core_controls = {drn_valid, sts_valid, sts_class};
  wire [0:0] ring_controls = ring_out_valid;
  localparam string CORE_NAMES = "drn_valid sts_valid sts_class[1:0]";
`endif

  // CHECKS
  // Each domain's outputs are checked at every edge of its own clock once
  // close_edge edges have passed since its reset pin fell.
  int  close_edge = 5;
  bit  core_checking = 1'b0;
  bit  ring_checking = 1'b0;
  int  errors = 0;
  int  core_checks = 0;
  int  ring_checks = 0;

  always @(posedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(core_controls)) begin
        if (errors < 20) $error("core control outputs unknown at %0t: {%s} = %b", $time, CORE_NAMES, core_controls);
        errors++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_controls)) begin
        if (errors < 20) $error("ring_out_valid unknown at %0t", $time);
        errors++;
      end
    end
  end

  // SCAN LOAD
  // Both clocks shift together at the shift period. The chains are filled with
  // random bits or left unknown, and the resets then have to clear what matters.
  task automatic scan_load(string fill, int shift_edges);
    scan_en = 1'b1;
    for (int shift = 0; shift < shift_edges; shift++) begin
      scan_in = (fill == "random") ? CHAINS'({$urandom, $urandom}) : 'x;
      #(shift_period_ns / 2.0);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(shift_period_ns / 2.0);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
    scan_in = 'x;
    #(shift_period_ns / 2.0);
    scan_en = 1'b0;
  endtask

  initial begin
    string fill;
    int    shift_edges;
    int    core_low;
    int    ring_low = 8;
    int    idle_cycles;
    real   ring_delay_ns;

    if (!$value$plusargs("scan_load=%s", fill)) fill = "none";
    if (!$value$plusargs("shift_edges=%d", shift_edges)) shift_edges = 3000;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 4000;
    if (!$value$plusargs("ring_delay_ns=%f", ring_delay_ns)) ring_delay_ns = 0.0;
    core_skew = period_ns / 4.0;
    ring_skew = ring_period_ns / 4.0;
    // Both resets together: rst_n stays low until 5 ring_clk periods plus 8 clk periods after
    // ring_rst_n falls.
    core_low = int'($ceil((5.0 * ring_period_ns + ring_delay_ns) / period_ns)) + 8;

    if (fill != "none") begin
      scan_load(fill, shift_edges);
    end
    clocks_on = 1'b1;

    // RESET AT MINIMUM LENGTH
    // Both pins fall before the first edge of either clock, ring_rst_n after ring_delay_ns.
    fork
      begin
        rst_n = 1'b0;
        repeat (close_edge) @(posedge clk);
        core_checking = 1'b1;
        repeat (core_low - close_edge) @(posedge clk);
        rst_n <= #(core_skew) 1'b1;
      end
      begin
        #(ring_delay_ns);
        ring_rst_n = 1'b0;
        repeat (close_edge) @(posedge ring_clk);
        ring_checking = 1'b1;
        repeat (ring_low - close_edge) @(posedge ring_clk);
        ring_rst_n <= #(ring_skew) 1'b1;
      end
    join

    // IDLE AFTER RESET
    repeat (idle_cycles) @(posedge clk);
    repeat (2) @(posedge ring_clk);

    $display("reset: rst_n low %0d core cycles, ring_rst_n low %0d ring cycles from %0.1f ns later, scan load %s",
             core_low, ring_low, ring_delay_ns, fill);
    $display("reset: %0d core and %0d ring checks, final {%s} = %b, ring_out_valid = %b", core_checks, ring_checks,
             CORE_NAMES, core_controls, ring_controls);
    if (core_checks == 0 || ring_checks == 0) begin
      $error("reset: no checks ran");
    end else if (errors != 0) begin
      $error("reset: %0d unknown control outputs", errors);
    end else begin
      $display("reset: every control output known");
    end
    $finish;
  end

endmodule
