import argparse
import os
import shutil

import numpy as np

import case_model
import ssbm_model as model
import stimulus

FIRST_WINDOW = 320
TAIL = 800
SINGLE_IDLE = 4300
RING_ONLY_FRAME = 1500
ANTENNAS = 64
BEAMS = 8

CONTROL = 0x0001
CELL_ID = 0x0005
NCO_OFFSET = 0x0006
SSB_MASK = 0x0007
SSB_POS = 0x0008
GAIN_MULT = 0x0010
LOOP_SHIFT = 0x0011
TARGET = 0x0018
BOOST = 0x0020
WEIGHT = 0x2000


# PROGRAMMING SETS

# SSB 3 of workload falls inside the first window and must be skipped. A target factor sets
# TARGET to that multiple of the first burst's PB, which makes the boost fall, rise or hold.
# The bank_lost bins reach about 600 LSB, twice those of the other cases. full_scale sits at
# -6 dBFS RMS, where 6% of its input samples clip and the decimator saturates on both signs of
# I and Q.
SETUPS = {
    "workload": dict(cell_id=457, nco_offset=-300, ant_sels=(1,), amplitude=280, snr_db=24,
                     positions={0: FIRST_WINDOW, 1: FIRST_WINDOW + 8768, 2: FIRST_WINDOW + 17536,
                                3: FIRST_WINDOW + 4000},
                     gain_mult=80, loop_shift=3, boosts={0: 64, 1: 96, 2: 40},
                     target_factors={0: 0.6, 1: 1.5, 2: 1.0}, seed=11),
    "single": dict(cell_id=1007, nco_offset=517, ant_sels=(3,), amplitude=250, snr_db=30,
                   positions={7: FIRST_WINDOW},
                   gain_mult=110, loop_shift=0, boosts={7: 255},
                   target_factors={7: 2.0}, seed=23, corner_weights=True),
    "reset": dict(cell_id=90, nco_offset=64, ant_sels=(1, 2), amplitude=280, snr_db=20,
                  positions={4: FIRST_WINDOW},
                  gain_mult=75, loop_shift=2, boosts={4: 70},
                  target_factors={4: 0.7}, seed=37),
    "bank_lost": dict(cell_id=612, nco_offset=210, ant_sels=(2,), amplitude=600, snr_db=24, gain_range=(0.9, 1.0),
                      positions={i: FIRST_WINDOW + i * 8768 for i in range(5)},
                      gain_mult=30, loop_shift=2, boosts={0: 64, 1: 80, 2: 50, 3: 64, 4: 110},
                      target_factors={0: 1.2, 1: 0.7, 2: 1.0, 3: 1.0, 4: 0.9}, seed=61),
    "out_of_band": dict(cell_id=500, nco_offset=-45, ant_sels=(0,), amplitude=110, snr_db=30,
                        positions={5: FIRST_WINDOW}, out_of_band_width=40, out_of_band_gain=3.0,
                        gain_mult=420, loop_shift=1, boosts={5: 1},
                        target_factors={5: 3.0}, seed=41),
    "full_scale": dict(cell_id=721, nco_offset=-150, ant_sels=(3,), amplitude=1800, snr_db=30, gain_range=(0.9, 1.0),
                       positions={6: FIRST_WINDOW},
                       gain_mult=20, loop_shift=1, boosts={6: 128},
                       target_factors={6: 0.8}, seed=73, near_limits=True),
}


def window_key(setup_name, index):
    return f"{setup_name}_{index}"


# CASES

def workload_frames(beams):
    length = FIRST_WINDOW + beams * model.WINDOW_TIMES + 1000
    return [dict(ant_sel=1, event=0, length=length, windows={b: window_key("workload", b) for b in range(beams)})]


def reset_frames(events, pool):
    length = FIRST_WINDOW + model.WINDOW_TIMES + TAIL
    return [dict(ant_sel=ant_sel, event=event, length=length, windows={4: window_key("reset", index)})
            for (ant_sel, event), index in zip(events, pool)]


