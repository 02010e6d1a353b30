import numpy as np

import nr_reference
from coefficients import H

STREAMS = 16
SYMBOLS = 4
SAMPLES_PER_ENTRY = 8
FFT_POINTS = 256
GRID_POINTS = 2048
PREFIX_TIMES = 144
SYMBOL_TIMES = 2192
WINDOW_TIMES = SYMBOLS * SYMBOL_TIMES
WINDOW_ENTRIES = 2 * WINDOW_TIMES
DECIMATION = 8
TAPS = len(H)
TAP_LEAD = 16
SYMBOL_OUTPUTS = SYMBOL_TIMES // DECIMATION
PREFIX_OUTPUTS = PREFIX_TIMES // DECIMATION
WINDOW_OUTPUTS = SYMBOLS * SYMBOL_OUTPUTS
BIN_OFFSET = 136
PILOTS_PER_BURST = 398


# ARITHMETIC HELPERS

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def usat(value, bits):
    high = (1 << bits) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, 0, high)
    return max(0, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(x):
    x = np.asarray(x, dtype=np.float64)
    return (np.sign(x) * np.floor(np.abs(x) + 0.5)).astype(np.int64)


def rev4(index):
    digits = [(index >> (2 * d)) & 3 for d in range(4)]
    return (digits[0] << 6) | (digits[1] << 4) | (digits[2] << 2) | digits[3]


REV4 = np.array([rev4(k) for k in range(FFT_POINTS)])


# SAMPLE UNPACKING

def unpack_window(entries):
    """fb_data words of one window -> xi, xq as (sample time, stream) int64 arrays."""
    raw = b"".join(int(word).to_bytes(32, "little") for word in entries)
    samples = np.frombuffer(raw, dtype="<i2").astype(np.int64).reshape(-1, 2 * SAMPLES_PER_ENTRY)
    xi = samples[:, 0::2].reshape(-1, STREAMS)
    xq = samples[:, 1::2].reshape(-1, STREAMS)
    return xi, xq


def window_bytes(xi, xq):
    """Inverse of unpack_window, as 32 little-endian bytes per fb_data word."""
    samples = np.empty((xi.shape[0], 2 * STREAMS), dtype="<i2")
    samples[:, 0::2] = xi
    samples[:, 1::2] = xq
    return samples.reshape(-1, 32).view(np.uint8).reshape(-1, 32)


def pack_window(xi, xq):
    return [int.from_bytes(row.tobytes(), "little") for row in window_bytes(xi, xq)]


def window_hex_lines(xi, xq):
    text = np.ascontiguousarray(window_bytes(xi, xq)[:, ::-1]).tobytes().hex()
    return [text[64 * n:64 * n + 64] for n in range(len(text) // 64)]


def read_window_hex(path):
    with open(path) as handle:
        text = "".join(line.strip() for line in handle)
    data = np.frombuffer(bytes.fromhex(text), dtype=np.uint8).reshape(-1, 32)[:, ::-1]
    samples = np.ascontiguousarray(data).view("<i2").astype(np.int64).reshape(-1, 2 * STREAMS)
    return samples[:, 0::2], samples[:, 1::2]


# WINDOW TIMING

def window_schedule(mask, positions, frame_length):
    """SSB windows that open in one frame, as (ssb index, first sample time), in time order."""
    candidates = sorted((positions[i], i) for i in range(8) if (mask >> i) & 1)
    windows = []
    window_end = 0
    for start, index in candidates:
        if start >= frame_length:
            continue
        if windows and start < window_end:
            continue
        windows.append((index, start))
        window_end = start + WINDOW_TIMES
    return windows


# NCO AND MIXER

def nco_tables():
    angle = 2 * np.pi * np.arange(GRID_POINTS) / GRID_POINTS
    return round_half_away(32767 * np.cos(angle)), round_half_away(32767 * np.sin(angle))


NCO_COS, NCO_SIN = nco_tables()


def nco_phase(time, offset):
    """Phase of sample time `time` of the window (0 at the first prefix sample)."""
    return ((np.asarray(time) % SYMBOL_TIMES - PREFIX_TIMES) * offset) % GRID_POINTS


def mix(xi, xq, phase):
    c = NCO_COS[phase]
    s = NCO_SIN[phase]
    ui = sat((xi * c + xq * s + (1 << 14)) >> 15, 16)
    uq = sat((xq * c - xi * s + (1 << 14)) >> 15, 16)
    return ui, uq


def mix_window(xi, xq, offset):
    phase = nco_phase(np.arange(xi.shape[0]), offset)
    if xi.ndim == 2:
        phase = phase[:, None]
    return mix(xi, xq, phase)


# DECIMATOR

TAP_ARRAY = np.array(H, dtype=np.int64)


def decimate(u, outputs=WINDOW_OUTPUTS):
    """One component of one or more streams, u[n] from the window start (0 outside)."""
    u = np.asarray(u, dtype=np.int64)
    index = DECIMATION * np.arange(outputs)[:, None] + TAP_LEAD - np.arange(TAPS)[None, :]
    inside = (index >= 0) & (index < u.shape[0])
    gathered = u[np.clip(index, 0, u.shape[0] - 1)]
    if u.ndim == 2:
        inside = inside[:, :, None]
        taps = TAP_ARRAY[None, :, None]
    else:
        taps = TAP_ARRAY[None, :]
    products = np.where(inside, (taps * gathered) >> 9, 0)
    return sat((products.sum(axis=1) + (1 << 5)) >> 6, 16)


def remove_prefix(y):
    """Decimator outputs -> (symbol, useful sample, ...) without the prefixes."""
    useful = [y[SYMBOL_OUTPUTS * l + PREFIX_OUTPUTS:SYMBOL_OUTPUTS * (l + 1)] for l in range(SYMBOLS)]
    return np.stack(useful)


# BANK WORDS

def pack_bank_words(yi, yq):
    """(256, 16) I and Q of one symbol -> four SRAMs of 256 words of 128 bits."""
    srams = []
    for g in range(4):
        words = []
        for v in range(FFT_POINTS):
            word = 0
            for i in range(4):
                sample = (int(yi[v, 4 * g + i]) & 0xFFFF) | ((int(yq[v, 4 * g + i]) & 0xFFFF) << 16)
                word |= sample << (32 * i)
            words.append(word)
        srams.append(words)
    return srams


def unpack_bank_words(srams):
    yi = np.zeros((FFT_POINTS, STREAMS), dtype=np.int64)
    yq = np.zeros((FFT_POINTS, STREAMS), dtype=np.int64)
    for g, words in enumerate(srams):
        for v, word in enumerate(words):
            for i in range(4):
                sample = word >> (32 * i)
                yi[v, 4 * g + i] = to_signed(sample, 16)
                yq[v, 4 * g + i] = to_signed(sample >> 16, 16)
    return yi, yq


# FFT

def twiddle_table():
    angle = 2 * np.pi * np.arange(FFT_POINTS) / FFT_POINTS
    return round_half_away(32767 * np.cos(angle)), round_half_away(-32767 * np.sin(angle))


TWIDDLE_RE, TWIDDLE_IM = twiddle_table()


def twiddle(exponent, length):
    index = exponent * (FFT_POINTS // length)
    return int(TWIDDLE_RE[index]), int(TWIDDLE_IM[index])


def fft_stage(xi, xq, length):
    """One radix-4 DIF stage in place on positions along axis 0 (256 of them)."""
    quarter = length // 4
    tail = xi.shape[1:]
    shape = (FFT_POINTS // length, 4, quarter) + tail
    a = xi.reshape(shape)
    b = xq.reshape(shape)
    ai, bi, ci, di = a[:, 0], a[:, 1], a[:, 2], a[:, 3]
    aq, bq, cq, dq = b[:, 0], b[:, 1], b[:, 2], b[:, 3]

    yi = [ai + bi + ci + di, ai + bq - ci - dq, ai - bi + ci - di, ai - bq - ci + dq]
    yq = [aq + bq + cq + dq, aq - bi - cq + di, aq - bq + cq - dq, aq + bi - cq - di]
    # y1 and y3 reach 131,070 when inputs sit at -32768, so z is saturated to 16 bits
    zi = [sat((y + 2) >> 2, 16) for y in yi]
    zq = [sat((y + 2) >> 2, 16) for y in yq]

    out_i = np.empty(shape, dtype=np.int64)
    out_q = np.empty(shape, dtype=np.int64)
    r = np.arange(quarter).reshape((1, quarter) + (1,) * len(tail))
    for k in range(4):
        index = (k * r * (FFT_POINTS // length)) % FFT_POINTS
        wr = TWIDDLE_RE[index]
        wi = TWIDDLE_IM[index]
        ti = sat((zi[k] * wr - zq[k] * wi + (1 << 14)) >> 15, 16)
        tq = sat((zi[k] * wi + zq[k] * wr + (1 << 14)) >> 15, 16)
        skip = (k * r) == 0
        out_i[:, k] = np.where(skip, zi[k], ti)
        out_q[:, k] = np.where(skip, zq[k], tq)
    return out_i.reshape(xi.shape), out_q.reshape(xq.shape)


def fft256(xi, xq, stages=4):
    """Positions in natural order in, word n = bin rev4(n) out, scaled by 1/256."""
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    for stage in range(stages):
        xi, xq = fft_stage(xi, xq, FFT_POINTS >> (2 * stage))
    return xi, xq


def bin_word(subcarrier):
    return rev4((subcarrier + BIN_OFFSET) % FFT_POINTS)


# CORRELATOR

# 181/256 stands for the 1/sqrt(2) of the standard's DMRS value
DMRS_SCALE = 181
DMRS_SHIFT = 8


def pilot_product(yi, yq, xi, xq, is_dmrs):
    if is_dmrs:
        half = 1 << (DMRS_SHIFT - 1)
        wi = yi * xi + yq * xq
        wq = yq * xi - yi * xq
        return (wi * DMRS_SCALE + half) >> DMRS_SHIFT, (wq * DMRS_SCALE + half) >> DMRS_SHIFT
    return yi * xi, yq * xi


def correlate_burst(bins_i, bins_q, cell_id, ssb_index, trace=None):
    """Transformed symbols (symbol, word, stream) -> per-stream sums G, P, S, E as int arrays.

    Returns a dict with gi, gq, p, si, sq, e, each of shape (16,). With a list in trace, every
    pilot is appended as (symbol, k, zi, zq) with per-stream arrays.
    """
    total = {name: np.zeros(STREAMS, dtype=np.int64) for name in ("gi", "gq", "p", "si", "sq", "e")}
    for symbol, pilots in enumerate(nr_reference.pilots(cell_id, ssb_index)):
        previous = None
        for k, xi, xq, is_dmrs in pilots:
            word = bin_word(k)
            yi = bins_i[symbol, word]
            yq = bins_q[symbol, word]
            zi, zq = pilot_product(yi, yq, xi, xq, is_dmrs)
            total["gi"] += zi
            total["gq"] += zq
            total["p"] += (yi * yi + yq * yq) >> 8
            if previous is not None:
                pi, pq = previous
                total["si"] += (zi * pi + zq * pq) >> 8
                total["sq"] += (zq * pi - zi * pq) >> 8
                total["e"] += ((zi - pi) ** 2 + (zq - pq) ** 2) >> 8
            previous = (zi, zq)
            if trace is not None:
                trace.append((symbol, k, zi.copy(), zq.copy()))
    return total


# RESULT ENTRY

ENTRY_FIELDS = (("gi", 104, 24, True), ("gq", 80, 24, True), ("pwr", 56, 24, False),
                ("si", 40, 16, True), ("sq", 24, 16, True), ("err", 0, 24, False))


def pack_entry(gi, gq, p, si, sq, e):
    values = {
        "gi": sat(int(gi), 24),
        "gq": sat(int(gq), 24),
        "pwr": usat(int(p), 24),
        "si": sat(int(si) >> 4, 16),
        "sq": sat(int(sq) >> 4, 16),
        "err": usat(int(e), 24),
    }
    entry = 0
    for name, low, width, _ in ENTRY_FIELDS:
        entry |= (values[name] & ((1 << width) - 1)) << low
    return entry


def unpack_entry(entry):
    fields = {}
    for name, low, width, signed in ENTRY_FIELDS:
        value = (entry >> low) & ((1 << width) - 1)
        fields[name] = to_signed(value, width) if signed else value
    return fields


def entry_index(antenna, ssb_index):
    return 8 * antenna + ssb_index


def burst_entries(sums, ssb_index, ant_sel):
    """Per stream, (entry index, 128-bit entry) in stream order."""
    return [(entry_index(16 * ant_sel + s, ssb_index),
             pack_entry(sums["gi"][s], sums["gq"][s], sums["p"][s], sums["si"][s], sums["sq"][s], sums["e"][s]))
            for s in range(STREAMS)]


# WHOLE WINDOW

def process_window(xi, xq, cell_id, nco_offset, ssb_index, ant_sel, trace=None):
    """One window's samples -> its 16 result entries. trace (a dict) receives every stage."""
    ui, uq = mix_window(xi, xq, nco_offset)
    yi = decimate(ui)
    yq = decimate(uq)
    si = remove_prefix(yi)
    sq = remove_prefix(yq)
    bins_i = np.empty_like(si)
    bins_q = np.empty_like(sq)
    for symbol in range(SYMBOLS):
        bins_i[symbol], bins_q[symbol] = fft256(si[symbol], sq[symbol])
    pilot_trace = [] if trace is not None else None
    sums = correlate_burst(bins_i, bins_q, cell_id, ssb_index, pilot_trace)
    entries = burst_entries(sums, ssb_index, ant_sel)
    if trace is not None:
        trace.update(phase=nco_phase(np.arange(xi.shape[0]), nco_offset), mixed=(ui, uq), decimated=(yi, yq), symbols=(si, sq), bins=(bins_i, bins_q),
                     pilots=pilot_trace, sums=sums, entries=entries)
    return entries


# WEIGHTS AND LOOP UNIT

def weight_fields(entry):
    return {
        "ewi": to_signed(entry, 8),
        "ewq": to_signed(entry >> 8, 8),
        "cwi": to_signed(entry >> 16, 8),
        "cwq": to_signed(entry >> 24, 8),
    }


def weight_entry(ewi, ewq, cwi, cwq):
    return (ewi & 0xFF) | ((ewq & 0xFF) << 8) | ((cwi & 0xFF) << 16) | ((cwq & 0xFF) << 24)


def loop_antenna(result_entry, weight, boost, gain_mult, loop_shift):
    """One antenna of the loop: returns (gi, gq, new weight entry)."""
    fields = unpack_entry(result_entry)
    w = weight_fields(weight)
    gi = sat((fields["gi"] * gain_mult) >> 16, 9)
    gq = sat((fields["gq"] * gain_mult) >> 16, 9)
    ti = sat((w["ewi"] * boost) >> 6, 9)
    tq = sat((w["ewq"] * boost) >> 6, 9)
    cwi = sat(w["cwi"] + ((ti - gi) >> loop_shift), 8)
    cwq = sat(w["cwq"] + ((tq - gq) >> loop_shift), 8)
    return gi, gq, weight_entry(w["ewi"], w["ewq"], cwi, cwq)


def boost_step(power, target, boost):
    margin = target >> 3
    if power > target + margin:
        return max(boost - 1, 0)
    if power < target - margin:
        return min(boost + 1, 255)
    return boost


def wu_antenna_word(beam, antenna, seq, gi, gq, new_weight, old_weight):
    new = weight_fields(new_weight)
    old = weight_fields(old_weight)
    return ((beam & 7) << 60 | (antenna & 63) << 54 | (seq & 15) << 50
            | (gi & 0x1FF) << 41 | (gq & 0x1FF) << 32
            | (new["cwi"] & 0xFF) << 24 | (new["cwq"] & 0xFF) << 16
            | (old["cwi"] & 0xFF) << 8 | (old["cwq"] & 0xFF))


def wu_boost_word(beam, first_antenna, seq, power, new_boost, old_boost):
    # PB reaches 2^21 only with all 32 gains at -256, and the 21-bit field then saturates
    return (1 << 63 | (beam & 7) << 60 | (first_antenna & 63) << 54 | (seq & 15) << 50
            | usat(power, 21) << 29 | (new_boost & 0xFF) << 21 | (old_boost & 0xFF) << 13)


def loop_update(result_entries, weights, boost, target, gain_mult, loop_shift, ssb_index, ant_sel, seq):
    """One burst through the loop unit.

    result_entries and weights are the burst's 16 entries in stream order. Returns the new
    weight entries, the new boost, the beam power and the 17 wu words.
    """
    new_weights = []
    words = []
    power = 0
    for s in range(STREAMS):
        gi, gq, new = loop_antenna(result_entries[s], weights[s], boost, gain_mult, loop_shift)
        power += gi * gi + gq * gq
        new_weights.append(new)
        words.append(wu_antenna_word(ssb_index, 16 * ant_sel + s, seq, gi, gq, new, weights[s]))
    new_boost = boost_step(power, target, boost)
    words.append(wu_boost_word(ssb_index, 16 * ant_sel, seq, power, new_boost, boost))
    return new_weights, new_boost, power, words


# REGISTERS AND STATUS

REGISTER_DEFAULTS = {0x0001: 0, 0x0005: 0, 0x0006: 0, 0x0007: 0, 0x0010: 0x0100, 0x0011: 3}
REGISTER_DEFAULTS.update({0x0008 + i: 0 for i in range(8)})
REGISTER_DEFAULTS.update({0x0018 + i: 0 for i in range(8)})
REGISTER_DEFAULTS.update({0x0020 + i: 64 for i in range(8)})
REGISTER_MASKS = {0x0001: 0x1, 0x0005: 0x3FF, 0x0006: 0x7FF, 0x0007: 0xFF, 0x0010: 0xFFFF, 0x0011: 0x7}
REGISTER_MASKS.update({0x0008 + i: 0x7FFFF for i in range(8)})
REGISTER_MASKS.update({0x0018 + i: 0x1FFFFF for i in range(8)})
REGISTER_MASKS.update({0x0020 + i: 0xFF for i in range(8)})
WEIGHT_BASE = 0x2000
WEIGHT_ENTRIES = 512
RESULT_ENTRIES = 2048 // 4


class Monitor:
    """Register file, memories, loop state and status of the block, one burst at a time."""

    def __init__(self):
        self.weights = [None] * WEIGHT_ENTRIES
        self.results = [None] * RESULT_ENTRIES
        self.window_seq = 0
        self.core_reset()

    def core_reset(self):
        self.registers = dict(REGISTER_DEFAULTS)
        self.burst_lost = 0
        self.bad_windows = 0
        self.posted = 0

    def fb_reset(self):
        # The window sequence lives in the ingest, so only a clk_fb reset clears it
        self.window_seq = 0

    def write(self, address, data):
        if WEIGHT_BASE <= address < WEIGHT_BASE + WEIGHT_ENTRIES:
            self.weights[address - WEIGHT_BASE] = data & 0xFFFFFFFF
        elif address in REGISTER_MASKS:
            self.registers[address] = data & REGISTER_MASKS[address]
        elif address == 0x0002 and data & 1:
            self.burst_lost = 0
        elif address == 0x0003:
            self.bad_windows = 0
        elif address == 0x0004:
            self.posted = 0

    @property
    def cell_id(self):
        return self.registers[0x0005]

    @property
    def nco_offset(self):
        return to_signed(self.registers[0x0006], 11)

    @property
    def ssb_mask(self):
        return self.registers[0x0007] if self.registers[0x0001] & 1 else 0

    @property
    def ssb_positions(self):
        return [self.registers[0x0008 + i] for i in range(8)]

    def open_window(self):
        seq = self.window_seq
        self.window_seq = (self.window_seq + 1) % 16
        return seq

    def lose_burst(self):
        self.burst_lost = 1

    def drop_bad_window(self):
        self.bad_windows = min(self.bad_windows + 1, 0xFFFF)

    def post(self, entries, ssb_index, ant_sel, seq):
        """Store a burst's entries and run the loop. Returns the 17 wu words."""
        for e, entry in entries:
            self.results[e] = entry
        self.posted = (self.posted + 1) & 0xFFFF
        antennas = [16 * ant_sel + s for s in range(STREAMS)]
        weights = [self.weights[entry_index(a, ssb_index)] for a in antennas]
        if None in weights:
            raise ValueError(f"weight entries of beam {ssb_index}, antennas {antennas[0]}+ were never written")
        new_weights, new_boost, _, words = loop_update(
            [entry for _, entry in entries], weights, self.registers[0x0020 + ssb_index],
            self.registers[0x0018 + ssb_index], self.registers[0x0010], self.registers[0x0011],
            ssb_index, ant_sel, seq)
        for a, weight in zip(antennas, new_weights):
            self.weights[entry_index(a, ssb_index)] = weight
        self.registers[0x0020 + ssb_index] = new_boost
        return words

    def status_word(self):
        return (self.bad_windows << 8) | self.burst_lost
