// Replay reader: start, prefetch and skip reads, read register and unpacker
//
// The 256-bit read register holds the current word c and the next word c+1, and
// a pointer into the pair selects the cycle's LANES samples. At each word change
// the word after the new next word is prefetched; it is needed three cycles later
// at the earliest, just when it arrives. While both held words are gap words the
// reader instead reads c+2 and c+3 together and jumps to the start of c+2 when
// they arrive, or returns to live once the writer is no further ahead.
module replay_reader
  import tr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // start of an accepted request
  input  logic                      cancel,
  input  logic                      start_go,
  input  logic [1:0]                start_bank,
  input  logic [SAMPLE_IDX_W-1:0]   start_rp,

  // writer position and gap summary
  input  logic [8:0]                live_word,
  input  logic                      word_done,
  input  logic                      live_gate,
  input  logic                      last_gap,
  input  logic                      packed_gap,

  // reads and bank data
  output logic                      read_go,
  output logic                      read_pair,
  output logic [8:0]                read_word,
  input  logic [4*128-1:0]          bank_data,

  // replay stream
  output logic                      active,
  output logic [SAMPLE_W*LANES-1:0] replay_sample,
  output logic [LANES-1:0]          replay_gate,
  output logic [LANES-1:0]          replay_own,
  output logic [SAMPLE_IDX_W-1:0]   replay_index,
  output logic                      start_addressed,
  output logic                      start_land
);

  localparam int OFFSET_W = $clog2(WORD_SAMPLES);
  localparam int POINTER_W = OFFSET_W + 1;
  localparam int GATE_LSB = SAMPLE_W * WORD_SAMPLES;
  localparam logic [POINTER_W-1:0] HISTORY_DONE = POINTER_W'(WIN + 1);

  typedef enum logic [1:0] {
    READ_START,
    READ_PREFETCH,
    READ_SKIP
  } read_kind_t;

  // reads at the address registers (a) and at the macro outputs (m)
  logic       a_valid_q;
  read_kind_t a_kind_q;
  logic [1:0] a_current_bank_q;
  logic [1:0] a_next_bank_q;
  logic       m_valid_q;
  read_kind_t m_kind_q;
  logic [1:0] m_current_bank_q;
  logic [1:0] m_next_bank_q;

  // read register and pointer
  logic                 active_q;
  logic [8:0]           word_q;
  logic [POINTER_W-1:0] pointer_q;
  logic [127:0]         current_q;
  logic [127:0]         next_q;
  logic                 next_ok_q;
  logic [POINTER_W-1:0] history_q;
  logic [8:0]           distance_q;

  logic       skip_wait;
  logic       reads_idle;
  logic       gap_pair;
  logic       decide;
  logic       skip_go;
  logic       go_live;
  logic       word_change;
  logic       land;
  logic [127:0] current_select;
  logic [127:0] next_select;

  // reader decisions
  assign skip_wait = (a_valid_q & (a_kind_q == READ_SKIP)) | (m_valid_q & (m_kind_q == READ_SKIP));
  assign reads_idle = ~a_valid_q & ~m_valid_q;
  assign gap_pair = ~|current_q[127:GATE_LSB] & ~|next_q[127:GATE_LSB];
  assign decide = active_q & ~cancel & ~skip_wait & next_ok_q & reads_idle & gap_pair;

  // The skip read may take the last completed word: its write can only wait for
  // a reader read of the two previous cycles, and a skip needs none in flight.
  assign skip_go = decide & (distance_q >= 9'd4);
  assign go_live = decide & (distance_q < 9'd4) & ((distance_q == 9'd2) | last_gap) & packed_gap & ~live_gate;
  assign word_change = active_q & ~cancel & ~skip_wait & ~skip_go & ~go_live
                     & (pointer_q + POINTER_W'(LANES) >= POINTER_W'(WORD_SAMPLES));

  assign read_go = skip_go | word_change;
  assign read_pair = skip_go;
  assign read_word = word_q + 9'd2;

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      m_valid_q <= 1'b0;
    end else begin
      a_valid_q <= start_go | read_go;
      m_valid_q <= a_valid_q & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (start_go) begin
      a_kind_q <= READ_START;
      a_current_bank_q <= start_bank;
      a_next_bank_q <= start_bank + 2'd1;
    end else if (read_pair) begin
      a_kind_q <= READ_SKIP;
      a_current_bank_q <= read_word[1:0];
      a_next_bank_q <= read_word[1:0] + 2'd1;
    end else begin
      a_kind_q <= READ_PREFETCH;
      a_current_bank_q <= read_word[1:0];
      a_next_bank_q <= read_word[1:0];
    end
    m_kind_q <= a_kind_q;
    m_current_bank_q <= a_current_bank_q;
    m_next_bank_q <= a_next_bank_q;
  end

  // bank selects into the read register
  assign current_select = bank_data[128*m_current_bank_q +: 128];
  assign next_select = bank_data[128*m_next_bank_q +: 128];
  assign land = m_valid_q & ~cancel;

  // The read register loads only while a replay runs or a read lands, so its
  // clock runs only then.
  logic register_clk;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (active_q | m_valid_q),
    .test_enable (scan_en),
    .gclk        (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (land & (m_kind_q != READ_PREFETCH)) begin
      current_q <= current_select;
    end else if (word_change) begin
      current_q <= next_q;
    end
    if (land) begin
      next_q <= next_select;
    end
  end

  // pointer and stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      next_ok_q <= 1'b0;
    end else begin
      if (cancel | go_live) begin
        active_q <= 1'b0;
      end else if (land & (m_kind_q == READ_START)) begin
        active_q <= 1'b1;
      end
      if (land) begin
        next_ok_q <= 1'b1;
      end else if (word_change) begin
        next_ok_q <= 1'b0;
      end
    end
  end

  // Words from the current word to the one being packed, kept by steps so that
  // the skip and return decisions need no subtraction.
  always_ff @(posedge clk) begin
    if (land & (m_kind_q == READ_START)) begin
      distance_q <= live_word + 9'(word_done) - start_rp[SAMPLE_IDX_W-1:OFFSET_W];
    end else if (land & (m_kind_q == READ_SKIP)) begin
      distance_q <= distance_q + 9'(word_done) - 9'd2;
    end else begin
      distance_q <= distance_q + 9'(word_done) - 9'(word_change);
    end
  end

  always_ff @(posedge clk) begin
    if (land & (m_kind_q == READ_START)) begin
      word_q <= start_rp[SAMPLE_IDX_W-1:OFFSET_W];
      pointer_q <= {1'b0, start_rp[OFFSET_W-1:0]};
      history_q <= '0;
    end else begin
      if (land & (m_kind_q == READ_SKIP)) begin
        word_q <= word_q + 9'd2;
        pointer_q <= '0;
      end else if (word_change) begin
        word_q <= word_q + 9'd1;
        pointer_q <= pointer_q + POINTER_W'(LANES - WORD_SAMPLES);
      end else begin
        pointer_q <= pointer_q + POINTER_W'(LANES);
      end
      if (history_q + POINTER_W'(LANES) >= HISTORY_DONE) begin
        history_q <= HISTORY_DONE;
      end else begin
        history_q <= history_q + POINTER_W'(LANES);
      end
    end
  end

  // unpacker: the replayed history carries no gate flag
  logic [SAMPLE_W-1:0]       pair_sample [2*WORD_SAMPLES];
  logic [2*WORD_SAMPLES-1:0] pair_gate;
  logic [POINTER_W-1:0]      position [LANES];

  always_comb begin
    for (int k = 0; k < WORD_SAMPLES; k++) begin
      pair_sample[k] = current_q[SAMPLE_W*k +: SAMPLE_W];
      pair_sample[WORD_SAMPLES+k] = next_q[SAMPLE_W*k +: SAMPLE_W];
    end
    pair_gate = {next_q[127:GATE_LSB], current_q[127:GATE_LSB]};
    for (int i = 0; i < LANES; i++) begin
      position[i] = pointer_q + POINTER_W'(i);
      replay_sample[SAMPLE_W*i +: SAMPLE_W] = pair_sample[position[i]];
      replay_gate[i] = pair_gate[position[i]] & (history_q + POINTER_W'(i) >= POINTER_W'(WIN));
      replay_own[i] = history_q + POINTER_W'(i) == POINTER_W'(WIN);
    end
  end

  assign active = active_q;
  assign replay_index = {word_q, {OFFSET_W{1'b0}}} + SAMPLE_IDX_W'(pointer_q);
  assign start_addressed = a_valid_q & (a_kind_q == READ_START);
  assign start_land = land & (m_kind_q == READ_START);

endmodule
