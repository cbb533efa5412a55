// Self-checking testbench of tr_top, one test per run (+test=NAME)
`define EACH_AGENT(statement) \
  begin \
    agent0.statement; \
    agent1.statement; \
    agent2.statement; \
    agent3.statement; \
  end

// the agent of stream n, as in `ON_AGENT(n, return, idle())
`define ON_AGENT(n, head, tail) \
  case (n) \
    0: head agent0.tail; \
    1: head agent1.tail; \
    2: head agent2.tail; \
    default: head agent3.tail; \
  endcase

module tr_top_tb;

  import tr_pkg::*;
  import bench_pkg::*;

  // reset pipeline depths from the pins, in cycles of each clock
  localparam int CORE_RESET_DEPTH = 3;
  localparam int CFG_RESET_DEPTH = 3;
  localparam int BUF_RESET_DEPTH = 3;

  // AXI bookkeeping
  localparam int PENDING = -2;
  localparam int CANCELLED = -3;
  localparam int AXI_TIMEOUT = 400;

  logic clk_core;
  logic rst_core_n;
  logic clk_cfg;
  logic rst_cfg_n;
  logic clk_buf;
  logic rst_buf_n;
  `include "tr_top_dut.svh"

  logic armed = 0;
  logic replaying_seen [4];

  stream_agent #(.STREAM(0)) agent0 (
    .clk (clk_core), .armed (armed), .fe_sample (fe_sample[0]), .fe_gate (fe_gate[0]),
    .dl_data (dl_data[0]), .dl_valid (dl_valid[0]), .dl_ready (dl_ready[0]),
    .dl_replay (dl_replay[0]), .replaying (replaying_seen[0]));
  stream_agent #(.STREAM(1)) agent1 (
    .clk (clk_core), .armed (armed), .fe_sample (fe_sample[1]), .fe_gate (fe_gate[1]),
    .dl_data (dl_data[1]), .dl_valid (dl_valid[1]), .dl_ready (dl_ready[1]),
    .dl_replay (dl_replay[1]), .replaying (replaying_seen[1]));
  stream_agent #(.STREAM(2)) agent2 (
    .clk (clk_core), .armed (armed), .fe_sample (fe_sample[2]), .fe_gate (fe_gate[2]),
    .dl_data (dl_data[2]), .dl_valid (dl_valid[2]), .dl_ready (dl_ready[2]),
    .dl_replay (dl_replay[2]), .replaying (replaying_seen[2]));
  stream_agent #(.STREAM(3)) agent3 (
    .clk (clk_core), .armed (armed), .fe_sample (fe_sample[3]), .fe_gate (fe_gate[3]),
    .dl_data (dl_data[3]), .dl_valid (dl_valid[3]), .dl_ready (dl_ready[3]),
    .dl_replay (dl_replay[3]), .replaying (replaying_seen[3]));

  // run settings
  real period_ns;
  real buf_period_ns;
  string test;
  int seed;

  // bench state
  int cycle;
  int cfg_cycle;
  int errors;
  bit cfg_rose = 0;
  bit core_rst_next = 0;
  bit cfg_rst_next = 0;
  bit buf_rst_next = 0;
  int core_rst_log[$];
  int cfg_rst_log[$];
  int clear_at;
  bit outputs_checked = 0;
  bit same_streams = 0;
  int unsigned random_state;

  // AXI master
  logic [11:0] write_addr[$];
  logic [31:0] write_data[$];
  logic [3:0]  write_strb[$];
  int          write_resp[$];
  int          write_next;
  int          write_current;
  int          write_started;
  int          write_start_cycle;
  bit          steady_writes = 0;
  bit          aw_done;
  bit          w_done;
  int          w_delay;
  logic [11:0] read_addr[$];
  int          read_resp[$];
  logic [31:0] read_data[$];
  int          read_next;
  int          read_current;
  int          read_started;
  int          read_taken[$];
  bit          awready_seen;
  bit          wready_seen;
  bit          arready_seen;
  bit          bvalid_seen;
  logic [1:0]  bresp_seen;
  bit          rvalid_seen;
  logic [1:0]  rresp_seen;
  logic [31:0] rdata_seen;
  int          response_pause;

  // table as written through the registers
  logic [ENTRY_BITS-1:0] table_model [256];

  // pass-through
  int buf_cycle;
  int buf_rst_log[$];
  bit bm_in_valid_log[$];
  logic [287:0] bm_in_data_log[$];
  int bm_beats;
  int bm_errors;
  bit bm_running = 0;
  int unsigned bm_state;

  // figures
  int workload_cycles;

  // replay counts in ST_S [23:16] as the bench expects them
  int count_expected [4];

  // cases of the reference model: one line per clk_core cycle
  localparam int CASE_LINES = 4096;
  localparam int SAMPLE_FIELD = 4 * ((SAMPLE_W * LANES + 3) / 4);
  localparam int STREAM_FIELD = SAMPLE_FIELD + 4;
  localparam int AXI_BASE = 4 * STREAM_FIELD;
  localparam int STIM_W = 4 * ((AXI_BASE + 357 + 3) / 4);
  localparam int EXP_W = 816;
  logic [STIM_W-1:0] case_stim [CASE_LINES];
  logic [EXP_W-1:0] case_exp [CASE_LINES];
  bit case_mode = 0;
  bit case_waiting = 0;
  int case_line = 0;
  int case_lines = 0;
  int case_cfg_phase;
  int case_buf_phase;
  int case_errors = 0;
  int case_compared = 0;
  string case_name;
  bit axi_checks_on = 0;

  // AXI slave: responses held until taken, no unknown control after reset
  a_bvalid_held: assert property (@(posedge clk_cfg) disable iff (!axi_checks_on)
                                  s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else $error("AXI write response withdrawn or changed before it was taken");
  a_rvalid_held: assert property (@(posedge clk_cfg) disable iff (!axi_checks_on)
                                  s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rresp, s_axi_rdata}))
    else $error("AXI read response withdrawn or changed before it was taken");
  a_axi_known: assert property (@(posedge clk_cfg) disable iff (!axi_checks_on)
                                !$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
    else $error("AXI control output unknown after reset");
  a_ar_held: assert property (@(posedge clk_cfg) disable iff (!axi_checks_on)
                              s_axi_arvalid && !s_axi_arready |=> s_axi_arvalid && $stable(s_axi_araddr))
    else $error("AXI read address withdrawn before it was taken");
  a_aw_held: assert property (@(posedge clk_cfg) disable iff (!axi_checks_on)
                              s_axi_awvalid && !s_axi_awready |=> s_axi_awvalid && $stable(s_axi_awaddr))
    else $error("AXI write address withdrawn before it was taken");
  a_w_held: assert property (@(posedge clk_cfg) disable iff (!axi_checks_on)
                             s_axi_wvalid && !s_axi_wready |=> s_axi_wvalid && $stable({s_axi_wdata, s_axi_wstrb}))
    else $error("AXI write data withdrawn before it was taken");

  // clocks: clk_cfg rises with every even clk_core edge. The cases run
  // clk_buf at a third of clk_core, rising with every third edge and high for
  // one and a half periods, so that their lines stay cycle-exact.
  bit buf_from_core = 0;
  int core_edge;

  initial begin
    clk_core = 0;
    clk_cfg = 0;
    cfg_rose = 0;
    core_edge = -1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68965;
    forever begin
      #(period_ns / 2.0);
      core_edge++;
      clk_core = 1;
      clk_cfg = core_edge % 2 == 0;
      cfg_rose = clk_cfg;
      if (buf_from_core && core_edge % 3 == 0)
        clk_buf = 1;
      #(period_ns / 2.0);
      clk_core = 0;
      if (buf_from_core && core_edge % 3 == 1)
        clk_buf = 0;
    end
  end

  initial begin
    string run_test;
    clk_buf = 0;
    if (!$value$plusargs("buf_period_ns=%f", buf_period_ns))
      buf_period_ns = 1.0;
    if (!$value$plusargs("test=%s", run_test))
      run_test = "workload";
    buf_from_core = run_test == "cases";
    if (!buf_from_core) begin
      #(0.37);
      forever begin
        #(buf_period_ns / 2.0);
        clk_buf = 1;
        #(buf_period_ns / 2.0);
        clk_buf = 0;
      end
    end
  end

  // run control
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ERRORS_SHOWN = 40;
  `include "bench_control.svh"

  function automatic int random_range(input int low, input int high);
    return random_draw(random_state, low, high);
  endfunction

  // per-stream access by number

  function automatic bit stream_idle(input int n);
    `ON_AGENT(n, return, idle())
  endfunction

  function automatic int stream_f0(input int n);
    `ON_AGENT(n, return, expected_freq())
  endfunction

  function automatic bit stream_refused(input int n);
    `ON_AGENT(n, return, refused_expected)
  endfunction

  function automatic int stream_lost(input int n);
    `ON_AGENT(n, return, monitor.skipped)
  endfunction

  function automatic int stream_instance(input int n);
    `ON_AGENT(n, return, monitor.select_instance)
  endfunction

  function automatic int stream_first_cycle(input int n, input int instance_index);
    `ON_AGENT(n, return, monitor.order_first_cycle[instance_index])
  endfunction

  function automatic int stream_impulse_latency(input int n, input int base);
    `ON_AGENT(n, return, impulse_latency(base))
  endfunction

  function automatic void stream_load(input int n, input logic [ENTRY_BITS-1:0] entry);
    `ON_AGENT(n, , shadow_load(entry))
  endfunction

  function automatic void stream_busy(input int n, input bit busy);
    `ON_AGENT(n, , load_busy = busy)
  endfunction

  function automatic void stream_request(input int n, input bit accept);
    if (accept)
      replaying_seen[n] = 1;
    `ON_AGENT(n, , request_replay(accept))
  endfunction

  function automatic void stream_clear_refused(input int n);
    `ON_AGENT(n, , refused_expected = 0)
  endfunction

  // AXI master, stepped in the middle of every clk_cfg cycle

  function automatic int issue_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    write_addr.push_back(addr);
    write_data.push_back(data);
    write_strb.push_back(strb);
    write_resp.push_back(PENDING);
    return write_resp.size() - 1;
  endfunction

  function automatic int issue_read(input logic [11:0] addr);
    read_addr.push_back(addr);
    read_resp.push_back(PENDING);
    read_data.push_back('0);
    read_taken.push_back(-1);
    return read_resp.size() - 1;
  endfunction

  // the pin has been high for the whole synchronizer depth
  function automatic bit cfg_quiet();
    for (int k = cfg_cycle - CFG_RESET_DEPTH; k <= cfg_cycle; k++)
      if (k >= 0 && cfg_rst_log[k] == 0)
        return 0;
    return 1;
  endfunction

  function automatic bit cfg_in_reset();
    return cfg_cycle >= CFG_RESET_DEPTH && cfg_rst_log[cfg_cycle - CFG_RESET_DEPTH] == 0;
  endfunction

  function automatic void axi_step();
    bit reset_pin;
    reset_pin = cfg_rst_log[cfg_cycle] == 0;

    // handshakes at the clk_cfg edge just passed
    if (s_axi_awvalid && awready_seen)
      aw_done = 1;
    if (s_axi_wvalid && wready_seen)
      w_done = 1;
    if (s_axi_bready && bvalid_seen && write_current >= 0) begin
      write_resp[write_current] = bresp_seen;
      write_current = -1;
    end
    if (s_axi_arvalid && arready_seen && read_current >= 0)
      read_taken[read_current] = cycle;
    if (s_axi_arvalid && arready_seen)
      read_started = -1;
    if (s_axi_rready && rvalid_seen && read_current >= 0) begin
      read_resp[read_current] = rresp_seen;
      read_data[read_current] = rdata_seen;
      if (read_addr[read_current] >= REG_ST && read_addr[read_current] <= REG_ST + 48
          && read_addr[read_current][3:0] == 4'h0 && (rdata_seen[31:24] !== 0 || rdata_seen[7:3] !== 0))
        fail($sformatf("ST_S read at %h gives %h, with bits that are not listed set", read_addr[read_current],
                       rdata_seen));
      if (read_addr[read_current] == REG_ST_ALL && rdata_seen[31:8] !== 0)
        fail($sformatf("ST_ALL reads %h, with bits that are not listed set", rdata_seen));
      read_current = -1;
    end

    // responses are held until taken
    if (cfg_quiet()) begin
      if (bvalid_seen && !s_axi_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_seen))
        fail("AXI write response withdrawn or changed before it was taken");
      if (rvalid_seen && !s_axi_rready
          && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== rresp_seen || s_axi_rdata !== rdata_seen))
        fail("AXI read response withdrawn or changed before it was taken");
    end
    if (outputs_checked && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("AXI control output unknown after reset");
    if (cfg_in_reset() && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail("AXI slave accepts or answers while clk_cfg logic is in reset");
    if (s_axi_bvalid === 1'b1 && write_current < 0 && cfg_quiet())
      fail("AXI write response with no write outstanding");
    if (s_axi_rvalid === 1'b1 && read_current < 0 && cfg_quiet())
      fail("AXI read response with no read outstanding");

    awready_seen = s_axi_awready === 1'b1;
    wready_seen = s_axi_wready === 1'b1;
    arready_seen = s_axi_arready === 1'b1;
    bvalid_seen = s_axi_bvalid === 1'b1;
    bresp_seen = s_axi_bresp;
    rvalid_seen = s_axi_rvalid === 1'b1;
    rresp_seen = s_axi_rresp;
    rdata_seen = s_axi_rdata;

    // a reset at the pin ends the transactions in flight
    if (reset_pin) begin
      if (write_current >= 0)
        write_resp[write_current] = CANCELLED;
      if (read_current >= 0)
        read_resp[read_current] = CANCELLED;
      write_current = -1;
      read_current = -1;
      read_started = -1;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
      s_axi_arvalid = 0;
      s_axi_rready = 0;
      return;
    end

    // write channel
    if (write_current < 0 && write_next < write_addr.size()) begin
      write_current = write_next;
      write_next++;
      write_started = cfg_cycle;
      write_start_cycle = cycle;
      aw_done = 0;
      w_done = 0;
      w_delay = random_range(0, 3) == 0 ? random_range(1, 2) : 0;
      if (steady_writes)
        w_delay = 0;
      s_axi_awaddr = write_addr[write_current];
      s_axi_wdata = write_data[write_current];
      s_axi_wstrb = write_strb[write_current];
    end
    if (write_current >= 0) begin
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done && cfg_cycle - write_started >= w_delay;
      s_axi_bready = aw_done && w_done && random_range(0, 3) >= response_pause;
      if (cfg_cycle - write_started > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h has no response after %0d clk_cfg cycles", write_addr[write_current],
                       AXI_TIMEOUT));
        write_resp[write_current] = CANCELLED;
        write_current = -1;
      end
    end else begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
    end

    // read channel
    if (read_current < 0 && read_next < read_addr.size()) begin
      read_current = read_next;
      read_next++;
      read_started = cfg_cycle;
      s_axi_araddr = read_addr[read_current];
    end
    if (read_current >= 0) begin
      s_axi_arvalid = read_started >= 0;
      s_axi_rready = read_started < 0 && random_range(0, 3) >= response_pause;
    end else begin
      s_axi_arvalid = 0;
      s_axi_rready = 0;
    end
  endfunction

  // case lines

  function automatic void drive_case();
    logic [STIM_W-1:0] line;
    line = case_stim[case_line];
    agent0.apply(line[SAMPLE_W*LANES-1:0], line[SAMPLE_FIELD], line[SAMPLE_FIELD + 1], line[SAMPLE_FIELD + 2]);
    agent1.apply(line[STREAM_FIELD + SAMPLE_W*LANES-1 -: SAMPLE_W*LANES], line[STREAM_FIELD + SAMPLE_FIELD],
                 line[STREAM_FIELD + SAMPLE_FIELD + 1], line[STREAM_FIELD + SAMPLE_FIELD + 2]);
    agent2.apply(line[2*STREAM_FIELD + SAMPLE_W*LANES-1 -: SAMPLE_W*LANES], line[2*STREAM_FIELD + SAMPLE_FIELD],
                 line[2*STREAM_FIELD + SAMPLE_FIELD + 1], line[2*STREAM_FIELD + SAMPLE_FIELD + 2]);
    agent3.apply(line[3*STREAM_FIELD + SAMPLE_W*LANES-1 -: SAMPLE_W*LANES], line[3*STREAM_FIELD + SAMPLE_FIELD],
                 line[3*STREAM_FIELD + SAMPLE_FIELD + 1], line[3*STREAM_FIELD + SAMPLE_FIELD + 2]);
    s_axi_awaddr = line[AXI_BASE + 11 -: 12];
    s_axi_wdata = line[AXI_BASE + 43 -: 32];
    s_axi_wstrb = line[AXI_BASE + 47 -: 4];
    s_axi_araddr = line[AXI_BASE + 59 -: 12];
    s_axi_awvalid = line[AXI_BASE + 60];
    s_axi_wvalid = line[AXI_BASE + 61];
    s_axi_bready = line[AXI_BASE + 62];
    s_axi_arvalid = line[AXI_BASE + 63];
    s_axi_rready = line[AXI_BASE + 64];
    rst_core_n = line[AXI_BASE + 65];
    rst_cfg_n = line[AXI_BASE + 66];
    rst_buf_n = line[AXI_BASE + 67];
    bm_in_data = line[AXI_BASE + 355 -: 288];
    bm_in_valid = line[AXI_BASE + 356];
  endfunction

  // the link checks pause around core resets, which empty the FIFOs
  function automatic bit case_link_armed();
    for (int k = case_line - 2; k <= case_line + 6; k++)
      if (k >= 0 && k < case_lines && case_stim[k][AXI_BASE + 65] == 0)
        return 0;
    return case_exp[case_line][800];
  endfunction

  function automatic void case_mismatch(input string field, input logic [287:0] seen, input logic [287:0] expected);
    case_errors++;
    if (case_errors <= 20)
      $display("ERROR %s line %0d: %s is %h, model %h", case_name, case_line, field, seen, expected);
  endfunction

  function automatic void compare_case();
    logic [EXP_W-1:0] line;
    line = case_exp[case_line];
    for (int n = 0; n < 4; n++) begin
      if (line[800 + n]) begin
        outputs_checked = 1;
        case_compared++;
        if (dl_valid[n] !== line[116*n + 112])
          case_mismatch($sformatf("dl_s%0d_valid", n), dl_valid[n], line[116*n + 112]);
      end
      if (line[804 + n] && line[116*n + 112]) begin
        case_compared++;
        if (dl_data[n] !== line[116*n +: 112])
          case_mismatch($sformatf("dl_s%0d_data", n), dl_data[n], line[116*n +: 112]);
      end
    end
    if (line[808]) begin
      case_compared++;
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== {line[500], line[501],
          line[502], line[503], line[504]})
        case_mismatch("awready wready bvalid arready rvalid", {s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_arready, s_axi_rvalid}, {line[500], line[501], line[502], line[503], line[504]});
    end
    if (line[809] && line[502]) begin
      case_compared++;
      if (s_axi_bresp !== line[497:496])
        case_mismatch("s_axi_bresp", s_axi_bresp, line[497:496]);
    end
    if (line[810] && line[504]) begin
      case_compared++;
      if (s_axi_rdata !== line[495:464] || s_axi_rresp !== line[499:498])
        case_mismatch("s_axi_rresp and rdata", {s_axi_rresp, s_axi_rdata}, {line[499:498], line[495:464]});
    end
    if (line[811]) begin
      case_compared++;
      if (bm_out_valid !== line[796])
        case_mismatch("bm_out_valid", bm_out_valid, line[796]);
    end
    if (line[812] && line[796]) begin
      case_compared++;
      if (bm_out_data !== line[795:508])
        case_mismatch("bm_out_data", bm_out_data, line[795:508]);
    end
  endfunction

  // clock phases of a case: the inputs of a domain change only in lines that
  // begin with an edge of its clock
  function automatic void case_phases();
    case_cfg_phase = 0;
    case_buf_phase = 0;
    for (int c = case_lines - 1; c >= 1; c--) begin
      if (case_stim[c][AXI_BASE + 64 : AXI_BASE] !== case_stim[c - 1][AXI_BASE + 64 : AXI_BASE])
        case_cfg_phase = c % 2;
      if (case_stim[c][AXI_BASE + 356 : AXI_BASE + 68] !== case_stim[c - 1][AXI_BASE + 356 : AXI_BASE + 68])
        case_buf_phase = c % 3;
    end
  endfunction

  // per-cycle driver

  function automatic void drive_core();
    bit taken;
    core_rst_log.push_back(core_rst_next);
    rst_core_n = core_rst_next;
    taken = cycle >= CORE_RESET_DEPTH + 1 && core_rst_log[cycle - CORE_RESET_DEPTH - 1] == 1
            && core_rst_log[cycle - CORE_RESET_DEPTH] == 1;
    if (cycle == clear_at) begin
      `EACH_AGENT(forget_traffic())
    end
    agent0.drive(cycle, taken);
    agent1.drive(cycle, taken);
    agent2.drive(cycle, taken);
    agent3.drive(cycle, taken);
  endfunction

  function automatic void observe_core();
    bit in_reset;
    in_reset = cycle >= CORE_RESET_DEPTH + 2 && core_rst_log[cycle - CORE_RESET_DEPTH - 2] == 0;
    for (int n = 0; n < 4; n++) begin
      if (outputs_checked && $isunknown(dl_valid[n]))
        fail($sformatf("dl_s%0d_valid unknown after reset", n));
      if (outputs_checked && in_reset && dl_valid[n] !== 1'b0)
        fail($sformatf("dl_s%0d_valid high while the core is in reset", n));
    end
    if (same_streams)
      for (int n = 1; n < 4; n++)
        if (dl_valid[n] !== dl_valid[0] || (dl_valid[0] === 1'b1 && dl_data[n] !== dl_data[0]))
          fail($sformatf("stream %0d differs from stream 0 with the same input", n));
    agent0.observe(cycle);
    agent1.observe(cycle);
    agent2.observe(cycle);
    agent3.observe(cycle);
  endfunction

  // Inputs change and outputs are read at the falling edge of clk_core, half
  // a period away from every clk_core and clk_cfg edge. The test steps run
  // after it.
  always @(negedge clk_core) begin
    if (running && case_mode) begin
      cycle++;
      if (cfg_rose) begin
        cfg_cycle++;
        cfg_rst_log.push_back(rst_cfg_n);
      end
      axi_checks_on = outputs_checked && cfg_quiet();
      if (case_waiting && (core_edge + case_cfg_phase) % 2 == 0 && (core_edge + case_buf_phase) % 3 == 0)
        case_waiting = 0;
      if (!case_waiting && case_line < case_lines) begin
        armed = case_link_armed();
        compare_case();
        drive_case();
        case_line++;
      end
      ->cycle_done;
    end else if (running) begin
      cycle++;
      if (cfg_rose) begin
        cfg_cycle++;
        cfg_rst_log.push_back(cfg_rst_next);
        rst_cfg_n = cfg_rst_next;
      end
      observe_core();
      drive_core();
      if (cfg_rose)
        axi_step();
      axi_checks_on = outputs_checked && cfg_quiet();
      ->cycle_done;
    end
  end

  // pass-through, on its own clock

  initial begin
    buf_cycle = 0;
    bm_beats = 0;
    bm_errors = 0;
    bm_running = 0;
    bm_state = 32'h5bd1_e995;
    buf_rst_next = 0;
    bm_in_valid = 0;
    bm_in_data = '0;
    rst_buf_n = 0;
    buf_rst_log.push_back(0);
    bm_in_valid_log.push_back(0);
    bm_in_data_log.push_back('0);
    forever begin
      @(negedge clk_buf);
      if (case_mode)
        continue;
      buf_cycle++;
      check_buf();
      rst_buf_n = buf_rst_next;
      buf_rst_log.push_back(buf_rst_next);
      if (bm_running) begin
        bm_state = next_random(bm_state);
        bm_in_valid = bm_state[3:0] != 0;
        for (int w = 0; w < 9; w++) begin
          bm_state = next_random(bm_state);
          bm_in_data[32*w +: 32] = bm_state;
        end
      end else begin
        bm_in_valid = 0;
      end
      bm_in_valid_log.push_back(bm_in_valid);
      bm_in_data_log.push_back(bm_in_data);
    end
  end

  // Output of buffer cycle m: the input of cycle m - 2, as long as the
  // synchronized reset let both stages load it.
  function automatic void check_buf();
    int m;
    bit expect_valid;
    m = buf_cycle;
    if (m < BUF_RESET_DEPTH + 2 || !outputs_checked)
      return;
    if ($isunknown(bm_out_valid)) begin
      bm_fail("bm_out_valid unknown after reset");
      return;
    end
    if (buf_rst_log[m - BUF_RESET_DEPTH] == 0) begin
      if (bm_out_valid)
        bm_fail("bm_out_valid high while clk_buf logic is in reset");
      return;
    end
    if (buf_rst_log[m - BUF_RESET_DEPTH - 1] == 0) begin
      if (bm_out_valid)
        bm_fail("bm_out_valid high from a transfer taken during reset");
      return;
    end
    expect_valid = bm_in_valid_log[m - 2];
    if (bm_out_valid !== expect_valid)
      bm_fail($sformatf("bm_out_valid %b, expected %b (input two cycles earlier)", bm_out_valid, expect_valid));
    else if (expect_valid && bm_out_data !== bm_in_data_log[m - 2])
      bm_fail("bm_out_data differs from the input two cycles earlier");
    else if (expect_valid)
      bm_beats++;
  endfunction

  function automatic void bm_fail(input string text);
    bm_errors++;
    if (bm_errors <= 10)
      $display("ERROR clk_buf cycle %0d: %s", buf_cycle, text);
  endfunction

  // AXI and table steps

  task automatic wait_write(input int id, input int expected, input string what);
    while (write_resp[id] == PENDING)
      tick();
    if (expected != RESP_ANY && write_resp[id] != expected)
      fail($sformatf("%s: write response %0d, expected %0d", what, write_resp[id], expected));
  endtask

  task automatic wait_read(input int id, input int expected, input string what);
    while (read_resp[id] == PENDING)
      tick();
    if (expected != RESP_ANY && read_resp[id] != expected)
      fail($sformatf("%s: read response %0d, expected %0d", what, read_resp[id], expected));
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input int expected);
    int id;
    id = issue_write(addr, data, 4'hf);
    wait_write(id, expected, $sformatf("write %h", addr));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input int expected);
    int id;
    id = issue_read(addr);
    wait_read(id, expected, $sformatf("read %h", addr));
    data = read_data[id];
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    axi_read(addr, data, RESP_OKAY);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data & mask, expected & mask));
  endtask

  task automatic table_write(input int index, input logic [ENTRY_BITS-1:0] entry);
    axi_write(REG_TBL_INDEX, index, RESP_OKAY);
    for (int i = 0; i < 4; i++)
      axi_write(REG_TBL_WDATA + 4 * i, entry[32*i +: 32], RESP_OKAY);
    axi_write(REG_TBL_CMD, 32'd1, RESP_OKAY);
    table_model[index] = entry;
  endtask

  task automatic table_check(input int index, input string what);
    axi_write(REG_TBL_INDEX, index, RESP_OKAY);
    axi_write(REG_TBL_CMD, 32'd2, RESP_OKAY);
    for (int i = 0; i < 4; i++)
      check_read(REG_TBL_RDATA + 4 * i, table_model[index][32*i +: 32], 32'hffff_ffff,
                 $sformatf("%s, entry %0d word %0d", what, index, i));
  endtask

  // The shadow of both readers of the head holds the entry some cycles after
  // the write response; no gate may rise on them meanwhile.
  task automatic zone_load(input int head, input int zone);
    stream_busy(2 * head, 1);
    stream_busy(2 * head + 1, 1);
    axi_write(head == 0 ? REG_ZONE_H0 : REG_ZONE_H1, zone, RESP_OKAY);
    stream_load(2 * head, table_model[128 * head + zone]);
    stream_load(2 * head + 1, table_model[128 * head + zone]);
    run(16);
    stream_busy(2 * head, 0);
    stream_busy(2 * head + 1, 0);
  endtask

  // FREQ_S shows f0 only while the loop has nothing to integrate (clean data)
  bit freq_follows_f0 = 1;

  task automatic check_streams(input string what);
    logic [31:0] status;
    logic [31:0] words [4];
    for (int n = 0; n < 4; n++) begin
      if (freq_follows_f0)
        check_read(REG_FREQ + 16 * n, stream_f0(n), 32'h3ffff, $sformatf("%s, stream %0d frequency", what, n));
      axi_read(REG_ST + 16 * n, status, RESP_OKAY);
      words[n] = status;
      if (status[1] !== stream_refused(n) || status[0] !== 1'b0 || status[15:8] !== 8'd0)
        fail($sformatf("%s: ST_S%0d reads %h, refused expected %0d", what, n, status, stream_refused(n)));
    end
    check_status_all(words, what);
  endtask

  // ST_ALL as the register map gathers it from the four ST_S words
  function automatic logic [31:0] gather_status(input logic [31:0] words [4]);
    logic [31:0] value;
    value = '0;
    for (int n = 0; n < 4; n++) begin
      value[n] = words[n][0] | words[n][1];
      value[4 + n] = words[n][2];
    end
    return value;
  endfunction

  // ST_ALL against the ST_S words just read. A stream whose bits differ is read
  // again, and passes only if its status changed in between to what ST_ALL shows.
  task automatic check_status_all(input logic [31:0] words [4], input string what);
    logic [31:0] all;
    logic [31:0] again;
    logic [31:0] expected;
    axi_read(REG_ST_ALL, all, RESP_OKAY);
    expected = gather_status(words);
    for (int n = 0; n < 4; n++)
      if ({all[4 + n], all[n]} !== {expected[4 + n], expected[n]}) begin
        axi_read(REG_ST + 16 * n, again, RESP_OKAY);
        if ({all[4 + n], all[n]} !== {again[2], again[0] | again[1]})
          fail($sformatf("%s: ST_ALL reads %h, but ST_S%0d reads %h before it and %h after it", what, all, n,
                         words[n], again));
      end
  endtask

  // ST_S<n> and ST_ALL read in turn, back to back, with ST_S<n> first and last
  // so that every ST_ALL read lies between two of them. Returns the first id.
  function automatic int watch_start(input int n, input int pairs);
    int first;
    first = issue_read(REG_ST + 16 * n);
    for (int k = 0; k < pairs; k++) begin
      void'(issue_read(REG_ST_ALL));
      void'(issue_read(REG_ST + 16 * n));
    end
    return first;
  endfunction

  // The reads of watch_start, each as stream n's pair {replaying, overflow or
  // refused}. An ST_ALL read must agree with the ST_S<n> reads around it where
  // those two agree, and bit `watched` of the pair must change exactly once,
  // to `rising`. `all_first` tells whether an ST_ALL read showed the change first.
  task automatic watch_finish(input int n, input int first, input int pairs, input int watched, input bit rising,
                              input string what, output bit all_first);
    logic [1:0] seen [];
    string text;
    int changes;
    seen = new[2 * pairs + 1];
    text = "";
    for (int k = 0; k <= 2 * pairs; k++) begin
      logic [31:0] data;
      wait_read(first + k, RESP_OKAY, what);
      data = read_data[first + k];
      seen[k] = k % 2 ? {data[4 + n], data[n]} : {data[2], data[0] | data[1]};
      text = {text, $sformatf(" %s%0d:%b", k % 2 ? "ST_ALL" : "ST_S", read_taken[first + k], seen[k])};
    end
    for (int k = 1; k < 2 * pairs; k += 2)
      if (((seen[k - 1] ~^ seen[k + 1]) & (seen[k] ^ seen[k - 1])) !== 2'b00)
        fail($sformatf("%s, stream %0d: ST_ALL read %0d differs from ST_S%0d around it:%s", what, n, k / 2, n,
                       text));
    changes = 0;
    all_first = 0;
    for (int k = 1; k <= 2 * pairs; k++)
      if (seen[k][watched] !== seen[k - 1][watched]) begin
        changes++;
        all_first = k % 2;
      end
    if (seen[0][watched] !== !rising || seen[2 * pairs][watched] !== rising || changes != 1)
      fail($sformatf("%s, stream %0d: bit %0d of the reads does not change once to %0d:%s", what, n, watched, rising,
                     text));
    if ($test$plusargs("status_debug"))
      $display("%s, stream %0d:%s", what, n, text);
  endtask

  task automatic poll_replaying();
    logic [31:0] status;
    for (int n = 0; n < 4; n++) begin
      axi_read(REG_ST + 16 * n, status, RESP_OKAY);
      replaying_seen[n] = status[2];
    end
  endtask

  task automatic wait_live(input int limit);
    int start;
    start = cycle;
    poll_replaying();
    while ((replaying_seen[0] || replaying_seen[1] || replaying_seen[2] || replaying_seen[3]
            || agent0.replay_belief || agent1.replay_belief || agent2.replay_belief || agent3.replay_belief)
           && cycle - start < limit) begin
      run(8);
      poll_replaying();
    end
    if (cycle - start >= limit)
      fail($sformatf("replay still running after %0d cycles", limit));
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (!(stream_idle(0) && stream_idle(1) && stream_idle(2) && stream_idle(3)) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("link beats still expected after %0d cycles", limit));
  endtask

  task automatic all_sector(input int cycles);
    `EACH_AGENT(gate_next = 1)
    run(cycles);
    `EACH_AGENT(gate_next = 0)
  endtask

  // core reset at the pin; the partitions lose their traffic when it arrives
  task automatic core_reset(input int cycles);
    core_rst_next = 0;
    clear_at = cycle + CORE_RESET_DEPTH + 3;
    armed = 0;
    run(cycles);
    core_rst_next = 1;
    run(CORE_RESET_DEPTH + 1);
    armed = 1;
  endtask

  task automatic cfg_reset(input int cycles);
    cfg_rst_next = 0;
    run(cycles);
    cfg_rst_next = 1;
  endtask

  task automatic start_run();
    random_state = random_start(32'h0bad_5eed ^ (seed * 2654435761));
    core_rst_log.delete();
    core_rst_log.push_back(0);
    cfg_rst_log.delete();
    cfg_rst_log.push_back(0);
    cfg_cycle = 0;
    core_rst_next = 0;
    cfg_rst_next = 0;
    clear_at = -1;
    rst_core_n = 0;
    rst_cfg_n = 0;
    same_streams = 0;
    for (int n = 0; n < 4; n++)
      replaying_seen[n] = 0;
    agent0.setup(seed, seed);
    agent1.setup(seed, seed + 1);
    agent2.setup(seed, seed + 2);
    agent3.setup(seed, seed + 3);
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    write_next = 0;
    write_current = -1;
    read_next = 0;
    read_current = -1;
    read_started = -1;
    response_pause = 1;
    for (int n = 0; n < 4; n++)
      count_expected[n] = 0;
    scan_en = 0;
    scan_in = '0;
    armed = 0;
    outputs_checked = 0;
    running = 1;
    run(12);
    armed = 1;
    outputs_checked = 1;
    core_rst_next = 1;
    cfg_rst_next = 1;
    buf_rst_next = 1;
    run(CORE_RESET_DEPTH + 8);
    bm_running = 1;
  endtask

  // shared table contents: clean-data entries, tagged in f0 and the reserved bits
  task automatic load_clean_table();
    for (int head = 0; head < 2; head++)
      for (int zone = 0; zone < 4; zone++)
        table_write(128 * head + zone,
                    simple_entry(zone == 1 ? 96 : (zone == 2 ? 127 : 64), 16, 8, 12, 8'h10 * (head + 1) + zone));
  endtask

  // tests

  // four streams at full rate with the loop tracking, replays, zone loads,
  // status reads, link stalls within the bound and the pass-through busy
  task automatic test_workload();
    int start_cycle;
    int start_samples;
    int samples;
    for (int head = 0; head < 2; head++)
      for (int zone = 0; zone < 4; zone++)
        table_write(128 * head + zone,
                    param_entry({40'd0, 8'(-zone), 8'(zone), 8'd64}, 18 + zone, 0, 0, 0, 10, 328 * 256 + zone,
                                zone));
    zone_load(0, 0);
    zone_load(1, 0);
    `EACH_AGENT(data_mode = SMOOTH)
    freq_follows_f0 = 0;
    `EACH_AGENT(bit_spacing = 1.0 + 328.0 / 65536.0)
    `EACH_AGENT(wave_level = 38.0)
    agent0.wave_phase = 0.1;
    agent1.wave_phase = 0.3;
    agent2.wave_phase = -0.2;
    agent3.wave_phase = 0.45;
    `EACH_AGENT(ready_mode = READY_RULE)
    start_cycle = cycle;
    start_samples = agent0.sample_index + agent1.sample_index + agent2.sample_index + agent3.sample_index;
    for (int s = 0; s < 8; s++) begin
      `EACH_AGENT(monitor.acquire = 400)
      `EACH_AGENT(gate_next = 1)
      run(90);
      stream_request(s % 4, 1);
      run(1);
      check_read(REG_ID, ID_VALUE, 32'hffff_ffff, "ID during traffic");
      run(90);
      `EACH_AGENT(gate_next = 0)
      run(6);
      wait_live(600);
      zone_load(s % 2, (s / 2) % 4);
      run(10);
    end
    workload_cycles = cycle - start_cycle;
    samples = agent0.sample_index + agent1.sample_index + agent2.sample_index + agent3.sample_index
              - start_samples;
    `EACH_AGENT(ready_mode = READY_HIGH)
    drain(400);
    check_streams("workload");
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE reader_gsps %0.6f", samples / 4.0 / (workload_cycles * period_ns));
    $display("workload: %0d samples per reader in %0d cycles, %0d pass-through beats", samples / 4,
             workload_cycles, bm_beats);
  endtask

  // loop and replay latency at the top's ports
  task automatic test_latency();
    int base;
    int measured;
    int link_delay;
    load_clean_table();
    table_write(4, param_entry(64'd64, 31, 0, 0, 0, 15, 7, 7));
    table_write(132, param_entry(64'd64, 31, 0, 0, 0, 15, 7, 7));
    zone_load(0, 4);
    zone_load(1, 4);
    run(10);
    `EACH_AGENT(gate_next = 1)
    run(31);
    base = first_slot_from(agent0.sample_index + 2 * LANES);
    `EACH_AGENT(error_impulse(base, 1))
    run(40);
    `EACH_AGENT(gate_next = 0)
    run(30);
    drain(200);
    for (int n = 0; n < 4; n++) begin
      measured = stream_impulse_latency(n, base);
      if (measured < 0) begin
        fail($sformatf("loop: no entry of stream %0d shows the phase step", n));
      end else begin
        $display("loop, stream %0d: latency %0d cycles", n, measured);
        if (n == 0)
          $display("FIGURE loop_latency %0d", measured);
        if (measured != LOOP_LATENCY)
          fail($sformatf("stream %0d: loop latency %0d cycles, design value %0d", n, measured, LOOP_LATENCY));
      end
    end
    `EACH_AGENT(clear_pattern())

    // replay: fresh loops at the default set, one sector per word offset on every stream
    core_reset(4);
    run(8);
    `EACH_AGENT(gate_next = 1)
    run(18);
    `EACH_AGENT(gate_next = 0)
    run(31);
    drain(100);
    link_delay = agent0.monitor.order_end_cycle[agent0.monitor.order_sector.size() - 1]
                 - agent0.own_window(agent0.fall_index);
    if (link_delay != WINDOW_TO_LINK)
      fail($sformatf("window to link delay %0d, design value %0d", link_delay, WINDOW_TO_LINK));
    for (int r = 0; r < 8; r++) begin
      int request;
      int replay_instance[4];
      int from_link;
      int word;
      int first;
      bit meets_write;
      while ((agent0.sample_index % WORD_SAMPLES) != ((r * 3 * LANES) % WORD_SAMPLES))
        run(1);
      `EACH_AGENT(gate_next = 1)
      run(23 + r % 4);
      request = cycle + 1;
      for (int n = 0; n < 4; n++) begin
        stream_request(n, 1);
        replay_instance[n] = stream_instance(n);
      end
      run(9);
      `EACH_AGENT(gate_next = 0)
      run(2);
      wait_live(600);
      run(20);
      drain(300);

      // the start read meets a write when the set of the request's own cycle
      // completes a word in one of its two banks
      word = (agent0.sector_start - WIN) / WORD_SAMPLES;
      first = (request - agent0.first_taken_cycle) * LANES;
      meets_write = 0;
      for (int i = first; i < first + LANES; i++)
        if (i % WORD_SAMPLES == WORD_SAMPLES - 1
            && ((i / WORD_SAMPLES) % 4 == word % 4 || (i / WORD_SAMPLES) % 4 == (word + 1) % 4))
          meets_write = 1;
      for (int n = 0; n < 4; n++) begin
        from_link = stream_first_cycle(n, replay_instance[n]) - request - replay_beat_delay();
        $display("replay %0d, stream %0d: start offset %0d, latency %0d%s", r, n, agent0.sector_start % WORD_SAMPLES,
                 from_link, meets_write ? ", the first read meets a write" : "");
        if (n == 0 && r == 0)
          $display("FIGURE replay_latency %0d", from_link);
        if (from_link != (meets_write ? REPLAY_LIMIT : REPLAY_LATENCY))
          fail($sformatf("replay %0d, stream %0d: latency %0d cycles, design value %0d", r, n, from_link,
                         meets_write ? REPLAY_LIMIT : REPLAY_LATENCY));
      end
    end

    // an error impulse in the request's own set is held out of the restarted loop
    table_write(5, param_entry(64'd64, 31, 0, 0, 0, 15, 9, 9));
    table_write(133, param_entry(64'd64, 31, 0, 0, 0, 15, 9, 9));
    zone_load(0, 5);
    zone_load(1, 5);
    `EACH_AGENT(gate_next = 1)
    run(30);
    base = first_slot_from(agent0.sample_index + LANES);
    `EACH_AGENT(error_impulse(base, 0))
    while (agent0.sample_index < base)
      run(1);
    for (int n = 0; n < 4; n++)
      stream_request(n, 1);
    run(1);
    `EACH_AGENT(gate_next = 0)
    run(2);
    wait_live(600);
    run(20);
    drain(300);
    `EACH_AGENT(clear_pattern())
    check_streams("latency");
  endtask

  // rst_core_n alone in mid-traffic; the first access at all four streams in one cycle
  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] words [4];
    int id;
    load_clean_table();
    zone_load(0, 1);
    zone_load(1, 2);
    same_streams = 0;
    all_sector(40);
    run(10);

    // an odd number of commands, then staged data that no command takes
    zone_load(0, 2);
    axi_write(REG_TBL_INDEX, 3, RESP_OKAY);
    axi_write(REG_TBL_WDATA, 32'hdead_0003, RESP_OKAY);

    // the reset lands during sectors, a replay and a stall
    `EACH_AGENT(gate_next = 1)
    run(30);
    stream_request(1, 1);
    agent2.ready_mode = READY_HOLD;
    agent2.hold_from = cycle;
    agent2.hold_to = cycle + 30;
    run(8);
    core_rst_next = 0;
    clear_at = cycle + CORE_RESET_DEPTH + 3;
    armed = 0;
    run(12);

    // while the core is in reset
    check_read(REG_CTRL_STATUS, 32'h0, 32'h1, "core in reset");
    axi_write(REG_ZONE_H0, 0, RESP_SLVERR);
    axi_write(REG_TBL_CMD, 32'd1, RESP_SLVERR);
    axi_write(REG_ST_CLEAR, 32'hf, RESP_SLVERR);
    check_read(REG_ID, ID_VALUE, 32'hffff_ffff, "ID with the core in reset");
    check_read(REG_TBL_INDEX, 3, 32'hff, "TBL_INDEX with the core in reset");
    for (int n = 0; n < 4; n++) begin
      axi_read(REG_ST + 16 * n, words[n], RESP_OKAY);
      if (words[n] !== 32'h0)
        fail($sformatf("ST_S%0d reads %h with the core in reset", n, words[n]));
    end
    check_read(REG_ST_ALL, 32'h0, 32'hffff_ffff, "ST_ALL with the core in reset");

    // identical streams from the first cycle that the partitions take
    agent2.ready_mode = READY_HIGH;
    `EACH_AGENT(gate_next = 0)
    `EACH_AGENT(data_state = 32'h2545_f491)
    run(2);
    core_rst_next = 1;
    run(CORE_RESET_DEPTH - 1);
    `EACH_AGENT(gate_next = 1)
    run(2);
    armed = 1;
    same_streams = 1;
    agent0.request_replay(0);
    run(40);
    `EACH_AGENT(gate_next = 0)
    run(30);
    drain(200);
    same_streams = 0;
    check_read(REG_CTRL_STATUS, 32'h1, 32'hf, "core out of reset");

    // nothing was repeated: defaults in the readers, the table as written
    all_sector(20);
    run(30);
    check_streams("after core reset");
    table_check(3, "after core reset");
    for (int zone = 0; zone < 3; zone++)
      table_check(zone, "after core reset");

    // the next command runs once
    axi_write(REG_ST_CLEAR, 32'h1, RESP_OKAY);
    agent0.refused_expected = 0;
    zone_load(1, 1);
    all_sector(20);
    run(30);
    drain(100);
    check_streams("first command after core reset");
  endtask

  // rst_cfg_n alone in mid-traffic
  task automatic test_reset_cfg();
    int id;
    load_clean_table();
    zone_load(0, 1);
    zone_load(1, 2);
    all_sector(30);
    run(10);

    // odd number of commands, then a write in flight when the reset comes
    zone_load(1, 3);
    axi_write(REG_TBL_INDEX, 2, RESP_OKAY);
    `EACH_AGENT(gate_next = 1)
    run(10);
    id = issue_write(REG_TBL_WDATA + 8, 32'hbeef_0002, 4'hf);
    void'(issue_read(REG_CTRL_STATUS));
    run(3);
    cfg_reset(10);

    // the first clk_cfg cycle after the reset: a read waits for the slave
    check_read(REG_ID, ID_VALUE, 32'hffff_ffff, "first access after clk_cfg reset");
    run(30);
    `EACH_AGENT(gate_next = 0)
    run(20);
    drain(200);

    // registers cleared, core and table untouched, no command repeated
    check_read(REG_TBL_INDEX, 0, 32'hff, "TBL_INDEX after clk_cfg reset");
    for (int i = 0; i < 4; i++) begin
      check_read(REG_TBL_WDATA + 4 * i, 0, 32'hffff_ffff, "TBL_WDATA after clk_cfg reset");
      check_read(REG_TBL_RDATA + 4 * i, 0, 32'hffff_ffff, "TBL_RDATA after clk_cfg reset");
    end
    check_read(REG_ZONE_H0, 0, 32'h7f, "ZONE_H0 after clk_cfg reset");
    check_read(REG_ZONE_H1, 0, 32'h7f, "ZONE_H1 after clk_cfg reset");
    all_sector(20);
    run(30);
    drain(100);
    check_streams("after clk_cfg reset");
    for (int zone = 0; zone < 4; zone++)
      table_check(zone, "after clk_cfg reset");
    table_check(128, "after clk_cfg reset");

    // commands work again
    zone_load(0, 2);
    all_sector(20);
    run(30);
    drain(100);
    check_streams("first command after clk_cfg reset");
  endtask

  // rst_buf_n alone in mid-traffic; the pass-through check runs all along
  task automatic test_reset_buf();
    load_clean_table();
    zone_load(0, 1);
    `EACH_AGENT(ready_mode = READY_RULE)
    `EACH_AGENT(gate_next = 1)
    run(40);
    for (int k = 1; k <= 3; k++) begin
      buf_rst_next = 0;
      run(2 * k + 1);
      buf_rst_next = 1;
      run(40);
      check_read(REG_CTRL_STATUS, 32'h1, 32'h1, "core during clk_buf reset");
    end
    `EACH_AGENT(gate_next = 0)
    `EACH_AGENT(ready_mode = READY_HIGH)
    run(30);
    drain(200);
    table_check(1, "after clk_buf reset");
    check_streams("after clk_buf reset");
    if (bm_beats < 100)
      fail($sformatf("only %0d pass-through beats checked", bm_beats));
  endtask

  // table index k of the register map test, the ends of both heads first
  function automatic int spread_index(input int k);
    case (k)
      0: return 0;
      1: return 127;
      2: return 128;
      3: return 255;
      default: return (k * 37 + (k > 5 ? 128 : 0)) % 256;
    endcase
  endfunction

  // The gates of all four streams rise a given number of cycles after the
  // handshake of a zone write to the head, while an earlier load of the head
  // is complete and pending. FREQ_S<n> names the set that the sector took by
  // its f0 tag: the pending one (P) until beat 0 is in the shadow, the one
  // already active (O) while beats 0 to 2 are in and beat 3 is not, which is
  // exactly three offsets, and the new one (N) after. A mix of two entries
  // reads as none of them (X), or as P where it should read O.
  task automatic gate_across_load(input int head, input int offsets);
    logic [7:0] tags [3];
    int active;
    int pending;
    int loading;
    string seen [2];
    tags = '{8'h15, 8'h6a, 8'hbf};
    for (int k = 0; k < 3; k++)
      table_write(128 * head + 10 + k, simple_entry(64, 16, 8, 12, tags[k]));
    zone_load(head, 10);
    all_sector(12);
    run(20);
    active = 0;
    pending = 1;
    loading = 2;
    seen = '{"", ""};
    for (int offset = 0; offset < offsets; offset++) begin
      int id;
      int swap;
      zone_load(head, 10 + pending);
      id = issue_write(head == 0 ? REG_ZONE_H0 : REG_ZONE_H1, 10 + loading, 4'hf);
      while (!(write_current == id && aw_done && w_done))
        tick();
      run(offset);
      `EACH_AGENT(gate_next = 1)
      run(16);
      `EACH_AGENT(gate_next = 0)
      wait_write(id, RESP_OKAY, "zone load under a rising gate");
      run(20);
      for (int s = 0; s < 2; s++) begin
        logic [31:0] freq;
        axi_read(REG_FREQ + 16 * (2 * head + s), freq, RESP_OKAY);
        if (freq[17:0] == tags[pending])
          seen[s] = {seen[s], "P"};
        else if (freq[17:0] == tags[active])
          seen[s] = {seen[s], "O"};
        else if (freq[17:0] == tags[loading])
          seen[s] = {seen[s], "N"};
        else
          seen[s] = {seen[s], "X"};
      end

      // the new load takes over at the next sector
      stream_load(2 * head, table_model[128 * head + 10 + loading]);
      stream_load(2 * head + 1, table_model[128 * head + 10 + loading]);
      run(8);
      all_sector(12);
      run(20);
      swap = active;
      active = loading;
      loading = pending;
      pending = swap;
    end
    drain(100);

    // P, O and N in that order, each at least once, and exactly three O
    for (int s = 0; s < 2; s++) begin
      int old_count;
      bit ordered;
      old_count = 0;
      ordered = seen[s][0] == "P" && seen[s][offsets - 1] == "N";
      for (int k = 0; k < offsets; k++) begin
        if (seen[s][k] == "O")
          old_count++;
        if (seen[s][k] == "X")
          ordered = 0;
        if (k > 0 && set_rank(seen[s][k]) < set_rank(seen[s][k - 1]))
          ordered = 0;
      end
      $display("gate across a zone load, stream %0d: %s", 2 * head + s, seen[s]);
      if (!ordered || old_count != 3)
        fail($sformatf("stream %0d: sets taken at gate offsets 0 to %0d are %s, expected P, then OOO, then N",
                       2 * head + s, offsets - 1, seen[s]));
    end
  endtask

  function automatic int set_rank(input byte letter);
    case (letter)
      "P": return 0;
      "O": return 1;
      default: return 2;
    endcase
  endfunction

  // register map, table access, and table access against zone loads
  task automatic test_axi();
    logic [31:0] data;
    int id;
    check_read(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
    check_read(REG_CTRL_STATUS, 32'h1, 32'hf, "CTRL_STATUS idle");

    // staged words read back, wstrb = 0 changes nothing, unmapped addresses fail
    axi_write(REG_TBL_INDEX, 32'h85, RESP_OKAY);
    check_read(REG_TBL_INDEX, 32'h85, 32'hff, "TBL_INDEX");
    for (int i = 0; i < 4; i++) begin
      axi_write(REG_TBL_WDATA + 4 * i, 32'h1111_1111 * (i + 1), RESP_OKAY);
      check_read(REG_TBL_WDATA + 4 * i, 32'h1111_1111 * (i + 1), 32'hffff_ffff, "TBL_WDATA");
    end
    id = issue_write(REG_TBL_WDATA, 32'hffff_ffff, 4'h0);
    wait_write(id, RESP_OKAY, "write with no byte strobe");
    check_read(REG_TBL_WDATA, 32'h1111_1111, 32'hffff_ffff, "TBL_WDATA after wstrb 0");
    axi_write(12'h100, 32'h1, RESP_SLVERR);
    axi_write(12'hffc, 32'h1, RESP_SLVERR);
    axi_read(12'h0fc, data, RESP_SLVERR);
    axi_read(12'h008, data, RESP_SLVERR);
    check_read(REG_TBL_INDEX, 32'h85, 32'hff, "TBL_INDEX after unmapped writes");

    // entries at both ends of both heads and a spread between
    for (int k = 0; k < 12; k++) begin
      int index;
      index = spread_index(k);
      table_write(index, {32'(index * 3 + 1), 32'hc0de_0000 | index, 32'h5a5a_0000 | index, 32'(~index)});
    end
    for (int k = 0; k < 12; k++)
      table_check(spread_index(k), "table");

    // table accesses after a zone load, swept across the load's beats, with
    // the core reset released at either phase of clk_cfg
    for (int parity = 0; parity < 2; parity++) begin
      core_reset(8 + parity);
      load_clean_table();
      for (int delay = 0; delay < 8; delay++) begin
        int head;
        logic [ENTRY_BITS-1:0] entry;
        head = delay % 2;
        entry = simple_entry(delay % 3 == 0 ? 96 : 127, 16, 8, 12, 8'h60 + 8 * parity + delay);

        // a table write of the same entry right behind the load: the load sees the old contents
        stream_busy(2 * head, 1);
        stream_busy(2 * head + 1, 1);
        axi_write(REG_TBL_INDEX, 128 * head + 3, RESP_OKAY);
        for (int i = 0; i < 4; i++)
          axi_write(REG_TBL_WDATA + 4 * i, entry[32*i +: 32], RESP_OKAY);
        axi_write(head == 0 ? REG_ZONE_H0 : REG_ZONE_H1, 3, RESP_OKAY);
        run(2 * delay);
        axi_write(REG_TBL_CMD, 32'd1, RESP_OKAY);
        stream_load(2 * head, table_model[128 * head + 3]);
        stream_load(2 * head + 1, table_model[128 * head + 3]);
        table_model[128 * head + 3] = entry;
        run(16);
        stream_busy(2 * head, 0);
        stream_busy(2 * head + 1, 0);

        // a table read right behind the next load
        stream_busy(2 * (1 - head), 1);
        stream_busy(2 * (1 - head) + 1, 1);
        axi_write(REG_TBL_INDEX, 128 * (1 - head) + 1, RESP_OKAY);
        axi_write(1 - head == 0 ? REG_ZONE_H0 : REG_ZONE_H1, 1, RESP_OKAY);
        run(2 * delay);
        axi_write(REG_TBL_CMD, 32'd2, RESP_OKAY);
        for (int i = 0; i < 4; i++)
          check_read(REG_TBL_RDATA + 4 * i, table_model[128 * (1 - head) + 1][32*i +: 32], 32'hffff_ffff,
                     "table read behind a zone load");
        stream_load(2 * (1 - head), table_model[128 * (1 - head) + 1]);
        stream_load(2 * (1 - head) + 1, table_model[128 * (1 - head) + 1]);
        run(16);
        stream_busy(2 * (1 - head), 0);
        stream_busy(2 * (1 - head) + 1, 0);

        all_sector(12);
        run(30);
        check_streams($sformatf("zone loads, delay %0d, phase %0d", delay, parity));
      end
      table_check(3, "after the sweep");
      table_check(131, "after the sweep");
    end
    drain(200);

    // gates rising across a zone load, one sector per offset
    for (int head = 0; head < 2; head++)
      gate_across_load(head, 16);

    // status clear per stream, after a refused request on each
    `EACH_AGENT(gate_next = 1)
    run(3);
    `EACH_AGENT(request_replay(0))
    run(30);
    `EACH_AGENT(gate_next = 0)
    run(30);
    drain(100);

    // ST_ALL with a refusal on every stream; a write to it answers SLVERR and clears nothing
    check_read(REG_ST_ALL, 32'h0000_000f, 32'hffff_ffff, "ST_ALL with a refused request on every stream");
    axi_write(REG_ST_ALL, 32'hffff_ffff, RESP_SLVERR);
    check_read(REG_ST_ALL, 32'h0000_000f, 32'hffff_ffff, "ST_ALL after a write to it");
    check_streams("after a write to ST_ALL");

    axi_write(REG_ST_CLEAR, 32'h5, RESP_OKAY);
    stream_clear_refused(0);
    stream_clear_refused(2);
    check_read(REG_ST_ALL, 32'h0000_000a, 32'hffff_ffff, "ST_ALL after ST_CLEAR of streams 0 and 2");
    check_streams("ST_CLEAR of streams 0 and 2");
    axi_write(REG_ST_CLEAR, 32'ha, RESP_OKAY);
    stream_clear_refused(1);
    stream_clear_refused(3);
    check_read(REG_ST_ALL, 32'h0, 32'hffff_ffff, "ST_ALL after ST_CLEAR of streams 1 and 3");
    check_streams("ST_CLEAR of streams 1 and 3");

    // read-only and write-only registers
    axi_write(REG_ID, 32'h1, RESP_SLVERR);
    axi_write(REG_CTRL_STATUS, 32'h1, RESP_SLVERR);
    axi_write(REG_ST + 16, 32'h1, RESP_SLVERR);
    axi_read(REG_TBL_CMD, data, RESP_SLVERR);
    if (data !== 32'h0)
      fail($sformatf("read of TBL_CMD returns %h with SLVERR", data));
    axi_read(REG_ST_CLEAR, data, RESP_SLVERR);
    axi_read(REG_ST_ALL + 4, data, RESP_SLVERR);

    // every equalizer tap of every stream, with constant samples
    table_write(6, all_taps_entry(2));
    table_write(134, all_taps_entry(3));
    table_write(7, all_taps_entry(0));
    table_write(135, all_taps_entry(1));
    agent0.constant_level = 12;
    agent1.constant_level = 12;
    agent2.constant_level = -12;
    agent3.constant_level = -12;
    zone_load(0, 6);
    zone_load(1, 6);
    all_sector(20);
    run(20);
    agent0.constant_level = 10;
    agent1.constant_level = 10;
    agent2.constant_level = -10;
    agent3.constant_level = -10;
    zone_load(0, 7);
    zone_load(1, 7);
    all_sector(20);
    run(30);
    drain(100);
    check_streams("all equalizer taps");

    // random taps on both heads, with levels chosen for entries of about 12
    for (int k = 0; k < 6; k++) begin
      for (int head = 0; head < 2; head++) begin
        logic [63:0] taps;
        int level;
        draw_taps(random_state, taps, level);
        if (head == 0) begin
          agent0.constant_level = level;
          agent1.constant_level = -level;
        end else begin
          agent2.constant_level = level;
          agent3.constant_level = -level;
        end
        table_write(128 * head + 8, param_entry(taps, 20, random_range(-2, 2), random_range(-1, 1), 8, 12,
                                                8'h50 + k, 8'h50 + k));
      end
      zone_load(0, 8);
      zone_load(1, 8);
      all_sector(12);
      run(20);
    end
    drain(100);
    check_streams("random equalizer taps");

    // every Booth digit of the targets on every stream, checked on FREQ_S<n> after each
    // sector, because the next activation sets the frequency to f0 again
    for (int k = 0; k < 2; k++) begin
      table_write(9, target_digits_entry(k));
      table_write(137, target_digits_entry(1 - k));
      agent0.constant_level = CLEAN_LEVEL;
      agent1.constant_level = -CLEAN_LEVEL;
      agent2.constant_level = CLEAN_LEVEL;
      agent3.constant_level = -CLEAN_LEVEL;
      zone_load(0, 9);
      zone_load(1, 9);
      all_sector(20);
      run(30);
      check_streams($sformatf("targets in every Booth digit, set %0d on head 0", k));
    end
    drain(100);
    zone_load(0, 0);
    zone_load(1, 0);
    all_sector(20);
    run(30);
    `EACH_AGENT(constant_level = 0)
    drain(100);
  endtask

  // A replay from live on stream n, requested `delay` cycles after ST_S<n> and
  // ST_ALL reads in turn begin; ST_ALL bit 4 + n must rise with ST_S<n> bit 2.
  task automatic rise_watched(input int n, input int delay, output bit all_first);
    int first;
    `EACH_AGENT(gate_next = 1)
    run(18);
    first = watch_start(n, 3);
    run(delay);
    stream_request(n, 1);
    watch_finish(n, first, 3, 1, 1, "ST_ALL across a replay rise", all_first);
    `EACH_AGENT(gate_next = 0)
    wait_live(600);
  endtask

  // A request of stream n refused 1 to 4 cycles into a sector, with the reads in
  // turn begun just before the sector; ST_ALL bit n must rise with ST_S<n> bit 1.
  task automatic refusal_watched(input int n, input int delay, output bit all_first);
    int first;
    if (stream_refused(n)) begin
      axi_write(REG_ST_CLEAR, 32'(1 << n), RESP_OKAY);
      stream_clear_refused(n);
      count_expected[n] = 0;
    end
    first = watch_start(n, 3);
    run(2);
    `EACH_AGENT(gate_next = 1)
    run(1 + delay % 4);
    `ON_AGENT(n, , request_replay(0))
    watch_finish(n, first, 3, 0, 1, "ST_ALL across a refusal", all_first);
    run(10);
    `EACH_AGENT(gate_next = 0)
    run(30);
  endtask

  // replay rules, zone loads around replays, and link stalls at the top
  task automatic test_replay();
    logic [31:0] status;
    int rise_firsts;
    int refusal_firsts;
    int overflow_firsts;
    int clear_firsts;
    rise_firsts = 0;
    refusal_firsts = 0;
    overflow_firsts = 0;
    clear_firsts = 0;
    load_clean_table();
    zone_load(0, 1);
    zone_load(1, 1);
    all_sector(40);
    run(2);

    // a new zone waits for the next sector while the replayed one keeps its set
    zone_load(0, 2);
    zone_load(1, 2);
    for (int n = 0; n < 4; n++)
      stream_request(n, 1);
    run(10);
    for (int n = 0; n < 4; n++)
      stream_request(n, 1);
    run(10);
    wait_live(600);
    all_sector(30);
    run(40);
    drain(300);
    check_streams("replayed sector keeps its set");

    // a late replay with a zone load during it
    all_sector(60);
    run(2);
    stream_request(1, 1);
    stream_request(2, 1);
    run(6);
    zone_load(0, 0);
    zone_load(1, 0);
    run(4);
    all_sector(30);
    run(10);
    wait_live(600);
    run(20);
    all_sector(30);
    run(40);
    drain(300);
    check_streams("zone load during a late replay");

    // stalls: the bound on streams 0 and 1, 40 cycles on 2, a long one on 3
    agent0.ready_mode = READY_RULE;
    agent0.stall_length = 24;
    agent1.ready_mode = READY_RULE;
    agent1.stall_length = 0;
    agent2.monitor.drops_allowed = 1;
    agent3.monitor.drops_allowed = 1;
    `EACH_AGENT(gate_next = 1)
    run(20);
    agent2.ready_mode = READY_HOLD;
    agent2.hold_from = cycle;
    agent2.hold_to = cycle + 40;
    agent3.ready_mode = READY_HOLD;
    agent3.hold_from = cycle;
    agent3.hold_to = cycle + 300;
    run(400);
    `EACH_AGENT(gate_next = 0)
    `EACH_AGENT(ready_mode = READY_HIGH)
    run(20);
    drain(300);
    for (int n = 0; n < 4; n++) begin
      int lost;
      lost = stream_lost(n);
      axi_read(REG_ST + 16 * n, status, RESP_OKAY);
      $display("stream %0d: %0d beats lost, ST_S%0d %h", n, lost, n, status);
      if (status[0] !== (lost > 0) || status[15:8] !== 8'(lost > 255 ? 255 : lost))
        fail($sformatf("ST_S%0d reads %h with %0d beats lost", n, status, lost));
    end
    if (agent3.monitor.skipped == 0)
      fail("a stall of 300 cycles lost no beat");
    axi_write(REG_ST_CLEAR, 32'hf, RESP_OKAY);
    check_streams("after ST_CLEAR");

    // ST_ALL across replay rises and refusals, on each stream at two delays
    for (int k = 0; k < 8; k++) begin
      bit all_first;
      rise_watched(k % 4, k, all_first);
      rise_firsts += all_first;
      refusal_watched((k + 1) % 4, k, all_first);
      refusal_firsts += all_first;
    end
    drain(300);
    axi_write(REG_ST_CLEAR, 32'hf, RESP_OKAY);
    for (int n = 0; n < 4; n++) begin
      stream_clear_refused(n);
      count_expected[n] = 0;
    end

    // ST_ALL across a new overflow and across its ST_CLEAR, on each stream in turn.
    // In a long sector the FIFO fills about FIFO_DEPTH x 15 / LANES cycles into
    // the hold (48 at LANES = 5), and the reads begin 24 cycles before that.
    for (int n = 0; n < 4; n++) begin
      int first;
      int id;
      int full;
      bit all_first;
      full = FIFO_DEPTH * BEAT_ENTRIES / LANES;
      `ON_AGENT(n, , monitor.drops_allowed = 1)
      `EACH_AGENT(gate_next = 1)
      run(20);
      `ON_AGENT(n, , ready_mode = READY_HOLD)
      `ON_AGENT(n, , hold_from = cycle)
      `ON_AGENT(n, , hold_to = cycle + full + 16)
      run(full - 24 + 3 * n);
      first = watch_start(n, 5);
      watch_finish(n, first, 5, 0, 1, "ST_ALL across an overflow", all_first);
      overflow_firsts += all_first;
      `EACH_AGENT(gate_next = 0)
      `ON_AGENT(n, , ready_mode = READY_HIGH)
      run(20);
      drain(300);
      id = issue_write(REG_ST_CLEAR, 32'(1 << n), 4'hf);
      first = watch_start(n, 3);
      wait_write(id, RESP_OKAY, "ST_CLEAR of an overflow");
      watch_finish(n, first, 3, 0, 0, "ST_ALL across ST_CLEAR", all_first);
      clear_firsts += all_first;
      count_expected[n] = 0;
      stream_clear_refused(n);
    end
    $display("ST_ALL first to show: %0d of 8 replay rises, %0d of 8 refusals, %0d of 4 overflows, %0d of 4 clears",
             rise_firsts, refusal_firsts, overflow_firsts, clear_firsts);
    if (rise_firsts == 0 || refusal_firsts == 0 || overflow_firsts == 0 || clear_firsts == 0)
      fail("for some kind of event no ST_ALL read was the first to show it");
    check_streams("after the overflows and their clears");
  endtask

  // replay counts

  // A replay from live or a restart, each of which raises st_replaying once.
  // The count stops at 255.
  function automatic void count_replay(input int n);
    stream_request(n, 1);
    if (count_expected[n] < 255)
      count_expected[n]++;
  endfunction

  task automatic check_counts(input string what);
    logic [31:0] status;
    for (int n = 0; n < 4; n++) begin
      axi_read(REG_ST + 16 * n, status, RESP_OKAY);
      if (status[23:16] !== 8'(count_expected[n]) || status[1] !== stream_refused(n))
        fail($sformatf("%s: ST_S%0d reads %h, expected %0d replays and refused %0d", what, n, status,
                       count_expected[n], stream_refused(n)));
    end
  endtask

  // One sector on every stream. Streams in `fresh` replay it from live, and
  // those in `restart` are asked again while that replay runs. Streams in
  // `twice` are asked again `gap` cycles after the first request, before its
  // replayed samples arrive, which counts once. Those in `refuse` ask 4 cycles
  // into the sector, at a lag below 64.
  task automatic count_round(input bit [3:0] fresh, input bit [3:0] restart, input bit [3:0] twice,
                             input int gap, input bit [3:0] refuse);
    `EACH_AGENT(gate_next = 1)
    run(4);
    for (int n = 0; n < 4; n++)
      if (refuse[n])
        `ON_AGENT(n, , request_replay(0))
    run(14);
    for (int n = 0; n < 4; n++)
      if (fresh[n])
        count_replay(n);
    run(gap);
    for (int n = 0; n < 4; n++)
      if (twice[n])
        stream_request(n, 1);
    run(12 - gap);
    for (int n = 0; n < 4; n++)
      if (restart[n])
        count_replay(n);
    run(2);
    `EACH_AGENT(gate_next = 0)
    wait_live(600);
  endtask

  // A replay from live on stream n, requested in a cycle that begins with a
  // clk_cfg edge or not (`on_edge`), with ST_S<n> read back to back from
  // `delay` cycles after the request. Bit 2 and the count must take the rise
  // in the same read, and `crossed` tells whether the first read came before it.
  task automatic count_watched(input int n, input bit on_edge, input int delay, output bit crossed);
    int id [6];
    int old_count;
    bit risen;
    `EACH_AGENT(gate_next = 1)
    run(18);
    if (cfg_rose == on_edge)
      run(1);
    old_count = count_expected[n];
    count_replay(n);
    run(delay);
    for (int k = 0; k < 6; k++)
      id[k] = issue_read(REG_ST + 16 * n);
    risen = 0;
    for (int k = 0; k < 6; k++) begin
      wait_read(id[k], RESP_OKAY, "ST_S across a rise");
      risen |= read_data[id[k]][2];
      if (read_data[id[k]][23:16] !== 8'(risen ? count_expected[n] : old_count))
        fail($sformatf("stream %0d: ST_S%0d reads %h across a rise, count %0d before it", n, n,
                       read_data[id[k]], old_count));
    end
    if (!risen)
      fail($sformatf("stream %0d: no read shows st_replaying after a replay request", n));
    crossed = !read_data[id[0]][2];
    `EACH_AGENT(gate_next = 0)
    wait_live(600);
  endtask

  task automatic clear_streams(input bit [3:0] streams);
    axi_write(REG_ST_CLEAR, 32'(streams), RESP_OKAY);
    for (int n = 0; n < 4; n++)
      if (streams[n]) begin
        count_expected[n] = 0;
        stream_clear_refused(n);
      end
  endtask

  function automatic bit cfg_cycle_at(input int at);
    return ((at - cycle) % 2 == 0) == cfg_rose;
  endfunction

  // An ST_CLEAR write of stream n that the master starts in clk_cfg cycle
  // `start`, and a request of stream n at the pins in cycle start + delay, in a
  // sector whose gate rises `lead` cycles before the request.
  task automatic clear_with_request(input int n, input int delay, input int lead, input bit accept,
                                    output int start, output int request, output int replay_instance);
    int id;
    int last;
    start = cycle + 2 + (lead > delay ? lead - delay : 0);
    if (!cfg_cycle_at(start))
      start++;
    request = start + delay;
    last = start > request ? start : request;
    replay_instance = -1;
    steady_writes = 1;
    while (cycle < last) begin
      if (cycle == request - lead - 1)
        `ON_AGENT(n, , gate_next = 1)
      if (cycle == request - 1) begin
        stream_request(n, accept);
        replay_instance = stream_instance(n);
      end
      if (cycle == start - 1)
        id = issue_write(REG_ST_CLEAR, 32'(1 << n), 4'hf);
      tick();
    end
    if (write_start_cycle != start)
      fail($sformatf("ST_CLEAR started in cycle %0d, planned %0d", write_start_cycle, start));
    run(4);
    `ON_AGENT(n, , gate_next = 0)
    wait_write(id, RESP_OKAY, "ST_CLEAR against a request");
    steady_writes = 0;
    count_expected[n] = 0;
    stream_clear_refused(n);
  endtask

  // The st_clear pulse at partition n is found from a refused request, which
  // the pulse keeps from its own cycle k on and clears when it comes earlier.
  // A replay is then started so that st_replaying rises at each edge around
  // the pulse, the edge taken from the replay's first beat on the link. A rise
  // into cycle k + 2 must be kept and one into k + 1 or earlier cleared, so the
  // sweep must hit both. Returns the pulse's cycle after the write's start.
  task automatic clear_meets_rise(input int n, output int pulse_delay);
    logic [31:0] status;
    int start;
    int request;
    int replay_instance;
    bit kept [int];
    int kept_from;
    bit cleared_seen;
    bit kept_seen;

    // the pulse
    for (int delay = -2; delay <= 12; delay++) begin
      clear_with_request(n, delay, 4, 0, start, request, replay_instance);
      run(6);
      axi_read(REG_ST + 16 * n, status, RESP_OKAY);
      kept[delay] = status[1];
      `ON_AGENT(n, , refused_expected = status[1])
    end
    kept_from = 100;
    for (int delay = 12; delay >= -2; delay--)
      if (kept[delay])
        kept_from = delay;
    for (int delay = -2; delay <= 12; delay++)
      if (kept[delay] !== (delay >= kept_from))
        fail($sformatf("stream %0d: refused requests kept by ST_CLEAR at delays %0d to 12, but not at %0d",
                       n, kept_from, delay));
    if (kept_from <= -2 || kept_from > 12)
      fail($sformatf("stream %0d: no delay from -2 to 12 puts a refused request on the st_clear pulse", n));
    pulse_delay = kept_from;
    $display("stream %0d: st_clear reaches the partition %0d cycles after ST_CLEAR starts", n, pulse_delay);

    // rises around the pulse, st_replaying 1 from cycle k + rise
    cleared_seen = 0;
    kept_seen = 0;
    for (int delay = pulse_delay - 7; delay <= pulse_delay; delay++) begin
      int latency;
      int rise;
      clear_with_request(n, delay, 20, 1, start, request, replay_instance);
      wait_live(600);
      drain(300);
      latency = stream_first_cycle(n, replay_instance) - request - replay_beat_delay();
      if (latency != REPLAY_LATENCY && latency != REPLAY_LIMIT)
        fail($sformatf("stream %0d: replay latency %0d, so the edge of the rise is not known", n, latency));
      rise = request + latency - 1 - (start + pulse_delay);
      axi_read(REG_ST + 16 * n, status, RESP_OKAY);
      $display("stream %0d: st_replaying 1 from cycle k %s %0d, count %0d", n, rise < 0 ? "-" : "+",
               rise < 0 ? -rise : rise, status[23:16]);
      count_expected[n] = rise >= 2 ? 1 : 0;
      if (status[23:16] !== 8'(count_expected[n]))
        fail($sformatf("stream %0d: a rise into cycle k %s %0d of the st_clear pulse in k leaves a count of %0d",
                       n, rise < 0 ? "-" : "+", rise < 0 ? -rise : rise, status[23:16]));
      cleared_seen |= rise == 1;
      kept_seen |= rise == 2;
    end
    if (!cleared_seen || !kept_seen)
      fail($sformatf("stream %0d: the rises missed cycle k + 1 or k + 2 of the st_clear pulse", n));
  endtask

  // ST_CLEAR of stream n, which holds a refused request and a count, with
  // ST_S<n> read back to back from `offset` cycles after the write starts.
  // Every read must show the sticky bit and the count both old or both
  // cleared. Returns how many reads taken from the pulse's cycle on still
  // showed both old.
  task automatic clear_across_reads(input int n, input int offset, input int pulse_delay, output int late_old);
    int write_id;
    int id [4];
    int old_count;
    int start;
    logic [31:0] status;
    count_round(4'(1 << n), 4'b0000, 4'b0000, 1, 4'(1 << n));
    old_count = count_expected[n];
    steady_writes = 1;
    write_id = issue_write(REG_ST_CLEAR, 32'(1 << n), 4'hf);
    while (write_current != write_id)
      tick();
    start = write_start_cycle;
    run(offset);
    for (int k = 0; k < 4; k++)
      id[k] = issue_read(REG_ST + 16 * n);
    wait_write(write_id, RESP_OKAY, "ST_CLEAR across reads");
    steady_writes = 0;
    late_old = 0;
    for (int k = 0; k < 4; k++) begin
      wait_read(id[k], RESP_OKAY, "ST_S across ST_CLEAR");
      status = read_data[id[k]];
      if (status[1] === 1'b1 && status[23:16] === 8'(old_count)) begin
        if (read_taken[id[k]] >= start + pulse_delay)
          late_old++;
      end else if (status[1] !== 1'b0 || status[23:16] !== 8'd0) begin
        fail($sformatf("stream %0d: ST_S%0d reads %h across ST_CLEAR, with %0d replays and refused before",
                       n, n, status, old_count));
      end
    end
    count_expected[n] = 0;
    stream_clear_refused(n);
  endtask

  // counting on four streams, restarts, requests in one cutover and
  // refusals, clears of single streams, saturation and clears that meet a rise
  task automatic test_replay_count();
    int pulse_delay;
    int late_old;
    int late_old_total;
    bit crossed;
    int crossings;
    load_clean_table();
    zone_load(0, 1);
    zone_load(1, 2);
    check_counts("after reset");

    count_round(4'b1111, 4'b0000, 4'b0000, 1, 4'b0000);
    check_counts("one replay on every stream");
    count_round(4'b0011, 4'b0001, 4'b0000, 1, 4'b0100);
    check_counts("a restart on stream 0, a refusal on stream 2");
    count_round(4'b1101, 4'b1000, 4'b0000, 1, 4'b0010);
    check_counts("a restart on stream 3, a refusal on stream 1");
    count_round(4'b1111, 4'b0000, 4'b0101, 1, 4'b0000);
    check_counts("second requests one cycle into the cutover on streams 0 and 2");
    count_round(4'b1110, 4'b0100, 4'b1010, 2, 4'b0001);
    check_counts("second requests two cycles into the cutover on streams 1 and 3, a restart on stream 2");
    count_round(4'b0000, 4'b0000, 4'b0000, 1, 4'b1001);
    check_counts("sectors without replays");
    crossings = 0;
    for (int delay = 0; delay < 16; delay++) begin
      count_watched(delay % 4, delay % 2, delay / 2, crossed);
      crossings += crossed;
    end
    $display("%0d of 16 replays read back to back from before their rise", crossings);
    if (crossings == 0)
      fail("no read across a rise came before it");
    check_counts("reads across rises");

    // a clear of one stream leaves the others
    clear_streams(4'b0100);
    check_counts("ST_CLEAR of stream 2");
    clear_streams(4'b1001);
    check_counts("ST_CLEAR of streams 0 and 3");

    // stream 0 past 255; the others at rates that stay below it
    for (int round = 0; round < 262; round++) begin
      count_round({round % 4 == 0, round % 3 == 0, round % 2 == 0, 1'b1}, 4'b0000, 4'b0000, 1, 4'b0000);
      if (count_expected[0] >= 253 && round % 2 == 0)
        check_counts($sformatf("round %0d of the saturation", round));
    end
    check_counts("after 262 more replays on stream 0");
    count_round(4'b0001, 4'b0001, 4'b0000, 1, 4'b0000);
    check_counts("a restart at 255");
    clear_streams(4'b0001);
    check_counts("ST_CLEAR of the saturated stream");
    count_round(4'b0001, 4'b0000, 4'b0000, 1, 4'b0000);
    check_counts("counting again after the clear");

    clear_meets_rise(2, pulse_delay);
    clear_meets_rise(1, pulse_delay);
    check_counts("after the clears against rises");
    late_old_total = 0;
    for (int offset = 0; offset < 8; offset++) begin
      clear_across_reads(1, offset, pulse_delay, late_old);
      late_old_total += late_old;
    end
    $display("stream 1: %0d reads taken from the st_clear pulse on still show the status before the clear",
             late_old_total);
    if (late_old_total == 0)
      fail("no read across ST_CLEAR was taken between the st_clear pulse and the cleared status");
    check_counts("after the reads across ST_CLEAR");
    drain(300);
    check_streams("replay count");
  endtask

  // Release the core reset so that the first cycle out of it begins with a
  // clk_cfg edge (on_edge) or not, and read ST_S0 or ST_ALL (`address`) at the
  // first clk_cfg edge of that cycle or after it.
  task automatic count_core_reset(input bit on_edge, input logic [11:0] address);
    int release_cycle;
    int id;
    int all_id;
    logic [31:0] all_expected;
    string name;
    name = address == REG_ST_ALL ? "ST_ALL" : "ST_S0";

    // the reset lands during sectors, a replay on stream 0 and a stall on stream 2
    `EACH_AGENT(gate_next = 1)
    run(24);
    count_replay(0);
    agent2.ready_mode = READY_HOLD;
    agent2.hold_from = cycle;
    agent2.hold_to = cycle + 80;
    run(10);
    check_counts("before the core reset");

    // ST_ALL is taken before the reset reaches the status, with stream 0
    // replaying; stream 2 may have overflowed in its stall
    all_id = issue_read(REG_ST_ALL);
    all_expected = 32'h10;
    for (int n = 0; n < 4; n++)
      all_expected[n] = stream_refused(n);
    core_rst_next = 0;
    clear_at = cycle + CORE_RESET_DEPTH + 3;
    armed = 0;
    for (int n = 0; n < 4; n++)
      count_expected[n] = 0;
    run(12);
    wait_read(all_id, RESP_OKAY, "ST_ALL as the core reset begins");
    if ((read_data[all_id] & 32'hffff_fffb) !== (all_expected & 32'hffff_fffb))
      fail($sformatf("ST_ALL reads %h as the core reset begins, expected %h apart from bit 2", read_data[all_id],
                     all_expected));
    check_counts("core in reset");
    check_read(REG_ST_ALL, 32'h0, 32'hffff_ffff, "ST_ALL with the core in reset");
    agent2.ready_mode = READY_HIGH;
    `EACH_AGENT(gate_next = 0)

    // clk_cfg rises with every other cycle, so the parity of the release fixes
    // whether cycle 4 out of it begins with a clk_cfg edge
    while (cfg_rose == on_edge)
      run(1);
    core_rst_next = 1;
    release_cycle = cycle + 1;
    run(CORE_RESET_DEPTH - 1);
    id = issue_read(address);
    `EACH_AGENT(gate_next = 1)
    run(2);
    armed = 1;
    `EACH_AGENT(request_replay(0))
    wait_read(id, RESP_OKAY, {name, " in the first core cycle"});
    $display("core reset released in cycle %0d, %s address taken in cycle %0d", release_cycle, name,
             read_taken[id]);
    if (read_taken[id] != release_cycle + 4 + (on_edge ? 0 : 1))
      fail($sformatf("%s address taken in cycle %0d, planned %0d", name, read_taken[id],
                     release_cycle + 4 + (on_edge ? 0 : 1)));
    if (address == REG_ST_ALL && read_data[id] !== 32'h0)
      fail($sformatf("ST_ALL reads %h in the first core cycle out of reset", read_data[id]));
    if (address != REG_ST_ALL && read_data[id][23:16] !== 8'd0)
      fail($sformatf("ST_S0 reads %h in the first core cycle out of reset", read_data[id]));
    run(30);
    `EACH_AGENT(gate_next = 0)
    run(20);
    drain(200);
    check_counts("after the core reset, with the refused requests of its first cycle");
  endtask

  // the counts across a reset of each domain alone in mid-traffic
  task automatic test_count_resets();
    int id;
    logic [31:0] words [4];
    load_clean_table();
    count_round(4'b1111, 4'b0000, 4'b0000, 1, 4'b0000);
    count_round(4'b0111, 4'b0000, 4'b0000, 1, 4'b0000);
    count_round(4'b0011, 4'b0000, 4'b0000, 1, 4'b0000);
    check_counts("before the resets");

    count_core_reset(1, REG_ST);
    count_round(4'b1111, 4'b0000, 4'b0000, 1, 4'b0000);
    count_round(4'b0101, 4'b0000, 4'b0000, 1, 4'b0000);
    check_counts("counting again after the core reset");
    count_core_reset(0, REG_ST);
    count_round(4'b1010, 4'b0000, 4'b0000, 1, 4'b0000);
    check_counts("counting again after the second core reset");

    // replays that start while clk_cfg is in reset, and a read cut by it
    `EACH_AGENT(gate_next = 1)
    run(20);
    void'(issue_read(REG_ST + 48));
    run(1);
    cfg_rst_next = 0;
    run(4);
    for (int n = 0; n < 4; n++)
      count_replay(n);
    run(16);
    cfg_rst_next = 1;
    id = issue_read(REG_ST);
    `EACH_AGENT(gate_next = 0)
    wait_read(id, RESP_OKAY, "first read after the clk_cfg reset");
    if (read_data[id][23:16] !== 8'(count_expected[0]))
      fail($sformatf("first ST_S0 read after the clk_cfg reset gives %h, expected %0d replays", read_data[id],
                     count_expected[0]));
    check_counts("after the clk_cfg reset");
    wait_live(600);
    count_round(4'b1001, 4'b0000, 4'b0000, 1, 4'b0000);
    check_counts("counting on after the clk_cfg reset");

    // both core resets again, with ST_ALL read in the first core cycle
    count_core_reset(1, REG_ST_ALL);
    count_core_reset(0, REG_ST_ALL);

    // ST_ALL across a clk_cfg reset alone: a read cut by it, a refusal on stream 1
    // and replays rising on streams 0 and 2 while it lasts, then ST_ALL as the
    // first read after it, with both replays still running
    clear_streams(4'b1111);
    void'(issue_read(REG_ST_ALL));
    run(1);
    cfg_rst_next = 0;
    run(6);
    `EACH_AGENT(gate_next = 1)
    run(4);
    agent1.request_replay(0);
    run(14);
    count_replay(0);
    count_replay(2);
    run(6);
    cfg_rst_next = 1;
    id = issue_read(REG_ST_ALL);
    wait_read(id, RESP_OKAY, "first ST_ALL read after the clk_cfg reset");
    if (read_data[id] !== 32'h0000_0052)
      fail($sformatf("first ST_ALL read after the clk_cfg reset gives %h, expected 00000052", read_data[id]));
    for (int n = 0; n < 4; n++)
      axi_read(REG_ST + 16 * n, words[n], RESP_OKAY);
    check_status_all(words, "after the clk_cfg reset");
    `EACH_AGENT(gate_next = 0)
    wait_live(600);
    check_counts("after ST_ALL across the clk_cfg reset");
    drain(300);
  endtask

  task automatic play_case(input string name);
    int errors_before;
    int compared_before;
    if (!read_case(name))
      return;
    case_phases();
    errors_before = case_errors;
    compared_before = case_compared;
    case_line = 0;
    case_waiting = 1;
    case_mode = 1;
    running = 1;
    while (case_waiting || case_line < case_lines)
      tick();
    $display("case %s: %0d lines, clk_cfg phase %0d, clk_buf phase %0d, %0d compared values, %0d differ", name,
             case_lines, case_cfg_phase, case_buf_phase, case_compared - compared_before,
             case_errors - errors_before);
  endtask

  task automatic play_group(input int group);
    `EACH_AGENT(monitor.scoreboard_on = 0)
    outputs_checked = 0;
    cfg_rst_log.delete();
    cfg_rst_log.push_back(0);
    cfg_cycle = 0;
    case (group)
      1: begin
        play_case("top_workload");
        play_case("top_replay_chain");
        play_case("top_double_close");
      end
      2: begin
        play_case("top_axi_zone_p0");
        play_case("top_axi_zone_p1");
        play_case("top_gate_mid_load");
        play_case("top_status_all");
      end
      3: begin
        play_case("top_core_reset");
        play_case("top_cfg_buf_reset");
        play_case("top_replay_count");
        play_case("top_count_resets");
        play_case("top_reset_window");
      end
      default: fail($sformatf("unknown case group %0d", group));
    endcase
    errors = errors + case_errors;
  endtask

  // main
  initial begin
    begin_run();
    #0;
    if (test == "cases") begin
      agent0.setup(seed, seed);
      agent1.setup(seed, seed);
      agent2.setup(seed, seed);
      agent3.setup(seed, seed);
      scan_en = 0;
      scan_in = '0;
      armed = 0;
      play_group(case_group());
    end else begin
      start_run();
    end
    case (test)
      "cases": ;
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_buf": test_reset_buf();
      "axi": test_axi();
      "replay": test_replay();
      "replay_count": test_replay_count();
      "count_resets": test_count_resets();
      default: fail($sformatf("unknown test %s", test));
    endcase
    run(4);
    errors = errors + agent0.total_errors() + agent1.total_errors() + agent2.total_errors()
             + agent3.total_errors() + bm_errors;
    $display("test %s: %0d cycles, beats %0d %0d %0d %0d, %0d pass-through beats, %0d errors", test, cycle,
             agent0.monitor.beats, agent1.monitor.beats, agent2.monitor.beats, agent3.monitor.beats, bm_beats,
             errors);
    finish_run();
  end

endmodule

`undef EACH_AGENT
`undef ON_AGENT
