import argparse
import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

import nr_reference  # noqa: E402

STREAMS = 16
WORDS = 256
BIN_OFFSET = 136
JOINS = 394                       # pilot pairs of one burst that add to S and E

# BURSTS
# Each burst goes through the same channel, a unit gain of its own phase per stream, with no delay
# and no noise. The pilots carry the standard's values at the standard's powers: b on a PSS or SSS
# subcarrier, b(+-1 +-j)/sqrt(2) on a DMRS subcarrier. Every other bin is zero.

PHASES = [2 * math.pi * s / STREAMS + (math.radians(7) if s % 2 else 0.0) for s in range(STREAMS)]

# Name, pilot kinds sent, amplitude b and cell ID. Burst n is posted as SSB index n, antenna select 0.
BURSTS = [
    ("DMRS alone, b 30000", ("dmrs",), 30000, 1007),
    ("SSS alone, b 30000", ("sss",), 30000, 1007),
    ("DMRS alone, b 512", ("dmrs",), 512, 457),
    ("SSS alone, b 512", ("sss",), 512, 457),
    ("standard SSB, b 512", ("pss", "sss", "dmrs"), 512, 302),
]

# The per-kind estimates compared: (DMRS burst, SSS burst)
PAIRS = [(0, 1), (2, 3)]
FULL = 4


def rev4(index):
    return ((index & 3) << 6) | (((index >> 2) & 3) << 4) | (((index >> 4) & 3) << 2) | (index >> 6)


def bank_word(k):
    return rev4((k + BIN_OFFSET) % WORDS)


def pilot_kind(symbol, is_dmrs):
    return "dmrs" if is_dmrs else ("pss" if symbol == 0 else "sss")


def burst_bins(kinds, amplitude, cell_id, ssb):
    """bins[symbol][word][stream] = (i, q), rounded to integers."""
    channel = [amplitude * complex(math.cos(p), math.sin(p)) for p in PHASES]
    bins = np.zeros((4, WORDS, STREAMS, 2), dtype=np.int64)
    for symbol, pilots in enumerate(nr_reference.pilots(cell_id, ssb)):
        for k, xi, xq, is_dmrs in pilots:
            if pilot_kind(symbol, is_dmrs) not in kinds:
                continue
            sent = complex(xi, xq) / math.sqrt(2) if is_dmrs else complex(xi, 0)
            for s in range(STREAMS):
                y = channel[s] * sent
                bins[symbol, bank_word(k), s] = (round(y.real), round(y.imag))
    return bins


def all_bursts():
    return [burst_bins(kinds, amplitude, cell_id, n) for n, (_, kinds, amplitude, cell_id) in enumerate(BURSTS)]


# BOUNDS FROM THE SPECIFICATION'S ROUNDING
# A bin part is within 0.5 of the sent value times the channel. A PSS or SSS Z part is a bin part.
# A DMRS Z part is (181 W + 2^7) >>> 8, with each W part the sum of two bin parts, so it is within
# 181/256 + 0.5 of 181/256 times the exact W, and 181/256 is below 1/sqrt(2) by a fixed fraction.

BIN_ERROR = 0.5
SYNC_PART = BIN_ERROR
DMRS_PART = 181 / 256 * 2 * BIN_ERROR + 0.5
DMRS_LOW = 1 - 181 * math.sqrt(2) / 256


def estimate_error(kind, amplitude):
    """Largest |Z - b h| of one pilot."""
    if kind == "dmrs":
        return math.sqrt(2) * DMRS_PART + DMRS_LOW * amplitude
    return math.sqrt(2) * SYNC_PART


def ratio_tolerance(amplitude):
    """Largest |r - 1| for r the DMRS estimate over the SSS estimate, each a mean of Z."""
    sync = estimate_error("sss", amplitude)
    return (estimate_error("dmrs", amplitude) + sync) / (amplitude - sync)


def slope_tolerance(amplitude):
    """Largest |16 SI - JOINS b^2/256| and |16 SQ|: each term within 2b*err + err^2 before its
    shift, which takes up to 1 off, and the entry's shift by 4 takes up to 16 off."""
    error = estimate_error("dmrs", amplitude)
    return JOINS * ((2 * amplitude * error + error ** 2) / 256 + 1) + 16


def error_premise(amplitude):
    """True when every E term of a clean burst is below 256, so that each shifts to 0."""
    return (2 * estimate_error("dmrs", amplitude)) ** 2 < 256


# ENTRY FIELDS

