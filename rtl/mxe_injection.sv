// Fault injection copy, applied to the final writes of the next tile block.
module mxe_injection #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    inj_valid,
  input  logic [89:0]             inj_data,
  input  logic                    tile_start,
  input  logic                    tile_buf,
  input  logic                    done_buf,
  input  logic [6:0]              done_row,
  input  logic                    done_last,
  output logic [LANES*32-1:0]     data_mask,
  output logic [31:0]             csum_mask,
  output logic [(LANES+1)*32-1:0] row_mask
);

  localparam int ENTRY_WIDTH = 45;

  logic                   pending;
  logic                   take;
  logic [1:0]             active_enable [2];
  logic [2*ENTRY_WIDTH-1:0] active_entry [2];
  logic [2*ENTRY_WIDTH-1:0] lookup_entry;
  logic [1:0]             lookup_enable;
  logic [(LANES+1)*32-1:0] write_mask;

  // PENDING COPY
  assign take = tile_start & (pending | inj_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (pending | inj_valid) & ~tile_start;
    end
  end

  // ACTIVE ENTRIES PER BUFFER
  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_enable[set] <= 2'b00;
      end else if (tile_start & (tile_buf == 1'(set))) begin
        active_enable[set] <= take ? {inj_data[57], inj_data[12]} : 2'b00;
      end
    end

    always_ff @(posedge clk) begin
      if (take & (tile_buf == 1'(set))) begin
        active_entry[set] <= inj_data;
      end
    end
  end

  // MASK LOOKUP
  assign lookup_entry  = active_entry[done_buf];
  assign lookup_enable = active_enable[done_buf] & {2{done_last}};

  for (genvar lane = 0; lane <= LANES; lane++) begin : g_lane
    logic [1:0] write_hit;
    logic [1:0] row_hit;

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic [6:0] row;
      logic [3:0] target_lane;
      logic       csrow;

      assign row         = lookup_entry[ENTRY_WIDTH*entry +: 7];
      assign target_lane = lookup_entry[ENTRY_WIDTH*entry + 7 +: 4];
      assign csrow       = lookup_entry[ENTRY_WIDTH*entry + 11];
      assign write_hit[entry] = lookup_enable[entry] & ~csrow & (target_lane == 4'(lane)) & (row == done_row);
      assign row_hit[entry]   = lookup_enable[entry] & csrow & (target_lane == 4'(lane));
    end

    assign write_mask[32*lane +: 32] = ({32{write_hit[0]}} & lookup_entry[13 +: 32]) ^ ({32{write_hit[1]}} & lookup_entry[ENTRY_WIDTH + 13 +: 32]);
    assign row_mask[32*lane +: 32]   = ({32{row_hit[0]}} & lookup_entry[13 +: 32]) ^ ({32{row_hit[1]}} & lookup_entry[ENTRY_WIDTH + 13 +: 32]);
  end

  assign data_mask = write_mask[0 +: LANES*32];
  assign csum_mask = write_mask[LANES*32 +: 32];

endmodule
