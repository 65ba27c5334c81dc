// One hardened partition: core logic, ring node and the two crossings between them.
module mxe_part #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                opr_valid,
  input  logic [17:0]         opr_a,
  input  logic [16*LANES-1:0] opr_b,
  input  logic [21:0]         opr_f,
  input  logic [4:0]          opr_beat,
  input  logic [7:0]          opr_pass,
  input  logic                opr_buf,
  input  logic                opr_first,
  input  logic                opr_last,
  input  logic                drn_req,
  input  logic                drn_buf,
  input  logic [6:0]          drn_row,
  input  logic                drn_half,
  output logic                drn_valid,
  output logic [16*LANES-1:0] drn_data,
  output logic                sts_valid,
  output logic [1:0]          sts_class,
  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,
  input  logic                scan_en,
  input  logic [4:0]          scan_in,
  output logic [4:0]          scan_out
);

  logic        core_rst_n;
  logic        ring_rst_n_q;
  logic        inj_send;
  logic [89:0] inj_ring_data;
  logic        inj_done;
  logic        inj_valid;
  logic [89:0] inj_core_data;
  logic        evt_send;
  logic [28:0] evt_core_data;
  logic        evt_busy;
  logic        evt_valid;
  logic [28:0] evt_ring_data;

  // RESET REGISTERS
  mxe_reset_reg u_core_rst (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_q  (core_rst_n)
  );

  mxe_reset_reg u_ring_rst (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_n_q  (ring_rst_n_q)
  );

  // CORE
  mxe_part_core #(
    .LANES (LANES)
  ) u_core (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .opr_valid (opr_valid),
    .opr_a     (opr_a),
    .opr_b     (opr_b),
    .opr_f     (opr_f),
    .opr_beat  (opr_beat),
    .opr_pass  (opr_pass),
    .opr_buf   (opr_buf),
    .opr_first (opr_first),
    .opr_last  (opr_last),
    .drn_req   (drn_req),
    .drn_buf   (drn_buf),
    .drn_row   (drn_row),
    .drn_half  (drn_half),
    .drn_valid (drn_valid),
    .drn_data  (drn_data),
    .sts_valid (sts_valid),
    .sts_class (sts_class),
    .inj_valid (inj_valid),
    .inj_data  (inj_core_data),
    .evt_send  (evt_send),
    .evt_data  (evt_core_data),
    .evt_busy  (evt_busy)
  );

  // RING NODE
  mxe_part_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n_q),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .inj_send   (inj_send),
    .inj_data   (inj_ring_data),
    .inj_done   (inj_done),
    .evt_valid  (evt_valid),
    .evt_data   (evt_ring_data)
  );

  // CROSSINGS
  mxe_handshake #(
    .WIDTH      (90),
    .PREV_RESET (1'b1)
  ) u_inj (
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n_q),
    .src_send  (inj_send),
    .src_data  (inj_ring_data),
    .src_busy  (),
    .src_done  (inj_done),
    .dst_clk   (clk),
    .dst_rst_n (core_rst_n),
    .dst_valid (inj_valid),
    .dst_data  (inj_core_data)
  );

  mxe_handshake #(
    .WIDTH      (29),
    .PREV_RESET (1'b1)
  ) u_evt (
    .src_clk   (clk),
    .src_rst_n (core_rst_n),
    .src_send  (evt_send),
    .src_data  (evt_core_data),
    .src_busy  (evt_busy),
    .src_done  (),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n_q),
    .dst_valid (evt_valid),
    .dst_data  (evt_ring_data)
  );

  // SCAN
  assign scan_out = 5'd0;

endmodule
