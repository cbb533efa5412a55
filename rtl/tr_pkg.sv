// Granadilla-TR shared sizes and formats
package tr_pkg;

  // stream size
  localparam int LANES = 4;
  localparam int SAMPLE_W = 7;

  // window around a cycle's own samples
  localparam int HIST = 5;
  localparam int LOOK = 5;
  localparam int WIN = LANES + HIST + LOOK;

  // number formats
  localparam int INTERP_W = 8;
  localparam int EQ_W = 6;
  localparam int COEF_W = 8;
  localparam int TARGET_W = 6;
  localparam int TAPS = 8;
  localparam int PHASES = 64;

  // timing loop
  localparam int POS_FRAC = 16;
  localparam int U_W = 20;
  localparam int F_W = 18;
  localparam int ERR_W = 16;
  localparam int STEP_MAX = 4096;
  localparam int LOOP_HOLD = 11;

  // link
  localparam int BEAT_W = 112;
  localparam int ENTRY_W = 7;
  localparam int BEAT_ENTRIES = 15;
  localparam int FIFO_DEPTH = 10;

  // replay buffer
  localparam int WORDS = 512;
  localparam int WORD_SAMPLES = 16;
  localparam int SAMPLE_IDX_W = 13;
  localparam int REPLAY_MIN_LAG = 64;

  // parameter port and table
  localparam int PRM_BEATS = 4;
  localparam int ENTRY_BITS = 128;
  localparam int ZONE_W = 7;
  localparam int STREAMS = 4;

endpackage
