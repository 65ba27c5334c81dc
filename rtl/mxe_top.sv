// Engine top with the operand and result streams, the ring node and eight partitions.
module mxe_top #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      ring_clk,
  input  logic                      rst_n,
  input  logic                      ring_rst_n,
  input  logic                      op_valid,
  output logic                      op_ready,
  input  logic [16+128*LANES-1:0]   op_data,
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [16*LANES-1:0]       res_data,
  output logic                      res_last,
  output logic [1:0]                res_status,
  input  logic                      ring_in_valid,
  input  logic [7:0]                ring_in_data,
  output logic                      ring_out_valid,
  output logic [7:0]                ring_out_data,
  input  logic                      scan_en,
  input  logic [36:0]               scan_in,
  output logic [36:0]               scan_out
);

  // RESETS
  logic core_port_rst_n;
  logic core_rst_n_q;
  logic ring_port_rst_n;
  logic ring_rst_n_q;

  mxe_reset_sync u_core_reset (
    .clk        (clk),
    .pin_rst_n  (rst_n),
    .port_rst_n (core_port_rst_n),
    .rst_n_q    (core_rst_n_q)
  );

  mxe_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .pin_rst_n  (ring_rst_n),
    .port_rst_n (ring_port_rst_n),
    .rst_n_q    (ring_rst_n_q)
  );

  // RING NODE AND CONFIGURATION CROSSINGS
  logic            node_out_valid;
  logic [7:0]      node_out_data;
  logic [7:0]      ring_valid;
  logic [7:0][7:0] ring_data;
  logic [4:0]      ring_cfg;
  logic            cfg_valid;
  logic [4:0]      cfg_data;
  logic [5:0]      status;
  logic            status_valid;
  logic [5:0]      status_data;

  mxe_top_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .port_rst_n     (ring_port_rst_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (node_out_valid),
    .out_data       (node_out_data),
    .ret_valid      (ring_valid[7]),
    .ret_data       (ring_data[7]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_data       (ring_cfg),
    .status_valid   (status_valid),
    .status_data    (status_data)
  );

  mxe_handshake #(
    .WIDTH      (5),
    .PREV_RESET (1'b1)
  ) u_cfg (
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n_q),
    .src_send  (1'b1),
    .src_data  (ring_cfg),
    .src_busy  (),
    .src_done  (),
    .dst_clk   (clk),
    .dst_rst_n (core_rst_n_q),
    .dst_valid (cfg_valid),
    .dst_data  (cfg_data)
  );

  mxe_handshake #(
    .WIDTH      (6),
    .PREV_RESET (1'b1)
  ) u_status (
    .src_clk   (clk),
    .src_rst_n (core_rst_n_q),
    .src_send  (1'b1),
    .src_data  (status),
    .src_busy  (),
    .src_done  (),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n_q),
    .dst_valid (status_valid),
    .dst_data  (status_data)
  );

  // SEQUENCER
  logic       accept;
  logic [4:0] beat;
  logic [7:0] pass;
  logic       compute_buf;
  logic       first_block;
  logic       last_block;
  logic       check_done;
  logic       check_buf;
  logic       release_valid;
  logic       release_buf;

  mxe_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .port_rst_n     (core_port_rst_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .accept         (accept),
    .beat           (beat),
    .pass           (pass),
    .compute_buf    (compute_buf),
    .first_block    (first_block),
    .last_block     (last_block),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .status         (status),
    .check_done     (check_done),
    .check_buf      (check_buf),
    .release_valid  (release_valid),
    .release_buf    (release_buf)
  );

  // INPUT REGISTER
  logic                     s1_valid;
  logic [15:0]              s1_a;
  logic [7:0][16*LANES-1:0] s1_b;
  logic [4:0]               s1_beat;
  logic [7:0]               s1_pass;
  logic                     s1_buf;
  logic                     s1_first;
  logic                     s1_last;

  mxe_input_reg #(
    .LANES (LANES)
  ) u_input (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .scan_en     (scan_en),
    .load        (accept),
    .op_data     (op_data),
    .beat        (beat),
    .pass        (pass),
    .compute_buf (compute_buf),
    .first_block (first_block),
    .last_block  (last_block),
    .s1_valid    (s1_valid),
    .s1_a        (s1_a),
    .s1_b        (s1_b),
    .s1_beat     (s1_beat),
    .s1_pass     (s1_pass),
    .s1_buf      (s1_buf),
    .s1_first    (s1_first),
    .s1_last     (s1_last)
  );

  // A CHECKSUM ROW
  logic [17:0] a_operand;

  mxe_checksum_row_top u_checksum_row (
    .clk       (clk),
    .scan_en   (scan_en),
    .s1_valid  (s1_valid),
    .s1_a      (s1_a),
    .s1_pass   (s1_pass),
    .a_operand (a_operand)
  );

  // COLUMN REGISTERS
  logic [3:0]                opr_valid;
  logic [3:0][17:0]          opr_a;
  logic [3:0][16*LANES-1:0]  north_b;
  logic [3:0][21:0]          north_f;
  logic [3:0][16*LANES-1:0]  south_b;
  logic [3:0][21:0]          south_f;
  logic [3:0][4:0]           opr_beat;
  logic [3:0][7:0]           opr_pass;
  logic [3:0]                opr_buf;
  logic [3:0]                opr_first;
  logic [3:0]                opr_last;

  mxe_column_reg #(
    .LANES (LANES)
  ) u_column0 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .scan_en     (scan_en),
    .s1_valid    (s1_valid),
    .a_operand   (a_operand),
    .north_slice (s1_b[0]),
    .south_slice (s1_b[4]),
    .s1_beat     (s1_beat),
    .s1_pass     (s1_pass),
    .s1_buf      (s1_buf),
    .s1_first    (s1_first),
    .s1_last     (s1_last),
    .opr_valid   (opr_valid[0]),
    .opr_a       (opr_a[0]),
    .north_b     (north_b[0]),
    .north_f     (north_f[0]),
    .south_b     (south_b[0]),
    .south_f     (south_f[0]),
    .opr_beat    (opr_beat[0]),
    .opr_pass    (opr_pass[0]),
    .opr_buf     (opr_buf[0]),
    .opr_first   (opr_first[0]),
    .opr_last    (opr_last[0])
  );

  mxe_column_reg #(
    .LANES (LANES)
  ) u_column1 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .scan_en     (scan_en),
    .s1_valid    (s1_valid),
    .a_operand   (a_operand),
    .north_slice (s1_b[1]),
    .south_slice (s1_b[5]),
    .s1_beat     (s1_beat),
    .s1_pass     (s1_pass),
    .s1_buf      (s1_buf),
    .s1_first    (s1_first),
    .s1_last     (s1_last),
    .opr_valid   (opr_valid[1]),
    .opr_a       (opr_a[1]),
    .north_b     (north_b[1]),
    .north_f     (north_f[1]),
    .south_b     (south_b[1]),
    .south_f     (south_f[1]),
    .opr_beat    (opr_beat[1]),
    .opr_pass    (opr_pass[1]),
    .opr_buf     (opr_buf[1]),
    .opr_first   (opr_first[1]),
    .opr_last    (opr_last[1])
  );

  mxe_column_reg #(
    .LANES (LANES)
  ) u_column2 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .scan_en     (scan_en),
    .s1_valid    (s1_valid),
    .a_operand   (a_operand),
    .north_slice (s1_b[2]),
    .south_slice (s1_b[6]),
    .s1_beat     (s1_beat),
    .s1_pass     (s1_pass),
    .s1_buf      (s1_buf),
    .s1_first    (s1_first),
    .s1_last     (s1_last),
    .opr_valid   (opr_valid[2]),
    .opr_a       (opr_a[2]),
    .north_b     (north_b[2]),
    .north_f     (north_f[2]),
    .south_b     (south_b[2]),
    .south_f     (south_f[2]),
    .opr_beat    (opr_beat[2]),
    .opr_pass    (opr_pass[2]),
    .opr_buf     (opr_buf[2]),
    .opr_first   (opr_first[2]),
    .opr_last    (opr_last[2])
  );

  mxe_column_reg #(
    .LANES (LANES)
  ) u_column3 (
    .clk         (clk),
    .rst_n       (core_rst_n_q),
    .scan_en     (scan_en),
    .s1_valid    (s1_valid),
    .a_operand   (a_operand),
    .north_slice (s1_b[3]),
    .south_slice (s1_b[7]),
    .s1_beat     (s1_beat),
    .s1_pass     (s1_pass),
    .s1_buf      (s1_buf),
    .s1_first    (s1_first),
    .s1_last     (s1_last),
    .opr_valid   (opr_valid[3]),
    .opr_a       (opr_a[3]),
    .north_b     (north_b[3]),
    .north_f     (north_f[3]),
    .south_b     (south_b[3]),
    .south_f     (south_f[3]),
    .opr_beat    (opr_beat[3]),
    .opr_pass    (opr_pass[3]),
    .opr_buf     (opr_buf[3]),
    .opr_first   (opr_first[3]),
    .opr_last    (opr_last[3])
  );

  // DRAIN
  logic [7:0]               drn_req;
  logic [7:0]               drn_buf;
  logic [7:0][6:0]          drn_row;
  logic [7:0]               drn_half;
  logic [7:0]               drn_valid;
  logic [7:0][16*LANES-1:0] drn_data;
  logic [7:0]               sts_valid;
  logic [7:0][1:0]          sts_class;

  mxe_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .port_rst_n     (core_port_rst_n),
    .scan_en        (scan_en),
    .sts_valid      (sts_valid),
    .sts_class      (sts_class),
    .check_done     (check_done),
    .check_buf      (check_buf),
    .release_valid  (release_valid),
    .release_buf    (release_buf),
    .drn_req        (drn_req),
    .drn_buf        (drn_buf),
    .drn_row        (drn_row),
    .drn_half       (drn_half),
    .drn_valid      (drn_valid),
    .drn_data       (drn_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_status     (res_status),
    .res_last       (res_last),
    .res_ready      (res_ready)
  );

  // PARTITIONS
  // Each partition's ring chain follows the ring order. The top's own chains and the join
  // of the ring chain to the top's ring flops are stitched in layout.
  logic [7:0][4:0] part_scan_out;

  mxe_part u_part0 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .opr_valid      (opr_valid[0]),
    .opr_a          (opr_a[0]),
    .opr_b          (north_b[0]),
    .opr_f          (north_f[0]),
    .opr_beat       (opr_beat[0]),
    .opr_pass       (opr_pass[0]),
    .opr_buf        (opr_buf[0]),
    .opr_first      (opr_first[0]),
    .opr_last       (opr_last[0]),
    .drn_req        (drn_req[0]),
    .drn_buf        (drn_buf[0]),
    .drn_row        (drn_row[0]),
    .drn_half       (drn_half[0]),
    .drn_valid      (drn_valid[0]),
    .drn_data       (drn_data[0]),
    .sts_valid      (sts_valid[0]),
    .sts_class      (sts_class[0]),
    .ring_in_valid  (node_out_valid),
    .ring_in_data   (node_out_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[36], scan_in[7:4]}),
    .scan_out       (part_scan_out[0])
  );

  mxe_part u_part1 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .opr_valid      (opr_valid[1]),
    .opr_a          (opr_a[1]),
    .opr_b          (north_b[1]),
    .opr_f          (north_f[1]),
    .opr_beat       (opr_beat[1]),
    .opr_pass       (opr_pass[1]),
    .opr_buf        (opr_buf[1]),
    .opr_first      (opr_first[1]),
    .opr_last       (opr_last[1]),
    .drn_req        (drn_req[1]),
    .drn_buf        (drn_buf[1]),
    .drn_row        (drn_row[1]),
    .drn_half       (drn_half[1]),
    .drn_valid      (drn_valid[1]),
    .drn_data       (drn_data[1]),
    .sts_valid      (sts_valid[1]),
    .sts_class      (sts_class[1]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        ({part_scan_out[0][4], scan_in[11:8]}),
    .scan_out       (part_scan_out[1])
  );

  mxe_part u_part2 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .opr_valid      (opr_valid[2]),
    .opr_a          (opr_a[2]),
    .opr_b          (north_b[2]),
    .opr_f          (north_f[2]),
    .opr_beat       (opr_beat[2]),
    .opr_pass       (opr_pass[2]),
    .opr_buf        (opr_buf[2]),
    .opr_first      (opr_first[2]),
    .opr_last       (opr_last[2]),
    .drn_req        (drn_req[2]),
    .drn_buf        (drn_buf[2]),
    .drn_row        (drn_row[2]),
    .drn_half       (drn_half[2]),
    .drn_valid      (drn_valid[2]),
    .drn_data       (drn_data[2]),
    .sts_valid      (sts_valid[2]),
    .sts_class      (sts_class[2]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        ({part_scan_out[1][4], scan_in[15:12]}),
    .scan_out       (part_scan_out[2])
  );

  mxe_part u_part3 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .opr_valid      (opr_valid[3]),
    .opr_a          (opr_a[3]),
    .opr_b          (north_b[3]),
    .opr_f          (north_f[3]),
    .opr_beat       (opr_beat[3]),
    .opr_pass       (opr_pass[3]),
    .opr_buf        (opr_buf[3]),
    .opr_first      (opr_first[3]),
    .opr_last       (opr_last[3]),
    .drn_req        (drn_req[3]),
    .drn_buf        (drn_buf[3]),
    .drn_row        (drn_row[3]),
    .drn_half       (drn_half[3]),
    .drn_valid      (drn_valid[3]),
    .drn_data       (drn_data[3]),
    .sts_valid      (sts_valid[3]),
    .sts_class      (sts_class[3]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        ({part_scan_out[2][4], scan_in[19:16]}),
    .scan_out       (part_scan_out[3])
  );

  mxe_part u_part4 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .opr_valid      (opr_valid[0]),
    .opr_a          (opr_a[0]),
    .opr_b          (south_b[0]),
    .opr_f          (south_f[0]),
    .opr_beat       (opr_beat[0]),
    .opr_pass       (opr_pass[0]),
    .opr_buf        (opr_buf[0]),
    .opr_first      (opr_first[0]),
    .opr_last       (opr_last[0]),
    .drn_req        (drn_req[4]),
    .drn_buf        (drn_buf[4]),
    .drn_row        (drn_row[4]),
    .drn_half       (drn_half[4]),
    .drn_valid      (drn_valid[4]),
    .drn_data       (drn_data[4]),
    .sts_valid      (sts_valid[4]),
    .sts_class      (sts_class[4]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        ({part_scan_out[3][4], scan_in[23:20]}),
    .scan_out       (part_scan_out[4])
  );

  mxe_part u_part5 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .opr_valid      (opr_valid[1]),
    .opr_a          (opr_a[1]),
    .opr_b          (south_b[1]),
    .opr_f          (south_f[1]),
    .opr_beat       (opr_beat[1]),
    .opr_pass       (opr_pass[1]),
    .opr_buf        (opr_buf[1]),
    .opr_first      (opr_first[1]),
    .opr_last       (opr_last[1]),
    .drn_req        (drn_req[5]),
    .drn_buf        (drn_buf[5]),
    .drn_row        (drn_row[5]),
    .drn_half       (drn_half[5]),
    .drn_valid      (drn_valid[5]),
    .drn_data       (drn_data[5]),
    .sts_valid      (sts_valid[5]),
    .sts_class      (sts_class[5]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        ({part_scan_out[4][4], scan_in[27:24]}),
    .scan_out       (part_scan_out[5])
  );

  mxe_part u_part6 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .opr_valid      (opr_valid[2]),
    .opr_a          (opr_a[2]),
    .opr_b          (south_b[2]),
    .opr_f          (south_f[2]),
    .opr_beat       (opr_beat[2]),
    .opr_pass       (opr_pass[2]),
    .opr_buf        (opr_buf[2]),
    .opr_first      (opr_first[2]),
    .opr_last       (opr_last[2]),
    .drn_req        (drn_req[6]),
    .drn_buf        (drn_buf[6]),
    .drn_row        (drn_row[6]),
    .drn_half       (drn_half[6]),
    .drn_valid      (drn_valid[6]),
    .drn_data       (drn_data[6]),
    .sts_valid      (sts_valid[6]),
    .sts_class      (sts_class[6]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        ({part_scan_out[5][4], scan_in[31:28]}),
    .scan_out       (part_scan_out[6])
  );

  mxe_part u_part7 (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .opr_valid      (opr_valid[3]),
    .opr_a          (opr_a[3]),
    .opr_b          (south_b[3]),
    .opr_f          (south_f[3]),
    .opr_beat       (opr_beat[3]),
    .opr_pass       (opr_pass[3]),
    .opr_buf        (opr_buf[3]),
    .opr_first      (opr_first[3]),
    .opr_last       (opr_last[3]),
    .drn_req        (drn_req[7]),
    .drn_buf        (drn_buf[7]),
    .drn_row        (drn_row[7]),
    .drn_half       (drn_half[7]),
    .drn_valid      (drn_valid[7]),
    .drn_data       (drn_data[7]),
    .sts_valid      (sts_valid[7]),
    .sts_class      (sts_class[7]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        ({part_scan_out[6][4], scan_in[35:32]}),
    .scan_out       (part_scan_out[7])
  );

  // SCAN OUTPUTS
  assign scan_out[3:0] = 4'd0;
  assign scan_out[7:4] = part_scan_out[0][3:0];
  assign scan_out[11:8] = part_scan_out[1][3:0];
  assign scan_out[15:12] = part_scan_out[2][3:0];
  assign scan_out[19:16] = part_scan_out[3][3:0];
  assign scan_out[23:20] = part_scan_out[4][3:0];
  assign scan_out[27:24] = part_scan_out[5][3:0];
  assign scan_out[31:28] = part_scan_out[6][3:0];
  assign scan_out[35:32] = part_scan_out[7][3:0];
  assign scan_out[36] = part_scan_out[7][4];

endmodule
