// Behavioural model of fakeram7_128x64 (the kit ships an empty stub).
// Read: rd_out takes the addressed word at the edge of a cycle with ce_in and
// not we_in, and holds it until the next read. Write leaves rd_out unchanged.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
