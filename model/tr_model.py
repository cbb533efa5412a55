"""Reference model of Granadilla-TR, one step per clk_core cycle."""

import math

# sizes and formats
LANES = 5
SAMPLE_W = 7
HIST = 5
LOOK = 5
TAPS = 8
PHASES = 64
INTERP_W = 8
EQ_W = 6
COEF_W = 8
POS_FRAC = 16
ONE = 1 << POS_FRAC
U_W = 20
F_W = 18
ERR_W = 16
STEP_MAX = 4096
LOOP_HOLD = 11
ENTRY_W = 7
BEAT_W = 112
BEAT_ENTRIES = 15
FIFO_DEPTH = 16
WORDS = 512
WORD_SAMPLES = 16
INDEX_W = 13
INDEX_MOD = 1 << INDEX_W
REPLAY_MIN_LAG = 64
PRM_BEATS = 4
STREAMS = 4


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


# Interpolator ROM

def rom_coefficient(phase, tap):
    t = (tap - 3) - phase / 64.0
    if t == 0:
        sinc = 1.0
    else:
        sinc = math.sin(math.pi * t) / (math.pi * t)
    h = sinc * (0.5 + 0.5 * math.cos(math.pi * t / 4.0))
    return clamp(round_half_away(64.0 * h), -128, 127)


ROM = [[rom_coefficient(p, m) for m in range(TAPS)] for p in range(PHASES)]


# Parameter entry

def pack_entry(coef, g0, g1, g2, kp_shift, ki_shift, f0, reserved=0):
    value = 0
    for m, c in enumerate(coef):
        value |= (c & 0xFF) << (8 * m)
    value |= (g0 & 0x3F) << 64
    value |= (g1 & 0x3F) << 70
    value |= (g2 & 0x3F) << 76
    value |= (kp_shift & 0xF) << 82
    value |= (ki_shift & 0xF) << 86
    value |= (f0 & ((1 << F_W) - 1)) << 90
    value |= (reserved & ((1 << 20) - 1)) << 108
    return value


class ParamSet:
    __slots__ = ("coef", "g0", "g1", "g2", "kp_shift", "ki_shift", "f0")

    def __init__(self, entry):
        self.coef = [signed(entry >> (8 * m), 8) for m in range(TAPS)]
        self.g0 = signed(entry >> 64, 6)
        self.g1 = signed(entry >> 70, 6)
        self.g2 = signed(entry >> 76, 6)
        self.kp_shift = (entry >> 82) & 0xF
        self.ki_shift = (entry >> 86) & 0xF
        self.f0 = (entry >> 90) & ((1 << F_W) - 1)


DEFAULT_ENTRY = pack_entry([64, 0, 0, 0, 0, 0, 0, 0], 16, 0, 0, 2, 6, 0)


# Link beat

def make_beat(entries, start, replayed, end):
    beat = 0
    for e, entry in enumerate(entries):
        beat |= (entry & 0x7F) << (ENTRY_W * e)
    beat |= len(entries) << 105
    beat |= int(start) << 109
    beat |= int(replayed) << 110
    beat |= int(end) << 111
    return beat


def beat_fields(beat):
    count = (beat >> 105) & 0xF
    entries = [(beat >> (ENTRY_W * e)) & 0x7F for e in range(count)]
    return {
        "entries": entries,
        "count": count,
        "start": (beat >> 109) & 1,
        "replayed": (beat >> 110) & 1,
        "end": (beat >> 111) & 1,
    }




# Replay buffer

MAX_LAG = INDEX_MOD - REPLAY_MIN_LAG

# words from the reader to the word being packed: a skip read needs word c+3
# complete, and the return to live needs the reader within three words
SKIP_DISTANCE = 4
RETURN_DISTANCE = 3
BANKS = 4
READ_START, READ_PREFETCH, READ_SKIP = "start", "prefetch", "skip"


def word_of(index):
    return (index % INDEX_MOD) // WORD_SAMPLES


def word_ahead(first, second):
    """Words from `first` forward to `second`, modulo the buffer."""
    return (second - first) % WORDS


def is_gap(word):
    return not any(word[1])


