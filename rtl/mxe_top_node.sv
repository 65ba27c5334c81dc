// Top ring node with the control and status registers and the ring output register.
module mxe_top_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        port_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  input  logic        ret_valid,
  input  logic [7:0]  ret_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [4:0]  cfg_data,
  input  logic        status_valid,
  input  logic [5:0]  status_data
);

  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;

  // RING PORT
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  mxe_ring_port u_port (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // CTRL
  logic       ctrl_enable;
  logic [3:0] ctrl_kblocks_m1;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_kblocks_m1 <= 4'd0;
    end else if (reg_write && reg_addr == ADDR_CTRL) begin
      ctrl_enable <= reg_wdata[0];
      ctrl_kblocks_m1 <= reg_wdata[7:4];
    end
  end

  assign cfg_data = {ctrl_kblocks_m1, ctrl_enable};

  // STATUS
  logic [5:0] status;  // {idle, applied KBLOCKS_M1, applied enable}

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status <= 6'd0;
    end else if (status_valid) begin
      status <= status_data;
    end
  end

  // register read
  always_comb begin
    case (reg_addr)
      ADDR_CTRL: reg_rdata = {24'd0, ctrl_kblocks_m1, 3'd0, ctrl_enable};
      ADDR_STATUS: reg_rdata = {23'd0, status[5], status[4:1], 3'd0, status[0]};
      default: reg_rdata = 32'd0;
    endcase
  end

  // RING OUTPUT REGISTER
  // The valid also stays cleared while the reset register is asserted, so a pin pulse of one
  // cycle cannot open the port while the node is still in reset.
  always_ff @(posedge ring_clk) begin
    if (!port_rst_n || !ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ret_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
    end else begin
      ring_out_data <= ret_data;
    end
  end

endmodule
