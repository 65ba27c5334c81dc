// Ring frame receiver, forwarder and register access port of one node.
module mxe_ring_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // FRAME TRACKING
  logic        previous_valid;  // no reset
  logic [2:0]  byte_index;      // next byte 1..5 of the accepted frame, 0 outside one
  logic        frame_start;
  logic        frame_byte;
  logic        owned;
  logic        write;

  assign frame_start = in_valid & ~previous_valid;
  assign frame_byte = in_valid & (byte_index != 3'd0);

  // The previous valid keeps sampling in reset, so the rest of a frame that is running when
  // the reset ends has no rising edge and is neither decoded nor forwarded.
  always_ff @(posedge clk) begin
    previous_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_index <= 3'd0;
    end else if (frame_start) begin
      byte_index <= 3'd1;
    end else if (frame_byte && byte_index != 3'd5) begin
      byte_index <= byte_index + 3'd1;
    end else begin
      byte_index <= 3'd0;
    end
  end

  // header decode
  always_ff @(posedge clk) begin
    if (rst_n && frame_start) begin
      owned <= (in_data[3:0] == 4'd0);
      write <= in_data[7];
    end
  end

  // OWNED FRAME
  logic        owned_byte;
  logic        address_byte;
  logic        read_capture;
  logic        data_byte;
  logic [7:0]  address;
  logic [31:0] frame_data;      // read value, or write data shifted in

  assign owned_byte = frame_byte & owned;
  assign address_byte = owned_byte & (byte_index == 3'd1);
  assign read_capture = address_byte & ~write;
  assign data_byte = owned_byte & (byte_index > 3'd1);

  // The address is passed straight through during byte 1, so that the read value is the
  // register content in the cycle in which byte 1 passes the node.
  assign reg_addr = address_byte ? in_data : address;

  always_ff @(posedge clk) begin
    if (rst_n && address_byte) begin
      address <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && read_capture) begin
      frame_data <= reg_rdata;
    end else if (rst_n && data_byte) begin
      frame_data <= {in_data, frame_data[31:8]};
    end
  end

  assign reg_wdata = frame_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= data_byte & write & (byte_index == 3'd5);
    end
  end

  // FORWARDING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else if (frame_start) begin
      out_valid <= 1'b1;
      out_data <= {in_data[7:4], in_data[3:0] - 4'd1};
    end else if (data_byte && !write) begin
      out_valid <= 1'b1;
      out_data <= frame_data[7:0];
    end else if (frame_byte) begin
      out_valid <= 1'b1;
      out_data <= in_data;
    end else begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end
  end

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

  frame_length: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    byte_index <= 3'd5);

  write_on_last_byte: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    !(reg_write && !out_valid));

endmodule