class ReplayBuffer:
    """Write packer, banked store, read pipeline, select and sector start
    record of one reader, cycle by cycle. evaluate() gives the select's
    outputs of the cycle from the state and the E1 registers; commit() takes
    the state of the next edge. A read is registered in the address stage
    (read_a) in one cycle, reads the macros at the edge that ends the next
    (read_m holds the data) and loads the read register at the edge after."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.win = lanes + HIST + LOOK
        self.memory = [None] * WORDS
        self.reset()

    def reset(self):
        # Reset clears the port register, so it holds no live sample in the first
        # cycle out of reset. That cycle packs nothing and takes no index, and
        # sample 0 is the first one taken from the pins.
        self.write_index = 0
        self.taking = 0
        self.pack_samples = [0] * WORD_SAMPLES
        self.pack_flags = [0] * WORD_SAMPLES
        self.last_gap = 1
        self.filled = 0
        self.hold = None
        self.write_a = None
        self.read_a = None
        self.read_m = None
        self.active = 0
        self.cut = 0
        self.fresh = 0
        self.current_word = 0
        self.offset = 0
        self.current = None
        self.next = None
        self.stream_index = 0
        self.start_pending = 0
        self.replay_start = 0
        self.sel_start = 0
        self.sel_start_ok = 0
        self.sel_start_lane = 0
        self.prev_replay = 0
        self.prev_gate = 0
        self.pending = None

    def replaying_out(self):
        return self.active

    def lag(self):
        return (self.write_index - (self.sel_start - self.win)) % INDEX_MOD

    def _reading(self, stage, kind):
        read = self.read_a if stage == 0 else self.read_m
        return read is not None and read["keep"] and read["kind"] == kind

    def evaluate(self, live_sample, live_gate, replay_req):
        lanes, win = self.lanes, self.win
        index = self.write_index
        n = {}

        # stream behind the select
        if self.active:
            replay = 1
            samples, gates, indices = [], [], []
            for i in range(lanes):
                position = self.offset + i
                assert position < 2 * WORD_SAMPLES, "read pointer beyond the read register"
                word = self.current if position < WORD_SAMPLES else self.next
                assert word is not None, "stall: sample needed from a word not yet read"
                k = (self.stream_index + i) % INDEX_MOD
                assert word[2] == word_of(k), "sample delivered from the wrong word"
                history = 1 <= (self.replay_start - k) % INDEX_MOD <= win
                samples.append(word[0][position % WORD_SAMPLES])
                gates.append(0 if history else word[1][position % WORD_SAMPLES])
                indices.append(k)
        else:
            replay = 0
            samples = list(live_sample)
            gates = [0 if self.cut else live_gate] * lanes
            indices = [(index + i) % INDEX_MOD for i in range(lanes)]
        switch = int(replay != self.prev_replay)

        # rising gate flags behind the select
        previous = 0 if switch else self.prev_gate
        rise, rise_index, rise_lane = 0, 0, 0
        for i in range(lanes):
            if gates[i] and not previous:
                rise, rise_index, rise_lane = 1, indices[i], i
            previous = gates[i]
        activate = int(rise and not (replay and rise_index == self.replay_start))

        # replay request
        accepted = int(bool(replay_req and self.sel_start_ok
                            and REPLAY_MIN_LAG <= self.lag() < MAX_LAG))
        refused = int(bool(replay_req and not accepted))

        # write packer
        packing = word_of(index)
        pk_any = any(self.pack_flags[:index % WORD_SAMPLES])
        pack_samples, pack_flags = list(self.pack_samples), list(self.pack_flags)
        complete = None
        for i in range(lanes if self.taking else 0):
            k = (index + i) % INDEX_MOD
            pack_samples[k % WORD_SAMPLES] = live_sample[i]
            pack_flags[k % WORD_SAMPLES] = live_gate
            if k % WORD_SAMPLES == WORD_SAMPLES - 1:
                complete = (list(pack_samples), list(pack_flags), word_of(k))
        assert not (self.hold is not None and complete is not None), "holding register overflow"
        write = self.hold if self.hold is not None else complete

        # reader
        read_go, read_kind, read_word = False, None, None
        back_to_live = False
        n["current"], n["next"], n["current_word"] = self.current, self.next, self.current_word
        n["offset"], n["stream_index"] = self.offset, self.stream_index
        if self.active:
            skipping = self._reading(0, READ_SKIP) or self._reading(1, READ_SKIP)
            idle = not (self.read_a and self.read_a["keep"]) and not (self.read_m and self.read_m["keep"])
            distance = word_ahead(self.current_word, packing)
            gaps = (self.next is not None and is_gap(self.current) and is_gap(self.next))
            n["stream_index"] = (self.stream_index + lanes) % INDEX_MOD
            if skipping:
                n["offset"] = self.offset + lanes
            elif gaps and idle and distance >= SKIP_DISTANCE:
                read_go, read_kind, read_word = True, READ_SKIP, (self.current_word + 2) % WORDS
                n["offset"] = self.offset + lanes
            elif (gaps and idle and distance <= RETURN_DISTANCE and (distance == 2 or self.last_gap)
                  and not pk_any and not live_gate):
                back_to_live = True
            elif self.offset + lanes >= WORD_SAMPLES:
                assert self.next is not None, "stall: word change before the next word is read"
                n["current"], n["next"] = self.next, None
                n["current_word"] = (self.current_word + 1) % WORDS
                n["offset"] = self.offset + lanes - WORD_SAMPLES
                read_go, read_kind, read_word = True, READ_PREFETCH, (self.current_word + 2) % WORDS
            else:
                n["offset"] = self.offset + lanes

        active, cut = self.active, self.cut
        if back_to_live and not accepted:
            active = 0

        # a new start drops the running replay and any start in flight
        if accepted:
            read_go = False
            active, cut = 0, 1
            n["replay_start"] = self.sel_start
        else:
            n["replay_start"] = self.replay_start
        start_want = accepted or self.start_pending
        start_word = word_of(self.sel_start - win) if accepted else word_of(self.replay_start - win)

        # bank arbitration: prefetch and skip reads before the write, the
        # write before the start read
        write_go = write is not None
        if write is not None:
            bank = write[2] % BANKS
            if read_go and (bank == read_word % BANKS or
                            (read_kind == READ_SKIP and bank == (read_word + 1) % BANKS)):
                write_go = False
        assert not (self.hold is not None and not write_go), "write waits a second cycle"
        start_go = start_want
        if start_want:
            assert not read_go, "start read and prefetch in one cycle"
            if write_go and write[2] % BANKS in (start_word % BANKS, (start_word + 1) % BANKS):
                start_go = False

        # macros: reads see the array before this edge's write
        read_m = None
        if self.read_a is not None:
            read_m = dict(self.read_a)
            read_m["d0"] = self.memory[self.read_a["word"]]
            if self.read_a["keep"]:
                assert read_m["d0"] is not None, "read of a word never written"
            if self.read_a["kind"] != READ_PREFETCH:
                read_m["d1"] = self.memory[(self.read_a["word"] + 1) % WORDS]
        n["memory_write"] = self.write_a

        # read register load
        load_start = False
        if self.read_m is not None and self.read_m["keep"] and not accepted:
            kind = self.read_m["kind"]
            if kind == READ_START:
                load_start = True
                active, cut = 1, 0
                n["current"], n["next"] = self.read_m["d0"], self.read_m["d1"]
                n["current_word"] = self.read_m["word"]
                n["stream_index"] = (self.replay_start - win) % INDEX_MOD
                n["offset"] = n["stream_index"] % WORD_SAMPLES
            elif kind == READ_PREFETCH:
                assert self.active and n["next"] is None, "prefetch lands on a full slot"
                n["next"] = self.read_m["d0"]
            else:
                n["current"], n["next"] = self.read_m["d0"], self.read_m["d1"]
                n["current_word"] = self.read_m["word"]
                n["offset"] = 0
                n["stream_index"] = self.read_m["word"] * WORD_SAMPLES

        # address stage of the next cycle
        n["write_a"] = write if write_go else None
        n["hold"] = write if (write is not None and not write_go) else None
        n["start_pending"] = int(bool(start_want and not start_go))
        if start_go:
            n["read_a"] = {"kind": READ_START, "word": start_word, "keep": True}
        elif read_go:
            n["read_a"] = {"kind": read_kind, "word": read_word, "keep": True}
        else:
            n["read_a"] = None
        if read_m is not None and (accepted or back_to_live):
            read_m["keep"] = False
        n["read_m"] = read_m

        # packer
        n["write_index"] = (index + lanes) % INDEX_MOD if self.taking else index
        n["taking"] = 1
        if complete is not None:
            n["last_gap"] = int(not any(complete[1]))
            n["filled"] = 1
        else:
            n["last_gap"], n["filled"] = self.last_gap, self.filled
        n["pack"] = (pack_samples, pack_flags)

        # sector start record behind the select
        sel_start, sel_start_ok = self.sel_start, self.sel_start_ok
        sel_start_lane = self.sel_start_lane
        if rise:
            sel_start, sel_start_ok, sel_start_lane = rise_index, self.filled, rise_lane
        elif sel_start_ok and self.lag() >= MAX_LAG:
            sel_start_ok = 0
        n["sel_start"], n["sel_start_ok"] = sel_start, sel_start_ok
        n["sel_start_lane"] = sel_start_lane

        n["active"], n["cut"] = active, cut
        n["fresh"] = int(load_start)
        n["prev_replay"], n["prev_gate"] = replay, gates[-1]
        self.pending = n
        restart = int(self._reading(0, READ_START))
        return {"sample": samples, "gate": gates, "replay": replay, "switch": switch,
                "activate": activate, "restart": restart, "refused": refused,
                "accepted": accepted, "start": int(self.fresh and self.active),
                "start_index": (self.sel_start - win) % INDEX_MOD,
                "start_lane": self.sel_start_lane, "indices": indices}

    def commit(self):
        n = self.pending
        if n["memory_write"] is not None:
            samples, flags, word = n["memory_write"]
            self.memory[word] = (samples, flags, word)
        for key in ("current", "next", "current_word", "offset", "stream_index", "replay_start",
                    "write_a", "hold", "start_pending", "read_a", "read_m", "write_index",
                    "taking", "last_gap", "filled", "sel_start", "sel_start_ok", "sel_start_lane", "active",
                    "cut", "fresh", "prev_replay", "prev_gate"):
            setattr(self, key, n[key])
        self.pack_samples, self.pack_flags = n["pack"]


class Reader:
    """Partition tr_reader. Registers carry the names of the specification's
    register stages with a _q suffix; step() advances one clk_core edge."""

    def __init__(self, lanes=LANES, buffer_class=None):
        self.lanes = lanes
        self.win = lanes + HIST + LOOK
        self.buffer = (buffer_class or ReplayBuffer)(lanes)
        self.rst_q_n = None
        self.known = False
        self.cycle = 0
        self.trace = None
        self.link_events = []
        self.origin_log = None
        self.requests = []
        self.activations = []
        self.replay_indices = []
        self.replay_start_lanes = []
        self.double_closes = []
        self.second_beat_lanes = []
        self.second_beats = []
        self.refusals = []
        self.replay_starts = []
        self.clamped_steps = 0
        self.dropped_slots = 0
        self.reset()

    # register reset values
    def reset(self):
        lanes = self.lanes
        win = self.win

        self.in_sample_q = [0] * lanes
        self.in_tag_q = -1
        self.in_gate_q = 0
        self.replay_req_q = 0
        self.prm_valid_q = 0
        self.prm_beat_q = 0
        self.prm_data_q = 0
        self.st_clear_q = 0

        self.win_sample_q = [0] * win
        self.win_gate_q = [0] * win
        self.win_r_q = 0
        self.win_tag_q = -1
        self.win_origin_q = [-1] * win
        self.coef_q = [[0] * TAPS for _ in range(lanes)]
        self.slot_n_q = [0] * lanes
        self.slot_valid_q = [0] * lanes

        # interpolator stages E3, E4 (internal split), E5
        self.ip3_q = self._empty_stage()
        self.ip4_q = self._empty_stage()
        self.y_q = self._empty_stage()

        # equalizer stages E6, E7, E8
        self.eq_hist_q = [0] * (TAPS - 1)
        self.eq6_q = self._empty_stage()
        self.eq7_q = self._empty_stage()
        self.z_q = self._empty_stage()

        # detector
        self.la_b_q = [[0] * 4 for _ in range(lanes)]
        self.la_q = self._empty_stage()
        self.det_state_q = (0, 0)
        self.dec_b_q = [0] * lanes
        self.dec_q = self._empty_stage()

        # timing error, loop filter, NCO, phase register
        self.ted_prev_z_q = 0
        self.ted_prev_d_q = 0
        self.ted_prev_b1_q = 0
        self.ted_prev_b2_q = 0
        self.err_q = 0
        self.act = ParamSet(DEFAULT_ENTRY)
        self.act_entry = DEFAULT_ENTRY
        self.f_q = self.act.f0
        self.lf_du_q = 0
        self.hold_q = LOOP_HOLD
        self.nco_u_q = 0
        self.nco_f_q = self.act.f0
        self.ph_n_q = list(range(lanes))
        self.ph_phase_q = [0] * lanes
        self.ph_valid_q = [1] * lanes
        # full-precision instants behind the phase register, for latency checks
        self.ph_instant_q = [j * ONE for j in range(lanes)]

        # parameter shadow
        self.shd_entry = 0
        self.shd_complete = 0
        self.shd_new = 0

        # link packer and FIFO
        self.pk_entries = []
        self.pk_active = 0
        self.pk_first = 0
        self.pk_r = 0
        self.pk_closed_q = []
        self.spill_valid_q = 0
        self.spill_q = (0, -1)
        self.fifo = []
        self.head_valid_q = 0
        self.head_data_q = 0
        self.head_tag_q = -1
        self.st_overflow_q = 0
        self.st_drops_q = 0
        self.st_refused_q = 0

        self.buffer.reset()

    def _empty_stage(self):
        lanes = self.lanes
        return {"value": [0] * lanes, "valid": [0] * lanes,
                "gate": [0] * lanes, "r": 0, "tag": -1}

    # port outputs, all from flops
    def outputs(self):
        return {
            "dl_data": self.head_data_q,
            "dl_valid": self.head_valid_q,
            "st_overflow": self.st_overflow_q,
            "st_drops": self.st_drops_q,
            "st_refused": self.st_refused_q,
            "st_replaying": self.buffer.replaying_out(),
            "st_freq": self.f_q,
        }

    def step(self, port):
        """One clk_core edge. `port` holds the input values of the cycle:
        rst_n, fe_sample (list, oldest first), fe_gate, dl_ready, dl_replay,
        prm_valid, prm_beat, prm_data, st_clear."""
        lanes = self.lanes
        dl_ready = port.get("dl_ready", 1)

        if not self.rst_q_n:
            # before the first reset edge every register is unknown
            self.known = self.rst_q_n == 0
            self.reset()
            self.rst_q_n = port.get("rst_n", 1)
            self.cycle += 1
            return
        self.rst_q_n = port.get("rst_n", 1)

        act = self.act

        # E2 select, window and ROM read
        sel = self.buffer.evaluate(self.in_sample_q, self.in_gate_q, self.replay_req_q)
        win_sample = self.win_sample_q[lanes:] + list(sel["sample"])
        old_gates = self.win_gate_q[lanes:]
        if sel["switch"]:
            old_gates = [0] * len(old_gates)
        win_gate = old_gates + list(sel["gate"])
        win_r = sel["replay"]
        origin = [self.in_tag_q if not sel["replay"] else -1] * lanes
        win_origin = self.win_origin_q[lanes:] + origin
        coef = [ROM[p] for p in self.ph_phase_q]
        slot_n = list(self.ph_n_q)
        slot_valid = list(self.ph_valid_q)

        # E3 interpolator (E4 and E5 only delay it)
        ip3 = {"value": [], "valid": list(self.slot_valid_q), "gate": [], "r": self.win_r_q,
               "tag": self.win_tag_q}
        if self.origin_log is not None:
            self.origin_log[self.cycle] = {self.win_origin_q[n + HIST] for n, v in
                                           zip(self.slot_n_q, self.slot_valid_q) if v}
        for j in range(lanes):
            n = self.slot_n_q[j]
            base = n + HIST - 3
            taps = self.win_sample_q[base:base + TAPS]
            acc = 0
            for m in range(TAPS):
                acc += self.coef_q[j][m] * taps[m]
            ip3["value"].append(clamp((acc + 32) >> 6, -128, 127))
            ip3["gate"].append(self.win_gate_q[n + HIST])

        # E6 equalizer, with the active coefficients
        y = self.y_q
        history = list(self.eq_hist_q)
        eq6 = {"value": [], "valid": list(y["valid"]), "gate": list(y["gate"]), "r": y["r"],
               "tag": y["tag"]}
        for j in range(lanes):
            seq = [y["value"][j]] + history
            v = 0
            for m in range(TAPS):
                v += act.coef[m] * seq[m]
            eq6["value"].append(clamp((v + 64) >> 7, -32, 31))
            if y["valid"][j]:
                history = [y["value"][j]] + history[:TAPS - 2]
        eq_hist = history

        # E9 look-ahead, with the active targets
        z = self.z_q
        la_b = []
        for j in range(lanes):
            row = []
            for s in range(4):
                a1 = 1 if (s >> 1) & 1 else -1
                a2 = 1 if s & 1 else -1
                row.append(1 if z["value"][j] >= act.g1 * a1 + act.g2 * a2 else 0)
            la_b.append(row)
        la = {"value": list(z["value"]), "valid": list(z["valid"]),
              "gate": list(z["gate"]), "r": z["r"], "tag": z["tag"]}

        # E10 select chain
        b1, b2 = self.det_state_q
        dec_b = []
        for j in range(lanes):
            if self.la_q["valid"][j]:
                b = self.la_b_q[j][b1 * 2 + b2]
                b1, b2 = b, b1
            else:
                b = 0
            dec_b.append(b)
        det_state = (b1, b2)
        dec = {"value": list(self.la_q["value"]), "valid": list(self.la_q["valid"]),
               "gate": list(self.la_q["gate"]), "r": self.la_q["r"],
               "tag": self.la_q["tag"]}

        # E11 timing error, with the active targets
        prev_z = self.ted_prev_z_q
        prev_d = self.ted_prev_d_q
        p1 = self.ted_prev_b1_q
        p2 = self.ted_prev_b2_q
        err = 0
        dq = self.dec_q
        for j in range(lanes):
            if not dq["valid"][j]:
                continue
            bj = self.dec_b_q[j]
            d = act.g0 * (2 * bj - 1) + act.g1 * (2 * p1 - 1) + act.g2 * (2 * p2 - 1)
            zj = dq["value"][j]
            if dq["gate"][j]:
                err += zj * prev_d - prev_z * d
            prev_z, prev_d = zj, d
            p1, p2 = bj, p1

        # E11 link packer
        closed = self._pack(dq)

        # E12 loop filter
        du = clamp(self.err_q >> act.kp_shift, -STEP_MAX, STEP_MAX)
        di = self.err_q >> act.ki_shift
        if self.hold_q == 0:
            lf_du = du
            f_next = clamp(self.f_q + di, 0, (1 << F_W) - 1)
        else:
            lf_du = 0
            f_next = self.f_q
        hold = self.hold_q - 1 if self.hold_q else 0

        # E13 NCO, with the spacing of the position it advances
        spacing = ONE + (self.nco_f_q >> 8)
        p_last = self.nco_u_q + (lanes - 1) * spacing
        if p_last < lanes * ONE:
            advance = lanes * spacing - lanes * ONE
        else:
            advance = (lanes - 1) * spacing - lanes * ONE
        nco_u = max(self.nco_u_q + advance + self.lf_du_q, -2 * ONE)
        nco_f = self.f_q

        # E14 phase register
        ph_n, ph_phase, ph_valid, instants = [], [], [], []
        step = ONE + (self.nco_f_q >> 8)
        for j in range(lanes):
            p = self.nco_u_q + j * step
            instants.append(p)
            ph_n.append(p >> POS_FRAC)
            ph_phase.append((p >> 10) & 0x3F)
            ph_valid.append(1 if j < lanes - 1 else int(p < lanes * ONE))

        # parameter shadow and activation
        shd_entry, shd_complete, shd_new = self.shd_entry, self.shd_complete, self.shd_new
        new_act = None
        if sel["activate"] and shd_complete and shd_new:
            new_act = shd_entry
            shd_new = 0
        if self.prm_valid_q:
            shift = 32 * self.prm_beat_q
            shd_entry = (shd_entry & ~(0xFFFFFFFF << shift)) | (self.prm_data_q << shift)
            if self.prm_beat_q == 0:
                shd_complete = 0
            if self.prm_beat_q == PRM_BEATS - 1:
                shd_complete = 1
                shd_new = 1

        # loop restart and activation override the loop filter and NCO
        if new_act is not None:
            f_next = ParamSet(new_act).f0
        if sel["restart"]:
            f0 = ParamSet(new_act).f0 if new_act is not None else act.f0
            nco_u = 0
            f_next = f0
            nco_f = f0
            lf_du = 0
            hold = LOOP_HOLD

        # push into the FIFO, second beat of a cycle through the spill register
        closed_q = self.pk_closed_q
        push = self.spill_valid_q or bool(closed_q)
        push_beat = self.spill_q if self.spill_valid_q else (closed_q[0] if closed_q else (0, -1))
        spill_load = bool(closed_q) if self.spill_valid_q else len(closed_q) == 2
        spill = self.spill_q
        if spill_load:
            if self.spill_valid_q:
                spill = closed_q[0]
            else:
                spill = closed_q[1]

        # FIFO: the head's beat keeps its place until it is taken
        head_valid, head_data, head_tag = self.head_valid_q, self.head_data_q, self.head_tag_q
        fifo = list(self.fifo)
        full = len(fifo) + head_valid >= FIFO_DEPTH
        drop = push and full
        st_overflow = (self.st_overflow_q and not self.st_clear_q) or drop
        drops_base = 0 if self.st_clear_q else self.st_drops_q
        st_drops = drops_base + (1 if drop and drops_base != 255 else 0)
        if head_valid and dl_ready:
            head_valid = 0
        if not head_valid and fifo:
            head_data, head_tag = fifo.pop(0)
            head_valid = 1
            self.link_events.append((self.cycle + 1, head_tag, head_data))
        if push and not full:
            fifo.append(push_beat)
        st_refused = 0 if self.st_clear_q else self.st_refused_q
        if sel["refused"]:
            st_refused = 1

        # events for the case figures
        if sel["refused"]:
            self.refusals.append(self.cycle - 1)
        if sel["accepted"]:
            self.requests.append(self.cycle - 1)
            self.replay_indices.append(sel["start_index"])
            self.replay_start_lanes.append(sel["start_lane"])
        if sel["start"]:
            self.replay_starts.append(self.cycle + 1)
        if abs(lf_du) == STEP_MAX:
            self.clamped_steps += 1
        self.dropped_slots += lanes - sum(ph_valid)

        # commit
        self.in_sample_q = list(port["fe_sample"])
        self.in_tag_q = self.cycle
        self.in_gate_q = port.get("fe_gate", 0)
        self.replay_req_q = port.get("dl_replay", 0)
        self.prm_valid_q = port.get("prm_valid", 0)
        self.prm_beat_q = port.get("prm_beat", 0)
        self.prm_data_q = port.get("prm_data", 0)
        self.st_clear_q = port.get("st_clear", 0)

        self.win_sample_q, self.win_gate_q, self.win_r_q = win_sample, win_gate, win_r
        self.win_tag_q = self.cycle - 1
        self.win_origin_q = win_origin
        self.coef_q, self.slot_n_q, self.slot_valid_q = coef, slot_n, slot_valid
        self.y_q, self.ip4_q, self.ip3_q = self.ip4_q, self.ip3_q, ip3
        self.z_q, self.eq7_q, self.eq6_q = self.eq7_q, self.eq6_q, eq6
        self.eq_hist_q = eq_hist
        self.la_b_q, self.la_q = la_b, la
        self.det_state_q, self.dec_b_q, self.dec_q = det_state, dec_b, dec
        self.ted_prev_z_q, self.ted_prev_d_q = prev_z, prev_d
        self.ted_prev_b1_q, self.ted_prev_b2_q = p1, p2
        self.err_q = err
        self.lf_du_q, self.f_q, self.hold_q = lf_du, f_next, hold
        self.nco_u_q, self.nco_f_q = nco_u, nco_f
        self.ph_n_q, self.ph_phase_q, self.ph_valid_q = ph_n, ph_phase, ph_valid
        self.ph_instant_q = instants
        if new_act is not None:
            self.activations.append(self.cycle + 1)
            self.act_entry = new_act
            self.act = ParamSet(new_act)
        self.shd_entry, self.shd_complete, self.shd_new = shd_entry, shd_complete, shd_new
        self.pk_closed_q = closed
        self.spill_valid_q, self.spill_q = int(spill_load), spill
        self.fifo = fifo
        self.head_valid_q, self.head_data_q, self.head_tag_q = head_valid, head_data, head_tag
        self.st_overflow_q, self.st_drops_q = int(st_overflow), st_drops
        self.st_refused_q = st_refused
        self.buffer.commit()
        if self.trace is not None:
            self.trace(self, sel)
        self.cycle += 1

    def _pack(self, dq):
        """Lane walk of the packer on the E10 registers. Returns the beats
        that close at this edge (at most two; a third is lost, as in the
        design, which never meets one). Updates the packer's sector state."""
        closed = []
        after_full = False
        second_lanes = []
        if self.pk_active and dq["r"] != self.pk_r:
            closed.append((make_beat(self.pk_entries, self.pk_first, self.pk_r, 1), dq["tag"]))
            self.pk_entries, self.pk_active, self.pk_first = [], 0, 0
        for j in range(self.lanes):
            if not dq["valid"][j]:
                continue
            if dq["gate"][j]:
                if not self.pk_active:
                    self.pk_active, self.pk_first, self.pk_r = 1, 1, dq["r"]
                if len(closed) == 1:
                    second_lanes.append(j)
                self.pk_entries.append(((dq["value"][j] & 0x3F) << 1) | self.dec_b_q[j])
                if len(self.pk_entries) == BEAT_ENTRIES:
                    if len(closed) < 2:
                        closed.append((make_beat(self.pk_entries, self.pk_first, self.pk_r, 0),
                                       dq["tag"]))
                    self.pk_entries, self.pk_first = [], 0
                    after_full = True
                else:
                    after_full = False
            elif self.pk_active:
                if after_full:
                    closed[-1] = (closed[-1][0] | 1 << 111, closed[-1][1])
                elif len(closed) < 2:
                    closed.append((make_beat(self.pk_entries, self.pk_first, self.pk_r, 1),
                                   dq["tag"]))
                self.pk_entries, self.pk_active, self.pk_first = [], 0, 0
                after_full = False
        if len(closed) == 2 and beat_fields(closed[1][0])["count"]:
            self.double_closes.append(self.cycle)
            self.second_beat_lanes.append(tuple(second_lanes))
            self.second_beats.append(closed[1][0])
        return closed


