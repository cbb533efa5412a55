// Copies of the readers' status beside the register block, read on clk_cfg, and the
// count of replays that each stream has started
module status_regs
  import tr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [STREAMS-1:0]     clear,
  input  logic [STREAMS-1:0]     overflow_in,
  input  logic [STREAMS-1:0]     refused_in,
  input  logic [STREAMS-1:0]     replaying_in,
  input  logic [8*STREAMS-1:0]   drops_in,
  input  logic [F_W*STREAMS-1:0] freq_in,
  output logic [STREAMS-1:0]     overflow,
  output logic [STREAMS-1:0]     refused,
  output logic [STREAMS-1:0]     replaying,
  output logic [8*STREAMS-1:0]   drops,
  output logic [F_W*STREAMS-1:0] freq,
  output logic [8*STREAMS-1:0]   replays
);

  logic [STREAMS-1:0] clear_q;
  logic [STREAMS-1:0] clear_qq;
  logic [STREAMS-1:0] rise;

  always_ff @(posedge clk) begin
    overflow <= overflow_in;
    refused <= refused_in;
    replaying <= replaying_in;
    drops <= drops_in;
    freq <= freq_in;
  end

  // Replay counts
  // The clear is delayed by two cycles, one for the partition's own register of
  // st_clear and one for the copies above, so that ST_S shows the count and the
  // sticky bits cleared in the same cycle. A rise in the cycle of the clear is kept.
  assign rise = replaying_in & ~replaying;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= '0;
      clear_qq <= '0;
      replays <= '0;
    end else begin
      clear_q <= clear;
      clear_qq <= clear_q;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (clear_qq[stream]) begin
          replays[8*stream +: 8] <= {7'd0, rise[stream]};
        end else if (rise[stream] && replays[8*stream +: 8] != 8'hff) begin
          replays[8*stream +: 8] <= replays[8*stream +: 8] + 8'd1;
        end
      end
    end
  end

endmodule
