// Partition ring node with the error log and fault injection registers.
module mxe_part_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        inj_send,
  output logic [89:0] inj_data,
  input  logic        inj_done,
  input  logic        evt_valid,
  input  logic [28:0] evt_data
);

  localparam logic [7:0] ADDR_CORRECTED     = 8'h00;
  localparam logic [7:0] ADDR_UNCORRECTABLE = 8'h01;
  localparam logic [7:0] ADDR_CSUM_ONLY     = 8'h02;
  localparam logic [7:0] ADDR_LAST          = 8'h03;
  localparam logic [7:0] ADDR_INJ0          = 8'h04;
  localparam logic [7:0] ADDR_INJ0_MASK     = 8'h05;
  localparam logic [7:0] ADDR_INJ1          = 8'h06;
  localparam logic [7:0] ADDR_INJ1_MASK     = 8'h07;
  localparam logic [7:0] ADDR_INJ_ARM       = 8'h08;

  localparam logic [1:0] CLASS_CORRECTED     = 2'd1;
  localparam logic [1:0] CLASS_CSUM_ONLY     = 2'd2;
  localparam logic [1:0] CLASS_UNCORRECTABLE = 2'd3;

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

  // ERROR EVENTS
  logic [6:0]  event_row;
  logic [3:0]  event_lane;
  logic [1:0]  event_class;
  logic [15:0] event_tile;

  assign event_row = evt_data[6:0];
  assign event_lane = evt_data[10:7];
  assign event_class = evt_data[12:11];
  assign event_tile = evt_data[28:13];

  // saturating counters
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] csum_only_count;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      corrected_count <= 16'd0;
    end else if (evt_valid && event_class == CLASS_CORRECTED && corrected_count != 16'hffff) begin
      corrected_count <= corrected_count + 16'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      uncorrectable_count <= 16'd0;
    end else if (evt_valid && event_class == CLASS_UNCORRECTABLE && uncorrectable_count != 16'hffff) begin
      uncorrectable_count <= uncorrectable_count + 16'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      csum_only_count <= 16'd0;
    end else if (evt_valid && event_class == CLASS_CSUM_ONLY && csum_only_count != 16'hffff) begin
      csum_only_count <= csum_only_count + 16'd1;
    end
  end

  // last event
  logic [6:0]  last_row;
  logic [3:0]  last_lane;
  logic [1:0]  last_class;
  logic [15:0] last_tile;
  logic        last_clear;
  logic        last_keep;

  assign last_clear = reg_write && reg_addr == ADDR_LAST;

  // An uncorrectable event stays in LAST until a clearing write, and class 1 and 2 events
  // after it are only counted. A clear at the event's own edge lets the event load.
  assign last_keep = last_class == CLASS_UNCORRECTABLE && (event_class == CLASS_CORRECTED || event_class == CLASS_CSUM_ONLY) && !last_clear;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      last_row <= 7'd0;
      last_lane <= 4'd0;
      last_class <= 2'd0;
      last_tile <= 16'd0;
    end else if (evt_valid && !last_keep) begin
      last_row <= event_row;
      last_lane <= event_lane;
      last_class <= event_class;
      last_tile <= event_tile;
    end else if (last_clear) begin
      last_row <= 7'd0;
      last_lane <= 4'd0;
      last_class <= 2'd0;
      last_tile <= 16'd0;
    end
  end

  // FAULT INJECTION
  logic        inj0_enable;
  logic        inj0_csrow;
  logic [3:0]  inj0_lane;
  logic [6:0]  inj0_row;
  logic [31:0] inj0_mask;
  logic        inj1_enable;
  logic        inj1_csrow;
  logic [3:0]  inj1_lane;
  logic [6:0]  inj1_row;
  logic [31:0] inj1_mask;
  logic        inj_arm;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      inj0_enable <= 1'b0;
      inj0_csrow <= 1'b0;
      inj0_lane <= 4'd0;
      inj0_row <= 7'd0;
    end else if (reg_write && reg_addr == ADDR_INJ0) begin
      inj0_enable <= reg_wdata[16];
      inj0_csrow <= reg_wdata[12];
      inj0_lane <= reg_wdata[11:8];
      inj0_row <= reg_wdata[6:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      inj0_mask <= 32'd0;
    end else if (reg_write && reg_addr == ADDR_INJ0_MASK) begin
      inj0_mask <= reg_wdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      inj1_enable <= 1'b0;
      inj1_csrow <= 1'b0;
      inj1_lane <= 4'd0;
      inj1_row <= 7'd0;
    end else if (reg_write && reg_addr == ADDR_INJ1) begin
      inj1_enable <= reg_wdata[16];
      inj1_csrow <= reg_wdata[12];
      inj1_lane <= reg_wdata[11:8];
      inj1_row <= reg_wdata[6:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      inj1_mask <= 32'd0;
    end else if (reg_write && reg_addr == ADDR_INJ1_MASK) begin
      inj1_mask <= reg_wdata;
    end
  end

  // A ring write to the arm takes priority over the copy's completion, so that an arm
  // written in that very cycle starts another copy instead of being lost.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      inj_arm <= 1'b0;
    end else if (reg_write && reg_addr == ADDR_INJ_ARM) begin
      inj_arm <= reg_wdata[0];
    end else if (inj_done) begin
      inj_arm <= 1'b0;
    end
  end

  assign inj_send = inj_arm;
  assign inj_data = {inj1_mask, inj1_enable, inj1_csrow, inj1_lane, inj1_row,
                     inj0_mask, inj0_enable, inj0_csrow, inj0_lane, inj0_row};

  // REGISTER READ
  always_comb begin
    case (reg_addr)
      ADDR_CORRECTED: reg_rdata = {16'd0, corrected_count};
      ADDR_UNCORRECTABLE: reg_rdata = {16'd0, uncorrectable_count};
      ADDR_CSUM_ONLY: reg_rdata = {16'd0, csum_only_count};
      ADDR_LAST: reg_rdata = {last_tile, 2'd0, last_class, last_lane, 1'd0, last_row};
      ADDR_INJ0: reg_rdata = {15'd0, inj0_enable, 3'd0, inj0_csrow, inj0_lane, 1'd0, inj0_row};
      ADDR_INJ0_MASK: reg_rdata = inj0_mask;
      ADDR_INJ1: reg_rdata = {15'd0, inj1_enable, 3'd0, inj1_csrow, inj1_lane, 1'd0, inj1_row};
      ADDR_INJ1_MASK: reg_rdata = inj1_mask;
      ADDR_INJ_ARM: reg_rdata = {31'd0, inj_arm};
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
