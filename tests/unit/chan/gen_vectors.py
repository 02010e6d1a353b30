import argparse
import math
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from coefficients import H  # noqa: E402

STREAMS = 16
SYMBOLS = 4
SYMBOL_TIMES = 2192
PREFIX_TIMES = 144
WINDOW_TIMES = SYMBOLS * SYMBOL_TIMES
GRID_POINTS = 2048
DECIMATION = 8
SYMBOL_OUTPUTS = SYMBOL_TIMES // DECIMATION
PREFIX_OUTPUTS = PREFIX_TIMES // DECIMATION
USEFUL = 256

NONE = -1

# One row per window: data, NCO offset m, good, reader gap in percent (or -1 for samples that
# arrive as from the sample FIFO at the specified input rate), idle cycles before, close delay
# after the last sample, and the event that cuts it short. The close delays of the last three
# windows land just before, on and just after the cycle of symbol 3's last word.
SCENARIO = [
    dict(data="random", offset=1023, good=1, gap=5, idle=20, close=3),
    dict(data="edges", offset=-1024, good=0, gap=0, idle=0, close=400),
    dict(data="full", offset=0, good=1, gap=1, idle=0, close=0),
    dict(data="random", offset=0, good=1, gap=3, idle=700, close=10, busy_symbol=2),
    dict(data="random", offset=-301, good=1, gap=2, idle=0, close=0, abort_after=(SYMBOL_TIMES + 1000) * STREAMS),
    dict(data="tone", offset=77, good=1, gap=0, idle=50, close=0, abort_at_grant=2),
    dict(data="random", offset=513, good=1, gap=1, idle=0, close=0, abort_at_request=1, grant_delay=3),
    dict(data="random", offset=-5, good=1, gap=4, idle=30, close=0, abort_after=WINDOW_TIMES * STREAMS, abort_delay=300),
    dict(data="random", offset=600, good=1, gap=2, idle=0, close=0, reset_after=3000 * STREAMS),
    dict(data="tone", offset=-700, good=1, gap=-1, idle=0, close=151),
    dict(data="random", offset=255, good=0, gap=0, idle=9, close=152),
    dict(data="edges", offset=1, good=1, gap=-1, idle=0, close=153),
]


def round_half_away(x):
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


COSINE = np.array([round_half_away(32767 * math.cos(2 * math.pi * p / GRID_POINTS)) for p in range(GRID_POINTS)])
SINE = np.array([round_half_away(32767 * math.sin(2 * math.pi * p / GRID_POINTS)) for p in range(GRID_POINTS)])
TAPS = np.array(H, dtype=np.int64)


def sat16(value):
    return np.clip(value, -32768, 32767)


def channelize(xi, xq, offset):
    """(time, stream) samples of one window -> useful outputs (symbol, v, stream) for I and Q."""
    time = np.arange(WINDOW_TIMES)
    phase = ((time % SYMBOL_TIMES - PREFIX_TIMES) * offset) % GRID_POINTS
    c = COSINE[phase][:, None]
    s = SINE[phase][:, None]
    ui = sat16((xi * c + xq * s + (1 << 14)) >> 15)
    uq = sat16((xq * c - xi * s + (1 << 14)) >> 15)
    outputs = SYMBOLS * SYMBOL_OUTPUTS
    result = []
    for u in (ui, uq):
        padded = np.zeros((WINDOW_TIMES + 64, STREAMS), dtype=np.int64)
        padded[32:32 + WINDOW_TIMES] = u
        total = np.zeros((outputs, STREAMS), dtype=np.int64)
        for t in range(len(TAPS)):
            index = DECIMATION * np.arange(outputs) + 16 - t
            total += (TAPS[t] * padded[index + 32]) >> 9
        y = sat16((total + (1 << 5)) >> 6)
        useful = np.stack([y[SYMBOL_OUTPUTS * l + PREFIX_OUTPUTS:SYMBOL_OUTPUTS * (l + 1)] for l in range(SYMBOLS)])
        result.append(useful)
    return result


def bank_words(yi, yq):
    """Words in write order, word 4v + g of symbol l holding streams 4g to 4g+3 of sample v."""
    words = []
    for l in range(SYMBOLS):
        for v in range(USEFUL):
            for g in range(4):
                word = 0
                for i in range(4):
                    stream = 4 * g + i
                    sample = (int(yi[l, v, stream]) & 0xFFFF) | ((int(yq[l, v, stream]) & 0xFFFF) << 16)
                    word |= sample << (32 * i)
                words.append(word)
    return words


