// Shared testbench constants, formats and stimulus helpers
package bench_pkg;

  import tr_pkg::*;

  // design values checked by the latency runs
  localparam int LOOP_LATENCY = 14;
  localparam int LOOP_LIMIT = 15;
  localparam int REPLAY_LATENCY = 5;
  localparam int REPLAY_LIMIT = 6;

  // live pipeline geometry: a set enters the window two edges after its port
  // cycle, and a beat completed by window cycle t is on the link at t + 11
  localparam int PORT_TO_WINDOW = 2;
  localparam int WINDOW_TO_LINK = 11;
  localparam int WINDOW_TOP = WIN - LANES;

  // clean test data: every sample is +-CLEAN_LEVEL, so the error detector
  // sums exactly zero and the loop stays at phase 0 with one slot per sample
  localparam int CLEAN_LEVEL = 20;

  // data modes of the stream agent
  localparam int CLEAN = 0;
  localparam int SMOOTH = 1;

  // dl_ready patterns of the stream agent
  localparam int READY_HIGH = 0;
  localparam int READY_RULE = 1;
  localparam int READY_HOLD = 2;

  // replayed flag expected of a sector instance on the link
  localparam int LIVE = 0;
  localparam int REPLAYED = 1;
  localparam int EITHER = 2;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL_STATUS = 12'h004;
  localparam logic [11:0] REG_TBL_INDEX = 12'h010;
  localparam logic [11:0] REG_TBL_WDATA = 12'h020;
  localparam logic [11:0] REG_TBL_CMD = 12'h030;
  localparam logic [11:0] REG_TBL_RDATA = 12'h040;
  localparam logic [11:0] REG_ZONE_H0 = 12'h050;
  localparam logic [11:0] REG_ZONE_H1 = 12'h054;
  localparam logic [11:0] REG_ST = 12'h080;
  localparam logic [11:0] REG_FREQ = 12'h084;
  localparam logic [11:0] REG_ST_CLEAR = 12'h0C0;
  localparam logic [11:0] REG_ST_ALL = 12'h0C4;
  localparam int LAYOUT_REVISION = 1;
  localparam logic [31:0] ID_VALUE = 32'h4754_0000 | (LAYOUT_REVISION << 8) | LANES;
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_ANY = -1;

  // beat fields
  function automatic int beat_count(input logic [BEAT_W-1:0] beat);
    return int'(beat[108:105]);
  endfunction

  function automatic logic [ENTRY_W-1:0] beat_entry(input logic [BEAT_W-1:0] beat, input int e);
    return beat[ENTRY_W*e +: ENTRY_W];
  endfunction

  function automatic logic beat_start(input logic [BEAT_W-1:0] beat);
    return beat[109];
  endfunction

  function automatic logic beat_replayed(input logic [BEAT_W-1:0] beat);
    return beat[110];
  endfunction

  function automatic logic beat_end(input logic [BEAT_W-1:0] beat);
    return beat[111];
  endfunction

  // parameter entry
  function automatic logic [ENTRY_BITS-1:0] param_entry(
      input logic [63:0] coef, input int g0, input int g1, input int g2,
      input int kp_shift, input int ki_shift, input int f0, input int reserved);
    logic [ENTRY_BITS-1:0] value;
    value = '0;
    value[63:0] = coef;
    value[69:64] = 6'(g0);
    value[75:70] = 6'(g1);
    value[81:76] = 6'(g2);
    value[85:82] = 4'(kp_shift);
    value[89:86] = 4'(ki_shift);
    value[107:90] = F_W'(f0);
    value[127:108] = 20'(reserved);
    return value;
  endfunction

  // single-tap entry: c_e[0] = c0, f0 small enough to leave the slot spacing alone
  function automatic logic [ENTRY_BITS-1:0] simple_entry(
      input int c0, input int g0, input int kp_shift, input int ki_shift, input int tag);
    return param_entry(64'(c0 & 8'hff), g0, 0, 0, kp_shift, ki_shift, tag & 8'hff, tag);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] default_entry();
    return param_entry(64'd64, 16, 0, 0, 8, 12, 0, 0);
  endfunction

  // sets with every equalizer tap and both detector levels in use, for
  // constant samples of about +-10 (0 and 1) and +-12 (2 and 3)
  function automatic logic [ENTRY_BITS-1:0] all_taps_entry(input int index);
    case (index)
      0: return param_entry({-8'd30, 8'd26, 8'd25, 8'd24, 8'd23, 8'd22, 8'd21, 8'd20},
                            16, 3, -2, 8, 12, 8'h47, 8'h47);
      1: return param_entry({8'd50, 8'd30, 8'd2, -8'd3, 8'd40, 8'd5, -8'd7, 8'd9},
                            16, -4, 6, 8, 12, 8'h48, 8'h48);
      2: return param_entry({-8'd60, 8'd50, -8'd40, 8'd64, -8'd70, 8'd90, -8'd100, 8'd100},
                            20, 1, 0, 8, 12, 8'h4a, 8'h4a);
      default: return param_entry({-8'd20, 8'd70, -8'd97, 8'd96, -8'd33, 8'd33, -8'd128, 8'd127},
                                  20, -3, 2, 8, 12, 8'h4b, 8'h4b);
    endcase
  endfunction

  // Sets whose targets have a nonzero radix-4 Booth digit in every place, for constant
  // samples of +-20 (entries of +-10). The entries stay beyond the thresholds met on the
  // way to the all-ones or all-zeros state, so the decisions stay alike and the error
  // sums zero, and the low shifts would turn any error into a frequency change.
  function automatic logic [ENTRY_BITS-1:0] target_digits_entry(input int index);
    if (index == 0)
      return param_entry(64'd64, 21, -21, 13, 2, 4, 8'h4c, 8'h4c);
    return param_entry(64'd64, 26, -10, 11, 2, 4, 8'h4d, 8'h4d);
  endfunction

  // equalized entry of a clean sample at phase 0 with c_e = {c0, 0, ...}
  function automatic int clean_z(input int x, input int c0);
    int y;
    int v;
    int z;
    y = x;
    v = c0 * y;
    z = (v + 64) >>> 7;
    if (z > 31)
      z = 31;
    if (z < -32)
      z = -32;
    return z;
  endfunction

  function automatic logic [ENTRY_W-1:0] clean_entry(input int x, input int c0);
    int z;
    z = clean_z(x, c0);
    return {6'(z), z >= 0};
  endfunction

  // xorshift32
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  // xorshift32 never leaves state 0
  function automatic int unsigned random_start(input int unsigned value);
    return value == 0 ? 1 : value;
  endfunction

  function automatic int random_draw(inout int unsigned state, input int low, input int high);
    state = next_random(state);
    return low + int'(state % (high - low + 1));
  endfunction

  // Random taps whose sum is at least 24 away from zero, and the constant
  // sample level that gives entries of about 12 with them
  function automatic void draw_taps(inout int unsigned state, output logic [63:0] taps, output int level);
    int sum;
    sum = 0;
    while (sum > -24 && sum < 24) begin
      sum = 0;
      for (int m = 0; m < 8; m++) begin
        taps[8*m +: 8] = 8'(random_draw(state, 0, 255));
        sum = sum + $signed(taps[8*m +: 8]);
      end
    end
    level = 1536 / sum;
    if (level > 63)
      level = 63;
    if (level < -64)
      level = -64;
    if (level == 0)
      level = 1;
  endfunction

  // window cycle (edge after the set's port cycle) at which sample s of the
  // stream is an own sample; s counts from the first set taken after reset
  function automatic int own_cycle_offset(input int lane);
    int position;
    int shifts;
    position = WINDOW_TOP + lane;
    shifts = 0;
    while (position > HIST + LANES - 1) begin
      position = position - LANES;
      shifts = shifts + 1;
    end
    return PORT_TO_WINDOW + shifts;
  endfunction

  // cycles from the first replayed window to the first replayed beat on the
  // link: the sector's 15th entry is replayed sample WIN + 14
  function automatic int replay_beat_delay();
    int j;
    j = WIN + BEAT_ENTRIES - 1;
    return j / LANES + own_cycle_offset(j % LANES) - PORT_TO_WINDOW + WINDOW_TO_LINK;
  endfunction

  // first own sample of a window cycle, as an offset modulo LANES
  function automatic int own_slot0_residue();
    int r;
    r = (HIST - WINDOW_TOP) % LANES;
    if (r < 0)
      r = r + LANES;
    return r;
  endfunction

  // the first sample from `from` on that is the first own sample of a window cycle
  function automatic int first_slot_from(input int from);
    int index;
    index = from;
    while ((index - own_slot0_residue()) % LANES != 0)
      index++;
    return index;
  endfunction

endpackage