CASES = {
    "workload": dict(setup="workload", frames=workload_frames(3)),
    "single": dict(setup="single", frames=[dict(ant_sel=3, event=0,
                                                length=FIRST_WINDOW + model.WINDOW_TIMES + SINGLE_IDLE,
                                                windows={7: window_key("single", 0)})]),
    # After events 1 and 2 come event 9, and event 10 with three bursts of SSB 4 on antenna select 1.
    # The second of them takes the window generated for antenna select 2, so that its gains differ.
    "rst_core": dict(setup="reset", frames=reset_frames([(1, 1), (2, 0), (1, 2), (2, 0), (1, 9), (2, 0),
                                                         (1, 10), (1, 0), (1, 0)], (0, 1, 2, 3, 0, 1, 0, 1, 2))),
    "rst_fb": dict(setup="reset", frames=reset_frames([(1, 3), (2, 0), (1, 4), (2, 0)], range(4))),
    "rst_ring": dict(setup="reset", frames=reset_frames([(1, 5), (2, 0), (1, 6), (2, 0)], range(4))),
    "early_strobe": dict(setup="reset", frames=reset_frames([(1, 7), (2, 0)], range(2))),
    "out_of_band": dict(setup="out_of_band", frames=[dict(ant_sel=0, event=0,
                                                          length=FIRST_WINDOW + model.WINDOW_TIMES + TAIL,
                                                          windows={5: window_key("out_of_band", 0)})]),
    "full_scale": dict(setup="full_scale", frames=[dict(ant_sel=3, event=0,
                                                        length=FIRST_WINDOW + model.WINDOW_TIMES + TAIL,
                                                        windows={6: window_key("full_scale", 0)})]),
    "backpressure": dict(setup="workload", mask=0x03, frames=workload_frames(2)),
    "ring_meet": dict(setup="reset", frames=reset_frames([(1, 0), (1, 0)], (0, 2))),
    "bank_lost": dict(setup="bank_lost", frames=[dict(ant_sel=2, event=case_model.EVENT_WU_HELD,
                                                      length=FIRST_WINDOW + 5 * model.WINDOW_TIMES + TAIL,
                                                      windows={b: window_key("bank_lost", b) for b in range(5)})]),
    "rst_core_ring": dict(setup="reset", mask=0x00, frames=[dict(ant_sel=1, event=0, length=RING_ONLY_FRAME,
                                                                  windows={})]),
}


# STIMULUS

class WindowPool:
    """Generates each distinct window once; cases that share a window get identical files."""

    def __init__(self):
        self.samples = {}
        self.channels = {}

    def setup_channels(self, name):
        if name not in self.channels:
            rng = np.random.default_rng(SETUPS[name]["seed"])
            ranges = {"gain_range": SETUPS[name]["gain_range"]} if "gain_range" in SETUPS[name] else {}
            gain, delay = stimulus.random_channels(rng, ANTENNAS, **ranges)
            beam_phase = np.exp(2j * np.pi * rng.uniform(0, 1, (ANTENNAS, BEAMS)))
            self.channels[name] = (gain, delay, beam_phase)
        return self.channels[name]

    def get(self, key, ssb_index, ant_sel):
        if key not in self.samples:
            name, index = key.rsplit("_", 1)
            setup = SETUPS[name]
            gain, delay, beam_phase = self.setup_channels(name)
            antennas = slice(16 * ant_sel, 16 * ant_sel + 16)
            rng = np.random.default_rng([setup["seed"], int(index)])
            self.samples[key] = stimulus.window_signal(
                setup["cell_id"], ssb_index, setup["nco_offset"], rng, setup["amplitude"],
                (gain[antennas] * beam_phase[antennas, ssb_index], delay[antennas]), setup["snr_db"],
                setup.get("out_of_band_width", 0), setup.get("out_of_band_gain", 1.0))
            if setup.get("near_limits"):
                check_limits(key, *self.samples[key], setup["nco_offset"])
        return self.samples[key]


# A saturation threshold that is off by up to 128 changes only outputs within 127 LSB of the
# limit, so a near_limits window must put some useful outputs there as well as at the limit.
LIMIT_BAND = 127


def check_limits(key, xi, xq, nco_offset):
    ui, uq = model.mix_window(xi, xq, nco_offset)
    for component, u in (("I", ui), ("Q", uq)):
        y = model.remove_prefix(model.decimate(u))
        groups = {
            "at 32767": y == 32767,
            "just below 32767": (y < 32767) & (y >= 32767 - LIMIT_BAND),
            "at -32768": y == -32768,
            "just above -32768": (y > -32768) & (y <= -32768 + LIMIT_BAND),
        }
        for name, hits in groups.items():
            if not hits.any():
                raise ValueError(f"window {key}: no useful {component} output of the decimator {name}")