# Runners

PORT_DEFAULTS = {"rst_n": 1, "fe_gate": 0, "dl_ready": 1, "dl_replay": 0,
                 "prm_valid": 0, "prm_beat": 0, "prm_data": 0, "st_clear": 0}


def run_reader(reader, ports):
    """Steps the reader through one port dict per cycle. Returns the outputs
    of every cycle and whether they are known (the first reset has acted)."""
    trace = []
    for port in ports:
        trace.append((reader.outputs(), reader.known))
        reader.step(port)
    return trace


# Top level

ADDR_ID = 0x000
ADDR_CTRL_STATUS = 0x004
ADDR_TBL_INDEX = 0x010
ADDR_TBL_WDATA = 0x020
ADDR_TBL_CMD = 0x030
ADDR_TBL_RDATA = 0x040
ADDR_ZONE_H0 = 0x050
ADDR_ZONE_H1 = 0x054
ADDR_STATUS = 0x080
ADDR_FREQ = 0x084
ADDR_ST_CLEAR = 0x0C0
ADDR_ST_ALL = 0x0C4
LAYOUT_REVISION = 1
ID_BASE = 0x4754 << 16
RESP_OKAY = 0
RESP_SLVERR = 2
HEADS = 2
ZONE_MASK = 0x7F
WRITE_IDLE, WRITE_WAIT, WRITE_RESPOND = 0, 1, 2

