// Settings, watchdog, error count, cycle steps and case files of both testbenches, which
// declare period_ns, test, seed, cycle, errors, WATCHDOG_CYCLES, ERRORS_SHOWN and their
// case arrays ahead of it

  // test and seed from the plusargs
  function automatic void begin_run();
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  endfunction

  function automatic int case_group();
    int group;
    if (!$value$plusargs("group=%d", group))
      group = 0;
    return group;
  endfunction

  // watchdog
  initial begin
    int limit_cycles;
    #1;
    if (!$value$plusargs("watchdog=%d", limit_cycles))
      limit_cycles = WATCHDOG_CYCLES;
    #(period_ns * limit_cycles);
    $display("ERROR watchdog after %0d cycles", limit_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // the per-cycle block triggers cycle_done, and the test steps wait for it
  event cycle_done;
  bit running = 0;

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run(input int cycles);
    repeat (cycles)
      tick();
  endtask

  // A case of the reference model, from the folder that +cases gives
  // (tests/cases by default). Its expected lines end at the first line that
  // the file left at all ones.
  function automatic bit read_case(input string name);
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    case_name = name;
    for (int i = 0; i < CASE_LINES; i++)
      case_exp[i] = '1;
    $readmemh({folder, "/", name, ".stim.hex"}, case_stim);
    $readmemh({folder, "/", name, ".exp.hex"}, case_exp);
    case_lines = 0;
    while (case_lines < CASE_LINES && case_exp[case_lines] !== '1)
      case_lines++;
    if (case_lines == 0)
      fail($sformatf("case %s has no lines", name));
    return case_lines > 0;
  endfunction

  // the last line of every run
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask
