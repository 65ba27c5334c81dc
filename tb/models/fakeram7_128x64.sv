// Simulation model of the 128x64 single-port SRAM macro.
package fakeram7_128x64_access;
  // ACCESS COUNTS
  // One entry for each instance, in the order of elaboration. The testbench reads them
  // through this package, since the macros sit under names that synthesis may flatten.
  string       name[$];
  int unsigned reads[$];
  int unsigned writes[$];
  int unsigned address[$];
  int unsigned accesses;           // all instances together
endpackage

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];

  // Read data is defined only in the cycle after a read, so an idle cycle makes it unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // ACCESS COUNTS
  int slot;

  initial begin
    slot = fakeram7_128x64_access::name.size();
    fakeram7_128x64_access::name.push_back($sformatf("%m"));
    fakeram7_128x64_access::reads.push_back(0);
    fakeram7_128x64_access::writes.push_back(0);
    fakeram7_128x64_access::address.push_back(0);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        fakeram7_128x64_access::writes[slot] += 1;
      end else begin
        fakeram7_128x64_access::reads[slot] += 1;
      end
      fakeram7_128x64_access::address[slot] = int'(addr_in);
      fakeram7_128x64_access::accesses += 1;
    end
  end

endmodule
