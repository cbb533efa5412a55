// Front-end and link agent of one reader stream, with its scoreboard
module stream_agent
  import tr_pkg::*;
  import bench_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic                      clk,
  input  logic                      armed,
  output logic [SAMPLE_W*LANES-1:0] fe_sample,
  output logic                      fe_gate,
  input  logic [BEAT_W-1:0]         dl_data,
  input  logic                      dl_valid,
  output logic                      dl_ready,
  output logic                      dl_replay,
  input  logic                      replaying
);

  // smooth waveform: raised-cosine pulses
  localparam int PULSE_SPAN = 16;
  localparam int PULSE_STEPS = 256;
  localparam real ROLL_OFF = 0.2;
  localparam real PI = 3.14159265358979;

  link_monitor #(.STREAM(STREAM)) monitor (
    .clk   (clk),
    .armed (armed),
    .data  (dl_data),
    .valid (dl_valid),
    .ready (dl_ready)
  );

  int cycle;
  int errors;

  // stimulus
  int unsigned random_state;
  int unsigned bit_state;
  int unsigned data_state;
  int data_mode;
  bit gate_next;
  bit gate_prev;
  int sample_index;
  int first_taken_cycle;
  int wave_index;
  int c0_active;
  int f0_active;
  int freq_offset;
  int coef_sum_active;
  int g12_active;
  int constant_level;
  bit replay_next;

  // parameter shadow as the bench sees it
  logic [ENTRY_BITS-1:0] shadow_entry;
  bit shadow_complete;
  bit shadow_new;
  bit load_busy;
  int shadow_done_cycle;
  int shadow_cancel_cycle;

  // sector start behind the select
  int sector_start;
  bit sector_start_ok;
  int sector_rise_cycle;
  int sector_end_cycle;
  int fall_index;
  bit replay_belief;
  int replay_request_cycle;
  int replay_accept_cycle;
  int replay_low_run;
  int last_transfer;
  bit refused_expected;

  // ready pattern
  int ready_mode;
  int stall_length;
  int stall_left;
  bit stall_wait_fall;
  int hold_from;
  int hold_to;
  int open_at;

  // smooth waveform
  real pulse_table[0:2*PULSE_SPAN*PULSE_STEPS];
  real bit_spacing;
  real wave_phase;
  real wave_level;
  bit bit_store[$];
  int smooth_first;

  // forced samples, by sample index
  int pattern_start;
  int pattern_values[$];
  int shape_from;
  int shape_to;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR stream %0d cycle %0d: %s", STREAM, cycle, text);
  endfunction

  function automatic void setup(input int seed, input int data_seed);
    random_state = random_start(32'h1234_5678 ^ (seed * 2654435761) ^ (STREAM * 40503));
    bit_state = random_start(32'h9e37_79b9 ^ (data_seed * 7919));
    data_state = random_start(32'h7f4a_7c15 ^ (data_seed * 104729));
    cycle = 0;
    errors = 0;
    data_mode = CLEAN;
    gate_next = 0;
    replay_next = 0;
    ready_mode = READY_HIGH;
    stall_length = 0;
    stall_left = 0;
    stall_wait_fall = 0;
    open_at = -1;
    constant_level = 0;
    pattern_start = -100;
    shape_from = 0;
    shape_to = 0;
    replay_low_run = 0;
    replay_request_cycle = -100;
    replay_accept_cycle = -100;
    last_transfer = -1;
    shadow_done_cycle = -100;
    shadow_cancel_cycle = -100;
    bit_spacing = 1.0;
    wave_phase = 0.0;
    wave_level = 40.0;
    wave_index = 64 * LANES;
    fe_sample = '0;
    fe_gate = 0;
    dl_ready = 1;
    dl_replay = 0;
    make_pulse_table();
    forget_traffic();
  endfunction

  function automatic int random_range(input int low, input int high);
    return random_draw(random_state, low, high);
  endfunction

  function automatic int clean_sample();
    if (constant_level != 0)
      return constant_level;
    data_state = next_random(data_state);
    return data_state[7] ? CLEAN_LEVEL : -CLEAN_LEVEL;
  endfunction

  function automatic bit wave_bit(input int k);
    while (bit_store.size() <= k + 64) begin
      bit_state = next_random(bit_state);
      bit_store.push_back(bit_state[11]);
    end
    return bit_store[k + 64];
  endfunction

  function automatic void make_pulse_table();
    real t;
    real s;
    real c;
    real d;
    for (int i = 0; i <= 2 * PULSE_SPAN * PULSE_STEPS; i++) begin
      t = real'(i) / PULSE_STEPS - PULSE_SPAN;
      if (t == 0.0)
        s = 1.0;
      else
        s = $sin(PI * t) / (PI * t);
      d = 1.0 - 4.0 * ROLL_OFF * ROLL_OFF * t * t;
      if (d > -1e-9 && d < 1e-9)
        c = PI / 4.0;
      else
        c = $cos(PI * ROLL_OFF * t) / d;
      pulse_table[i] = s * c;
    end
  endfunction

  function automatic real pulse(input real t);
    real index;
    index = (t + PULSE_SPAN) * PULSE_STEPS;
    if (index < 0.0 || index > 2.0 * PULSE_SPAN * PULSE_STEPS)
      return 0.0;
    return pulse_table[int'(index)];
  endfunction

  function automatic int smooth_sample(input int index);
    real t;
    real value;
    int first;
    int x;
    t = index / bit_spacing - wave_phase;
    first = int'($floor(t)) - PULSE_SPAN;
    value = 0.0;
    for (int k = first; k <= first + 2 * PULSE_SPAN + 1; k++)
      value = value + (wave_bit(k) ? 1.0 : -1.0) * pulse(t - k);
    x = int'($floor(wave_level * value + 0.5));
    if (x > 63)
      x = 63;
    if (x < -64)
      x = -64;
    return x;
  endfunction

  function automatic int pattern_sample(input int index, output bit forced);
    int r;
    forced = 1;
    if (index >= pattern_start && index < pattern_start + pattern_values.size())
      return pattern_values[index - pattern_start];
    if (index >= shape_from && index < shape_to) begin
      r = (index - own_slot0_residue()) % LANES;
      if (r < 0)
        r = r + LANES;
      if (r == LANES - 1)
        return -CLEAN_LEVEL;
      if (r == 0 || r == 1)
        return CLEAN_LEVEL;
    end
    forced = 0;
    return 0;
  endfunction

  // Constant samples fill every tap of the equalizer with the same value, so
  // each entry is known from the sum of the taps, and with every decision
  // alike the error detector sums zero.
  function automatic logic [ENTRY_W-1:0] constant_entry();
    int z;
    z = (constant_level * coef_sum_active + 64) >>> 7;
    if (z > 31)
      z = 31;
    if (z < -32)
      z = -32;
    return {6'(z), z >= (z >= 0 ? g12_active : -g12_active)};
  endfunction

  // window cycle at which sample s (counted from the first set after reset) is own
  function automatic int own_window(input int s);
    return first_taken_cycle + s / LANES + own_cycle_offset(s % LANES);
  endfunction

  function automatic int replay_lag();
    return sample_index - (sector_start - WIN);
  endfunction

  // everything in flight at a reset is lost
  function automatic void forget_traffic();
    monitor.current = monitor.order_sector.size();
    monitor.offset = 0;
    monitor.select_instance = -1;
    monitor.decisions.delete();
    gate_prev = 0;
    sample_index = 0;
    first_taken_cycle = -1;
    c0_active = 64;
    f0_active = 0;
    freq_offset = 0;
    coef_sum_active = 64;
    g12_active = 0;
    shadow_complete = 0;
    shadow_new = 0;
    load_busy = 0;
    sector_start_ok = 0;
    replay_belief = 0;
    refused_expected = 0;
  endfunction

  // a complete set arrives in the shadow
  function automatic void shadow_load(input logic [ENTRY_BITS-1:0] entry);
    shadow_entry = entry;
    shadow_complete = 1;
    shadow_new = 1;
    shadow_done_cycle = cycle;
  endfunction

  function automatic void shadow_beat(input int beat, input logic [31:0] word);
    if (beat == 0) begin
      if (shadow_complete && shadow_new)
        shadow_cancel_cycle = cycle;
      shadow_complete = 0;
    end
    shadow_entry[32*beat +: 32] = word;
    if (beat == PRM_BEATS - 1) begin
      shadow_complete = 1;
      shadow_new = 1;
      shadow_done_cycle = cycle;
    end
  endfunction

  // replay request in this cycle; the bench states whether it must be taken
  function automatic void request_replay(input bit accept);
    int lag;
    lag = replay_lag();
    if (accept && (!sector_start_ok || lag < REPLAY_MIN_LAG + 4 * LANES
                   || lag > (1 << SAMPLE_IDX_W) - 4 * WORD_SAMPLES))
      fail($sformatf("test plan: replay with lag %0d cannot be accepted", lag));
    replay_next = 1;
    replay_request_cycle = cycle + 1;
    if ($test$plusargs("sector_debug"))
      $display("stream %0d cycle %0d: replay request, lag %0d, accept %0d, instance %0d", STREAM, cycle, lag, accept,
               monitor.select_instance);
    // A request within two cycles of an accepted one comes before that replay's
    // first samples, so the replay sends nothing and the new one takes its place.
    if (accept) begin
      if (replay_request_cycle - replay_accept_cycle > 2)
        monitor.expect_replay();
      replay_accept_cycle = replay_request_cycle;
      replay_belief = 1;
      freq_offset = 0;
    end else begin
      refused_expected = 1;
    end
  endfunction

  function automatic bit ready_value();
    case (ready_mode)
      READY_RULE: begin
        if (stall_left > 0) begin
          stall_left--;
          if (stall_left == 0)
            stall_wait_fall = 1;
          return 0;
        end
        if (stall_wait_fall) begin
          if (!dl_valid) begin
            stall_wait_fall = 0;
            stall_left = stall_length > 0 ? stall_length : random_range(1, 24);
          end
          return 1;
        end
        stall_left = stall_length > 0 ? stall_length : random_range(1, 24);
        return 1;
      end
      READY_HOLD:
        return !(cycle >= hold_from && cycle < hold_to) || cycle == open_at;
      default:
        return 1;
    endcase
  endfunction

  function automatic void rising_gate();
    int id;
    bit behind_select;
    if (shadow_complete && shadow_new) begin
      if (cycle - shadow_done_cycle < 4)
        fail("test plan: parameter load completes too close to a rising gate");
      c0_active = $signed(shadow_entry[7:0]);
      f0_active = shadow_entry[107:90];
      coef_sum_active = 0;
      for (int m = 0; m < 8; m++)
        coef_sum_active = coef_sum_active + $signed(shadow_entry[8*m +: 8]);
      g12_active = $signed(shadow_entry[75:70]) + $signed(shadow_entry[81:76]);
      shadow_new = 0;
      freq_offset = 0;
    end
    if (load_busy)
      fail("test plan: rising gate while a zone load is on its way");
    if (cycle - shadow_cancel_cycle < 4)
      fail("test plan: a pending set is withdrawn too close to a rising gate");
    id = monitor.open_sector(data_mode == SMOOTH ? 1 : 0);
    behind_select = !replay_belief;
    monitor.expect_live(id, replay_belief ? EITHER : LIVE, behind_select);
    if (behind_select) begin
      sector_start = sample_index;
      sector_start_ok = 1;
    end
    sector_rise_cycle = cycle;
    smooth_first = wave_index;
    if ($test$plusargs("sector_debug"))
      $display("stream %0d cycle %0d: sector %0d rises, replay belief %0d, c0 %0d, instance %0d", STREAM, cycle, id,
               replay_belief, c0_active, monitor.order_sector.size() - 1);
  endfunction

  function automatic void falling_gate();
    int first_bit;
    int last_bit;
    if (data_mode == SMOOTH) begin
      first_bit = int'($ceil(smooth_first / bit_spacing - wave_phase)) - 4;
      last_bit = int'($floor((wave_index - 1) / bit_spacing - wave_phase)) + 4;
      for (int k = first_bit; k <= last_bit; k++)
        monitor.add_entry({6'd0, wave_bit(k)});
    end
    monitor.close_sector();
    sector_end_cycle = cycle;
    fall_index = sample_index;
  endfunction

  // The window that a reset leaves holds cleared samples, so a sector that starts
  // in the first cycle out of reset has a first slot whose predecessor is a cleared
  // sample, decided +1 under the default set. Its error term z * g0 is the only
  // one that clean data leaves. Lane 0 is then driven positive, so the proportional
  // step stays inside phase 0, and st_freq ends up above f0 by the integral step.
  function automatic int reset_error(input int x);
    return clean_z(x, c0_active) * $signed(PRM_DEFAULT[69:64]);
  endfunction

  function automatic int expected_freq();
    return f0_active + freq_offset;
  endfunction

  // inputs for this cycle; taken when the partition's own reset register is high
  function automatic void drive(input int now, input bit taken);
    int x;
    bit forced;
    bit reset_start;
    logic [SAMPLE_W*LANES-1:0] set;
    cycle = now;
    if (taken && first_taken_cycle < 0)
      first_taken_cycle = cycle;

    dl_replay = replay_next;
    replay_next = 0;
    dl_ready = ready_value();

    reset_start = taken && cycle == first_taken_cycle && gate_next && !gate_prev && data_mode == CLEAN
                  && constant_level == 0;
    if (taken && gate_next && !gate_prev)
      rising_gate();
    if (taken && !gate_next && gate_prev)
      falling_gate();
    for (int i = 0; i < LANES; i++) begin
      if (data_mode == SMOOTH) begin
        x = smooth_sample(wave_index + i);
      end else begin
        x = pattern_sample(sample_index + i, forced);
        if (!forced)
          x = clean_sample();
        if (reset_start && i == 0) begin
          x = CLEAN_LEVEL;
          freq_offset = reset_error(x) >>> PRM_DEFAULT[89:86];
        end
      end
      set[SAMPLE_W*i +: SAMPLE_W] = SAMPLE_W'(x);
      if (taken && gate_next && data_mode == CLEAN)
        monitor.add_entry(constant_level != 0 ? constant_entry() : clean_entry(x, c0_active));
    end
    fe_sample = set;
    fe_gate = gate_next;
    wave_index = wave_index + LANES;
    if (taken) begin
      gate_prev = gate_next;
      sample_index = sample_index + LANES;
    end
  endfunction

  // outputs of the current cycle
  function automatic void observe(input int now);
    cycle = now;
    if (dl_valid === 1'b1 && dl_ready === 1'b1)
      last_transfer = cycle;
    if (replaying === 1'b0)
      replay_low_run++;
    else
      replay_low_run = 0;
    if (replay_belief && replay_low_run >= 4 && cycle - replay_request_cycle > 12) begin
      replay_belief = 0;
      if ($test$plusargs("sector_debug"))
        $display("stream %0d cycle %0d: replay over", STREAM, cycle);
    end
  endfunction

  // An error impulse in the window cycle whose first own sample is base: its
  // four gated slots give an error of +2604, and the proportional step moves
  // the phase by 2/64. With shaped set, the next 24 windows are shaped so that
  // their first slot shows any phase above 1/64, and the entries of the
  // current sector from there on follow the loop.
  function automatic void error_impulse(input int base, input bit shaped);
    pattern_start = base - 1;
    pattern_values.delete();
    pattern_values.push_back(CLEAN_LEVEL);
    pattern_values.push_back(62);
    pattern_values.push_back(-CLEAN_LEVEL);
    pattern_values.push_back(-62);
    pattern_values.push_back(CLEAN_LEVEL);
    for (int j = 4; j < LANES; j++)
      pattern_values.push_back(CLEAN_LEVEL);
    if (shaped) begin
      shape_from = base + LANES;
      shape_to = base + LANES + 24 * LANES;
      monitor.sector_free_from[monitor.sector_base.size() - 1] = shape_from - sector_start;
    end
  endfunction

  function automatic void clear_pattern();
    pattern_values.delete();
    shape_from = 0;
    shape_to = 0;
  endfunction

  // loop latency of the last sector: window cycles from an impulse at base to
  // the first entry that the phase step moved, or -1 if none moved
  function automatic int impulse_latency(input int base);
    int deviation;
    deviation = monitor.sector_deviation[monitor.sector_base.size() - 1];
    if (deviation < 0)
      return -1;
    return own_window(sector_start + deviation) - own_window(base) + 1;
  endfunction

  // inputs from a case file, with the scoreboard off
  function automatic void apply(input logic [SAMPLE_W*LANES-1:0] sample, input bit gate, input bit ready,
                                input bit replay);
    fe_sample = sample;
    fe_gate = gate;
    dl_ready = ready;
    dl_replay = replay;
  endfunction

  function automatic bit idle();
    return monitor.pending_instances() == 0 && dl_valid === 1'b0;
  endfunction

  function automatic int total_errors();
    return errors + monitor.errors;
  endfunction

endmodule
