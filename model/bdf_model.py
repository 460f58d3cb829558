from dataclasses import dataclass, field

import numpy as np

UW_SYMBOLS = 32
TIME_BITS = 24
TIME_MASK = (1 << TIME_BITS) - 1

MSB_TABLE = [-16, -4, 8, 20, 32, 44, 56, 68, 80, 92, 104, 116, 128, 140, 152,
             164, 176, 188, 200, 212, 224, 237, 249, 261]
FRAC_TABLE = [0, 1, 2, 3, 4, 5, 6, 6, 7, 8, 8, 9, 10, 10, 11, 11]


@dataclass
class BurstFormat:
    length: int = 0
    window: int = 0
    pilot_period: int = 0
    pilot_length: int = 0

    def length_word(self):
        return (self.length & 0x7FF) | ((self.window & 0x7FF) << 16)

    def pilot_word(self):
        return (self.pilot_period & 0xFF) | ((self.pilot_length & 0xFF) << 8)

    def is_pilot(self, n):
        period = self.pilot_period
        return period != 0 and n % period >= period - self.pilot_length


@dataclass
class GroupConfig:
    enable: bool = False
    uw: int = 0
    threshold: int = 0x7FFFFFFF
    seed: int = 0x7FFF
    formats: list = field(default_factory=lambda: [BurstFormat() for _ in range(4)])

    def copy(self):
        return GroupConfig(self.enable, self.uw, self.threshold, self.seed,
                           [BurstFormat(f.length, f.window, f.pilot_period, f.pilot_length)
                            for f in self.formats])

    def register_writes(self):
        writes = [(0x02, self.uw & 0xFFFFFFFF), (0x03, self.uw >> 32),
                  (0x04, self.threshold), (0x05, self.seed)]
        for index, fmt in enumerate(self.formats):
            writes.append((0x08 + 2 * index, fmt.length_word()))
            writes.append((0x09 + 2 * index, fmt.pilot_word()))
        writes.append((0x00, int(self.enable)))
        return writes


def saturate(value):
    return max(-127, min(127, value))


def prbs_bits(seed, count):
    state = seed & 0x7FFF
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def uw_symbols(uw):
    return [(1 - 2 * ((uw >> (2 * k)) & 1), 1 - 2 * ((uw >> (2 * k + 1)) & 1))
            for k in range(UW_SYMBOLS)]


def correlation_metric(i_values, q_values, uw):
    # the delay line starts empty
    taps = uw_symbols(uw)
    i_pad = np.concatenate([np.zeros(UW_SYMBOLS - 1, dtype=np.int64),
                            np.asarray(i_values, dtype=np.int64)])
    q_pad = np.concatenate([np.zeros(UW_SYMBOLS - 1, dtype=np.int64),
                            np.asarray(q_values, dtype=np.int64)])
    count = len(i_values)
    real = np.zeros(count, dtype=np.int64)
    imag = np.zeros(count, dtype=np.int64)
    for k, (ui, uq) in enumerate(taps):
        xi = i_pad[k:k + count]
        xq = q_pad[k:k + count]
        real += xi * ui + xq * uq
        imag += xq * ui - xi * uq
    return real * real + imag * imag


