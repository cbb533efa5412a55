// Single-port 128 x 64 SRAM, registered read of one cycle
module sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // The clock is gated to the access cycles: every edge that reaches the macro comes
  // with ce. Edges from an unknown clock before reset are left out.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      a_edge_with_ce: assert (ce === 1'b1)
        else $error("SRAM clock edge without ce");
    end
  end
`endif

endmodule
