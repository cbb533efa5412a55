"""Checks of the reference model: the table against the RTL, loop lock,
latencies and a few units."""

import math
import os
import re

import pytest

import channel as ch
import gen_cases as gen
import tr_model as tm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def package_text():
    return open(os.path.join(ROOT, "rtl", "tr_pkg.sv")).read()


# Interpolator table and package

def test_rom_matches_rtl_table():
    path = os.path.join(ROOT, "rtl", "interp_rom_table.svh")
    rows = []
    for line in open(path):
        found = re.search(r"64'h([0-9a-fA-F]{16})", line)
        if found:
            value = int(found.group(1), 16)
            rows.append([tm.signed(value >> (8 * m), 8) for m in range(tm.TAPS)])
    assert len(rows) == tm.PHASES
    assert rows == tm.ROM


def test_rom_phase_zero_and_symmetry():
    assert tm.ROM[0] == [0, 0, 0, 64, 0, 0, 0, 0]
    # phase 32 lies halfway between taps 3 and 4
    assert tm.ROM[32][3] == tm.ROM[32][4]


def test_default_set_matches_package():
    found = re.search(r"PRM_DEFAULT\s*=\s*108'h([0-9a-fA-F_]+)", package_text())
    assert found, "PRM_DEFAULT not found in rtl/tr_pkg.sv"
    value = int(found.group(1).replace("_", ""), 16)
    assert value == tm.DEFAULT_ENTRY & ((1 << 108) - 1)


def test_package_sizes():
    text = package_text()
    for name in ("HIST", "LOOK", "STEP_MAX", "LOOP_HOLD", "FIFO_DEPTH", "BEAT_ENTRIES",
                 "REPLAY_MIN_LAG", "WORD_SAMPLES"):
        found = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        assert found, name
        assert int(found.group(1)) == getattr(tm, name), name


# Formats

def test_entry_round_trip():
    coef = [80, -18, 10, -6, 3, -2, 1, -1]
    entry = tm.pack_entry(coef, 6, 12, -7, 1, 3, 50331, reserved=0xABCDE)
    params = tm.ParamSet(entry)
    assert params.coef == coef
    assert (params.g0, params.g1, params.g2) == (6, 12, -7)
    assert (params.kp_shift, params.ki_shift, params.f0) == (1, 3, 50331)
    assert entry >> 108 == 0xABCDE


def test_beat_fields():
    entries = [((z & 0x3F) << 1) | (z & 1) for z in range(-7, 8)]
    beat = tm.make_beat(entries, start=1, replayed=0, end=1)
    fields = tm.beat_fields(beat)
    assert fields["count"] == 15
    assert fields["entries"] == entries
    assert (fields["start"], fields["replayed"], fields["end"]) == (1, 0, 1)
    assert beat >> 112 == 0


def test_line_widths():
    lanes = 5
    assert gen.reader_stim_layout(lanes).width == 76
    assert gen.reader_exp_layout().width == 148
    assert gen.top_stim_layout(lanes).width == 520
    assert gen.top_exp_layout().width == 816
    line = gen.reader_stim_layout(lanes).line({"control": 0x02, "prm_data": 0xDEADBEEF})
    assert line == "deadbeef" + "02" + "0" * 9


# Partition runs

def quiet_port(lanes, **values):
    port = dict(tm.PORT_DEFAULTS, fe_sample=[0] * lanes)
    port.update(values)
    return port


def reset_reader(lanes, cycles=4):
    reader = tm.Reader(lanes)
    for _ in range(cycles):
        reader.step(quiet_port(lanes, rst_n=0))
    reader.step(quiet_port(lanes))
    return reader


def test_outputs_known_after_reset():
    lanes = 5
    reader = tm.Reader(lanes)
    known = []
    for _ in range(4):
        known.append(reader.known)
        reader.step(quiet_port(lanes, rst_n=0))
    assert known == [False, False, True, True]
    assert reader.outputs()["dl_valid"] == 0


