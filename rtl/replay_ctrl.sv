// Replay control: request, sector start record and the live or replay select
//
// A request is accepted when the recorded sector start is still in the buffer
// and far enough behind the writer; the start read then asks for its banks in
// the same cycle. Until the replayed stream arrives, the select passes the live
// samples with their gate flags cleared. Rising gate flags of the stream behind
// the select record the sector start, so a replay keeps the sector it replays.
module replay_ctrl
  import tr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      replay_req,

  // live stream and writer
  input  logic [SAMPLE_W*LANES-1:0] live_sample,
  input  logic                      live_gate,
  input  logic [SAMPLE_IDX_W-1:0]   live_index,
  input  logic                      filled,

  // replay stream
  input  logic                      reader_active,
  input  logic [SAMPLE_W*LANES-1:0] replay_sample,
  input  logic [LANES-1:0]          replay_gate,
  input  logic [LANES-1:0]          replay_own,
  input  logic [SAMPLE_IDX_W-1:0]   replay_index,
  input  logic                      start_addressed,
  input  logic                      start_land,

  // start read
  output logic                      accept,
  output logic                      start_want,
  output logic [8:0]                start_word,
  input  logic                      start_go,
  output logic [SAMPLE_IDX_W-1:0]   start_rp,

  // stream behind the select
  output logic [SAMPLE_W*LANES-1:0] sel_sample,
  output logic [LANES-1:0]          sel_gate,
  output logic                      sel_replay,
  output logic                      sel_switch,
  output logic                      sel_activate,
  output logic                      loop_restart,
  output logic                      refused,
  output logic                      replaying
);

  localparam int OFFSET_W = $clog2(WORD_SAMPLES);
  localparam int LANE_W = $clog2(LANES);

  // sector start record, kept as the replay's first sample sel_start - WIN and
  // its lag behind the writer
  logic [SAMPLE_IDX_W-1:0] sel_rp_q;
  logic [SAMPLE_IDX_W-1:0] lag_q;
  logic                    sel_start_ok_q;

  // accepted request
  logic [SAMPLE_IDX_W-1:0] start_rp_q;
  logic                    start_pending_q;
  logic                    cutover_q;

  // previous cycle of the stream
  logic prev_replay_q;
  logic prev_gate_q;

  logic [SAMPLE_IDX_W-7:0] lag_high;
  logic                    lag_ok;
  logic [LANES-1:0]        earlier_gate;
  logic [LANES-1:0]        rise;
  logic [LANE_W-1:0]       rise_lane;
  logic [SAMPLE_IDX_W-1:0] stream_index;
  logic [SAMPLE_IDX_W-1:0] lane_rp [LANES];
  logic [SAMPLE_IDX_W-1:0] lane_lag [LANES];

  // request: 64 <= lag < 8192 - 64
  assign lag_high = lag_q[SAMPLE_IDX_W-1:6];
  assign lag_ok = |lag_high & ~&lag_high;
  assign accept = replay_req & sel_start_ok_q & lag_ok;
  assign refused = replay_req & ~accept;

  assign start_want = accept | start_pending_q;
  assign start_word = accept ? sel_rp_q[SAMPLE_IDX_W-1:OFFSET_W] : start_rp_q[SAMPLE_IDX_W-1:OFFSET_W];
  assign start_rp = start_rp_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      start_rp_q <= sel_rp_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
      cutover_q <= 1'b0;
    end else begin
      start_pending_q <= start_want & ~start_go;
      cutover_q <= accept | (cutover_q & ~start_land);
    end
  end

  // select
  assign sel_replay = reader_active;
  assign sel_sample = reader_active ? replay_sample : live_sample;
  assign sel_gate = reader_active ? replay_gate : {LANES{live_gate & ~cutover_q}};
  assign sel_switch = reader_active ^ prev_replay_q;
  assign replaying = reader_active;
  assign loop_restart = start_addressed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_replay_q <= 1'b0;
      prev_gate_q <= 1'b0;
    end else begin
      prev_replay_q <= reader_active;
      prev_gate_q <= sel_gate[LANES-1];
    end
  end

  // rising gate flags; the window's flags are cleared at a switch
  assign earlier_gate = {sel_gate[LANES-2:0], prev_gate_q & ~sel_switch};
  assign rise = sel_gate & ~earlier_gate;
  assign sel_activate = |(rise & ~(replay_own & {LANES{reader_active}}));

  always_comb begin
    rise_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      if (rise[i]) begin
        rise_lane = LANE_W'(i);
      end
    end
  end

  // Each lane's start and lag are summed ahead, so the late rising flag only picks one.
  assign stream_index = reader_active ? replay_index : live_index;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_rp[i] = stream_index + SAMPLE_IDX_W'(i) - SAMPLE_IDX_W'(WIN);
      lane_lag[i] = live_index - stream_index + SAMPLE_IDX_W'(LANES + WIN - i);
    end
  end

  // sector start record, dropped before the writer comes near it again
  always_ff @(posedge clk) begin
    if (|rise) begin
      sel_rp_q <= lane_rp[rise_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_q <= '0;
    end else if (|rise) begin
      lag_q <= lane_lag[rise_lane];
    end else begin
      lag_q <= lag_q + SAMPLE_IDX_W'(LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_start_ok_q <= 1'b0;
    end else if (|rise) begin
      sel_start_ok_q <= filled;
    end else if (&lag_high) begin
      sel_start_ok_q <= 1'b0;
    end
  end

endmodule