# PROGRAMMING

def initial_weights(setup):
    rng = np.random.default_rng(setup["seed"] + 1000)
    weights = {}
    for ant_sel in setup["ant_sels"]:
        for ssb_index in setup["positions"]:
            for s in range(model.STREAMS):
                a = 16 * ant_sel + s
                values = [int(v) for v in rng.integers(-110, 111, 2)] + [int(v) for v in rng.integers(-100, 101, 2)]
                weights[model.entry_index(a, ssb_index)] = values
    if setup.get("corner_weights"):
        corners = [(127, -128, 127, -128), (-128, 127, -128, 127), (127, 127, 0, 0), (-128, -128, -1, -1)]
        for e, values in zip(sorted(weights), corners):
            weights[e] = list(values)
    return {e: model.weight_entry(*values) for e, values in weights.items()}


def beam_power(entries, gain_mult):
    power = 0
    for _, entry in entries:
        fields = model.unpack_entry(entry)
        for name in ("gi", "gq"):
            power += model.sat((fields[name] * gain_mult) >> 16, 9) ** 2
    return power


def case_config(case, pool):
    setup = SETUPS[case["setup"]]
    positions = setup["positions"]
    mask = case.get("mask", sum(1 << i for i in setup["positions"]))

    # Targets relative to the power that the first burst of each beam will measure
    targets = {}
    for frame in case["frames"]:
        for ssb_index, key in frame["windows"].items():
            if ssb_index in targets:
                continue
            xi, xq = pool.get(key, ssb_index, frame["ant_sel"])
            entries = model.process_window(xi, xq, setup["cell_id"], setup["nco_offset"], ssb_index, frame["ant_sel"])
            targets[ssb_index] = int(setup["target_factors"][ssb_index] * beam_power(entries, setup["gain_mult"]))

    config = [(CELL_ID, setup["cell_id"]), (NCO_OFFSET, setup["nco_offset"] & 0x7FF), (SSB_MASK, mask)]
    config += [(SSB_POS + i, positions[i]) for i in sorted(positions)]
    config += [(GAIN_MULT, setup["gain_mult"]), (LOOP_SHIFT, setup["loop_shift"])]
    config += [(TARGET + i, min(targets[i], (1 << 21) - 1)) for i in sorted(targets)]
    config += [(BOOST + i, setup["boosts"][i]) for i in sorted(targets)]
    weights = initial_weights(setup)
    used = sorted(e for e in weights if e % BEAMS in targets)
    config += [(WEIGHT + e, weights[e]) for e in used]
    config.append((CONTROL, 1))
    return config


# FILES

def frame_word(frame):
    return (frame["event"] << 28) | (frame["ant_sel"] << 24) | frame["length"]


def write_case(root, name, pool, hex_cache):
    case = CASES[name]
    case_dir = os.path.join(root, name)
    if os.path.isdir(case_dir):
        shutil.rmtree(case_dir)
    os.makedirs(case_dir)

    config = case_config(case, pool)
    with open(os.path.join(case_dir, "config.hex"), "w") as handle:
        handle.writelines(f"{address:04x}{data:08x}\n" for address, data in config)
    with open(os.path.join(case_dir, "frames.hex"), "w") as handle:
        handle.writelines(f"{frame_word(frame):08x}\n" for frame in case["frames"])

    # Window files exactly for the windows that the programming opens
    opened = case_model.case_windows(case_model.read_config(case_dir), case_model.read_frames(case_dir))
    for number, ssb_index, _ in opened:
        frame = case["frames"][number]
        key = frame["windows"][ssb_index]
        if key not in hex_cache:
            xi, xq = pool.get(key, ssb_index, frame["ant_sel"])
            hex_cache[key] = "\n".join(model.window_hex_lines(xi, xq)) + "\n"
        with open(case_model.window_path(case_dir, number, ssb_index), "w") as handle:
            handle.write(hex_cache[key])

    wu_words, posts, status = case_model.write_expectations(case_dir)
    return len(opened), len(posts), len(wu_words), status


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    pool = WindowPool()
    hex_cache = {}
    for name in args.cases:
        windows, posts, updates, status = write_case(args.out, name, pool, hex_cache)
        print(f"{name:14s} windows {windows}  posts {posts}  wu {updates}  status {status:08x}")


if __name__ == "__main__":
    main()