def test_interpolator_identity_at_phase_zero():
    """With the loop at rest (f = 0, no gated error) every slot sits on a
    sample and the equalizer's default tap halves it."""
    lanes = 5
    reader = reset_reader(lanes)
    values = [[(7 * c + 3 * i) % 50 - 25 for i in range(lanes)] for c in range(40)]
    z_seen = []
    for c in range(40):
        reader.step(quiet_port(lanes, fe_sample=values[c]))
        if reader.z_q["valid"] == [1] * lanes and c > 20:
            z_seen.append(list(reader.z_q["value"]))
    assert z_seen
    flat = [s for row in values for s in row]
    halves = [(64 * s + 64) >> 7 for s in flat]
    first = z_seen[0]
    start = next(k for k in range(len(halves)) if halves[k:k + lanes] == first)
    for n, row in enumerate(z_seen):
        assert row == halves[start + lanes * n:start + lanes * (n + 1)]


@pytest.mark.parametrize("offset", [0.0, 0.01])
def test_loop_locks(offset):
    lanes = 5
    sectors = [(40, 700)]
    case = gen.reader_setup("lock", lanes, 760, "", ch.ZONE_PR2, offset, sectors, seed=31)
    case.decision_window = (400, 752)
    case.run()
    assert ch.bit_errors(case.decisions, case.bits, 1000) == 0
    ideal = ch.ZONE_PR2.f0(offset)
    assert abs(case.reader.f_q - ideal) < 2000
    if offset:
        assert case.reader.dropped_slots > 0


@pytest.mark.parametrize("offset", [0.0, 0.01])
def test_loop_reaches_step_max_and_locks(offset):
    case = gen.case_offset(5, offset, "step", 21 if offset == 0 else 22)
    case.run()
    meta = case.figures()
    assert meta["clamped_steps"] > 0
    assert meta["bit_errors"] == 0


def test_loop_latency_is_14():
    case = gen.case_workload(5)
    values = [gen.loop_latency(5, case.stim.ports, c) for c in range(1000, 1008)]
    found = [v for v in values if v is not None]
    assert min(found) == 14
    assert max(found) <= 15


def test_sample_to_beat_is_13():
    lanes = 5
    sectors = [(30, 80)]
    case = gen.reader_setup("beat", lanes, 160, "", ch.ZONE_PR2, 0.002, sectors, seed=32)
    case.run()
    assert {v - t for v, t, _ in case.reader.link_events} == {13}


def replay_run(lanes, start_cycle, zone_cycle=8):
    sectors = [(start_cycle, 40)]
    case = gen.reader_setup("replay", lanes, start_cycle + 120, "", ch.ZONE_PR2, 0.002, sectors,
                            seed=33, zone_cycle=zone_cycle)
    case.stim.replay(start_cycle + 36)
    case.run()
    return case.reader


@pytest.mark.parametrize("lanes", [2, 3, 4, 5])
def test_replay_latency_every_offset(lanes):
    """The first replayed samples reach the window 5 edges after the
    request, 6 when the first read meets a write to one of its banks, from
    every start offset that LANES reaches."""
    offsets = {}
    for start in range(40, 72):
        reader = replay_run(lanes, start)
        assert len(reader.requests) == 1
        latency = reader.replay_starts[0] - reader.requests[0]
        offsets.setdefault(reader.replay_indices[0] % tm.WORD_SAMPLES, set()).add(latency)
    assert len(offsets) == tm.WORD_SAMPLES // math.gcd(lanes, tm.WORD_SAMPLES)
    assert set().union(*offsets.values()) <= {5, 6}
    assert 5 in set().union(*offsets.values())


def test_replay_refused_after_reset():
    lanes = 5
    reader = reset_reader(lanes)
    reader.step(quiet_port(lanes, dl_replay=1))
    for _ in range(4):
        reader.step(quiet_port(lanes))
    assert reader.st_refused_q == 1
    assert reader.requests == []
    reader.step(quiet_port(lanes, st_clear=1))
    reader.step(quiet_port(lanes))
    reader.step(quiet_port(lanes))
    assert reader.st_refused_q == 0


def buffer_run(lanes, gates, requests, cycles=None):
    """Steps the replay buffer alone from the first cycle out of reset, whose
    port register is cleared; cycle c after it takes the live samples of
    index lanes * c, with gate gates(c), and a registered request when c is
    in `requests`. Returns the select's outputs of every cycle."""
    buf = tm.ReplayBuffer(lanes)
    buf.evaluate([0] * lanes, 0, 0)
    buf.commit()
    out = []
    for c in range(cycles or max(requests) + 12):
        sel = buf.evaluate([(c + i) % 50 - 25 for i in range(lanes)], gates(c), int(c in requests))
        buf.commit()
        out.append(sel)
    return buf, out


