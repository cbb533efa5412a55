// Replay write packer and write holding register
//
// Every live sample gets the next 13-bit index, and the LANES samples of a cycle
// go to their places in a 16-sample packing register. In the cycle that fills a
// word, the word is loaded into the holding register and its write asks for the
// bank at the same edge. A replay read that claims the bank makes it wait in the
// holding register, which a new word can reach no sooner than three cycles later.
module replay_writer
  import tr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [SAMPLE_W*LANES-1:0] live_sample,
  input  logic                      live_gate,
  output logic [SAMPLE_IDX_W-1:0]   live_index,
  output logic                      write_request,
  output logic [8:0]                write_word,
  input  logic                      write_grant,
  output logic [127:0]              write_data,
  output logic                      last_gap,
  output logic                      packed_gap,
  output logic                      filled,
  output logic                      word_done
);

  localparam int OFFSET_W = $clog2(WORD_SAMPLES);
  localparam logic [OFFSET_W-1:0] LAST_START = OFFSET_W'(WORD_SAMPLES - LANES);

  // live index and packing register
  logic [SAMPLE_IDX_W-1:0] index_q;
  logic                    complete_q;
  logic [SAMPLE_W-1:0]     pack_sample_q [WORD_SAMPLES];
  logic [WORD_SAMPLES-1:0] pack_gate_q;

  // holding register
  logic [127:0] hold_q;
  logic [8:0]   hold_word_q;
  logic         hold_pending_q;

  // gap summary
  logic last_gap_q;
  logic filled_q;

  logic [OFFSET_W-1:0]     offset;
  logic [SAMPLE_W-1:0]     next_sample [WORD_SAMPLES];
  logic [WORD_SAMPLES-1:0] next_gate;
  logic [127:0]            word_data;
  logic [WORD_SAMPLES-1:0] word_gate;
  logic [WORD_SAMPLES-1:0] below_offset;

  assign offset = index_q[OFFSET_W-1:0];

  // place the cycle's samples
  always_comb begin
    next_sample = pack_sample_q;
    next_gate = pack_gate_q;
    for (int i = 0; i < LANES; i++) begin
      next_sample[offset + OFFSET_W'(i)] = live_sample[SAMPLE_W*i +: SAMPLE_W];
      next_gate[offset + OFFSET_W'(i)] = live_gate;
    end
  end

  // completed word: places below the offset still hold its earlier samples
  always_comb begin
    for (int p = 0; p < WORD_SAMPLES; p++) begin
      below_offset[p] = OFFSET_W'(p) < offset;
      if (below_offset[p]) begin
        word_data[SAMPLE_W*p +: SAMPLE_W] = pack_sample_q[p];
        word_gate[p] = pack_gate_q[p];
      end else begin
        word_data[SAMPLE_W*p +: SAMPLE_W] = next_sample[p];
        word_gate[p] = next_gate[p];
      end
    end
    word_data[127:SAMPLE_W*WORD_SAMPLES] = word_gate;
  end

  always_ff @(posedge clk) begin
    pack_sample_q <= next_sample;
    pack_gate_q <= next_gate;
  end

  // The word's last samples are known a cycle ahead, so the completion that loads
  // the holding register and asks for a bank comes straight from a register.
  // The cleared set of the first cycle out of reset takes the indices below 0, so that
  // sample 0 is the first one taken from the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= -SAMPLE_IDX_W'(LANES);
      complete_q <= 1'b0;
    end else begin
      index_q <= index_q + SAMPLE_IDX_W'(LANES);
      complete_q <= offset + OFFSET_W'(LANES) >= LAST_START;
    end
  end

  // write request and holding register
  assign write_request = hold_pending_q | complete_q;
  assign write_word = hold_pending_q ? hold_word_q : index_q[SAMPLE_IDX_W-1:OFFSET_W];

  always_ff @(posedge clk) begin
    if (complete_q) begin
      hold_q <= word_data;
      hold_word_q <= index_q[SAMPLE_IDX_W-1:OFFSET_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_pending_q <= 1'b0;
    end else begin
      hold_pending_q <= write_request & ~write_grant;
    end
  end

  // gap summary for the return to live
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_gap_q <= 1'b1;
      filled_q <= 1'b0;
    end else if (complete_q) begin
      last_gap_q <= ~|word_gate;
      filled_q <= 1'b1;
    end
  end

  assign live_index = index_q;
  assign write_data = hold_q;
  assign last_gap = last_gap_q;
  assign packed_gap = ~|(pack_gate_q & below_offset);
  assign filled = filled_q;
  assign word_done = complete_q;

endmodule
