"""The sample index and the window after a core reset, and the replay rules
that rest on them: the first-word rule and the 5 or 6 cycles of the start
read."""

import copy

import pytest

import gen_cases as gen
import tr_model as tm


def port(lanes, **values):
    result = dict(tm.PORT_DEFAULTS, fe_sample=[0] * lanes)
    result.update(values)
    return result


def counting_set(lanes, cycle):
    return [(cycle * lanes + i) % 101 - 50 for i in range(lanes)]


def reset_with_full_scale(reader, lanes, cycles=4):
    """rst_n low for `cycles` edges and high for one more, with full-scale
    samples at the pins throughout. Returns the line of the first cycle out of
    reset, counted from 0."""
    for line in range(cycles + 1):
        reader.step(port(lanes, rst_n=int(line == cycles), fe_sample=gen.full_scale_set(lanes, line)))
    return cycles + 1


@pytest.mark.parametrize("lanes", [2, 5])
def test_reset_clears_the_window_and_sample_0_is_the_first_set_taken(lanes):
    reader = tm.Reader(lanes)
    first = reset_with_full_scale(reader, lanes)

    # first cycle out of reset: the window takes the cleared port register
    reader.step(port(lanes, fe_sample=counting_set(lanes, first)))
    assert reader.win_sample_q == [0] * reader.win
    assert reader.win_gate_q == [0] * reader.win

    # word 0 holds the samples from the set of the first cycle out of reset on
    for line in range(first + 1, first + 12):
        reader.step(port(lanes, fe_sample=counting_set(lanes, line)))
    taken = [s for line in range(first, first + 12) for s in counting_set(lanes, line)]
    samples, flags, word = reader.buffer.memory[0]
    assert word == 0 and samples == taken[:tm.WORD_SAMPLES] and flags == [0] * tm.WORD_SAMPLES
    assert reader.buffer.memory[tm.WORDS - 1] is None


def sector_run(lanes, start, request, cycles, with_request=True):
    """Outputs of every line of a run with a reset, a sector of 60 cycles from
    line `start` and a dl_replay pulse in line `request`."""
    reader = tm.Reader(lanes)
    ports = [port(lanes, rst_n=0) for _ in range(4)] + [port(lanes)]
    for line in range(5, cycles):
        ports.append(port(lanes, fe_sample=counting_set(lanes, line), fe_gate=int(start <= line < start + 60),
                          dl_replay=int(with_request and line == request)))
    return reader, tm.run_reader(reader, ports)


@pytest.mark.parametrize("lanes", [2, 5])
def test_first_word_rule(lanes):
    """A sector that starts in the set holding sample 15 is not replayed: the
    request sets st_refused and changes nothing else. One that starts in the
    first set after word 0 is replayed."""
    first = 5
    early = first + 15 // lanes
    request = early + 40
    reader, trace = sector_run(lanes, early, request, 160)
    _, quiet = sector_run(lanes, early, request, 160, with_request=False)
    assert reader.refusals == [request] and reader.requests == []
    for line, ((out, _), (out_quiet, _)) in enumerate(zip(trace, quiet)):
        assert out["st_refused"] == int(line > request + 1)
        assert dict(out, st_refused=0) == dict(out_quiet, st_refused=0)

    late = first + gen.after_first_word(lanes)
    reader, _ = sector_run(lanes, late, late + 40, 160)
    assert reader.requests == [late + 40] and reader.refusals == []


def meets_write(lanes, first, start, request):
    """The specification's rule for the start read: a write requested in cycle
    1 to bank w[1:0] or (w + 1)[1:0] delays it. The word that completes in
    cycle 1 is the one that the set at the pins in the request's own cycle
    finishes, and sample 0 is the first sample of the set in line `first`."""
    win = lanes + tm.HIST + tm.LOOK
    w = ((start - first) * lanes - win) // tm.WORD_SAMPLES
    banks = {w % 4, (w + 1) % 4}
    taken = range((request - first) * lanes, (request - first + 1) * lanes)
    return any(s % tm.WORD_SAMPLES == tm.WORD_SAMPLES - 1 and (s // tm.WORD_SAMPLES) % 4 in banks
               for s in taken)


@pytest.mark.parametrize("lanes", [2, 5])
def test_start_read_takes_5_cycles_or_6_on_a_write_after_reset(lanes):
    """Single requests at every cycle of the writer's pattern of completions
    and banks, in one long sector after a reset, each in its own run."""
    first = 5
    start = first + gen.after_first_word(lanes)
    period = 4 * tm.WORD_SAMPLES
    reader = tm.Reader(lanes)
    ports = [port(lanes, rst_n=0) for _ in range(4)] + [port(lanes)]
    for line in range(5, start + period + 120):
        ports.append(port(lanes, fe_sample=counting_set(lanes, line), fe_gate=int(line >= start)))
    for p in ports[:start + 40]:
        reader.step(p)
    seen = set()
    for request in range(start + 40, start + 40 + period):
        trial = copy.deepcopy(reader)
        trial.step(dict(ports[request], dl_replay=1))
        for p in ports[request + 1:request + 8]:
            trial.step(p)
        assert trial.requests == [request]
        latency = trial.replay_starts[0] - request
        assert latency == (6 if meets_write(lanes, first, start, request) else 5), request
        seen.add(latency)
        reader.step(ports[request])
    assert seen == {5, 6}