def sector(first, last):
    return lambda c: int(first <= c < last)


@pytest.mark.parametrize("lag,accepted", [(60, 0), (65, 1), (8125, 1), (8130, 0)])
def test_replay_lag_bounds(lag, accepted):
    """Accepted for 64 <= lag < 8128, lag = S_next - (sel_start - WIN); at
    LANES = 5 the lag moves in steps of 5."""
    lanes, start = 5, 40
    rp = lanes * start - (lanes + 10)
    request = (rp + lag) // lanes
    _, out = buffer_run(lanes, sector(start, start + 20), {request})
    assert out[request]["accepted"] == accepted
    assert out[request]["refused"] == 1 - accepted


def test_lag_bound_is_sticky():
    """Past 8128 the start stays refused, also once the lag has wrapped."""
    lanes, start = 5, 40
    rp = lanes * start - (lanes + 10)
    request = (rp + 8192 + 103) // lanes
    _, out = buffer_run(lanes, sector(start, start + 20), {request})
    assert out[request]["refused"] == 1


@pytest.mark.parametrize("start,accepted", [(3, 0), (4, 1)])
def test_sector_start_in_first_word(start, accepted):
    """A start recorded before word 0 is complete (index 15 at LANES = 5)
    is not replayable."""
    _, out = buffer_run(5, sector(start, start + 10), {start + 30})
    assert out[start + 30]["accepted"] == accepted


def test_replay_cutover_history_and_return():
    """Sector A, a gap of two cycles, sector B, then a request for B: the
    live samples after the request carry no gate, the history carries no
    gate either (A's tail would rise at rp), B's own start does not
    activate, and the replay returns to live in the long gap after B."""
    lanes = 5
    gates = lambda c: int(10 <= c < 48 or 50 <= c < 70)
    request = 80
    buf, out = buffer_run(lanes, gates, {request}, cycles=260)
    assert out[request]["accepted"] and out[request]["switch"] == 0
    first = next(c for c in range(request, request + 6) if out[c]["replay"])
    assert first - request in (3, 4)
    assert any(out[c]["restart"] for c in (request + 1, request + 2))
    for c in range(request + 1, first):
        assert out[c]["gate"] == [0] * lanes and out[c]["replay"] == 0
    assert out[first]["indices"][0] == 5 * 50 - (lanes + 10)
    rises = [c for c in range(first, 260) if out[c]["replay"] and any(out[c]["gate"])]
    assert rises and 50 * 5 in out[rises[0]]["indices"]
    assert all(out[c]["activate"] == 0 for c in range(first, 260))
    assert buf.sel_start == 5 * 50
    back = next(c for c in range(first, 260) if not out[c]["replay"])
    assert out[back]["switch"] == 1

    # while skipping, three cycles take the reader two words on
    steps = [out[c + 3]["indices"][0] - out[c]["indices"][0] for c in range(back - 12, back - 6)]
    assert 32 in steps


def test_replay_chain_starts_and_double_close():
    """Starts recorded in lanes 1 to 4 of a replayed set are replayed from
    their own sector's first sample, and one cycle closes a full beat and the
    sector's last beat, which holds entries."""
    lanes = 5
    case = gen.case_replay_chain(lanes)
    case.run()
    reader = case.reader
    sectors, requests = gen.replay_chain_plan()
    assert reader.requests == requests
    assert reader.replay_start_lanes == [0, 1, 2, 3, 4]
    replayed = [40, 353, 767, 1085, 1371]
    assert reader.replay_indices == [gen.sector_rp(lanes, line) % tm.INDEX_MOD for line in replayed]
    assert reader.double_closes


def test_top_replay_chain_on_every_stream():
    case = gen.case_top_replay_chain(5)
    case.run()
    for reader in case.top.readers:
        assert reader.replay_start_lanes == [0, 1, 2, 3, 4]
        assert len(reader.replay_starts) == 5