TOP_DEFAULTS = {
    "rst_core_n": 1, "rst_cfg_n": 1, "rst_buf_n": 1,
    "s_axi_awaddr": 0, "s_axi_awvalid": 0, "s_axi_wdata": 0, "s_axi_wstrb": 0,
    "s_axi_wvalid": 0, "s_axi_bready": 0, "s_axi_araddr": 0, "s_axi_arvalid": 0,
    "s_axi_rready": 0, "bm_in_data": 0, "bm_in_valid": 0,
}


class ResetSync:
    """Two flops; None stands for the unknown value before the first edges."""

    def __init__(self):
        self.stage1 = None
        self.stage2 = None

    def step(self, pin):
        self.stage2, self.stage1 = self.stage1, pin

    @property
    def out(self):
        return self.stage2


class Top:
    """tr_top with clk_cfg = clk_core / 2 and clk_buf = clk_core / buf_period,
    rising edges aligned with clk_core. step() advances one clk_core edge;
    the edge that ends line c is a clk_cfg edge when (c + 1) % 2 == cfg_phase
    and a clk_buf edge when (c + 1) % buf_period == buf_phase."""

    def __init__(self, lanes=LANES, cfg_phase=0, buf_period=3, buf_phase=0):
        self.lanes = lanes
        self.cfg_phase = cfg_phase
        self.buf_period = buf_period
        self.buf_phase = buf_phase
        self.readers = [Reader(lanes) for _ in range(STREAMS)]
        self.cycle = 0

        # resets
        self.core_sync = ResetSync()
        self.cfg_sync = ResetSync()
        self.buf_sync = ResetSync()
        self.core_rst_pipe_n = None
        self.core_rst_local_n = None
        self.core_known = False
        self.cfg_known = False
        self.buf_known = False

        # table contents survive every reset
        self.table = [[None] * 128 for _ in range(HEADS)]
        self.mem_rdata = [None, None]

        self._reset_cfg()
        self._reset_core()
        self._reset_buf()
        self.waddr_q = 0
        self.wdata_q = 0
        self.wstrb_q = 0
        self.raddr_q = 0
        self.cfg_down_q = 1
        self.data_q = 0
        self.zone_value_q = 0
        self.table_write_q = 0
        self.table_read_q = 0
        self.zone_index_q = [0, 0]
        self.mem_addr_q = 0
        self.mem_wdata_q = 0
        self.flight_bank_q = 0
        self.capture_bank_q = 0
        self.rdata_q = 0
        self.bm_s1_data = 0
        self.bm_s2_data = 0
        self.events = []

    # reset values of each domain
    def _reset_cfg(self):
        self.write_state_q = WRITE_IDLE
        self.awready_q = 0
        self.wready_q = 0
        self.aw_held_q = 0
        self.w_held_q = 0
        self.bvalid_q = 0
        self.bresp_q = RESP_OKAY
        self.arready_q = 0
        self.ar_held_q = 0
        self.rvalid_q = 0
        self.rresp_q = RESP_OKAY
        self.rdata_out_q = 0
        self.index_q = 0
        self.wdata_word_q = [0] * 4
        self.rdata_word_q = [0] * 4
        self.zone_q = [0, 0]
        self.zone_wait_q = [0, 0]
        self.req_q = 0
        self.kind_q = 0

    def _reset_core(self):
        self.core_reset_seen_q = 1
        self.core_down_q = 1
        self.ack_q = 0
        self.busy_q = 0
        self.quick_q = 0
        self.zone_load_q = [0, 0]
        self.table_cmd_q = 0
        self.status_clear_q = [0] * STREAMS
        self.zone_pending_q = [0, 0]
        self.load_q = [0, 0]
        self.zone_owed_q = [0, 0]
        self.table_busy_q = 0
        self.write_pending_q = 0
        self.read_pending_q = 0
        self.active_q = 0
        self.done_q = 0
        self.write_flight_q = 0
        self.read_flight_q = 0
        self.read_capture_q = 0
        self.mem_ce_q = [0, 0]
        self.mem_we_q = 0
        self.prm_valid_q = [0, 0]
        self.prm_beat_q = [0, 0]
        self.prm_data_q = [0, 0]
        self.status = [self._status_reset() for _ in range(STREAMS)]
        self.replay_count_q = [0] * STREAMS
        self.count_clear_q = [0] * STREAMS
        self.count_clear_qq = [0] * STREAMS

    def _status_reset(self):
        return {"st_overflow": 0, "st_refused": 0, "st_replaying": 0, "st_drops": 0, "st_freq": 0}

    def _reset_buf(self):
        self.bm_s1_valid = 0
        self.bm_s2_valid = 0

    # combinational views
    def core_up(self):
        return 0 if self.core_down_q else 1

    def acked(self):
        return int(self.req_q == self.ack_q)

    def outputs(self):
        out = {}
        for n, reader in enumerate(self.readers):
            o = reader.outputs()
            out["dl_s%d_data" % n] = o["dl_data"]
            out["dl_s%d_valid" % n] = o["dl_valid"]
        out.update({
            "s_axi_awready": self.awready_q, "s_axi_wready": self.wready_q,
            "s_axi_bvalid": self.bvalid_q, "s_axi_bresp": self.bresp_q,
            "s_axi_arready": self.arready_q, "s_axi_rvalid": self.rvalid_q,
            "s_axi_rdata": self.rdata_out_q, "s_axi_rresp": self.rresp_q,
            "bm_out_data": self.bm_s2_data, "bm_out_valid": self.bm_s2_valid,
        })
        return out

    def known(self):
        return {"core": [r.known for r in self.readers], "cfg": self.cfg_known,
                "buf": self.buf_known}

    # AXI register decode
    def _write_decode(self):
        addr = self.waddr_q & 0xFFC
        local = addr == ADDR_TBL_INDEX or ADDR_TBL_WDATA <= addr <= ADDR_TBL_WDATA + 12
        kind = (int(addr == ADDR_TBL_CMD and self.wdata_q & 3 != 0)
                | (addr == ADDR_ZONE_H0) << 1 | (addr == ADDR_ZONE_H1) << 2
                | int(addr == ADDR_ST_CLEAR and self.wdata_q & 0xF != 0) << 3)
        # a table command or status clear with no bit set does nothing
        if addr in (ADDR_TBL_CMD, ADDR_ST_CLEAR):
            local = kind == 0
        return local, kind

    def _read_value(self):
        addr = self.raddr_q & 0xFFC
        if addr == ADDR_ID:
            return ID_BASE | LAYOUT_REVISION << 8 | self.lanes, True
        if addr == ADDR_CTRL_STATUS:
            return (self.core_up() | self.table_busy_q << 1 | self.zone_wait_q[0] << 2
                    | self.zone_wait_q[1] << 3), True
        if addr == ADDR_TBL_INDEX:
            return self.index_q, True
        if addr == ADDR_ZONE_H0:
            return self.zone_q[0], True
        if addr == ADDR_ZONE_H1:
            return self.zone_q[1], True
        for word in range(4):
            if addr == ADDR_TBL_WDATA + 4 * word:
                return self.wdata_word_q[word], True
            if addr == ADDR_TBL_RDATA + 4 * word:
                return self.rdata_word_q[word], True
        for stream in range(STREAMS):
            if addr == ADDR_STATUS + 16 * stream:
                return self.status_word(stream), True
            if addr == ADDR_FREQ + 16 * stream:
                return self.status[stream]["st_freq"], True
        if addr == ADDR_ST_ALL:
            return self.status_all(), True
        return 0, False

    def status_word(self, stream):
        st = self.status[stream]
        return (st["st_overflow"] | st["st_refused"] << 1 | st["st_replaying"] << 2
                | st["st_drops"] << 8 | self.replay_count_q[stream] << 16)

    def status_all(self):
        """ST_ALL from the same copies as ST_S: per stream, overflow or refused
        in bit n and replaying in bit 4 + n."""
        value = 0
        for stream in range(STREAMS):
            word = self.status_word(stream)
            value |= (word & 1 | word >> 1 & 1) << stream
            value |= (word >> 2 & 1) << (4 + stream)
        return value

    def step(self, port):
        """One clk_core edge. `port` holds the top's inputs of the line:
        TOP_DEFAULTS keys and, per stream n, fe_s<n>_sample (list),
        fe_s<n>_gate, dl_s<n>_ready and dl_s<n>_replay."""
        line = self.cycle
        cfg_edge = (line + 1) % 2 == self.cfg_phase
        buf_edge = (line + 1) % self.buf_period == self.buf_phase
        core_local_n = self.core_rst_local_n
        cfg_rst_n = self.cfg_sync.out

        # values that cross between modules, as they stand before the edge
        reader_status = [r.outputs() for r in self.readers]
        prm = (list(self.prm_valid_q), list(self.prm_beat_q), list(self.prm_data_q))
        status_clear = list(self.status_clear_q)
        core_up = self.core_up()
        acked = self.acked()
        req, kind, data = self.req_q, self.kind_q, self.data_q
        cfg_down = self.cfg_down_q
        tbl_index = self.index_q
        tbl_wdata = sum(w << (32 * i) for i, w in enumerate(self.wdata_word_q))
        tbl_rdata = self.rdata_q
        read = self._read_value()

        # readers
        for n, reader in enumerate(self.readers):
            head = n // 2
            reader.step({
                "rst_n": self.core_rst_pipe_n if self.core_rst_pipe_n is not None else 0,
                "fe_sample": port["fe_s%d_sample" % n],
                "fe_gate": port["fe_s%d_gate" % n],
                "dl_ready": port["dl_s%d_ready" % n],
                "dl_replay": port["dl_s%d_replay" % n],
                "prm_valid": prm[0][head], "prm_beat": prm[1][head], "prm_data": prm[2][head],
                "st_clear": status_clear[n],
            })
        if self.core_rst_pipe_n is None:
            for reader in self.readers:
                reader.rst_q_n = None

        # core side of the command link, table controller and status copies
        if core_local_n is not None:
            self._core_edge(core_local_n, reader_status, req, kind, data, cfg_down,
                            tbl_index, tbl_wdata)

        # clk_cfg side
        if cfg_edge:
            if cfg_rst_n is not None:
                self._cfg_edge(port, cfg_rst_n, core_up, acked, tbl_rdata, read)
            self.cfg_down_q = 1 if not cfg_rst_n else 0
            self.cfg_sync.step(port["rst_cfg_n"])

        # clk_buf pass-through
        if buf_edge:
            buf_rst_n = self.buf_sync.out
            self.bm_s2_data, self.bm_s1_data = self.bm_s1_data, port["bm_in_data"]
            if buf_rst_n is not None:
                if not buf_rst_n:
                    self.buf_known = True
                    self.bm_s1_valid = self.bm_s2_valid = 0
                else:
                    self.bm_s2_valid, self.bm_s1_valid = self.bm_s1_valid, port["bm_in_valid"]
            self.buf_sync.step(port["rst_buf_n"])

        # core reset pipeline
        self.core_rst_local_n = self.core_rst_pipe_n
        self.core_rst_pipe_n = self.core_sync.out
        self.core_sync.step(port["rst_core_n"])
        self.cycle += 1

    def _core_edge(self, rst_n, reader_status, req, kind, data, cfg_down, tbl_index, tbl_wdata):
        if not rst_n:
            self.core_known = True

        # command link, core side
        blocked = self.core_down_q or cfg_down
        accept = (not blocked) and (not self.busy_q) and req != self.ack_q
        finish = self.busy_q and (self.quick_q or self.done_q)
        ack, busy, quick = self.ack_q, self.busy_q, self.quick_q
        if not rst_n or blocked:
            ack, busy, quick = 0, 0, 0
        elif accept:
            busy, quick = 1, kind >> 3 & 1
        elif finish:
            ack, busy = 1 - ack, 0
            self.events.append(("ack", self.cycle, (self.cycle + 1) % 2 == self.cfg_phase))
        if rst_n:
            zone_load = [int(accept and kind >> 1 & 1), int(accept and kind >> 2 & 1)]
            table_cmd = int(accept and kind & 1)
            status_clear = [int(accept and kind >> 3 & 1 and data >> n & 1) for n in range(STREAMS)]
        else:
            zone_load, table_cmd, status_clear = [0, 0], 0, [0] * STREAMS
        if accept:
            zone_value, table_write, table_read = data & ZONE_MASK, data & 1, data >> 1 & 1
        else:
            zone_value, table_write, table_read = self.zone_value_q, self.table_write_q, self.table_read_q
        reset_seen = 0 if rst_n else 1
        down = 1 if (not rst_n or self.core_reset_seen_q) else 0

        # table controller arbitration; load_q is a one-hot step register,
        # bit 0 the macro read and bits 1 to 4 the four beats
        cancel = cfg_down
        load_idle = [self.load_q[h] == 0 for h in range(HEADS)]
        bank_busy = [bool(self.load_q[h] & 0b111) for h in range(HEADS)]
        start_zone = [0, 0]
        start_zone[0] = int(self.zone_pending_q[0] and load_idle[0] and not cancel)
        start_zone[1] = int(self.zone_pending_q[1] and load_idle[1] and not cancel and not start_zone[0])
        table_bank = tbl_index >> 7 & 1
        table_free = (not any(self.zone_pending_q)) and not bank_busy[table_bank] and not cancel
        start_write = int(self.write_pending_q and table_free)
        start_read = int(self.read_pending_q and not self.write_pending_q and table_free)
        finishing = (self.active_q and not self.write_pending_q and not self.read_pending_q
                     and not self.write_flight_q and not self.read_flight_q
                     and not self.read_capture_q)
        last_beat = 1 << PRM_BEATS
        zone_finishing = any(self.zone_owed_q[h] and self.load_q[h] & last_beat for h in range(HEADS))
        if start_zone[0] or start_zone[1]:
            self.events.append(("zone_start", self.cycle, (self.cycle + 1) % 2 == self.cfg_phase))

        # zone loads
        zone_pending = list(self.zone_pending_q)
        load = list(self.load_q)
        zone_index = list(self.zone_index_q)
        for head in range(HEADS):
            if not rst_n:
                zone_pending[head], load[head] = 0, 0
            else:
                zone_pending[head] = int(self.zone_load_q[head] or
                                         (self.zone_pending_q[head] and not start_zone[head]
                                          and not cancel))
                load[head] = (self.load_q[head] << 1 | start_zone[head]) & ((1 << (PRM_BEATS + 1)) - 1)
            if self.zone_load_q[head]:
                zone_index[head] = self.zone_value_q

        # table commands and the work-done pulse
        write_pending, read_pending = self.write_pending_q, self.read_pending_q
        active, done, owed = self.active_q, self.done_q, list(self.zone_owed_q)
        if not rst_n or cancel:
            write_pending, read_pending, active, owed, done = 0, 0, 0, [0, 0], 0
        elif self.table_cmd_q:
            write_pending, read_pending, active, done = self.table_write_q, self.table_read_q, 1, 0
        elif any(self.zone_load_q):
            owed, done = list(self.zone_load_q), 0
        else:
            if start_write:
                write_pending = 0
            if start_read:
                read_pending = 0
            done = int(finishing or zone_finishing)
            if finishing:
                active = 0
            if zone_finishing:
                owed = [0, 0]
        table_busy = 0 if not rst_n else int(self.active_q or any(self.zone_pending_q)
                                             or not all(load_idle))
        if not rst_n:
            write_flight, read_flight, read_capture = 0, 0, 0
        else:
            write_flight, read_flight, read_capture = start_write, start_read, self.read_flight_q
        flight_bank, capture_bank = table_bank, self.flight_bank_q

        # macro outputs as they stand, then the access of the registered inputs
        rdata_now = list(self.mem_rdata)
        for head in range(HEADS):
            if self.mem_ce_q[head]:
                if self.mem_we_q:
                    self.table[head][self.mem_addr_q] = self.mem_wdata_q
                else:
                    self.mem_rdata[head] = self.table[head][self.mem_addr_q]
        if not rst_n:
            mem_ce, mem_we = [0, 0], 0
        else:
            mem_ce = [int(start_zone[0] or ((start_write or start_read) and not table_bank)),
                      int(start_zone[1] or ((start_write or start_read) and table_bank))]
            mem_we = start_write
        mem_addr = (self.zone_index_q[0] if start_zone[0] else
                    self.zone_index_q[1] if start_zone[1] else tbl_index & ZONE_MASK)
        mem_wdata = tbl_wdata if self.write_pending_q else self.mem_wdata_q

        # read data and parameter beats
        rdata = self.rdata_q
        if self.read_capture_q:
            rdata = rdata_now[self.capture_bank_q]
        prm_valid, prm_beat, prm_data = list(self.prm_valid_q), list(self.prm_beat_q), list(self.prm_data_q)
        for head in range(HEADS):
            step = self.load_q[head] >> 1 & 0xF
            prm_valid[head] = int(bool(step)) if rst_n else 0
            if step:
                beat = step.bit_length() - 1
                entry = rdata_now[head]
                assert entry is not None, "zone load of an entry never written"
                prm_beat[head] = beat
                prm_data[head] = entry >> (32 * beat) & 0xFFFFFFFF

        # status copies, one cycle behind the readers
        status = [{key: s[key] for key in self._status_reset()} for s in reader_status]

        # Replay counts take each rise of st_replaying together with the copy, so a
        # restart, whose cutover drops st_replaying, counts again. The clear acts at
        # the edge at which the copies take the partition's cleared sticky bits, and a
        # rise that the copy takes at that edge is kept.
        counts = list(self.replay_count_q)
        for n in range(STREAMS):
            rise = reader_status[n]["st_replaying"] and not self.status[n]["st_replaying"]
            count = 0 if self.count_clear_qq[n] else self.replay_count_q[n]
            if rise and count < 255:
                count += 1
            counts[n] = count if rst_n else 0
        count_clear = list(self.status_clear_q) if rst_n else [0] * STREAMS
        count_clear_late = list(self.count_clear_q) if rst_n else [0] * STREAMS

        # commit
        self.core_reset_seen_q, self.core_down_q = reset_seen, down
        self.ack_q, self.busy_q, self.quick_q = ack, busy, quick
        self.zone_load_q, self.table_cmd_q, self.status_clear_q = zone_load, table_cmd, status_clear
        self.zone_value_q, self.table_write_q, self.table_read_q = zone_value, table_write, table_read
        self.zone_pending_q, self.load_q, self.zone_index_q = zone_pending, load, zone_index
        self.write_pending_q, self.read_pending_q = write_pending, read_pending
        self.active_q, self.done_q, self.zone_owed_q = active, done, owed
        self.table_busy_q = table_busy
        self.write_flight_q, self.read_flight_q, self.read_capture_q = write_flight, read_flight, read_capture
        self.flight_bank_q, self.capture_bank_q = flight_bank, capture_bank
        self.mem_ce_q, self.mem_we_q, self.mem_addr_q, self.mem_wdata_q = mem_ce, mem_we, mem_addr, mem_wdata
        self.rdata_q = rdata
        self.prm_valid_q, self.prm_beat_q, self.prm_data_q = prm_valid, prm_beat, prm_data
        self.status = status
        self.replay_count_q, self.count_clear_q, self.count_clear_qq = counts, count_clear, count_clear_late

    def _cfg_edge(self, port, rst_n, core_up, acked, tbl_rdata, read):
        if not rst_n:
            self.cfg_known = True
            self._reset_cfg()
            return
        awvalid, wvalid = port["s_axi_awvalid"], port["s_axi_wvalid"]
        aw_fire = awvalid and self.awready_q
        w_fire = wvalid and self.wready_q
        local, kind = self._write_decode()
        is_command = kind != 0
        execute = self.aw_held_q and self.w_held_q and self.write_state_q == WRITE_IDLE
        issue = execute and is_command and self.wstrb_q != 0 and core_up
        complete = self.write_state_q == WRITE_WAIT and core_up and acked
        refused = (not (local or is_command)) or (is_command and self.wstrb_q != 0)
        read_value, read_mapped = read

        # write channel
        state, bvalid, bresp = self.write_state_q, self.bvalid_q, self.bresp_q
        awready, wready = self.awready_q, self.wready_q
        aw_held, w_held = self.aw_held_q, self.w_held_q
        if aw_fire:
            awready, aw_held = 0, 1
        elif self.write_state_q == WRITE_IDLE and not self.aw_held_q:
            awready = 1
        if w_fire:
            wready, w_held = 0, 1
        elif self.write_state_q == WRITE_IDLE and not self.w_held_q:
            wready = 1
        if self.write_state_q == WRITE_IDLE:
            if issue:
                state = WRITE_WAIT
            elif execute:
                state, bvalid = WRITE_RESPOND, 1
                bresp = RESP_SLVERR if refused else RESP_OKAY
        elif self.write_state_q == WRITE_WAIT:
            if not core_up:
                state, bvalid, bresp = WRITE_RESPOND, 1, RESP_SLVERR
            elif acked:
                state, bvalid, bresp = WRITE_RESPOND, 1, RESP_OKAY
        else:
            if port["s_axi_bready"]:
                state, bvalid, aw_held, w_held = WRITE_IDLE, 0, 0, 0

        # registers
        index, wdata_word = self.index_q, list(self.wdata_word_q)
        rdata_word, zone = list(self.rdata_word_q), list(self.zone_q)
        addr = self.waddr_q & 0xFFC
        if execute and local and self.wstrb_q:
            if addr == ADDR_TBL_INDEX:
                index = self.wdata_q & 0xFF
            for word in range(4):
                if addr == ADDR_TBL_WDATA + 4 * word:
                    wdata_word[word] = self.wdata_q
        if complete and kind & 1 and self.wdata_q >> 1 & 1:
            rdata_word = [tbl_rdata >> (32 * w) & 0xFFFFFFFF for w in range(4)]
        if complete and kind & 2:
            zone[0] = self.wdata_q & ZONE_MASK
        if complete and kind & 4:
            zone[1] = self.wdata_q & ZONE_MASK

        # zone write from its issue to its response
        zone_wait = list(self.zone_wait_q)
        if issue:
            zone_wait = [kind >> 1 & 1, kind >> 2 & 1]
        elif self.write_state_q != WRITE_WAIT or not core_up or acked:
            zone_wait = [0, 0]

        # command toggle
        req, kind_q, data_q = self.req_q, self.kind_q, self.data_q
        if not core_up:
            req = 0
        elif issue:
            req, kind_q = 1 - req, kind
        if issue:
            data_q = self.wdata_q & ZONE_MASK

        # read channel
        arready, ar_held = self.arready_q, int(port["s_axi_arvalid"] and self.arready_q)
        rvalid, rdata, rresp = self.rvalid_q, self.rdata_out_q, self.rresp_q
        if port["s_axi_arvalid"] and self.arready_q:
            arready = 0
        elif not self.ar_held_q and not self.rvalid_q:
            arready = 1
        if self.ar_held_q:
            rvalid = 1
            rdata = read_value if read_mapped else 0
            rresp = RESP_OKAY if read_mapped else RESP_SLVERR
        elif port["s_axi_rready"]:
            rvalid = 0

        # captures without reset
        if aw_fire:
            self.waddr_q = port["s_axi_awaddr"]
        if w_fire:
            self.wdata_q, self.wstrb_q = port["s_axi_wdata"], port["s_axi_wstrb"]
        if port["s_axi_arvalid"] and self.arready_q:
            self.raddr_q = port["s_axi_araddr"]

        self.write_state_q, self.bvalid_q, self.bresp_q = state, bvalid, bresp
        self.awready_q, self.wready_q, self.aw_held_q, self.w_held_q = awready, wready, aw_held, w_held
        self.index_q, self.wdata_word_q, self.rdata_word_q, self.zone_q = index, wdata_word, rdata_word, zone
        self.zone_wait_q = zone_wait
        self.req_q, self.kind_q, self.data_q = req, kind_q, data_q
        self.arready_q, self.ar_held_q = arready, ar_held
        self.rvalid_q, self.rdata_out_q, self.rresp_q = rvalid, rdata, rresp