def window_samples(rng, kind):
    if kind == "random":
        pick = rng.random((WINDOW_TIMES, STREAMS, 2))
        values = rng.integers(-32768, 32768, (WINDOW_TIMES, STREAMS, 2))
        values = np.where(pick < 0.05, -32768, values)
        values = np.where(pick > 0.95, 32767, values)
        return values[..., 0], values[..., 1]
    if kind == "tone":
        time = np.arange(WINDOW_TIMES)[:, None]
        bin_offset = rng.integers(-120, 120, STREAMS)[None, :]
        amplitude = rng.integers(1000, 30000, STREAMS)[None, :]
        angle = 2 * np.pi * bin_offset * time / GRID_POINTS + rng.random(STREAMS)[None, :]
        xi = np.round(amplitude * np.cos(angle)).astype(np.int64)
        xq = np.round(amplitude * np.sin(angle)).astype(np.int64)
        return xi, xq
    # Constant levels near full scale put the outputs just inside the saturation limits.
    if kind == "full":
        level = rng.integers(32400, 32768, STREAMS)[None, :]
        sign = np.where(np.arange(STREAMS) % 2 == 0, 1, -1)[None, :]
        xi = np.repeat(sign * level, WINDOW_TIMES, axis=0)
        xq = np.repeat(-sign * level, WINDOW_TIMES, axis=0)
        return xi, xq
    # Runs that follow the tap signs drive the filter into both saturation limits.
    xi = np.zeros((WINDOW_TIMES, STREAMS), dtype=np.int64)
    xq = np.zeros((WINDOW_TIMES, STREAMS), dtype=np.int64)
    sign = np.where(TAPS >= 0, 1, -1)
    for m in range(2, SYMBOLS * SYMBOL_OUTPUTS - 2, 5):
        polarity = 1 if (m // 5) % 2 else -1
        for t in range(len(TAPS)):
            n = DECIMATION * m + 16 - t
            if 0 <= n < WINDOW_TIMES:
                xi[n] = np.where(polarity * sign[t] > 0, 32767, -32768)
                xq[n] = np.where(polarity * sign[t] > 0, -32768, 32767)
    return xi, xq


def outcome(row):
    """(symbols done, drops, burst-lost pulses) that the bench must see."""
    if "busy_symbol" in row:
        return row["busy_symbol"], 0, 1
    if "abort_at_grant" in row:
        return row["abort_at_grant"], 1, 0
    if "abort_at_request" in row:
        return row["abort_at_request"], 1, 0
    if "abort_after" in row:
        samples = row["abort_after"]
        if samples >= WINDOW_TIMES * STREAMS:
            return 3, 1, 0
        return samples // STREAMS // SYMBOL_TIMES, 1, 0
    if "reset_after" in row:
        return row["reset_after"] // STREAMS // SYMBOL_TIMES, 0, 0
    return SYMBOLS, 0, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    directory = pathlib.Path(args.directory)
    directory.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    pick = random.Random(args.seed)

    with open(directory / "samples.hex", "w") as samples, open(directory / "expected.hex", "w") as expected:
        for row in SCENARIO:
            xi, xq = window_samples(rng, row["data"])
            for n in range(WINDOW_TIMES):
                samples.write("".join(f"{int(q) & 0xFFFF:04x}{int(i) & 0xFFFF:04x}\n" for i, q in zip(xi[n], xq[n])))
            yi, yq = channelize(xi, xq, row["offset"])
            expected.write("".join(f"{word:032x}\n" for word in bank_words(yi, yq)))

    lines = [f"localparam int WINDOWS = {len(SCENARIO)};"]
    columns = {
        "win_offset": lambda w, r: r["offset"] & 0x7FF,
        "win_good_flag": lambda w, r: r["good"],
        "win_ssb_value": lambda w, r: pick.randrange(8),
        "win_ant_value": lambda w, r: pick.randrange(4),
        "win_seq_value": lambda w, r: w % 16,
        "win_gap": lambda w, r: r["gap"],
        "win_idle": lambda w, r: r["idle"],
        "win_close_delay": lambda w, r: r["close"],
        "win_busy_symbol": lambda w, r: r.get("busy_symbol", NONE),
        "win_abort_after": lambda w, r: r.get("abort_after", NONE),
        "win_abort_delay": lambda w, r: r.get("abort_delay", 0),
        "win_abort_at_grant": lambda w, r: r.get("abort_at_grant", NONE),
        "win_abort_at_request": lambda w, r: r.get("abort_at_request", NONE),
        "win_grant_delay": lambda w, r: r.get("grant_delay", pick.randrange(3)),
        "win_reset_after": lambda w, r: r.get("reset_after", NONE),
        "win_done_count": lambda w, r: outcome(r)[0],
        "win_drop_count": lambda w, r: outcome(r)[1],
        "win_lost_count": lambda w, r: outcome(r)[2],
    }
    for name, value in columns.items():
        items = ", ".join(str(value(w, r)) for w, r in enumerate(SCENARIO))
        lines.append(f"localparam int {name} [WINDOWS] = '{{{items}}};")
    lines.append(f'localparam string SAMPLE_FILE = "{directory.resolve() / "samples.hex"}";')
    lines.append(f'localparam string EXPECTED_FILE = "{directory.resolve() / "expected.hex"}";')
    (directory / "chan_vectors.svh").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