def second_beat_places(reader):
    """Lane and place of every nonzero entry in a second beat; a zero entry
    would look the same as one left out."""
    places = set()
    for lanes, beat in zip(reader.second_beat_lanes, reader.second_beats):
        entries = tm.beat_fields(beat)["entries"]
        places |= {(lane, place) for place, lane in enumerate(lanes) if entries[place]}
    return places


# A second beat starts after a full beat closed at a lower lane and ends at a sector
# end in a higher one, so lane j fills only places 0 to j - 1 and lanes 0 and 4 none.
SECOND_BEAT_PLACES = {(lane, place) for lane in range(1, 4) for place in range(lane)}


def test_double_close_fills_every_second_beat_place():
    case = gen.case_double_close(5)
    case.run()
    assert second_beat_places(case.reader) == SECOND_BEAT_PLACES


def test_top_double_close_on_every_stream():
    case = gen.case_top_double_close(5)
    case.run()
    for reader in case.top.readers:
        assert second_beat_places(reader) == SECOND_BEAT_PLACES


def test_top_gate_mid_load_keeps_the_old_set():
    """Gates that rise inside a zone load, with a complete load still
    pending, activate nothing; the next sector takes the new load."""
    case = gen.case_top_gate_mid_load(5)
    case.run()
    for n, reader in enumerate(case.top.readers):
        second = gen.GATE_MID_LOAD_LINES[n]
        assert len(reader.activations) == 2
        assert reader.activations[0] < second and reader.activations[1] > second + 130


def test_fifo_drops_whole_beats():
    case = gen.case_stall(5, 40, "stall", [200, 760], "", drop=True, sectors=gen.SHORT_SECTORS)
    trace = case.run()
    drops = max(out["st_drops"] for out, known in trace if known)
    assert drops > 0
    overflow = [out["st_overflow"] for out, known in trace if known]
    assert 1 in overflow
    # data holds while valid waits for ready
    for c in range(1, len(trace)):
        (before, _), (now, known) = trace[c - 1], trace[c]
        if known and before["dl_valid"] and not case.stim.ports[c - 1]["dl_ready"]:
            assert now["dl_valid"] and now["dl_data"] == before["dl_data"]


def test_stall_of_24_loses_nothing():
    case = gen.case_stall(5, 24, "stall", [200, 520, 700, 1000], "")
    trace = case.run()
    assert max(out["st_drops"] for out, known in trace if known) == 0


def test_split_stall_overflows():
    case = gen.case_stall(5, 24, "stall", [200], "", policy=gen.SplitStallPolicy,
                          sectors=gen.SHORT_SECTORS)
    trace = case.run()
    ports = case.stim.ports
    assert [ports[c]["dl_ready"] for c in range(199, 250)] == [1] + [0] * 24 + [1] + [0] * 24 + [1]
    # one beat leaves between the stalls, and the second one overflows
    assert trace[224][0]["dl_valid"]
    assert max(out["st_drops"] for out, known in trace if known) > 0


def test_top_reset_release_timing():
    """First core cycle out of reset is cycle 4 after the pin's release,
    and the AXI readies rise at clk_cfg edge 3."""
    top = tm.Top(5)
    port = dict(tm.TOP_DEFAULTS)
    for n in range(tm.STREAMS):
        port.update({"fe_s%d_sample" % n: [0] * 5, "fe_s%d_gate" % n: 0,
                     "dl_s%d_ready" % n: 1, "dl_s%d_replay" % n: 0})
    first_up, ready = None, None
    for line in range(24):
        level = int(line >= 6)
        if first_up is None and top.readers[0].rst_q_n == 1:
            first_up = line
        if ready is None and top.outputs()["s_axi_awready"]:
            ready = line
        top.step(dict(port, rst_core_n=level, rst_cfg_n=level, rst_buf_n=level))
    assert first_up == 6 + 4
    # released at line 6; clk_cfg edges begin the even lines, edge 1 at line 8
    assert ready == 8 + 2 * 2