def to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def fields(entry):
    return {
        "g": complex(to_signed((entry >> 104) & 0xFFFFFF, 24), to_signed((entry >> 80) & 0xFFFFFF, 24)),
        "si": to_signed((entry >> 40) & 0xFFFF, 16),
        "sq": to_signed((entry >> 24) & 0xFFFF, 16),
        "e": entry & 0xFFFFFF,
    }


def entry_index(stream, ssb):
    return 8 * stream + ssb


def pilot_counts(kinds):
    counts = {"pss": 127, "sss": 127, "dmrs": 144}
    return sum(counts[kind] for kind in kinds)


# CHECKS

def check(entries):
    """entries[e] = 128-bit result entry. Returns (failures, report lines), one line per check."""
    failures = []
    report = []

    def estimate(n, s):
        _, kinds, _, _ = BURSTS[n]
        return fields(entries[entry_index(s, n)])["g"] / pilot_counts(kinds)

    for dmrs, sync in PAIRS + [(FULL, 3)]:
        amplitude = BURSTS[sync][2]
        tolerance = ratio_tolerance(amplitude)
        ratios = [estimate(dmrs, s) / estimate(sync, s) for s in range(STREAMS)]
        worst = max(ratios, key=lambda ratio: abs(ratio - 1))
        weak = min(abs(estimate(sync, s)) for s in range(STREAMS))
        line = "%s over %s: ratio %.5f%+.5fj furthest from 1, limit %.5f" % (
            BURSTS[dmrs][0], BURSTS[sync][0], worst.real, worst.imag, tolerance)
        report.append(line)
        off = sum(abs(ratio - 1) > tolerance for ratio in ratios)
        if off:
            failures.append("%s in %d of %d streams" % (line, off, STREAMS))
        if weak < 0.9 * amplitude:
            failures.append("%s: an SSS estimate of %.1f, expected about %d" % (BURSTS[sync][0], weak, amplitude))

    name, _, amplitude, _ = BURSTS[FULL]
    if not error_premise(amplitude):
        failures.append("amplitude %d too high for a clean burst's error terms to shift to 0" % amplitude)
    full = [fields(entries[entry_index(s, FULL)]) for s in range(STREAMS)]

    line = "%s: error sum up to %d, expected 0" % (name, max(field["e"] for field in full))
    report.append(line)
    off = sum(field["e"] != 0 for field in full)
    if off:
        failures.append("%s in %d of %d streams" % (line, off, STREAMS))

    slope = JOINS * amplitude ** 2 / 256
    tolerance = slope_tolerance(amplitude)
    offsets = [complex(16 * field["si"] - slope, 16 * field["sq"]) for field in full]
    worst = max(offsets, key=lambda offset: max(abs(offset.real), abs(offset.imag)))
    line = "%s: slope %.0f%+.0fj furthest from %.0f, limit %.0f" % (
        name, slope + worst.real, worst.imag, slope, tolerance)
    report.append(line)
    off = sum(abs(offset.real) > tolerance or abs(offset.imag) > tolerance for offset in offsets)
    if off:
        failures.append("%s in %d of %d streams" % (line, off, STREAMS))
    return failures, report


# FILES

def write(out):
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for bins in all_bursts():
        for symbol in range(4):
            for w in range(WORDS):
                value = 0
                for s in range(STREAMS):
                    yi, yq = (int(part) for part in bins[symbol, w, s])
                    if not -32768 <= yi < 32768 or not -32768 <= yq < 32768:
                        sys.exit("a bin leaves the 16-bit range")
                    value |= (((yq & 0xFFFF) << 16) | (yi & 0xFFFF)) << (32 * s)
                lines.append("%0128x\n" % value)
    (out / "pilot_units_bank.hex").write_text("".join(lines))
    cells = ", ".join(str(cell_id) for _, _, _, cell_id in BURSTS)
    (out / "pilot_units.svh").write_text("localparam int BURSTS = %d;\nlocalparam int CELL_IDS [BURSTS] = '{%s};\n"
                                         % (len(BURSTS), cells))


def read_entries(path):
    entries = {}
    for line in path.read_text().split():
        entries[int(line[:3], 16)] = int(line[3:], 16)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("path", type=pathlib.Path)
    args = parser.parse_args()
    if args.action == "write":
        write(args.path)
        return
    failures, report = check(read_entries(args.path))
    print("\n".join(report))
    for failure in failures:
        print("PILOT UNITS FAIL: " + failure)
    if not failures:
        print("PILOT UNITS PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
