// Write queue for compute's checksum-lane writes to the shared 256x32 bank.
module mxe_csum_queue #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  localparam int DEPTH = 6;
  localparam int POINTER_WIDTH = 3;
  localparam int COUNT_WIDTH = 3;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     pop;
  logic [WIDTH-1:0]         entry [DEPTH];

  // POINTERS
  assign head_valid = (count != '0);
  assign pop        = head_valid & pop_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    mxe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == POINTER_WIDTH'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entry[index] = entry_q;
  end

  always_comb begin
    head_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_WIDTH'(index)) begin
        head_entry = entry[index];
      end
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

  a_no_overflow : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !push || (count < COUNT_WIDTH'(DEPTH)));

endmodule
