// Self-checking testbench of the tr_reader partition, one test per run (+test=NAME)
module tr_reader_tb;

  import tr_pkg::*;
  import bench_pkg::*;

  logic clk_core;
  logic rst_n;
  `include "tr_reader_dut.svh"

  logic armed = 0;

  stream_agent #(.STREAM(0)) agent (
    .clk       (clk_core),
    .armed     (armed),
    .fe_sample (fe_sample),
    .fe_gate   (fe_gate),
    .dl_data   (dl_data),
    .dl_valid  (dl_valid),
    .dl_ready  (dl_ready),
    .dl_replay (dl_replay),
    .replaying (st_replaying)
  );

  // run settings
  real period_ns;
  string test;
  int seed;
  int trace_from;
  int trace_to;

  // bench state
  int cycle;
  int errors;
  int rst_log[$];
  bit rst_next = 0;
  int clear_at;
  bit clear_next = 0;
  bit outputs_checked = 0;
  logic [ENTRY_BITS-1:0] prm_queue_entry[$];
  int prm_queue_beat[$];

  // cases of the reference model: one line per cycle, fields in the case format
  localparam int CASE_LINES = 8192;
  localparam int SAMPLE_FIELD = 4 * ((SAMPLE_W * LANES + 3) / 4);
  localparam int STIM_W = SAMPLE_FIELD + 40;
  localparam int EXP_W = 148;
  logic [STIM_W-1:0] case_stim [CASE_LINES];
  logic [EXP_W-1:0] case_exp [CASE_LINES];
  bit case_mode = 0;
  int case_line = 0;
  int case_lines = 0;
  int case_errors = 0;
  int case_compared = 0;
  string case_name;
  int replayed_lines[$];

  // clock
  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68965;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // run control
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int ERRORS_SHOWN = 30;
  `include "bench_control.svh"

  // per-cycle driver

  function automatic void drive_case();
    logic [STIM_W-1:0] line;
    line = case_stim[case_line];
    rst_n = line[SAMPLE_FIELD + 1];
    rst_log.push_back(rst_n);
    agent.apply(line[SAMPLE_W*LANES-1:0], line[SAMPLE_FIELD], line[SAMPLE_FIELD + 2], line[SAMPLE_FIELD + 3]);
    prm_valid = line[SAMPLE_FIELD + 4];
    st_clear = line[SAMPLE_FIELD + 5];
    prm_beat = line[SAMPLE_FIELD + 7 -: 2];
    prm_data = line[SAMPLE_FIELD + 39 -: 32];
  endfunction

  // the link checks pause from two lines before a reset to three after it
  function automatic bit case_link_armed();
    for (int k = case_line - 2; k <= case_line + 3; k++)
      if (k >= 0 && k < case_lines && case_stim[k][SAMPLE_FIELD + 1] == 0)
        return 0;
    return case_exp[case_line][144];
  endfunction

  function automatic void case_mismatch(input string field, input logic [BEAT_W-1:0] seen,
                                        input logic [BEAT_W-1:0] expected);
    case_errors++;
    if (case_errors <= 20)
      $display("ERROR %s line %0d: %s is %h, model %h", case_name, case_line, field, seen, expected);
  endfunction

  function automatic void compare_case();
    logic [EXP_W-1:0] line;
    line = case_exp[case_line];
    // dl_ready still holds the previous line here, so the line's own comes from the case
    if (dl_valid === 1'b1 && case_stim[case_line][SAMPLE_FIELD + 2] && dl_data[110] === 1'b1
        && dl_data[109] === 1'b1)
      replayed_lines.push_back(case_line);
    if (line[144]) begin
      outputs_checked = 1;
      case_compared++;
      if (dl_valid !== line[140])
        case_mismatch("dl_valid", dl_valid, line[140]);
    end
    if (line[145] && line[140]) begin
      case_compared++;
      if (dl_data !== line[111:0])
        case_mismatch("dl_data", dl_data, line[111:0]);
    end
    if (line[146]) begin
      case_compared++;
      if (st_overflow !== line[141])
        case_mismatch("st_overflow", st_overflow, line[141]);
      if (st_drops !== line[139:132])
        case_mismatch("st_drops", st_drops, line[139:132]);
      if (st_refused !== line[142])
        case_mismatch("st_refused", st_refused, line[142]);
      if (st_replaying !== line[143])
        case_mismatch("st_replaying", st_replaying, line[143]);
      if (st_freq !== line[129:112])
        case_mismatch("st_freq", st_freq, line[129:112]);
    end
  endfunction

  function automatic void drive();
    bit taken;

    // a set is taken when the partition's registered reset was high
    rst_n = rst_next;
    rst_log.push_back(rst_next);
    taken = rst_log[cycle - 1] == 1 && rst_next;
    if (cycle == clear_at) begin
      agent.forget_traffic();
      prm_queue_beat.delete();
      prm_queue_entry.delete();
    end

    // parameter beats
    if (prm_queue_beat.size() > 0) begin
      prm_valid = 1;
      prm_beat = 2'(prm_queue_beat[0]);
      prm_data = prm_queue_entry[0][32*prm_queue_beat[0] +: 32];
      if (taken)
        agent.shadow_beat(prm_queue_beat[0], prm_data);
      void'(prm_queue_beat.pop_front());
      void'(prm_queue_entry.pop_front());
    end else begin
      prm_valid = 0;
      prm_beat = 2'd0;
      prm_data = 32'd0;
    end

    st_clear = clear_next;
    if (clear_next && taken)
      agent.refused_expected = 0;
    clear_next = 0;

    agent.drive(cycle, taken);
  endfunction

  function automatic void observe();
    bit in_reset;
    in_reset = cycle >= 2 && rst_log[cycle - 2] == 0;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: rst_n %b gate %b replay %b valid %b ready %b data %h refused %b replaying %b freq %h drops %0d",
               cycle, rst_n, fe_gate, dl_replay, dl_valid, dl_ready, dl_data, st_refused, st_replaying,
               st_freq, st_drops);
    if (outputs_checked) begin
      if ($isunknown({dl_valid, st_overflow, st_drops, st_refused, st_replaying, st_freq}))
        fail("control output unknown after reset");
      if (in_reset && (dl_valid || st_overflow || st_drops != 0 || st_refused || st_replaying))
        fail($sformatf("outputs not reset: valid %0d overflow %0d drops %0d refused %0d replaying %0d",
                       dl_valid, st_overflow, st_drops, st_refused, st_replaying));
    end
    agent.observe(cycle);
  endfunction

  // Inputs change and outputs are read at the falling edge, half a period
  // away from the sampling edge, so that no simulator orders the bench's
  // assignments against the design's flops. The test steps run after it.
  always @(negedge clk_core) begin
    if (running && case_mode) begin
      cycle++;
      armed = case_link_armed();
      if (case_line < case_lines) begin
        observe();
        compare_case();
        drive_case();
        case_line++;
      end
      ->cycle_done;
    end else if (running) begin
      cycle++;
      observe();
      drive();
      ->cycle_done;
    end
  end

  // test steps

  // the link checks pause while the reset empties the FIFO, because a beat
  // may then vanish while dl_ready is low
  task automatic reset_for(input int cycles);
    rst_next = 0;
    clear_at = cycle + 3;
    armed = 0;
    run(cycles);
    rst_next = 1;
    run(1);
    armed = 1;
  endtask

  task automatic load_params(input logic [ENTRY_BITS-1:0] entry);
    for (int b = 0; b < PRM_BEATS; b++) begin
      prm_queue_entry.push_back(entry);
      prm_queue_beat.push_back(b);
    end
  endtask

  task automatic load_beat(input logic [ENTRY_BITS-1:0] entry, input int beat);
    prm_queue_entry.push_back(entry);
    prm_queue_beat.push_back(beat);
  endtask

  task automatic sector(input int cycles);
    agent.gate_next = 1;
    run(cycles);
    agent.gate_next = 0;
  endtask

  task automatic request_replay(input bit accept);
    agent.request_replay(accept);
    tick();
  endtask

  task automatic wait_live(input int limit);
    int waited;
    waited = 0;
    while ((agent.replay_belief || st_replaying !== 1'b0) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("replay still running after %0d cycles", limit));
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (!agent.idle() && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d sector instances still expected after %0d cycles (entry %0d of instance %0d)",
                     agent.monitor.pending_instances(), limit, agent.monitor.offset, agent.monitor.current));
  endtask

  task automatic clear_status();
    clear_next = 1;
    tick();
    run(3);
  endtask

  task automatic check_status(input bit overflow, input int drops, input string where);
    if (st_overflow !== overflow || st_drops !== 8'(drops) || st_refused !== agent.refused_expected)
      fail($sformatf("%s: status overflow %0d drops %0d refused %0d, expected %0d %0d %0d", where,
                     st_overflow, st_drops, st_refused, overflow, drops, agent.refused_expected));
  endtask

  task automatic check_freq(input string where);
    if (st_freq !== F_W'(agent.expected_freq()))
      fail($sformatf("%s: st_freq %h, expected %h", where, st_freq, agent.expected_freq()));
  endtask

  // a live sector end: its last beat leaves the window-to-link delay after
  // the window cycle of the first ungated sample
  task automatic measure_link_delay(output int delay);
    agent.gate_next = 1;
    run(18);
    agent.gate_next = 0;
    run(31);
    drain(100);
    delay = agent.monitor.order_end_cycle[agent.monitor.order_sector.size() - 1]
            - agent.own_window(agent.fall_index);
    $display("live sector end: last beat %0d cycles after the window cycle of the first ungated sample",
             delay);
    if (delay != WINDOW_TO_LINK)
      fail($sformatf("window to link delay %0d, design value %0d", delay, WINDOW_TO_LINK));
  endtask

  task automatic start_run();
    rst_next = 0;
    clear_at = -1;
    rst_log.delete();
    rst_log.push_back(0);
    agent.setup(seed, seed);
    rst_n = 0;
    prm_valid = 0;
    prm_beat = 0;
    prm_data = 0;
    st_clear = 0;
    clear_next = 0;
    scan_en = 0;
    scan_in = 0;
    armed = 0;
    outputs_checked = 0;
    running = 1;
    run(6);
    armed = 1;
    outputs_checked = 1;
    rst_next = 1;
    run(4);
  endtask

  // tests

  // sustained traffic with the loop tracking a 0.5% offset, replays,
  // parameter loads and link stalls within the stated bound
  task automatic test_workload();
    int start_cycle;
    int start_samples;
    int cycles;
    int samples;
    agent.data_mode = SMOOTH;
    agent.bit_spacing = 1.0 + 328.0 / 65536.0;
    agent.wave_phase = 0.25;
    agent.wave_level = 38.0;
    load_params(param_entry(64'd64, 20, 0, 0, 1, 10, 328 * 256, 0));
    run(12);
    if (!$test$plusargs("no_stall"))
      agent.ready_mode = READY_RULE;
    start_cycle = cycle;
    start_samples = agent.sample_index;
    for (int s = 0; s < 12; s++) begin
      agent.monitor.acquire = (s == 0) ? 400 : 200;
      if (s % 4 == 2) begin
        agent.gate_next = 1;
        run(100);
        request_replay(1);
        run(59 + 8 * s);
        agent.gate_next = 0;
        run(10);
        wait_live(800);
      end else begin
        sector(160 + 8 * s);
      end
      if (s % 3 == 1)
        load_params(param_entry({40'd0, 8'(-s % 5), 8'(s % 5), 8'd64}, 18 + s % 4, 0, 0, s % 2, 10,
                                328 * 256 + s, s));
      run(40);
    end
    cycles = cycle - start_cycle;
    samples = agent.sample_index - start_samples;
    agent.ready_mode = READY_HIGH;
    drain(400);
    check_status(0, 0, "workload");
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE reader_gsps %0.6f", samples / (cycles * period_ns));
    $display("workload: %0d samples in %0d cycles, %0d beats, %0d entries, longest stall %0d",
             samples, cycles, agent.monitor.beats, agent.monitor.entries, agent.monitor.longest_stall);
  endtask

  // loop latency from a perturbation, and replay latency from every start offset
  task automatic test_latency();
    int base;
    int measured;
    int link_delay;
    int offsets_seen;
    int worst;
    int worst_collision;
    int collisions;
    agent.data_mode = CLEAN;

    // loop: an error impulse, then windows shaped to show the phase step
    load_params(param_entry(64'd64, 31, 0, 0, 0, 15, 7, 7));
    run(10);
    agent.gate_next = 1;
    run(31);
    base = first_slot_from(agent.sample_index + 2 * LANES);
    agent.error_impulse(base, 1);
    run(40);
    agent.gate_next = 0;
    run(30);
    drain(200);
    measured = agent.impulse_latency(base);
    if (measured < 0) begin
      fail("loop: no entry shows the phase step");
    end else begin
      $display("loop: impulse own in window cycle %0d, first moved entry own in window cycle %0d",
               agent.own_window(base), agent.own_window(base) + measured - 1);
      $display("FIGURE loop_latency %0d", measured);
      if (measured != LOOP_LATENCY)
        fail($sformatf("loop latency %0d cycles, design value %0d (limit %0d)", measured, LOOP_LATENCY, LOOP_LIMIT));
    end
    agent.clear_pattern();

    // replay: fresh loop, then sixteen sectors at successive start offsets
    reset_for(3);
    run(8);
    measure_link_delay(link_delay);
    offsets_seen = 0;
    worst = 0;
    worst_collision = 0;
    collisions = 0;
    for (int r = 0; r < 16; r++) begin
      int start_offset;
      int request;
      int cut_instance;
      int replay_instance;
      int from_link;
      int expected_cut;
      int rp;
      int word;
      bit possible;

      // place the sector start so that it walks through the word offsets
      while ((agent.sample_index % WORD_SAMPLES) != ((r * LANES) % WORD_SAMPLES))
        run(1);
      agent.gate_next = 1;
      run(1);
      start_offset = agent.sector_start % WORD_SAMPLES;
      offsets_seen = offsets_seen | (1 << start_offset);
      run(22 + r % 4);
      request = cycle + 1;
      cut_instance = agent.monitor.select_instance;
      request_replay(1);
      replay_instance = agent.monitor.select_instance;
      run(8);
      agent.gate_next = 0;
      run(2);
      wait_live(400);
      run(20);
      drain(300);

      // the live sector ends with the set of the request's cycle
      expected_cut = (request - agent.sector_rise_cycle + 1) * LANES;
      if (agent.monitor.order_cut_at[cut_instance] != expected_cut)
        fail($sformatf("replay %0d: the live sector ends after %0d entries, expected %0d (through the request's set)",
                       r, agent.monitor.order_cut_at[cut_instance], expected_cut));

      // The first replayed beat is complete once its 15th entry, replayed
      // sample WIN + 14, is own in the window; replayed samples enter LANES
      // per cycle from the first replayed window on.
      from_link = agent.monitor.order_first_cycle[replay_instance] - request
                  - replay_beat_delay();

      // A write of the live stream meets the start read when the set at the
      // pins in the request's own cycle completes a word in one of the two
      // banks of the start words.
      rp = agent.sector_start - WIN;
      word = rp / WORD_SAMPLES;
      possible = 0;
      begin
        int first;
        int last;
        first = (request - agent.first_taken_cycle) * LANES;
        last = first + LANES - 1;
        for (int s = first; s <= last; s++)
          if (s % WORD_SAMPLES == WORD_SAMPLES - 1
              && ((s / WORD_SAMPLES) % 4 == word % 4 || (s / WORD_SAMPLES) % 4 == (word + 1) % 4))
            possible = 1;
      end
      $display("replay %0d: start offset %0d, read offset %0d, latency %0d%s",
               r, start_offset, rp % WORD_SAMPLES, from_link, possible ? ", the first read meets a write" : "");
      if (from_link != (possible ? REPLAY_LIMIT : REPLAY_LATENCY))
        fail($sformatf("replay %0d: latency %0d cycles, design value %0d", r, from_link,
                       possible ? REPLAY_LIMIT : REPLAY_LATENCY));
      if (possible && from_link > worst_collision)
        worst_collision = from_link;
      if (!possible && from_link > worst)
        worst = from_link;
      if (from_link == REPLAY_LIMIT)
        collisions++;
      if (agent.monitor.order_first_cycle[replay_instance] < 0)
        fail($sformatf("replay %0d: replayed sector never seen", r));
    end
    // The errors of the last live windows are still in the loop when a replay
    // restarts it; the hold keeps them out, so an error impulse in the
    // request's own set must leave every replayed entry at phase 0.
    reset_for(3);
    run(8);
    load_params(param_entry(64'd64, 31, 0, 0, 0, 15, 7, 7));
    run(10);
    agent.gate_next = 1;
    run(30);
    base = first_slot_from(agent.sample_index + LANES);
    agent.error_impulse(base, 0);
    while (agent.sample_index + LANES <= base + LANES - 1)
      run(1);
    agent.request_replay(1);
    run(1);
    agent.gate_next = 0;
    run(2);
    wait_live(400);
    run(20);
    drain(300);
    agent.clear_pattern();
    reset_for(3);
    run(8);

    $display("replay start offsets covered: %b", offsets_seen[15:0]);
    $display("FIGURE replay_latency %0d", worst);
    $display("FIGURE replay_latency_collision %0d", worst_collision);
    $display("replays delayed by a write: %0d of 16", collisions);
    check_status(0, 0, "latency");
  endtask

  // 0% and 1% sample-rate offset, proportional step at its largest
  task automatic test_offset();
    agent.data_mode = SMOOTH;
    agent.wave_level = 40.0;
    for (int k = 0; k < 4; k++) begin
      int offset_units;
      int count;
      offset_units = (k < 2) ? 0 : 655;
      agent.bit_spacing = 1.0 + offset_units / 65536.0;
      agent.wave_phase = (k % 2 == 0) ? 0.4 : -0.4;
      if (k > 0)
        reset_for(3);
      load_params(param_entry(64'd64, 31, 0, 0, 0, 9, offset_units * 256, 0));
      run(16);
      sector(250);
      run(30);
      sector(250);
      run(30);
      drain(300);
      count = agent.monitor.sector_received.size();
      $display("offset %0d/65536, start phase %0.1f: sectors of %0d and %0d decisions",
               offset_units, agent.wave_phase, agent.monitor.sector_received[count - 2],
               agent.monitor.sector_received[count - 1]);
    end
    check_status(0, 0, "offset");
  endtask

  // cycles of one-cycle sectors behind one-cycle gaps, a beat in every second cycle
  task automatic short_sectors(input int cycles);
    repeat (cycles) begin
      agent.gate_next = !agent.gate_next;
      tick();
    end
  endtask

  // One hold of dl_ready at each of four phases of the beat rhythm, over
  // one-cycle sectors. With open_after at 0 or more, ready is high for that one
  // cycle of the hold, and exactly one beat must leave in it.
  task automatic stall_phases(input int length, input int open_after, input string what, inout int drops);
    for (int k = 0; k < 4; k++) begin
      int skipped_before;
      int beats_before;
      int lost;
      skipped_before = agent.monitor.skipped;
      short_sectors(20);
      while (agent.last_transfer != cycle)
        short_sectors(1);
      agent.ready_mode = READY_HOLD;
      agent.hold_from = cycle + 1 + k;
      agent.hold_to = agent.hold_from + length;
      agent.open_at = open_after < 0 ? -1 : agent.hold_from + open_after;
      short_sectors(1 + k);
      beats_before = agent.monitor.beats;
      short_sectors(length);
      if (open_after >= 0 && agent.monitor.beats - beats_before != 1)
        fail($sformatf("%s, phase %0d: %0d beats left during the hold, expected one", what, k,
                       agent.monitor.beats - beats_before));
      short_sectors(59 - k - length);
      agent.gate_next = 0;
      agent.ready_mode = READY_HIGH;
      agent.open_at = -1;
      run(10);
      drain(200);
      lost = agent.monitor.skipped - skipped_before;
      $display("%s, phase %0d: %0d beats lost", what, k, lost);
      if (open_after >= 0 && lost == 0)
        fail($sformatf("%s, phase %0d: no beat lost", what, k));
      drops = drops + lost;
      check_status(drops > 0, drops, what);
    end
  endtask

  // link stalls: 24 cycles lose nothing, 40 cycles and a split stall drop whole beats
  task automatic test_stall();
    int drops;
    agent.data_mode = CLEAN;
    run(4);

    // the stated bound, repeated back to back at full rate, in a long sector
    // and over one-cycle sectors
    agent.ready_mode = READY_RULE;
    agent.stall_length = 24;
    sector(600);
    run(10);
    short_sectors(600);
    agent.gate_next = 0;
    run(10);
    agent.ready_mode = READY_HIGH;
    drain(200);
    check_status(0, 0, "stalls of 24 cycles");
    if (agent.monitor.longest_stall < 24)
      fail($sformatf("longest stall only %0d cycles", agent.monitor.longest_stall));

    // stalls of 40 cycles
    agent.monitor.drops_allowed = 1;
    drops = 0;
    stall_phases(40, -1, "stall of 40 cycles", drops);
    if (drops == 0)
      fail("no stall of 40 cycles lost a beat");
    clear_status();
    check_status(0, 0, "after st_clear");

    // a stall long enough to saturate the drop count
    agent.gate_next = 1;
    run(10);
    agent.ready_mode = READY_HOLD;
    agent.hold_from = cycle + 1;
    agent.hold_to = agent.hold_from + 1100;
    run(1120);
    agent.gate_next = 0;
    agent.ready_mode = READY_HIGH;
    run(10);
    drain(200);
    drops = agent.monitor.skipped - drops;
    $display("stall of 1100 cycles: %0d beats lost", drops);
    if (drops < 256)
      fail($sformatf("only %0d beats lost in a stall of 1100 cycles", drops));
    check_status(1, 255, "saturated drop count");
    clear_status();
    check_status(0, 0, "after st_clear");

    // Against the rule, 24 cycles low, one high and 24 low again let one beat
    // out between the stalls, so the second stall overflows.
    drops = 0;
    stall_phases(49, 24, "stalls of 24 cycles one cycle apart", drops);
    clear_status();
    check_status(0, 0, "after st_clear");
    agent.monitor.drops_allowed = 0;
  endtask

  // replay rules and beat flags
  task automatic test_replay();
    agent.data_mode = CLEAN;

    // right after reset there is no sector to replay
    reset_for(2);
    agent.request_replay(0);
    agent.gate_next = 1;
    run(31);
    agent.gate_next = 0;
    run(20);
    check_status(0, 0, "replay in the first cycle after reset");
    clear_status();

    // too recent: the lag is still below 64 samples
    agent.gate_next = 1;
    run(4);
    if (agent.replay_lag() >= REPLAY_MIN_LAG - 2 * LANES)
      fail("test plan: refusal by lag");
    request_replay(0);
    run(40);
    agent.gate_next = 0;
    run(20);
    drain(100);
    check_status(0, 0, "replay of a recent sector");
    clear_status();

    // a replayed sector keeps its set; a new set waits for the next sector
    load_params(simple_entry(96, 16, 8, 12, 8'h31));
    run(12);
    sector(40);
    run(2);
    load_params(simple_entry(127, 16, 8, 12, 8'h32));
    run(12);
    request_replay(1);
    run(10);

    // a second request during the replay restarts the same sector
    request_replay(1);
    run(60);
    wait_live(400);
    run(20);
    sector(30);
    run(40);
    drain(200);
    check_freq("after the next sector");
    check_status(0, 0, "replays");

    // a late replay, with a zone load for the next sector during it
    sector(60);
    run(2);
    request_replay(1);
    run(6);
    load_params(simple_entry(64, 16, 8, 12, 8'h33));
    run(20);
    sector(30);
    run(10);
    wait_live(400);
    run(20);
    sector(30);
    run(40);
    drain(300);
    check_freq("after the late replay");

    // sectors that start during a replay are replayed after gap skips, which
    // move the replay stream off the set boundaries; their lengths put the
    // sector end at every place in a beat
    sector(40);
    run(2);
    request_replay(1);
    for (int k = 0; k < 6; k++) begin
      run(14 + 3 * k);
      sector(31 + k);
    end
    run(10);
    wait_live(800);
    run(20);
    drain(300);

    // a sector whose start has been overwritten
    sector(20);
    run(WORDS * WORD_SAMPLES / LANES + 40);
    request_replay(0);
    run(20);
    check_status(0, 0, "replay of an overwritten sector");
    clear_status();
    check_status(0, 0, "after st_clear");
  endtask

  // parameter shadow and activation
  task automatic test_params();
    logic [ENTRY_BITS-1:0] entry;
    agent.data_mode = CLEAN;
    run(4);

    // defaults after reset
    sector(20);
    run(20);
    check_freq("defaults");

    // a complete load takes effect at the next sector
    load_params(simple_entry(96, 16, 8, 12, 8'h41));
    run(12);
    sector(20);
    run(20);
    check_freq("first load");

    // a gate rising during a load keeps the old set
    entry = simple_entry(127, 16, 8, 12, 8'h42);
    load_beat(entry, 0);
    load_beat(entry, 1);
    run(8);
    agent.gate_next = 1;
    run(8);
    load_beat(entry, 2);
    load_beat(entry, 3);
    run(12);
    agent.gate_next = 0;
    run(20);
    check_freq("gate rising during a load");
    sector(20);
    run(20);
    check_freq("after the split load");

    // latest load wins
    load_params(simple_entry(64, 16, 8, 12, 8'h43));
    run(6);
    load_params(simple_entry(96, 16, 8, 12, 8'h44));
    run(12);
    sector(20);
    run(20);
    check_freq("latest load");

    // an incomplete load is never used, and a later last beat completes it
    entry = simple_entry(127, 16, 8, 12, 8'h45);
    load_beat(entry, 0);
    load_beat(entry, 1);
    load_beat(entry, 2);
    run(12);
    sector(20);
    run(20);
    check_freq("incomplete load");
    load_beat(entry, 3);
    run(12);
    sector(20);
    run(20);
    check_freq("completed load");

    // every equalizer tap and both detector levels, with constant samples
    agent.constant_level = 10;
    run(4);
    load_params(all_taps_entry(0));
    run(12);
    sector(20);
    run(20);
    agent.constant_level = -10;
    run(4);
    load_params(all_taps_entry(1));
    run(12);
    sector(20);
    run(20);
    check_freq("all equalizer taps");

    // large taps of both signs, so that every coefficient code is used; the
    // entries stay clear of the detector's thresholds, so that only one run
    // of decisions fits them
    agent.constant_level = 12;
    load_params(all_taps_entry(2));
    run(12);
    sector(20);
    run(20);
    agent.constant_level = -12;
    load_params(all_taps_entry(3));
    run(12);
    sector(20);
    run(20);
    check_freq("large equalizer taps");

    // every Booth digit of the targets, checked on st_freq after each sector
    for (int k = 0; k < 4; k++) begin
      agent.constant_level = (k % 2 == 0) ? CLEAN_LEVEL : -CLEAN_LEVEL;
      load_params(target_digits_entry(k / 2));
      run(12);
      sector(20);
      run(20);
      check_freq("targets in every Booth digit");
    end

    // random taps, with the level chosen for an entry of about 12
    for (int k = 0; k < 8; k++) begin
      logic [63:0] taps;
      int level;
      draw_taps(agent.random_state, taps, level);
      agent.constant_level = (k % 2 == 0) ? level : -level;
      load_params(param_entry(taps, 20, agent.random_range(-2, 2), agent.random_range(-1, 1), 8, 12,
                              8'h50 + k, 8'h50 + k));
      run(12);
      sector(12);
      run(20);
    end
    check_freq("random equalizer taps");
    load_params(simple_entry(64, 16, 8, 12, 8'h49));
    run(12);
    sector(20);
    run(20);
    agent.constant_level = 0;
    run(4);
    drain(100);

    // a load during a sector waits for the next one
    agent.gate_next = 1;
    run(10);
    load_params(simple_entry(64, 16, 8, 12, 8'h46));
    run(20);
    agent.gate_next = 0;
    run(10);
    check_freq("load inside a sector");
    sector(20);
    run(30);
    drain(100);
    check_freq("after the load inside a sector");
    check_status(0, 0, "params");
  endtask

  // rst_n alone in mid-traffic, and accesses in the first cycle after it
  task automatic test_reset();
    agent.data_mode = CLEAN;
    load_params(simple_entry(96, 16, 8, 12, 8'h51));
    run(12);
    sector(40);
    run(4);

    // reset during a replay, with beats held in the link FIFO
    agent.gate_next = 1;
    run(30);
    request_replay(1);
    agent.ready_mode = READY_HOLD;
    agent.hold_from = cycle;
    agent.hold_to = cycle + 20;
    run(10);
    reset_for(3);
    agent.ready_mode = READY_HIGH;

    // first cycle after: a sector starts, a load starts, a replay is refused
    agent.request_replay(0);
    load_params(simple_entry(127, 16, 8, 12, 8'h52));
    run(41);
    agent.gate_next = 0;
    run(20);
    drain(100);
    check_status(0, 0, "first cycle after reset");
    check_freq("defaults after reset");
    clear_status();
    sector(20);
    run(30);
    drain(100);
    check_freq("load in the first cycle after reset");

    // a reset of one cycle while a sector runs
    agent.gate_next = 1;
    run(20);
    reset_for(1);
    run(20);
    agent.gate_next = 0;
    run(30);
    drain(100);
    check_freq("after a one-cycle reset");
    check_status(0, 0, "reset");
  endtask

  // cases, compared line by line; the reset at the start of each case makes
  // them independent of what ran before
  task automatic play_case(input string name);
    int errors_before;
    int compared_before;
    if (!read_case(name))
      return;
    errors_before = case_errors;
    compared_before = case_compared;
    case_line = 0;
    case_mode = 1;
    running = 1;
    while (case_line < case_lines)
      tick();
    report_replays(name);
    $display("case %s: %0d lines, %0d compared values, %0d differ", name, case_lines,
             case_compared - compared_before, case_errors - errors_before);
  endtask

  // the first replayed beat after every request, in the design and in the model
  task automatic report_replays(input string name);
    int model_line;
    int design_line;
    for (int request = 0; request < case_lines; request++) begin
      if (case_stim[request][SAMPLE_FIELD + 3]) begin
        model_line = -1;
        for (int k = request + 1; k < case_lines && model_line < 0; k++)
          if (case_exp[k][144] && case_exp[k][140] && case_exp[k][110] && case_exp[k][109]
              && case_stim[k][SAMPLE_FIELD + 2])
            model_line = k;
        design_line = -1;
        foreach (replayed_lines[i])
          if (design_line < 0 && replayed_lines[i] > request)
            design_line = replayed_lines[i];
        for (int k = request + 1; k < model_line; k++)
          if (case_stim[k][SAMPLE_FIELD + 3])
            model_line = -1;
        if (model_line >= 0)
          $display("case %s: request in line %0d, first replayed beat %0d lines later (model %0d)", name,
                   request, design_line - request, model_line - request);
      end
    end
    replayed_lines.delete();
  endtask

  task automatic play_group(input int group);
    agent.monitor.scoreboard_on = 0;
    outputs_checked = 0;
    rst_log.delete();
    rst_log.push_back(0);
    case (group)
      1: play_case("reader_workload");
      2: begin
        play_case("reader_offset0_step");
        play_case("reader_offset1_step");
      end
      3: begin
        play_case("reader_replay_offsets");
        play_case("reader_replay_lag");
        play_case("reader_replay_chain");
        play_case("reader_double_close");
      end
      4: begin
        play_case("reader_replay_after_reset");
        play_case("reader_replay_twice");
        play_case("reader_zone_late_replay");
        play_case("reader_gate_mid_load");
        play_case("reader_reset_window");
        play_case("reader_reset_first_word");
        play_case("reader_reset_start_read");
        play_case("reader_reset_skip_return");
      end
      5: begin
        play_case("reader_stall24");
        play_case("reader_stall40");
        play_case("reader_stall24_split");
        play_case("reader_reset_alone");
        play_case("reader_stall_short_sectors");
        play_case("reader_stall_random_sectors");
        play_case("reader_stall_replays");
      end
      default: fail($sformatf("unknown case group %0d", group));
    endcase
    errors = errors + case_errors;
  endtask

  // main
  initial begin
    begin_run();
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    #0;
    if (test == "cases") begin
      agent.setup(seed, seed);
      scan_en = 0;
      scan_in = 0;
      armed = 0;
      play_group(case_group());
    end else begin
      start_run();
    end
    case (test)
      "cases": ;
      "workload": test_workload();
      "latency": test_latency();
      "offset": test_offset();
      "stall": test_stall();
      "replay": test_replay();
      "params": test_params();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    run(4);
    errors = errors + agent.total_errors();
    $display("test %s: %0d cycles, %0d beats, %0d entries, %0d errors", test, cycle, agent.monitor.beats,
             agent.monitor.entries, errors);
    finish_run();
  end

endmodule
