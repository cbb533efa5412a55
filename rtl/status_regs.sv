// Copies of the readers' status beside the register block, read on clk_cfg
module status_regs
  import tr_pkg::*;
(
  input  logic                   clk,
  input  logic [STREAMS-1:0]     overflow_in,
  input  logic [STREAMS-1:0]     refused_in,
  input  logic [STREAMS-1:0]     replaying_in,
  input  logic [8*STREAMS-1:0]   drops_in,
  input  logic [F_W*STREAMS-1:0] freq_in,
  output logic [STREAMS-1:0]     overflow,
  output logic [STREAMS-1:0]     refused,
  output logic [STREAMS-1:0]     replaying,
  output logic [8*STREAMS-1:0]   drops,
  output logic [F_W*STREAMS-1:0] freq
);

  always_ff @(posedge clk) begin
    overflow <= overflow_in;
    refused <= refused_in;
    replaying <= replaying_in;
    drops <= drops_in;
    freq <= freq_in;
  end

endmodule
