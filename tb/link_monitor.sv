// Link beat monitor and scoreboard for one stream
module link_monitor
  import tr_pkg::*;
  import bench_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic              clk,
  input  logic              armed,
  input  logic [BEAT_W-1:0] data,
  input  logic              valid,
  input  logic              ready
);

  // sector check modes
  localparam int EXACT = 0;
  localparam int DECISIONS = 1;

  // decisions mode: alignment search range and pull-in length
  localparam int ALIGN = 4;
  int acquire = 64;

  // sectors as driven at the port
  logic [ENTRY_W-1:0] entry_store[$];
  int sector_base[$];
  int sector_length[$];
  bit sector_closed[$];
  int sector_mode[$];
  int sector_free_from[$];
  int sector_deviation[$];
  int sector_received[$];
  int sector_bit_errors[$];

  // expected order of sector instances on the link
  int order_sector[$];
  int order_replayed[$];
  bit order_cut_ok[$];
  int order_cut_at[$];
  int order_first_cycle[$];
  int order_end_cycle[$];
  int order_flag_seen[$];
  int select_instance;

  // decisions received for the current instance, in DECISIONS mode
  logic decisions[$];

  // checker state
  int current;
  int offset;
  int errors;
  int beats;
  int entries;
  int skipped;
  bit drops_allowed;
  bit scoreboard_on = 1;
  int cycle;
  int last_beat_cycle;

  // protocol counters for the bench
  int stall_run;
  int longest_stall;

  initial begin
    select_instance = -1;
    current = 0;
    offset = 0;
    errors = 0;
    beats = 0;
    entries = 0;
    skipped = 0;
    drops_allowed = 0;
    cycle = 0;
    last_beat_cycle = -1;
    stall_run = 0;
    longest_stall = 0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR stream %0d cycle %0d: %s", STREAM, cycle, text);
  endfunction

  // sector bookkeeping, called while driving

  function automatic int open_sector(input int mode);
    sector_base.push_back(entry_store.size());
    sector_length.push_back(0);
    sector_closed.push_back(0);
    sector_mode.push_back(mode);
    sector_free_from.push_back(-1);
    sector_deviation.push_back(-1);
    sector_received.push_back(0);
    sector_bit_errors.push_back(0);
    return sector_base.size() - 1;
  endfunction

  function automatic void add_entry(input logic [ENTRY_W-1:0] entry);
    int id;
    id = sector_base.size() - 1;
    entry_store.push_back(entry);
    sector_length[id] = sector_length[id] + 1;
  endfunction

  function automatic void close_sector();
    sector_closed[sector_base.size() - 1] = 1;
  endfunction

  function automatic void set_free_from(input int index);
    sector_free_from[sector_base.size() - 1] = index;
  endfunction

  // live sector: becomes the instance behind the select unless a replay runs
  function automatic void expect_live(input int id, input int replayed, input bit in_select);
    order_sector.push_back(id);
    order_replayed.push_back(replayed);
    order_cut_ok.push_back(0);
    order_cut_at.push_back(-1);
    order_first_cycle.push_back(-1);
    order_end_cycle.push_back(-1);
    order_flag_seen.push_back(-1);
    if (in_select)
      select_instance = order_sector.size() - 1;
  endfunction

  // accepted replay: the instance behind the select may be cut, and its
  // sector runs again right after it
  function automatic void expect_replay();
    int at;
    if (select_instance < 0) begin
      fail("replay expected with no sector behind the select");
      return;
    end
    order_cut_ok[select_instance] = 1;
    at = select_instance + 1;
    order_sector.insert(at, order_sector[select_instance]);
    order_replayed.insert(at, REPLAYED);
    order_cut_ok.insert(at, 0);
    order_cut_at.insert(at, -1);
    order_first_cycle.insert(at, -1);
    order_end_cycle.insert(at, -1);
    order_flag_seen.insert(at, -1);
    select_instance = at;
  endfunction

  function automatic int pending_instances();
    return order_sector.size() - current;
  endfunction

  // beat checking

  function automatic bit entries_match(input logic [BEAT_W-1:0] beat, input int id,
                                       input int from, input int count, input bit record);
    bit ok;
    int index;
    ok = 1;
    for (int e = 0; e < count; e++) begin
      index = from + e;
      if (sector_free_from[id] >= 0 && index >= sector_free_from[id]) begin
        if (record && sector_deviation[id] < 0
            && beat_entry(beat, e) != entry_store[sector_base[id] + index])
          sector_deviation[id] = index;
      end else if (beat_entry(beat, e) != entry_store[sector_base[id] + index]) begin
        ok = 0;
      end
    end
    return ok;
  endfunction

  function automatic void finish_instance(input int end_cycle);
    order_end_cycle[current] = end_cycle;
    current++;
    offset = 0;
  endfunction

  // expected beat at (current, offset): 0 full, 1 last partial, 2 empty end
  function automatic int expected_kind(input int id, input int at);
    int avail;
    avail = sector_length[id] - at;
    if (avail >= BEAT_ENTRIES)
      return 0;
    if (avail == 0)
      return 2;
    return 1;
  endfunction

  // the expected beat was lost: move past it
  function automatic bit skip_expected();
    int id;
    int kind;
    if (current >= order_sector.size())
      return 0;
    id = order_sector[current];
    if (!sector_closed[id] && sector_length[id] - offset < BEAT_ENTRIES)
      return 0;
    kind = expected_kind(id, offset);
    if (kind == 0)
      offset = offset + BEAT_ENTRIES;
    else
      finish_instance(-1);
    return 1;
  endfunction

  // 1 when the beat is the expected one (and consumed), 0 otherwise
  function automatic bit match_beat(input logic [BEAT_W-1:0] beat, input bit commit);
    int id;
    int count;
    int avail;
    int kind;
    bit ok;
    if (current >= order_sector.size())
      return 0;
    id = order_sector[current];
    count = beat_count(beat);
    avail = sector_length[id] - offset;
    if (sector_mode[id] == DECISIONS)
      return 0;
    if (count > avail)
      return 0;
    if (beat_start(beat) != (offset == 0 && count > 0))
      return 0;
    if (order_replayed[current] != EITHER && beat_replayed(beat) != order_replayed[current])
      return 0;
    if (order_flag_seen[current] >= 0 && beat_replayed(beat) != order_flag_seen[current])
      return 0;
    if (!entries_match(beat, id, offset, count, 0))
      return 0;
    kind = expected_kind(id, offset);

    // the normal sequence, including a full last beat that also closes the sector
    ok = 0;
    if (kind == 0 && count == BEAT_ENTRIES && !beat_end(beat))
      ok = 1;
    if (kind == 0 && count == BEAT_ENTRIES && beat_end(beat) && sector_closed[id] && avail == BEAT_ENTRIES)
      ok = 1;
    if (kind == 1 && sector_closed[id] && count == avail && beat_end(beat))
      ok = 1;
    if (kind == 2 && sector_closed[id] && count == 0 && beat_end(beat))
      ok = 1;

    // a cut by a replay request ends the instance early with sector end
    if (!ok && order_cut_ok[current] && beat_end(beat) && count < avail)
      ok = 1;
    if (!ok && order_cut_ok[current] && beat_end(beat) && count == avail && !sector_closed[id])
      ok = 1;
    if (!ok)
      return 0;

    if (commit) begin
      void'(entries_match(beat, id, offset, count, 1));
      if (order_first_cycle[current] < 0)
        order_first_cycle[current] = cycle;
      order_flag_seen[current] = beat_replayed(beat);
      if (beat_end(beat)) begin
        if (count < avail || !sector_closed[id])
          order_cut_at[current] = offset + count;
        finish_instance(cycle);
      end else begin
        offset = offset + count;
      end
    end
    return 1;
  endfunction

  // decisions mode: the counts follow the loop, so only the frame is checked
  // here and the decisions are compared when the instance ends
  function automatic void take_decisions(input logic [BEAT_W-1:0] beat);
    int id;
    int count;
    id = order_sector[current];
    count = beat_count(beat);
    if (beat_start(beat) != (decisions.size() == 0 && count > 0))
      fail($sformatf("sector %0d: start flag %0d with %0d decisions before", id,
                     beat_start(beat), decisions.size()));
    if (!beat_end(beat) && count != BEAT_ENTRIES)
      fail($sformatf("sector %0d: beat of %0d entries without sector end", id, count));
    if (order_replayed[current] != EITHER && beat_replayed(beat) != order_replayed[current])
      fail($sformatf("sector %0d: replayed flag %0d", id, beat_replayed(beat)));
    if (order_first_cycle[current] < 0)
      order_first_cycle[current] = cycle;
    for (int e = 0; e < count; e++)
      decisions.push_back(beat_entry(beat, e)[0]);
    if (beat_end(beat)) begin
      if (order_cut_ok[current] && !sector_closed[id])
        order_cut_at[current] = decisions.size();
      else if (order_cut_ok[current] && decisions.size() + 2 * ALIGN + 4 < sector_length[id])
        order_cut_at[current] = decisions.size();
      else
        compare_decisions(id);
      decisions.delete();
      finish_instance(cycle);
    end
  endfunction

  // bits of the sector against the decisions: the alignment is found once,
  // after the loop's pull-in, and must hold to the end of the sector, so a
  // lost or repeated bit shows as a run of differences

  function automatic int decision_errors(input int id, input int shift, input int from, input int to,
                                         output int first, output int last);
    int wrong;
    int index;
    wrong = 0;
    first = -1;
    last = -1;
    for (int k = from; k < to; k++) begin
      index = k + ALIGN + shift;
      if (index < 0 || index >= sector_length[id]
          || decisions[k] != entry_store[sector_base[id] + index][0]) begin
        wrong++;
        if (first < 0)
          first = k;
        last = k;
      end
    end
    return wrong;
  endfunction

  function automatic void compare_decisions(input int id);
    int best;
    int best_errors;
    int wrong;
    int first;
    int last;
    int length;
    length = sector_length[id];
    sector_received[id] = decisions.size();
    best = 0;
    best_errors = 1 << 30;
    for (int shift = -ALIGN; shift <= ALIGN; shift++) begin
      wrong = decision_errors(id, shift, acquire, acquire + 64 < decisions.size() ? acquire + 64 : decisions.size(),
                              first, last);
      if (wrong < best_errors) begin
        best_errors = wrong;
        best = shift;
      end
    end
    wrong = decision_errors(id, best, acquire, decisions.size(), first, last);
    sector_bit_errors[id] = wrong;
    $display("stream %0d sector %0d: %0d decisions for %0d bits, %0d differ at alignment %0d (decisions %0d to %0d)",
             STREAM, id, decisions.size(), length - 2 * ALIGN, wrong, best, first, last);
    if (decisions.size() < length - 2 * ALIGN - 4 || decisions.size() > length)
      fail($sformatf("sector %0d: %0d decisions for %0d bits", id, decisions.size(), length - 2 * ALIGN));
    // isolated decision errors are the loop's jitter, a slip leaves every
    // second decision wrong from there on
    if (wrong * 100 > decisions.size() || decision_errors(id, best, decisions.size() - 64, decisions.size(), first, last) > 4)
      fail($sformatf("sector %0d: %0d decisions after the pull-in differ from the bits", id, wrong));
  endfunction

  function automatic string expected_text(input int id, input int from);
    string text;
    text = "";
    for (int e = 0; e < BEAT_ENTRIES && from + e < sector_length[id]; e++)
      text = {text, $sformatf("%h ", entry_store[sector_base[id] + from + e])};
    return text;
  endfunction

  function automatic void take_beat(input logic [BEAT_W-1:0] beat);
    int count;
    int lost;
    count = beat_count(beat);
    beats++;
    entries = entries + count;
    if (count > BEAT_ENTRIES)
      fail($sformatf("beat count %0d", count));
    for (int e = count; e < BEAT_ENTRIES; e++)
      if (beat_entry(beat, e) != '0)
        fail($sformatf("unused entry %0d is %h in a beat of %0d", e, beat_entry(beat, e), count));
    if (count == 0 && !beat_end(beat))
      fail("empty beat without sector end");
    if (!scoreboard_on)
      return;
    if (current >= order_sector.size()) begin
      fail($sformatf("unexpected beat %h", beat));
      return;
    end
    if (sector_mode[order_sector[current]] == DECISIONS) begin
      take_decisions(beat);
      return;
    end
    if (match_beat(beat, 1))
      return;

    // whole beats may be lost at the FIFO input while the link overflows
    if (drops_allowed) begin
      lost = 0;
      while (lost < 400 && skip_expected()) begin
        lost++;
        if (match_beat(beat, 0)) begin
          void'(match_beat(beat, 1));
          skipped = skipped + lost;
          return;
        end
      end
    end
    fail($sformatf("beat %h (count %0d start %0d replayed %0d end %0d) differs from sector %0d entries %0d.. of %0d%s%s, expected %s",
                   beat, count, beat_start(beat), beat_replayed(beat), beat_end(beat),
                   order_sector[current], offset, sector_length[order_sector[current]],
                   sector_closed[order_sector[current]] ? "" : " (open)",
                   order_replayed[current] == REPLAYED ? " replayed" : "",
                   expected_text(order_sector[current], offset)));
    if (beat_end(beat))
      finish_instance(cycle);
    else
      offset = offset + count;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (armed) begin
      if (valid && !ready)
        stall_run <= stall_run + 1;
      else
        stall_run <= 0;
      if (stall_run + 1 > longest_stall && valid && !ready)
        longest_stall <= stall_run + 1;
      if (valid && ready && !$isunknown(data)) begin
        last_beat_cycle <= cycle;
        take_beat(data);
      end
    end
  end

  // protocol
  a_valid_known: assert property (@(posedge clk) armed |-> !$isunknown(valid))
    else $error("stream %0d: dl_valid unknown", STREAM);
  a_data_known: assert property (@(posedge clk) armed && valid |-> !$isunknown(data))
    else $error("stream %0d: dl_data unknown while dl_valid", STREAM);
  a_data_held: assert property (@(posedge clk) disable iff (!armed)
                                valid && !ready |=> valid && $stable(data))
    else $error("stream %0d: beat changed or withdrawn while dl_ready low", STREAM);

endmodule
