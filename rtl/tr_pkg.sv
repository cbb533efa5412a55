// Granadilla-TR shared sizes and formats
package tr_pkg;

  // stream size
  localparam int LANES = 5;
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
  localparam int BOOTH_DIGITS = COEF_W / 2;
  localparam int TARGET_DIGITS = TARGET_W / 2;
  localparam int D_W = TARGET_W + 3;
  localparam int PHASES = 64;

  // timing loop
  localparam int POS_FRAC = 16;
  localparam int U_W = 20;
  localparam int F_W = 18;
  localparam int ERR_W = 16;
  localparam int STEP_MAX = 4096;
  localparam int LOOP_HOLD = 11;
  localparam int DU_W = $clog2(STEP_MAX) + 2;

  // link
  localparam int BEAT_W = 112;
  localparam int ENTRY_W = 7;
  localparam int BEAT_ENTRIES = 15;
  localparam int FIFO_DEPTH = 16;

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

  // parameter set after reset (entry bits 107:0): c_e[0] = 64, g0 = 16, kp_shift = 2, ki_shift = 6
  localparam int PRM_USED = 108;
  localparam logic [PRM_USED-1:0] PRM_DEFAULT = 108'h000_0188_0010_0000_0000_0000_0040;

  // Radix-4 Booth recoding. A digit is {neg, two, one}, taken from the bit group
  // {b[2r+1], b[2r], b[2r-1]} of the multiplier.
  localparam int BOOTH_W = 16;

  function automatic logic [2:0] booth_digit(input logic [2:0] group);
    return {group[2], (group == 3'b100) || (group == 3'b011), group[1] ^ group[0]};
  endfunction

  // One row of a product: the multiplicand or twice it, inverted for a negative
  // digit. The +1 of an inverted row is added as a separate bit at its weight.
  function automatic logic signed [BOOTH_W-1:0] booth_row(input logic [2:0] digit,
                                                          input logic signed [BOOTH_W-2:0] value);
    logic signed [BOOTH_W-1:0] magnitude;
    magnitude = digit[0] ? BOOTH_W'(value) : digit[1] ? {value, 1'b0} : '0;
    return digit[2] ? ~magnitude : magnitude;
  endfunction

  // Whole product, in BOOTH_W bits. A caller with fewer digits pads the code
  // with zeros and keeps the low bits it needs.
  function automatic logic signed [BOOTH_W-1:0] booth_product(input logic [3*BOOTH_DIGITS-1:0] code,
                                                              input logic signed [BOOTH_W-2:0] value);
    logic signed [BOOTH_W-1:0] sum;
    sum = '0;
    for (int r = 0; r < BOOTH_DIGITS; r++) begin
      sum = sum + (booth_row(code[3*r +: 3], value) <<< (2 * r)) + (BOOTH_W'(code[3*r+2]) << (2 * r));
    end
    return sum;
  endfunction

endpackage
