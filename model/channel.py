"""Read-back samples for the testbench cases: random bits through a
partial-response channel, sampled slightly faster than the bit rate."""

import math

import numpy as np

SAMPLE_MIN = -64
SAMPLE_MAX = 63
PULSE_SPAN = 24
PREAMBLE = (1, 1, 0, 0)


class Channel:
    """Band-limited channel with a bit-spaced response `response` (sample
    units), sampled every 1 / (1 + offset) bit periods from `phase`."""

    def __init__(self, response, offset=0.0, phase=0.3, noise=0.8):
        self.response = np.array(response, dtype=float)
        self.offset = offset
        self.phase = phase
        self.noise = noise

    def sample_times(self, count):
        return self.phase + np.arange(count) / (1.0 + self.offset)

    def waveform(self, bits, times):
        symbols = 2.0 * np.asarray(bits, dtype=float) - 1.0
        out = np.zeros(len(times))
        first = np.floor(times).astype(np.int64)
        for k in range(-PULSE_SPAN, PULSE_SPAN + len(self.response)):
            index = first - k
            inside = (index >= 0) & (index < len(symbols))
            taps = np.where(inside, symbols[np.clip(index, 0, len(symbols) - 1)], 0.0)
            pulse = np.zeros(len(times))
            for i, h in enumerate(self.response):
                pulse += h * np.sinc(times - index - i)
            out += taps * pulse
        return out

    def samples(self, bits, count, rng):
        values = self.waveform(bits, self.sample_times(count))
        if self.noise > 0:
            values = values + rng.normal(0.0, self.noise, size=count)
        return np.clip(np.floor(values + 0.5).astype(np.int64), SAMPLE_MIN, SAMPLE_MAX)

    def bit_at_sample(self, sample):
        """Index of the bit nearest to sample `sample`."""
        return int(math.floor(self.phase + sample / (1.0 + self.offset) + 0.5))


def inverse_tail(tail, taps):
    inverse = [1.0 / tail[0]]
    for m in range(1, taps):
        acc = sum(tail[i] * inverse[m - i] for i in range(1, min(m, len(tail) - 1) + 1))
        inverse.append(-acc / tail[0])
    return inverse


class Zone:
    """A recording zone: the channel seen there and the parameter entry that
    suits it. The equalizer (scale 128) undoes the channel's own tail and its
    gain, so the equalized sample approaches the detector's target levels."""

    def __init__(self, target, tail=(1.0,), gain=1.6, kp_shift=1, ki_shift=3,
                 coef=None):
        self.target = tuple(target)
        self.tail = tuple(tail)
        self.gain = gain
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        if coef is None:
            coef = [int(math.floor(128.0 / gain * c + 0.5)) for c in inverse_tail(tail, 8)]
        self.coef = [max(-128, min(127, c)) for c in coef]

    def response(self):
        return self.gain * np.convolve(np.array(self.target, dtype=float),
                                       np.array(self.tail, dtype=float))

    def channel(self, offset, phase=0.3, noise=0.8):
        return Channel(self.response(), offset, phase, noise)

    def f0(self, offset):
        return int(round(offset * (1 << 24)))


# PR(1,2,1) with a little post-cursor interference of its own
ZONE_PR2 = Zone(target=(6, 12, 6), tail=(1.0, 0.22, -0.08), gain=1.6, kp_shift=1, ki_shift=3)

# PR(1,1) driven into the equalized sample's limits: the error sums exceed
# STEP_MAX during acquisition, so the loop takes its largest step
ZONE_STEP = Zone(target=(31, 31, 0), gain=20.0 / 31.0, kp_shift=0, ki_shift=2,
                 coef=[127, 0, 0, 0, 0, 0, 0, 0])


def bit_stream(count, rng, preamble_starts=(), preamble_bits=32):
    """Random bits, with a 2T preamble written from each bit index of
    `preamble_starts`."""
    bits = rng.integers(0, 2, size=count, dtype=np.int64)
    for start in preamble_starts:
        for k in range(preamble_bits):
            if 0 <= start + k < count:
                bits[start + k] = PREAMBLE[k % len(PREAMBLE)]
    return bits


def sector_gates(cycles, sectors):
    """Per-cycle gate from a list of (first cycle, length) sectors."""
    gate = [0] * cycles
    for first, length in sectors:
        for c in range(first, min(first + length, cycles)):
            gate[c] = 1
    return gate


def back_to_back(first, length, gap, count):
    return [(first + k * (length + gap), length) for k in range(count)]


def read_stream(zone, offset, cycles, lanes, sectors, seed, phase=0.3, noise=0.8):
    """Samples (a list of LANES samples per cycle), gates per cycle and the
    recorded bits, for sectors given as (first cycle, length)."""
    rng = np.random.default_rng(seed)
    channel = zone.channel(offset, phase, noise)
    count = cycles * lanes
    starts = [channel.bit_at_sample(first * lanes) for first, _ in sectors]
    bits = bit_stream(int(count / (1.0 + offset)) + 2 * PULSE_SPAN, rng, starts)
    samples = channel.samples(bits, count, rng)
    grouped = [[int(s) for s in samples[c * lanes:(c + 1) * lanes]] for c in range(cycles)]
    return grouped, sector_gates(cycles, sectors), bits


def bit_errors(decisions, bits, span=1000):
    """Fewest mismatches between the last `span` decisions and any stretch of
    the recorded bits. A lost or repeated bit inside the stretch shifts the
    alignment and shows as about half the span in errors."""
    tail = np.array(decisions[-span:], dtype=np.int64)
    if len(tail) < span:
        return None
    best = span
    for k in range(len(bits) - span + 1):
        best = min(best, int(np.sum(tail != bits[k:k + span])))
        if best == 0:
            break
    return best
