// Front-end port registers and the interpolator's sample window. The window is
// the last WIN samples of the stream behind the live or replay select, oldest
// at index 0, and moves by LANES every cycle. When the select switches streams,
// the gate flags of the samples already held are cleared, so no sector mixes
// the two streams. The interpolators pick their taps from the window as it is
// loaded, so only its newest WIN-LANES places are kept in registers.
module tr_window
  import tr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // front-end and replay ports
  input  logic [LANES-1:0][SAMPLE_W-1:0]     fe_sample,
  input  logic                               fe_gate,
  input  logic                               dl_replay,
  output logic [LANES-1:0][SAMPLE_W-1:0]     in_sample_q,
  output logic                               in_gate_q,
  output logic                               replay_req_q,

  // stream behind the select
  input  logic [LANES-1:0][SAMPLE_W-1:0]     sel_sample,
  input  logic [LANES-1:0]                   sel_gate,
  input  logic                               sel_replay,
  input  logic                               sel_switch,

  // window as it is loaded at the coming edge, and the cycle's replay bit
  output logic [WIN-1:0][SAMPLE_W-1:0]       win_next,
  output logic [WIN-1:0]                     win_gate_next,
  output logic                               win_r_q
);

  // port registers
  // The samples are cleared in reset too: the set at the pins in the last reset cycle
  // would otherwise enter the window and the buffer in the first cycle out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_sample_q <= '0;
      in_gate_q <= 1'b0;
      replay_req_q <= 1'b0;
    end else begin
      in_sample_q <= fe_sample;
      in_gate_q <= fe_gate;
      replay_req_q <= dl_replay;
    end
  end

  // window places LANES to WIN-1
  logic [WIN-1:LANES][SAMPLE_W-1:0] win_q;
  logic [WIN-1:LANES] win_gate_q;
  logic [WIN-LANES-1:0] kept_gate;

  assign kept_gate = sel_switch ? '0 : win_gate_q;
  assign win_next = {sel_sample, win_q};
  assign win_gate_next = {sel_gate, kept_gate};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_q <= '0;
      win_gate_q <= '0;
      win_r_q <= 1'b0;
    end else begin
      win_q <= win_next[WIN-1:LANES];
      win_gate_q <= win_gate_next[WIN-1:LANES];
      win_r_q <= sel_replay;
    end
  end

endmodule