def test_top_table_and_zone_load():
    """A table write over AXI followed by a zone write loads the entry into
    both readers of the head, and a table read returns it."""
    case = gen.TopCase("unit", 5, 400, "")
    gen.top_start(case)
    entry = gen.head_entry(1, variant=1) | 0xABCDE << 108
    index = 1 << 7 | 9
    case.script = (gen.table_write_script(index, entry, 16)
                   + [gen.axi_write(tm.ADDR_ZONE_H1, 9), gen.axi_write(tm.ADDR_TBL_CMD, 2)]
                   + [gen.axi_read(tm.ADDR_TBL_RDATA + 4 * w, 300) for w in range(4)]
                   + [gen.axi_read(tm.ADDR_ID, 300), gen.axi_read(0x0F0, 300)])
    case.run()
    reads = [t for t in case.master.done if t["op"] == "read"]
    writes = [t for t in case.master.done if t["op"] == "write"]
    assert all(t["bresp"] == tm.RESP_OKAY for t in writes)
    assert sum(t["rdata"] << (32 * w) for w, t in enumerate(reads[:4])) == entry
    assert reads[4]["rdata"] == 0x47540105
    assert reads[5]["rresp"] == tm.RESP_SLVERR
    used = (1 << 108) - 1
    for n in (2, 3):
        reader = case.top.readers[n]
        assert reader.shd_complete and reader.shd_new
        assert reader.shd_entry & used == entry & used
    assert not case.top.readers[0].shd_complete
    acks = [e for e in case.top.events if e[0] == "ack"]
    assert len(acks) == 3


# Replay counts

class ScriptedReader:
    """Stands in for a partition whose st_replaying, and any other status
    output given in `others`, follows a list of levels, one a line."""

    def __init__(self, levels, others=None):
        self.levels = levels
        self.others = others or {}
        self.cycle = 0
        self.requests = []
        self.rst_q_n = 1
        self.known = True

    def outputs(self):
        def at(levels):
            return levels[self.cycle] if self.cycle < len(levels) else 0

        out = {"dl_data": 0, "dl_valid": 0, "st_overflow": 0, "st_drops": 0, "st_refused": 0,
               "st_replaying": at(self.levels), "st_freq": 0}
        out.update({key: at(levels) for key, levels in self.others.items()})
        return out

    def step(self, port):
        self.cycle += 1


def scripted_top(levels, clears=(), core_low=(), cfg_low=(), others=None):
    """Top with scripted readers after a reset of all domains in lines 0 to 7.
    `clears` are (line, stream) of st_clear pulses; returns the counts after
    every line."""
    top = tm.Top(5)
    top.readers = [ScriptedReader(levels[n], (others or {}).get(n)) for n in range(tm.STREAMS)]
    port = dict(tm.TOP_DEFAULTS)
    for n in range(tm.STREAMS):
        port.update({"fe_s%d_sample" % n: [0] * 5, "fe_s%d_gate" % n: 0,
                     "dl_s%d_ready" % n: 1, "dl_s%d_replay" % n: 0})
    counts = []
    for line in range(len(levels[0])):
        for at, stream in clears:
            if at == line:
                top.status_clear_q[stream] = 1
        top.step(dict(port, rst_core_n=int(line >= 8 and line not in core_low),
                      rst_cfg_n=int(line >= 8 and line not in cfg_low), rst_buf_n=int(line >= 8)))
        counts.append(list(top.replay_count_q))
    return top, counts


def pulses(count, first=20, period=4, length=200):
    levels = [0] * length
    for k in range(count):
        levels[first + period * k] = levels[first + period * k + 1] = 1
    return levels


def test_replay_count_takes_rises_only():
    held = [0] * 20 + [1] * 30 + [0] * 10 + [1] * 20 + [0] * 20
    top, counts = scripted_top([held, pulses(3, length=100), [0] * 100, [1] * 100])
    assert counts[-1] == [2, 3, 0, 0]

    # the rise is counted at the edge at which the copy takes it
    assert counts[19][0] == 0 and counts[20][0] == 1
    top.raddr_q = tm.ADDR_STATUS + 16
    value, mapped = top._read_value()
    assert mapped and value >> 16 == 3


def test_replay_count_stops_at_255():
    top, counts = scripted_top([pulses(300, length=1300)] + [[0] * 1300] * 3)
    assert max(c[0] for c in counts) == 255
    assert counts[-1][0] == 255
    first = next(line for line, c in enumerate(counts) if c[0] == 255)
    assert all(c[0] == 255 for c in counts[first:])


def test_replay_count_clear_of_one_stream():
    levels = [pulses(5, length=120)] * 4
    top, counts = scripted_top(levels, clears=[(60, 2)])
    assert counts[-1] == [5, 5, 0, 5]


