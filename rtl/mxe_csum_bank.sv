// Checksum-lane bank: one 256x32 macro behind its request register.
module mxe_csum_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic [31:0] rd_data
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        addr_clk;
  logic        wdata_clk;
  logic        ram_clk;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= req_valid;
    end
  end

  mxe_clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (req_valid),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    we_q   <= req_write;
    addr_q <= req_addr;
  end

  mxe_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (req_valid & req_write),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= req_wdata;
  end

  // MACRO CLOCK
  // The macro is clocked only in the cycle after a request: the gate passes the
  // edge that samples ce_q, so an idle macro sees no clock edge and draws none
  // of its clock-pin energy. Scan enable opens the gate in shift.
  mxe_clock_gate u_ram_gate (
    .clk       (clk),
    .enable    (ce_q),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  // MACRO
  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_data)
  );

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

  a_known_access : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !ce_q || ((^{we_q, addr_q}) !== 1'bx));

endmodule
