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
    """Steps the replay buffer alone; cycle c takes the live samples of index
    lanes * c, with gate gates(c), and a registered request when c is in
    `requests`. Returns the select's outputs of every cycle."""
    buf = tm.ReplayBuffer(lanes)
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
    case = gen.case_stall(5, 40, "stall", [200, 760], "", drop=True)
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
    case = gen.case_stall(5, 24, "stall", [200], "", policy=gen.SplitStallPolicy)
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
    assert reads[4]["rdata"] == 0x47540005
    assert reads[5]["rresp"] == tm.RESP_SLVERR
    used = (1 << 108) - 1
    for n in (2, 3):
        reader = case.top.readers[n]
        assert reader.shd_complete and reader.shd_new
        assert reader.shd_entry & used == entry & used
    assert not case.top.readers[0].shd_complete
    acks = [e for e in case.top.events if e[0] == "ack"]
    assert len(acks) == 3