def snr_code(pilots):
    count = len(pilots)
    if count == 0:
        return 0
    total = sum(i + q for i, q in pilots)
    energy = sum(i * i + q * q for i, q in pilots)
    num = total * total
    den = 2 * count * energy - num
    if den == 0:
        return 255
    quotient = min((num * 256) // den, (1 << 24) - 1)
    if quotient == 0:
        return 0
    msb = quotient.bit_length() - 1
    if msb >= 4:
        frac = (quotient >> (msb - 4)) & 0xF
    else:
        frac = (quotient << (4 - msb)) & 0xF
    return max(0, min(255, MSB_TABLE[msb] + FRAC_TABLE[frac]))


def link_words(llrs):
    words = []
    for w in range(len(llrs) // 2):
        i0, q0 = llrs[2 * w]
        i1, q1 = llrs[2 * w + 1]
        words.append((i0 & 0xFF) | ((q0 & 0xFF) << 8) | ((i1 & 0xFF) << 16) | ((q1 & 0xFF) << 24))
    return words


def decoder_words(llrs):
    words32 = link_words(llrs)
    words = []
    for v in range((len(words32) + 1) // 2):
        low = words32[2 * v]
        high = words32[2 * v + 1] if 2 * v + 1 < len(words32) else 0
        words.append(low | (high << 32))
    return words


@dataclass
class Symbol:
    valid: bool
    i: int
    q: int
    slot: bool = False
    tag: int = 0


@dataclass
class Burst:
    group: int
    term: int
    fmt: int
    length: int
    llrs: list
    snr: int
    slot_cycle: int
    peak_cycle: int
    final_cycle: int
    end_cycle: int
    pilots: int
    cut: bool = False

    def words(self):
        return decoder_words(self.llrs)


@dataclass
class GroupResult:
    bursts: list
    detected: int
    slot_missed: int


def decode_body(cycles_valid, symbols, start, config, fmt):
    length = config.formats[fmt].length
    form = config.formats[fmt]
    bits = []
    state_seed = config.seed
    llrs = []
    pilots = []
    n = 0
    position = start
    needed = 0
    while len(llrs) < length:
        if position >= len(cycles_valid):
            return None
        needed = max(needed, 2 * (n + 1))
        if len(bits) < needed:
            bits = prbs_bits(state_seed, needed + 64)
        cycle = cycles_valid[position]
        sym = symbols[cycle]
        i_value = -sym.i if bits[2 * n] else sym.i
        q_value = -sym.q if bits[2 * n + 1] else sym.q
        if form.is_pilot(n):
            pilots.append((i_value, q_value))
        else:
            llrs.append((saturate(i_value), saturate(q_value)))
        n += 1
        position += 1
    return llrs, pilots, cycles_valid[position - 1]


def run_group(symbols, config_timeline, blackouts=(), group=0):
    # a configuration in the timeline is taken at the first idle symbol at or
    # after its cycle; in a blackout (a reset) symbols are ignored, an open
    # window is lost and detection stays off until the next timeline entry
    cycles_valid = [c for c, s in enumerate(symbols) if s.valid]
    i_values = [symbols[c].i for c in cycles_valid]
    q_values = [symbols[c].q for c in cycles_valid]
    metric_cache = {}

    def metric_for(uw):
        if uw not in metric_cache:
            metric_cache[uw] = correlation_metric(i_values, q_values, uw)
        return metric_cache[uw]

    def in_blackout(cycle):
        return any(first <= cycle <= last for first, last in blackouts)

    pending = list(config_timeline)
    active = GroupConfig()
    state = "idle"
    bursts = []
    detected = 0
    slot_missed = 0
    window = None
    body_end = -1

    for position, cycle in enumerate(cycles_valid):
        sym = symbols[cycle]
        if in_blackout(cycle):
            state = "idle"
            window = None
            body_end = -1
            active = GroupConfig()
            continue
        if state == "body" and position > body_end:
            state = "idle"
        if state == "idle":
            while pending and pending[0][0] <= cycle:
                active = pending.pop(0)[1].copy()
        if sym.slot:
            if state == "idle":
                if active.enable:
                    fmt = (sym.tag >> 8) & 3
                    window = dict(config=active.copy(), fmt=fmt, term=sym.tag & 0xFF,
                                  index=0, best=None, peak=None, slot_cycle=cycle,
                                  length=active.formats[fmt].window)
                    state = "window"
            else:
                slot_missed += 1
        if state == "window":
            metric = int(metric_for(window["config"].uw)[position])
            if metric > window["config"].threshold and (window["best"] is None or metric > window["best"]):
                window["best"] = metric
                window["peak"] = position
            window["index"] += 1
            if window["index"] >= window["length"]:
                if window["peak"] is None:
                    state = "idle"
                else:
                    detected += 1
                    decoded = decode_body(cycles_valid, symbols, window["peak"] + 1,
                                          window["config"], window["fmt"])
                    if decoded is None:
                        raise ValueError("burst body runs past the end of the stream")
                    llrs, pilots, end_cycle = decoded
                    body_end = cycles_valid.index(end_cycle)
                    cut = any(cycle < first <= end_cycle for first, _ in blackouts)
                    bursts.append(Burst(group=group, term=window["term"], fmt=window["fmt"],
                                        length=len(llrs), llrs=llrs, snr=snr_code(pilots),
                                        slot_cycle=window["slot_cycle"],
                                        peak_cycle=cycles_valid[window["peak"]],
                                        final_cycle=cycle, end_cycle=end_cycle,
                                        pilots=len(pilots), cut=cut))
                    state = "body" if body_end > position else "idle"
                window = None

    return GroupResult(bursts=bursts, detected=detected, slot_missed=slot_missed)


def deadline_before(a, b):
    return ((a - b) & TIME_MASK) >= (1 << (TIME_BITS - 1))


@dataclass
class BtpEntry:
    enabled: bool = False
    limit: int = 1
    offset: int = 0

    def word(self):
        return int(self.enabled) | (((self.limit - 1) & 3) << 1) | ((self.offset & TIME_MASK) << 8)


def earliest(candidates):
    best = None
    for index, (deadline, key) in enumerate(candidates):
        if best is None:
            best = index
            continue
        other = candidates[best]
        if deadline_before(deadline, other[0]) or (deadline == other[0] and key < other[1]):
            best = index
    return best


def held_dispatch(entries, limits, ports=4):
    # every port is held by its decoder after the first grants; then only the
    # port with the first grant is released, so its sequence is fixed
    waiting = list(entries)
    busy = {}

    def grant():
        eligible = [(d, k) for d, k, t in waiting if busy.get(t, 0) < limits[t]]
        if not eligible:
            return None
        index = earliest(eligible)
        key = eligible[index][1]
        for position, entry in enumerate(waiting):
            if entry[1] == key:
                term = entry[2]
                waiting.pop(position)
                busy[term] = busy.get(term, 0) + 1
                return key, term
        raise AssertionError

    granted = []
    for _ in range(ports):
        result = grant()
        if result is None:
            break
        granted.append(result)
    if len(granted) < ports:
        raise ValueError("fewer eligible bursts than ports at dispatch enable")
    held = [key for key, _ in granted[1:]]
    sequence = [granted[0][0]]
    current_term = granted[0][1]
    while True:
        # the scheduler may still see the completing burst's terminal as busy
        # for its own pipeline depth, so that race is left out of the cases
        before = [(d, k) for d, k, t in waiting if busy.get(t, 0) < limits[t]]
        busy[current_term] -= 1
        result = grant()
        if result is None:
            break
        if result[1] == current_term and before:
            raise ValueError("order depends on the scheduler pipeline")
        sequence.append(result[0])
        current_term = result[1]
    return held, sequence, [k for _, k, _ in waiting]
