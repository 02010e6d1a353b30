import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

import nr_reference  # noqa: E402
import ssbm_model as model  # noqa: E402

STREAMS = 16
WORDS = 256
RESULT_WORDS = 256

# Burst kinds, as the bench knows them
GOOD = 0
BAD = 1           # symbol 3 arrives with the good flag low
GAP = 2           # symbol 2 never arrives
SEQUENCE = 3      # symbols 2 and 3 carry the next window's sequence number
RESET = 4         # core reset while symbol 2 is correlated

SENT_SYMBOLS = {GOOD: (0, 1, 2, 3), BAD: (0, 1, 2, 3), GAP: (0, 1, 3), SEQUENCE: (0, 1, 2, 3), RESET: (0, 1, 2)}


# SEQUENCES, TS 38.211 SECTIONS 5.2.1, 7.4.1.4.1 AND 7.4.2

def m_sequence(start, tap):
    x = list(start)
    while len(x) < 127:
        i = len(x) - 7
        x.append((x[i + tap] + x[i]) % 2)
    return x


def pss_values(n_id2):
    x = m_sequence([0, 1, 1, 0, 1, 1, 1], 4)
    return [1 - 2 * x[(n + 43 * n_id2) % 127] for n in range(127)]


def sss_values(n_id1, n_id2):
    x0 = m_sequence([1, 0, 0, 0, 0, 0, 0], 4)
    x1 = m_sequence([1, 0, 0, 0, 0, 0, 0], 1)
    m0 = 15 * (n_id1 // 112) + 5 * n_id2
    m1 = n_id1 % 112
    return [(1 - 2 * x0[(n + m0) % 127]) * (1 - 2 * x1[(n + m1) % 127]) for n in range(127)]


def gold(c_init, length):
    offset = 1600
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(offset + length - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + offset] + x2[n + offset]) % 2 for n in range(length)]


