// Link packer: gated decisions into 112-bit beats, then the link FIFO
//
// Every valid slot with its gate flag set adds an entry {z, b} to the open beat,
// and a beat closes at 15 entries, at the end of the sector (a valid slot with
// gate 0) or when the replay bit changes inside a sector. The first stage walks
// the lanes of a cycle and registers each entry's beat and place, and the second
// places the entries and pushes closed beats into the FIFO. A cycle can close two
// beats (a full one and the sector's end), so the second waits one cycle in a
// spill register.
module link_packer
  import tr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      dec_valid,
  input  logic [LANES-1:0]      dec_gate,
  input  logic                  dec_replay,
  input  logic [EQ_W*LANES-1:0] dec_z,
  input  logic [LANES-1:0]      dec_b,
  output logic [BEAT_W-1:0]     dl_data,
  output logic                  dl_valid,
  input  logic                  dl_ready,
  input  logic                  st_clear,
  output logic                  st_overflow,
  output logic [7:0]            st_drops
);

  localparam int PLACE_W = $clog2(BEAT_ENTRIES);
  localparam int COUNT_W = 4;
  localparam logic [PLACE_W-1:0] LAST_PLACE = PLACE_W'(BEAT_ENTRIES - 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(BEAT_ENTRIES);

  typedef logic [ENTRY_W-1:0] entry_t;

  // sector state
  logic [PLACE_W-1:0] held_q;
  logic               active_q;
  logic               first_q;
  logic               sector_replay_q;

  // append stage (E11)
  entry_t             entry_q [LANES];
  logic [LANES-1:0]   append_q;
  logic [PLACE_W-1:0] place_q [LANES];
  logic [1:0]         group_q [LANES];
  logic [1:0]         closed_q;
  logic [COUNT_W-1:0] count_q [2];
  logic [1:0]         start_q;
  logic [1:0]         replayed_q;
  logic [1:0]         end_q;

  // open beat and spill
  entry_t             open_q [BEAT_ENTRIES];
  logic               spill_valid_q;
  logic [BEAT_W-1:0]  spill_q;

  // lane walk
  logic [PLACE_W-1:0] held;
  logic               active;
  logic               first;
  logic               sector_replay;
  logic               after_full;
  logic [1:0]         closed;
  logic [LANES-1:0]   append;
  logic [PLACE_W-1:0] place [LANES];
  logic [1:0]         group [LANES];
  logic [COUNT_W-1:0] count [2];
  logic [1:0]         start;
  logic [1:0]         replayed;
  logic [1:0]         sector_end;

  // placement
  entry_t             first_entries [BEAT_ENTRIES];
  entry_t             second_entries [BEAT_ENTRIES];
  entry_t             open_next [BEAT_ENTRIES];
  logic [BEAT_W-1:0]  first_beat;
  logic [BEAT_W-1:0]  second_beat;
  logic               push;
  logic [BEAT_W-1:0]  push_beat;
  logic               spill_load;

  // Walk the lanes in sequence order. At most two beats close in one cycle,
  // because sectors and the gaps between them are longer than one slot.
  always_comb begin
    held = held_q;
    active = active_q;
    first = first_q;
    sector_replay = sector_replay_q;
    after_full = 1'b0;
    closed = 2'd0;
    count[0] = '0;
    count[1] = '0;
    start = '0;
    replayed = '0;
    sector_end = '0;

    // replay bit changes inside a sector
    if (active_q && (dec_replay != sector_replay_q)) begin
      count[0] = COUNT_W'(held_q);
      start[0] = first_q;
      replayed[0] = sector_replay_q;
      sector_end[0] = 1'b1;
      closed = 2'd1;
      held = '0;
      active = 1'b0;
      first = 1'b0;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      append[lane] = 1'b0;
      place[lane] = held;
      group[lane] = closed;

      if (dec_valid[lane] && dec_gate[lane]) begin
        if (!active) begin
          active = 1'b1;
          first = 1'b1;
          sector_replay = dec_replay;
        end
        append[lane] = 1'b1;
        if (held == LAST_PLACE) begin
          if (closed != 2'd2) begin
            count[closed[0]] = FULL_COUNT;
            start[closed[0]] = first;
            replayed[closed[0]] = sector_replay;
            sector_end[closed[0]] = 1'b0;
          end
          closed = closed + 2'(closed != 2'd2);
          held = '0;
          first = 1'b0;
          after_full = 1'b1;
        end else begin
          held = held + 1'b1;
          after_full = 1'b0;
        end
      end else if (dec_valid[lane] && active) begin
        // sector end: mark a full beat of this cycle, else close the open one
        if (after_full) begin
          sector_end[closed[0] ^ 1'b1] = 1'b1;
        end else begin
          if (closed != 2'd2) begin
            count[closed[0]] = COUNT_W'(held);
            start[closed[0]] = first;
            replayed[closed[0]] = sector_replay;
            sector_end[closed[0]] = 1'b1;
          end
          closed = closed + 2'(closed != 2'd2);
        end
        held = '0;
        active = 1'b0;
        first = 1'b0;
        after_full = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      active_q <= 1'b0;
      first_q <= 1'b0;
      sector_replay_q <= 1'b0;
      append_q <= '0;
      closed_q <= '0;
    end else begin
      held_q <= held;
      active_q <= active;
      first_q <= first;
      sector_replay_q <= sector_replay;
      append_q <= append;
      closed_q <= closed;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry_q[lane] <= {dec_z[EQ_W*lane +: EQ_W], dec_b[lane]};
      place_q[lane] <= place[lane];
      group_q[lane] <= group[lane];
    end
    count_q <= count;
    start_q <= start;
    replayed_q <= replayed;
    end_q <= sector_end;
  end

  // Place entries. Group 0 joins the open beat; a later group starts a new beat at
  // place 0, so it only reaches the first LANES places.
  always_comb begin
    for (int p = 0; p < BEAT_ENTRIES; p++) begin
      first_entries[p] = open_q[p];
      second_entries[p] = '0;
      open_next[p] = (closed_q == 2'd0) ? open_q[p] : '0;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int p = 0; p < BEAT_ENTRIES; p++) begin
        if (append_q[lane] && (place_q[lane] == PLACE_W'(p))) begin
          if (group_q[lane] == 2'd0) begin
            first_entries[p] = entry_q[lane];
          end
          if ((group_q[lane] == 2'd1) && (p < LANES)) begin
            second_entries[p] = entry_q[lane];
          end
          if ((group_q[lane] == closed_q) && ((closed_q == 2'd0) || (p < LANES))) begin
            open_next[p] = entry_q[lane];
          end
        end
      end
    end
  end

  always_comb begin
    first_beat = '0;
    second_beat = '0;
    for (int p = 0; p < BEAT_ENTRIES; p++) begin
      first_beat[ENTRY_W*p +: ENTRY_W] = first_entries[p];
      second_beat[ENTRY_W*p +: ENTRY_W] = second_entries[p];
    end
    first_beat[BEAT_W-1 -: 7] = {end_q[0], replayed_q[0], start_q[0], count_q[0]};
    second_beat[BEAT_W-1 -: 7] = {end_q[1], replayed_q[1], start_q[1], count_q[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < BEAT_ENTRIES; p++) begin
        open_q[p] <= '0;
      end
    end else begin
      open_q <= open_next;
    end
  end

  // one beat per cycle into the FIFO
  assign push = spill_valid_q | (closed_q != 2'd0);
  assign push_beat = spill_valid_q ? spill_q : first_beat;
  assign spill_load = spill_valid_q ? (closed_q != 2'd0) : (closed_q == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid_q <= 1'b0;
    end else begin
      spill_valid_q <= spill_load;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_load) begin
      spill_q <= spill_valid_q ? first_beat : second_beat;
    end
  end

  link_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_beat   (push_beat),
    .dl_data     (dl_data),
    .dl_valid    (dl_valid),
    .dl_ready    (dl_ready),
    .st_clear    (st_clear),
    .st_overflow (st_overflow),
    .st_drops    (st_drops)
  );

endmodule