@pytest.mark.parametrize("offset,expected", [(-2, 0), (-1, 0), (0, 0), (1, 0), (2, 1), (3, 1)])
def test_replay_count_clear_meets_rise(offset, expected):
    """st_clear in line 60 and st_replaying 1 from line 60 + offset. The count
    reads 0 from line 63 unless the rise is in line 62, which is kept; a rise
    in line 63 is counted after the clear."""
    levels = pulses(3, length=120)
    rise = 60 + offset
    levels[rise:rise + 3] = [1, 1, 1]
    top, counts = scripted_top([levels] + [[0] * 120] * 3, clears=[(60, 0)])

    # counts[line] is the count in line + 1
    assert counts[61][0] == (4 if offset <= 1 else 3)
    assert counts[62][0] == (1 if offset == 2 else 0)
    assert counts[-1][0] == expected


def test_replay_count_clear_at_255_meets_rise():
    levels = pulses(300, length=1300)
    levels[1262:1265] = [1, 1, 1]
    top, counts = scripted_top([levels] + [[0] * 1300] * 3, clears=[(1260, 0)])
    assert counts[1261][0] == 255 and counts[1262][0] == 1 and counts[-1][0] == 1


def test_replay_count_resets():
    """A core reset sets the counts to 0; a clk_cfg reset keeps them, and
    rises during it are counted."""
    levels = pulses(10, length=200)
    top, counts = scripted_top([levels] * 4, core_low=range(70, 78))
    assert counts[69] == [10] * 4 and counts[-1] == [0] * 4
    levels = pulses(20, length=200)
    top, counts = scripted_top([levels] * 4, cfg_low=range(40, 70))
    assert counts[-1] == [20] * 4


def test_restarts_and_refusals_in_top_replay_count():
    """Stream 0 restarts its second replay, which counts again. Streams 1 and 2
    each have two requests in one cutover, one and two lines apart, which give
    one rise and count once. The refused requests of streams 2 and 3 count
    nothing."""
    case = gen.case_top_replay_count(5)
    case.run()
    top = case.top
    assert len(top.readers[0].requests) == 5 and len(case.rise_edges[0]) == 5
    assert top.replay_count_q[0] == 5

    for n, gap in ((1, 2), (2, 1)):
        reader = top.readers[n]
        pair = [r for r in reader.requests if r + gap in reader.requests]
        assert len(pair) == 1
        rises = [e for e in case.rise_edges[n] if pair[0] < e < pair[0] + 20]
        assert len(rises) == 1
        assert len(case.rise_edges[n]) == len(reader.requests) - 1

    assert top.readers[2].refusals and top.readers[3].refusals
    assert top.replay_count_q[2] == 3
    assert [top.replay_count_q[n] for n in range(tm.STREAMS)] == [5, 2, 3, 2]


def test_top_replay_count_case_timing():
    """Stream 3's clear meets a rise one line after its pulse and clears it;
    stream 1's meets one two lines after it and keeps it. The first read across
    each clear shows the line before the clear acts, the next the cleared count,
    and the sticky bit goes with the count."""
    case = gen.case_top_replay_count(5)
    case.run()
    pulse = case.meta["clear_after_rise_pulse"]
    assert pulse in case.clear_lines[3] and pulse + 1 in case.rise_edges[3]
    pulse = case.meta["clear_meets_rise_pulse"]
    assert pulse in case.clear_lines[1] and pulse + 2 in case.rise_edges[1]
    assert pulse + 1 not in case.rise_edges[1]

    def across(n):
        return [t["rdata"] for t in case.master.done if t.get("note") == "across the clear of stream %d" % n]

    assert across(3) == [4 << 16 | 0x6, 0x4, 0x4]
    assert across(1) == [4 << 16, 1 << 16 | 0x4, 1 << 16 | 0x4]

    case = gen.case_top_count_resets(5)
    case.run()
    first = [t for t in case.master.done if t.get("note") == "first core cycle"][0]
    assert first["taken"] == case.meta["first_core_cycle"] and first["rdata"] >> 16 == 0
    before = [t for t in case.master.done if t["op"] == "read" and t["addr"] == tm.ADDR_STATUS][0]
    assert before["rdata"] >> 16 == 3
    after_cfg = [t for t in case.master.done if t.get("note") == "first read after the clk_cfg reset"][0]
    assert after_cfg["rdata"] >> 16 == 2