def dmrs_values(cell_id, ssb):
    c_init = 2 ** 11 * (ssb + 1) * (cell_id // 4 + 1) + 2 ** 6 * (ssb + 1) + cell_id % 4
    c = gold(c_init, 288)
    return [(1 - 2 * c[2 * m], 1 - 2 * c[2 * m + 1]) for m in range(144)]


def pilot_table(cell_id, ssb):
    """Per symbol, (k, xi, xq, is_dmrs) in ascending k."""
    v = cell_id % 4
    dmrs = iter(dmrs_values(cell_id, ssb))
    pss = pss_values(cell_id % 3)
    sss = sss_values(cell_id // 3, cell_id % 3)
    table = [[(56 + n, pss[n], 0, False) for n in range(127)]]
    for symbol in (1, 2, 3):
        blocks = list(range(12)) + list(range(48, 60)) if symbol == 2 else list(range(60))
        pilots = [(4 * q + v,) + next(dmrs) + (True,) for q in blocks]
        if symbol == 2:
            pilots += [(56 + n, sss[n], 0, False) for n in range(127)]
        table.append(sorted(pilots))
    return table


def bank_word(k):
    b = (k + 136) % 256
    return ((b & 3) << 6) | (((b >> 2) & 3) << 4) | (((b >> 4) & 3) << 2) | (b >> 6)


# SUMS AND ENTRY

def stripped(yi, yq, xi, xq, is_dmrs):
    if is_dmrs:
        return ((yi * xi + yq * xq) * 181 + 128) >> 8, ((yq * xi - yi * xq) * 181 + 128) >> 8
    return yi * xi, yq * xi


def burst_sums(bins, cell_id, ssb):
    """bins[symbol][word][stream] = (i, q) -> per stream [gi, gq, p, si, sq, e]."""
    sums = [[0] * 6 for _ in range(STREAMS)]
    for symbol, pilots in enumerate(pilot_table(cell_id, ssb)):
        for s in range(STREAMS):
            previous = None
            for k, xi, xq, is_dmrs in pilots:
                yi, yq = bins[symbol][bank_word(k)][s]
                zi, zq = stripped(yi, yq, xi, xq, is_dmrs)
                total = sums[s]
                total[0] += zi
                total[1] += zq
                total[2] += (yi * yi + yq * yq) >> 8
                if previous is not None:
                    pi, pq = previous
                    total[3] += (zi * pi + zq * pq) >> 8
                    total[4] += (zq * pi - zi * pq) >> 8
                    total[5] += ((zi - pi) ** 2 + (zq - pq) ** 2) >> 8
                previous = (zi, zq)
    return sums


def clamp(value, low, high):
    return max(low, min(high, value))


def entry_bits(gi, gq, p, si, sq, e):
    fields = [
        (clamp(gi, -2 ** 23, 2 ** 23 - 1), 104, 24),
        (clamp(gq, -2 ** 23, 2 ** 23 - 1), 80, 24),
        (clamp(p, 0, 2 ** 24 - 1), 56, 24),
        (clamp(si >> 4, -2 ** 15, 2 ** 15 - 1), 40, 16),
        (clamp(sq >> 4, -2 ** 15, 2 ** 15 - 1), 24, 16),
        (clamp(e, 0, 2 ** 24 - 1), 0, 24),
    ]
    entry = 0
    for value, low, width in fields:
        entry |= (value & ((1 << width) - 1)) << low
    return entry


def post(memory, sums, ssb, ant_sel):
    for s in range(STREAMS):
        e = 8 * (16 * ant_sel + s) + ssb
        shift = 128 * (e & 1)
        word = memory[e >> 1] & ~(((1 << 128) - 1) << shift)
        memory[e >> 1] = word | (entry_bits(*sums[s]) << shift)


# CROSS-CHECK WITH THE REFERENCE MODEL

def check_pilots_with_model(cell_id, ssb):
    model_table = [[(k, xi, xq, bool(d)) for k, xi, xq, d in symbol] for symbol in nr_reference.pilots(cell_id, ssb)]
    if pilot_table(cell_id, ssb) != model_table:
        sys.exit("pilot sequences and reference model differ for cell %d, SSB %d" % (cell_id, ssb))


def model_entries(bins, cell_id, ssb, ant_sel):
    bins_i = np.array([[[bins[y][w][s][0] for s in range(STREAMS)] for w in range(WORDS)] for y in range(4)])
    bins_q = np.array([[[bins[y][w][s][1] for s in range(STREAMS)] for w in range(WORDS)] for y in range(4)])
    sums = model.correlate_burst(bins_i, bins_q, cell_id, ssb)
    return model.burst_entries(sums, ssb, ant_sel)


def check_with_model(bins, sums, cell_id, ssb, ant_sel):
    own = [(8 * (16 * ant_sel + s) + ssb, entry_bits(*sums[s])) for s in range(STREAMS)]
    if own != [(int(e), int(entry)) for e, entry in model_entries(bins, cell_id, ssb, ant_sel)]:
        sys.exit("golden and reference model differ for cell %d, SSB %d" % (cell_id, ssb))


# STIMULUS

def sample(rng, value):
    return clamp(int(round(value)), -32768, 32767)


def stream_style(rng):
    """Channel gain and noise of one stream, from quiet to full scale."""
    pick = rng.random()
    if pick < 0.35:
        return rng.uniform(20, 500), rng.uniform(0, 60)
    if pick < 0.7:
        return rng.uniform(2000, 30000), rng.uniform(0, 3000)
    if pick < 0.9:
        return 0.0, None
    return rng.uniform(20000, 40000), 40000.0


def random_bins(rng, cell_id, ssb, quiet=()):
    """bins[symbol][word][stream]: a channel times the reference on the pilots, noise elsewhere.

    DMRS pilots carry the standard's value (+/-1 +/-j)/sqrt(2), at the power of the PSS and SSS.
    """
    styles = [stream_style(rng) for _ in range(STREAMS)]
    for s in quiet:
        styles[s] = (300.0, 20.0)
    # A quarter of the streams sit on an axis, where a strong gain saturates G
    phases = [rng.choice((0, 0.5, 1, 1.5)) * np.pi if rng.random() < 0.25 else rng.uniform(0, 2 * np.pi)
              for _ in range(STREAMS)]
    bins = []
    for symbol, pilots in enumerate(pilot_table(cell_id, ssb)):
        reference = {bank_word(k): (xi / np.sqrt(2), xq / np.sqrt(2)) if is_dmrs else (xi, xq)
                     for k, xi, xq, is_dmrs in pilots}
        words = []
        for w in range(WORDS):
            row = []
            for s in range(STREAMS):
                gain, noise = styles[s]
                if noise is None:
                    row.append((rng.choice((-32768, 32767, rng.randint(-32768, 32767))),
                                rng.choice((-32768, 32767, rng.randint(-32768, 32767)))))
                    continue
                hi = gain * np.cos(phases[s])
                hq = gain * np.sin(phases[s])
                xi, xq = reference.get(w, (0, 0))
                yi = hi * xi - hq * xq + rng.gauss(0, noise)
                yq = hi * xq + hq * xi + rng.gauss(0, noise)
                row.append((sample(rng, yi), sample(rng, yq)))
            words.append(row)
        bins.append(words)
    return bins


# RAIL STREAMS
# The error ring keeps 24 sum bits and a sticky flag, and one term can reach 2^25. A step that carries
# the sum into bits 26:25 with bit 24 clear is an overflow that a flag taken from bit 24 alone misses.
# Each rail stream makes one such step at bins 56 and 57 and stays quiet elsewhere, so the sum never
# shows bit 24 on its own.

RAIL_CELL = 501                     # N_ID2 0, whose PSS signs differ at bins 56 and 57
RAIL_STREAMS = ((5, 0), (10, 2))    # (stream, symbol): PSS onto an empty sum, SSS onto a small one
RAIL = 32768


def pilot_bin(pilot, zi, zq):
    """The bin that strips to about (zi, zq) on this pilot, within the 16-bit range."""
    _, xi, xq, is_dmrs = pilot
    if is_dmrs:
        yi, yq = round((zi * xi - zq * xq) / np.sqrt(2)), round((zi * xq + zq * xi) / np.sqrt(2))
    else:
        yi, yq = zi * xi, zq * xi
    return clamp(yi, -32768, 32767), clamp(yq, -32768, 32767)


def drive_rails(bins, cell_id, ssb, stream, symbol):
    """Bins 56 and 57 of the symbol at opposite rails, with half-rail neighbors to keep the steps beside them small."""
    pilots = pilot_table(cell_id, ssb)[symbol]
    n = [k for k, _, _, _ in pilots].index(56)
    z = -RAIL * pilots[n][1]
    for m, value in ((n - 1, z // 2), (n, z), (n + 1, -z), (n + 2, -z // 2)):
        if m >= 0:
            bins[symbol][bank_word(pilots[m][0])][stream] = pilot_bin(pilots[m], value, value)


def error_terms(bins, cell_id, ssb, stream):
    terms = []
    for symbol, pilots in enumerate(pilot_table(cell_id, ssb)):
        previous = None
        for k, xi, xq, is_dmrs in pilots:
            zi, zq = stripped(*bins[symbol][bank_word(k)][stream], xi, xq, is_dmrs)
            if previous is not None:
                terms.append(((zi - previous[0]) ** 2 + (zq - previous[1]) ** 2) >> 8)
            previous = (zi, zq)
    return terms


def error_readout(terms, flag_bits):
    """The error ring's readout when its flag is set from the carry bits in flag_bits (bit 0 is sum bit 24)."""
    low = 0
    flag = False
    for term in terms:
        total = low + term
        flag = flag or ((total >> 24) & flag_bits) != 0
        low = total & 0xffffff
    return 0xffffff if flag else low


def check_rails(bins, cell_id, ssb, stream):
    terms = error_terms(bins, cell_id, ssb, stream)
    if sum(terms) < 2 ** 24 or error_readout(terms, 0b111) != 0xffffff or error_readout(terms, 0b001) == 0xffffff:
        sys.exit("rail stream %d: the error sum does not overflow through bits 26:25 alone" % stream)


def bank_lines(bins):
    lines = []
    for words in bins:
        for row in words:
            value = 0
            for s, (yi, yq) in enumerate(row):
                value |= (((yq & 0xffff) << 16) | (yi & 0xffff)) << (32 * s)
            lines.append("%0128x" % value)
    return lines


def pilot_lines():
    """Every pilot of every cell ID, SSB index N_ID mod 8: {addr, dmrs, real sign, imaginary sign, last}."""
    lines = []
    for cell_id in range(1008):
        ssb = cell_id % 8
        check_pilots_with_model(cell_id, ssb)
        for pilots in pilot_table(cell_id, ssb):
            for n, (k, xi, xq, is_dmrs) in enumerate(pilots):
                value = (bank_word(k) << 4) | (int(is_dmrs) << 3) | (int(xi < 0) << 2) | (int(xq < 0) << 1)
                lines.append("%03x\n" % (value | int(n == len(pilots) - 1)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    # Kind, post_ready delay, gap before symbols 1 to 3 (short gaps make the generators wait)
    plan = [
        (GOOD, 20, 1000),
        (GOOD, 6000, 1000),
        (GOOD, 0, 40),
        (BAD, 5, 1000),
        (GAP, 5, 1000),
        (SEQUENCE, 5, 1000),
        (RESET, 5, 1000),
        (GOOD, 7, 1000),
    ]
    memory = [rng.getrandbits(256) for _ in range(RESULT_WORDS)]
    init = list(memory)
    info = []
    bank = []
    posts = []
    seq = rng.randrange(16)
    cell_ids = [0, 1007] + [rng.randrange(1008) for _ in range(len(plan) - 2)]

    # The rail burst goes last, so the bursts before it keep their stimulus and no later post
    # overwrites its entries.
    plan.append((GOOD, 5, 1000))
    cell_ids.append(RAIL_CELL)

    for n, ((kind, delay, gap), cell_id) in enumerate(zip(plan, cell_ids)):
        rails = RAIL_STREAMS if n == len(plan) - 1 else ()
        ssb = rng.randrange(8)
        ant_sel = rng.randrange(4)
        bins = random_bins(rng, cell_id, ssb, [stream for stream, _ in rails])
        for stream, symbol in rails:
            drive_rails(bins, cell_id, ssb, stream, symbol)
            check_rails(bins, cell_id, ssb, stream)
        if kind == GOOD:
            sums = burst_sums(bins, cell_id, ssb)
            check_with_model(bins, sums, cell_id, ssb, ant_sel)
            post(memory, sums, ssb, ant_sel)
            posts.append((ssb << 6) | (ant_sel << 4) | seq)
        info.append((kind << 60) | (ssb << 56) | (ant_sel << 54) | (seq << 48) | (gap << 32) | (delay << 16)
                    | cell_id)
        bank += bank_lines(bins)
        seq = (seq + 1) % 16

    (args.out / "burst_info.hex").write_text("".join("%016x\n" % word for word in info))
    (args.out / "bank.hex").write_text("\n".join(bank) + "\n")
    (args.out / "result_init.hex").write_text("".join("%064x\n" % word for word in init))
    (args.out / "result_expect.hex").write_text("".join("%064x\n" % word for word in memory))
    (args.out / "posts.hex").write_text("".join("%03x\n" % word for word in posts))
    (args.out / "pilots.hex").write_text("".join(pilot_lines()))
    (args.out / "counts.svh").write_text("localparam int BURSTS = %d;\nlocalparam int POSTS = %d;\n"
                                         % (len(plan), len(posts)))


if __name__ == "__main__":
    main()
