"""The link FIFO under the two stall rules of the detector link: dl_ready low
for at most 24 cycles, then high until dl_valid falls. No beat may be lost at
any LANES, for any gate pattern and any accepted replay requests."""

import copy
import random

import pytest

import gen_cases as gen
import tr_model as tm

STALL = 24

# the most places that one stall needed at each LANES, filled in by the tests
PLACES = {}


def port(lanes, **values):
    result = dict(tm.PORT_DEFAULTS, fe_sample=[0] * lanes)
    result.update(values)
    return result


def ports_of(lanes, gates, requests=(), seed=1):
    """A reset, then random samples with the gate of each line after it."""
    rng = random.Random(seed)
    ports = [port(lanes, rst_n=0) for _ in range(3)] + [port(lanes)]
    for line, gate in enumerate(gates, start=len(ports)):
        ports.append(port(lanes, fe_sample=[rng.randint(-64, 63) for _ in range(lanes)], fe_gate=gate,
                          dl_replay=int(line in requests)))
    return ports


def short_gates(cycles):
    return [line % 2 for line in range(cycles)]


def random_gates(cycles, seed):
    rng = random.Random(seed)
    gates = []
    while len(gates) < cycles:
        gates += [1] * rng.randint(1, 3) + [0] * rng.randint(1, 3)
    return gates[:cycles]


def places_needed(model):
    """Places that the beat pushed at the coming edge needs: a beat is dropped
    when the FIFO already holds FIFO_DEPTH, even if one leaves at that edge."""
    if model.spill_valid_q or model.pk_closed_q:
        return len(model.fifo) + model.head_valid_q + 1
    return 0


def one_stall(model, ports, start):
    """dl_ready low for 24 cycles from `start`, then high until dl_valid falls.
    Returns the most places needed."""
    worst = 0
    line = start
    while line < len(ports):
        out = model.outputs()
        if line >= start + STALL and not out["dl_valid"]:
            break
        worst = max(worst, places_needed(model))
        model.step(dict(ports[line], dl_ready=int(line >= start + STALL)))
        line += 1
    assert line < len(ports), "dl_valid never fell after the stall"
    return worst


def sweep(lanes, ports, starts):
    """One stall from every start in `starts`, each on its own copy of the
    model, with places counted as if the FIFO had no limit."""
    model = tm.Reader(lanes)
    worst = 0
    for line, p in enumerate(ports):
        if line in starts:
            worst = max(worst, one_stall(copy.deepcopy(model), ports, line))
        model.step(p)
    return worst, model


@pytest.fixture
def unbounded(monkeypatch):
    depth = tm.FIFO_DEPTH
    monkeypatch.setattr(tm, "FIFO_DEPTH", 1000)
    return depth


def note(lanes, worst):
    PLACES[lanes] = max(PLACES.get(lanes, 0), worst)


@pytest.mark.parametrize("lanes", [2, 3, 4, 5])
def test_one_cycle_sectors_need_14_places(lanes, unbounded):
    """One-cycle sectors behind one-cycle gaps close a beat in every second
    cycle at any LANES, the most that the gate allows. A stall from each of 40
    cycles covers both phases of the pattern and the drift of the loop."""
    ports = ports_of(lanes, [0] * 30 + [1] * 40 + short_gates(300))
    worst, _ = sweep(lanes, ports, range(120, 160))
    note(lanes, worst)
    assert 14 <= worst <= unbounded


@pytest.mark.parametrize("lanes", [2, 3, 4, 5])
def test_long_sector_before_short_ones(lanes, unbounded):
    """A sector of k cycles leaves up to 14 entries in the packer and may close
    a full beat with its last one, then one-cycle sectors follow. Stalls from
    every cycle around the change."""
    worst = 0
    for k in range(2, 12):
        gates = [0] * 30 + [1] * 40 + [0, 0] + short_gates(40) + [1] * k + [0] + short_gates(140)
        ports = ports_of(lanes, gates, seed=k)
        change = 4 + 30 + 40 + 2 + 40 + k
        found, _ = sweep(lanes, ports, range(change - 30, change + 4))
        worst = max(worst, found)
    note(lanes, worst)
    assert worst <= unbounded