# ID and ST_ALL

def gathered(words):
    """ST_ALL as the register map builds it from the four ST_S words."""
    value = 0
    for n, word in enumerate(words):
        value |= (word & 1 | word >> 1 & 1) << n | (word >> 2 & 1) << (4 + n)
    return value


@pytest.mark.parametrize("lanes", [2, 3, 4, 5])
def test_id_carries_the_layout_revision(lanes):
    top = tm.Top(lanes)
    top.raddr_q = tm.ADDR_ID
    value, mapped = top._read_value()
    assert mapped and value == 0x47540100 | lanes
    assert value >> 8 & 0xFF == tm.LAYOUT_REVISION == 1


def test_st_all_bits():
    """Overflow or refused of stream n in bit n, replaying in bit 4 + n, and
    nothing of the drops or counts."""
    length = 60
    zeros = [0] * length

    def level(first):
        return [int(line >= first) for line in range(length)]

    others = {0: {"st_overflow": level(20), "st_drops": level(20)},
              1: {"st_refused": level(24)},
              2: {"st_overflow": level(28), "st_refused": level(28)},
              3: {"st_drops": level(10)}}
    replaying = [zeros, level(32), zeros, level(36)]
    top = tm.Top(5)
    top.readers = [ScriptedReader(replaying[n], others[n]) for n in range(tm.STREAMS)]
    port = dict(tm.TOP_DEFAULTS)
    for n in range(tm.STREAMS):
        port.update({"fe_s%d_sample" % n: [0] * 5, "fe_s%d_gate" % n: 0,
                     "dl_s%d_ready" % n: 1, "dl_s%d_replay" % n: 0})
    values = []
    for line in range(length):
        level_n = int(line >= 8)
        top.step(dict(port, rst_core_n=level_n, rst_cfg_n=level_n, rst_buf_n=level_n))
        words = [top.status_word(n) for n in range(tm.STREAMS)]
        assert top.status_all() == gathered(words)
        values.append(top.status_all())
    assert values[19] == 0
    assert values[20] == 0x01 and values[24] == 0x03 and values[28] == 0x07
    assert values[32] == 0x27 and values[36] == 0xA7 and values[-1] == 0xA7
    top.raddr_q = tm.ADDR_ST_ALL
    assert top._read_value() == (0xA7, True)


def test_st_all_read_okay_and_write_slverr():
    """0x0C4 reads OKAY; a write to it answers SLVERR and clears nothing. Its
    neighbours stay as they were: ST_CLEAR write-only, 0x0C8 unmapped."""
    case = gen.TopCase("unit", 5, 400, "")
    gen.top_start(case)
    for n in range(tm.STREAMS):
        case.ports[40 + 2 * n]["fe_s%d_gate" % n] = 1
        case.ports[42 + 2 * n]["dl_s%d_replay" % n] = 1
    case.script = [gen.axi_read(tm.ADDR_ST_ALL, 100), gen.axi_write(tm.ADDR_ST_ALL, 0xFF, 100),
                   gen.axi_read(tm.ADDR_ST_ALL, 150), gen.axi_read(tm.ADDR_ST_CLEAR),
                   gen.axi_read(tm.ADDR_ST_ALL + 4), gen.axi_write(tm.ADDR_ST_ALL + 4, 1)]
    case.run()
    reads = [t for t in case.master.done if t["op"] == "read"]
    writes = [t for t in case.master.done if t["op"] == "write"]
    assert [t["rresp"] for t in reads] == [tm.RESP_OKAY, tm.RESP_OKAY, tm.RESP_SLVERR, tm.RESP_SLVERR]
    assert reads[0]["rdata"] == reads[1]["rdata"] == 0xF
    assert reads[2]["rdata"] == reads[3]["rdata"] == 0
    assert [t["bresp"] for t in writes] == [tm.RESP_SLVERR, tm.RESP_SLVERR]
    assert all(reader.st_refused_q for reader in case.top.readers)


def test_st_all_follows_st_s_in_every_line():
    """ST_ALL and ST_S come from the same copies in the same line, in and out
    of both resets."""
    for case in (gen.case_top_status_all(5), gen.case_top_count_resets(5)):
        case.run()
        for words, value in case.status_lines:
            assert value == gathered(words)


def test_top_status_all_case_timing():
    """Each probe's read samples the line that it was placed on, and the one
    bit of its event changes between that line and its neighbour."""
    case = gen.case_top_status_all(5)
    case.run()
    lines = [value for _, value in case.status_lines]
    for probe in case.probes:
        read = probe.read
        sample = probe.sample
        assert read["taken"] + 1 == sample and read["rresp"] == tm.RESP_OKAY
        assert read["rdata"] == lines[sample]
        if probe.kind == "reset":
            assert lines[sample - 1] != 0 and lines[sample] == 0
            assert case.ports[sample]["rst_core_n"] == 0 or case.ports[sample - 4]["rst_core_n"] == 0
            continue
        bit = probe.stream + (4 if probe.kind == "replaying" else 0)
        rises = probe.kind != "clear"
        if probe.offset == 0:
            before, after = lines[sample - 1], lines[sample]
        elif probe.offset == -1:
            before, after = lines[sample], lines[sample + 1]
        else:
            before, after = lines[sample - 2], lines[sample - 1]
        if rises:
            assert before ^ after == 1 << bit, probe.note()
        else:
            assert (before ^ after) >> bit & 1 and not (before ^ after) & 0xF0, probe.note()
        assert (after >> bit & 1) == rises
        if probe.offset == 1:
            assert lines[sample] == lines[sample - 1]

    # every kind and mode, and every bit of ST_ALL changed by some probe
    kinds = {(p.kind, p.offset) for p in case.probes}
    for kind in ("refused", "overflow", "replaying"):
        assert (kind, 0) in kinds and (kind, -1) in kinds
    assert ("clear", -1) in kinds and ("clear", 1) in kinds and ("reset", 0) in kinds
    bits = {p.stream + (4 if p.kind == "replaying" else 0) for p in case.probes if p.stream is not None}
    assert bits == set(range(8))

    def note(text):
        return [t for t in case.master.done if t.get("note") == text][0]

    # a write to ST_ALL answers SLVERR and changes nothing
    write = note("read-only ST_ALL")
    assert write["bresp"] == tm.RESP_SLVERR
    after_write = note("after the write to ST_ALL")
    assert after_write["rdata"] == lines[after_write["taken"] + 1] == 0x5F

    # the core reset: zero while it holds, and zero in the first core cycle out of it
    first = note("first core cycle")
    assert first["taken"] == case.meta["first_core_cycle"] and first["rdata"] == 0
    assert note("after the refusals of the first core cycle")["rdata"] == 0x0A

    # the clk_cfg reset: a read cut, events while the logic is in reset, and the
    # first read taken at the first edge with arready high
    assert "cut" in note("cut by the clk_cfg reset")
    for stream, kind in ((2, "refused"), (0, "replaying")):
        assert status_line_in(case, stream, kind, 1000) in case.cfg_reset_lines
    after_cfg = note("first read after the clk_cfg reset")
    ready = next(line for line in range(case.meta["cfg_release_line"], case.cycles)
                 if case.trace[line][0]["s_axi_arready"])
    assert after_cfg["taken"] == ready + 2
    assert after_cfg["rdata"] == lines[after_cfg["taken"] + 1] == 0x1E


def status_line_in(case, stream, kind, after):
    return gen.status_shown(case, stream, kind, after)


def test_st_all_in_axi_zone_and_workload():
    for case in (gen.case_top_axi_zone(5, 0), gen.case_top_axi_zone(5, 1)):
        case.run()
        done = [t for t in case.master.done if t["addr"] in (tm.ADDR_ST_ALL, tm.ADDR_ST_ALL + 4)]
        assert [(t["op"], t.get("bresp", t.get("rresp"))) for t in done] == [
            ("write", tm.RESP_SLVERR), ("read", tm.RESP_OKAY), ("read", tm.RESP_SLVERR)]
    case = gen.case_top_workload(5)
    case.run()
    reads = [t for t in case.master.done if t["addr"] == tm.ADDR_ST_ALL]
    assert len(reads) == 2
    for read in reads:
        assert read["rdata"] == gathered(case.status_lines[read["taken"] + 1][0])