@pytest.mark.parametrize("lanes", [2, 3, 4, 5])
def test_random_sectors(lanes, unbounded):
    """Sectors and gaps of 1 to 3 cycles, stalls from every cycle of a stretch."""
    worst = 0
    for seed in range(3):
        ports = ports_of(lanes, [0] * 30 + [1] * 40 + random_gates(300, seed), seed=seed)
        found, _ = sweep(lanes, ports, range(120, 180))
        worst = max(worst, found)
    note(lanes, worst)
    assert worst <= unbounded


def replay_pattern(lanes):
    """A sector of 30 cycles, a request two cycles before its end, then
    one-cycle sectors, which the replay delivers behind it; a second request
    during that replay restarts it from the last replayed sector."""
    gates = [0] * 30 + [1] * 40 + [0] * 4 + [1] * 30 + short_gates(400)
    first = 4 + 30 + 40 + 4
    return gates, first + 28, first + 30 + 60


@pytest.mark.parametrize("lanes", [2, 3, 4, 5])
@pytest.mark.parametrize("which", [0, 1])
def test_stall_around_accepted_requests(lanes, which, unbounded):
    """Stalls from every cycle from 30 before an accepted request to 10 after
    it, for a request that starts a replay from live and for one that restarts
    a replay of one-cycle sectors."""
    gates, start, restart = replay_pattern(lanes)
    requests = (start, restart)
    ports = ports_of(lanes, gates, requests=requests)
    request = requests[which]
    worst, model = sweep(lanes, ports, range(request - 30, request + 10))
    assert model.requests == list(requests)
    note(lanes, worst)
    assert worst <= unbounded


@pytest.mark.parametrize("lanes", [2, 3, 4, 5])
@pytest.mark.parametrize("pattern", ["short", "random", "replays"])
def test_back_to_back_stalls_lose_nothing(lanes, pattern):
    """dl_ready low for 24 cycles and high until dl_valid falls, again and
    again, at the FIFO's own depth: nothing is dropped, and every beat that the
    packer closes leaves on the link, in order."""
    requests = ()
    if pattern == "short":
        gates = [0] * 30 + [1] * 40 + short_gates(1200)
    elif pattern == "random":
        gates = [0] * 30 + [1] * 40 + random_gates(1200, 7)
    else:
        gates, start, restart = replay_pattern(lanes)
        second = 4 + len(gates) + 100
        gates += [0] * 100 + [1] * 30 + short_gates(300)
        requests = (start, restart, second + 28, second + 30 + 60)
    gates += [0] * 200
    ports = ports_of(lanes, gates, requests=requests)
    policy = gen.RuleStalls(20, len(ports) - 200)
    model = tm.Reader(lanes)
    pushed, sent = [], []
    for line, p in enumerate(ports):
        out = model.outputs()
        ready = policy(line, out)
        if out["dl_valid"] and ready:
            sent.append(out["dl_data"])
        if model.spill_valid_q:
            pushed.append(model.spill_q[0])
        elif model.pk_closed_q:
            pushed.append(model.pk_closed_q[0][0])
        model.step(dict(p, dl_ready=ready))
    assert model.st_drops_q == 0 and model.st_overflow_q == 0
    assert len(policy.taken) > 10
    assert model.requests == list(requests)
    assert len(sent) > 200 and sent == pushed


def test_places_per_lanes():
    """Runs last in this file: the most places that any stall above needed."""
    for lanes in (2, 3, 4, 5):
        assert PLACES.get(lanes, 0) <= tm.FIFO_DEPTH
    print("places needed by LANES:", PLACES)
