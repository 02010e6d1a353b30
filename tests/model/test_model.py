import os
import sys
import unittest

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import case_model  # noqa: E402
import nr_reference  # noqa: E402
import ssbm_model as model  # noqa: E402
import stimulus  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")


def bit_serial_gold(c_init, length):
    """TS 38.211 section 5.2.1 with two 31-bit shift registers, one bit per step."""
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(1600 + length):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


class FftTest(unittest.TestCase):

    def test_matches_numpy_within_rounding(self):
        rng = np.random.default_rng(3)
        xi = rng.integers(-20000, 20001, (256, 16))
        xq = rng.integers(-20000, 20001, (256, 16))
        out_i, out_q = model.fft256(xi, xq)
        bins = np.empty((256, 16), dtype=np.complex128)
        bins[model.REV4] = out_i + 1j * out_q
        reference = np.fft.fft(xi + 1j * xq, axis=0) / 256
        self.assertLess(np.abs(bins - reference).max(), 2.5)

    def test_impulse_lands_in_every_bin(self):
        xi = np.zeros((256, 1), dtype=np.int64)
        xq = np.zeros((256, 1), dtype=np.int64)
        xi[0] = 25600
        out_i, out_q = model.fft256(xi, xq)
        self.assertTrue((out_i == 100).all() and (out_q == 0).all())

    def test_bins_are_digit_reversed(self):
        n = np.arange(256)
        tone = 8000 * np.exp(2j * np.pi * 37 * n / 256)
        out_i, out_q = model.fft256(np.round(tone.real)[:, None].astype(np.int64),
                                    np.round(tone.imag)[:, None].astype(np.int64))
        peak = int(np.argmax(np.abs(out_i[:, 0] + 1j * out_q[:, 0])))
        self.assertEqual(peak, model.rev4(37))


class ReferenceTest(unittest.TestCase):

    def test_pss_first_values(self):
        # Initial state [x(6) ... x(0)] = [1 1 1 0 1 1 0] and x(i+7) = x(i+4) + x(i) of TS 38.211 7.4.2.2.1
        self.assertEqual(nr_reference.pss(0)[:12], [1, -1, -1, 1, -1, -1, -1, -1, 1, 1, -1, -1])

    def test_pss_is_an_m_sequence(self):
        for nid2 in range(3):
            d = np.array(nr_reference.pss(nid2))
            self.assertEqual(int((d == -1).sum()), 64)
            correlation = [int(np.dot(d, np.roll(d, shift))) for shift in range(127)]
            self.assertEqual(correlation[0], 127)
            self.assertTrue(all(c == -1 for c in correlation[1:]))
        self.assertEqual(nr_reference.pss(1), list(np.roll(nr_reference.pss(0), -43)))

    def test_sss_values_and_distinct(self):
        seen = set()
        for cell_id in range(1008):
            d = nr_reference.sss(*nr_reference.cell_parts(cell_id))
            self.assertTrue(all(v in (-1, 1) for v in d))
            seen.add(tuple(d))
        self.assertEqual(len(seen), 1008)

    def test_dmrs_c_init(self):
        self.assertEqual(nr_reference.dmrs_c_init(0, 0), 2112)
        self.assertEqual(nr_reference.dmrs_c_init(1007, 7), 2048 * 8 * 252 + 64 * 8 + 3)
        self.assertEqual(nr_reference.dmrs_c_init(90, 4), 2048 * 5 * 23 + 64 * 5 + 2)

    def test_gold_matches_bit_serial(self):
        for c_init in (2112, nr_reference.dmrs_c_init(457, 2), 0x7FFFFFFF):
            self.assertEqual(nr_reference.gold(c_init, 288), bit_serial_gold(c_init, 288))

    def test_pilot_counts(self):
        for cell_id in (0, 90, 457, 1007):
            counts = [len(symbol) for symbol in nr_reference.pilots(cell_id, 3)]
            self.assertEqual(counts, [127, 60, 151, 60])


class ChannelizerTest(unittest.TestCase):

    def test_mixer_returns_subcarrier_to_dc(self):
        offset = 517
        n = np.arange(model.SYMBOL_TIMES)
        useful = (n - model.PREFIX_TIMES) * offset
        tone = 20000 * np.exp(2j * np.pi * useful / model.GRID_POINTS)
        ui, uq = model.mix(np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64),
                           model.nco_phase(n, offset))
        self.assertLessEqual(np.abs(ui - 20000).max(), 2)
        self.assertLessEqual(np.abs(uq).max(), 2)

    def test_decimator_unity_gain(self):
        u = np.full(model.WINDOW_TIMES, 1000)
        y = model.decimate(u)
        self.assertTrue((np.abs(y[4:-4] - 1000) <= 1).all())

    def test_window_hex_round_trip(self):
        rng = np.random.default_rng(5)
        xi = rng.integers(-32768, 32768, (64, 16))
        xq = rng.integers(-32768, 32768, (64, 16))
        lines = model.window_hex_lines(xi, xq)
        words = [int(line, 16) for line in lines]
        back_i, back_q = model.unpack_window(words)
        self.assertTrue((back_i == xi).all() and (back_q == xq).all())
        self.assertEqual(words[0] & 0xFFFF, xi[0, 0] & 0xFFFF)
        self.assertEqual((words[1] >> 16) & 0xFFFF, xq[0, 8] & 0xFFFF)


class CorrelatorTest(unittest.TestCase):

    @staticmethod
    def pilot_estimates(grid, cell_id, ssb_index, nco_offset):
        """Stream 0's Z by (symbol, subcarrier) for an SSB grid sent through a unit channel."""
        streams = [np.concatenate([stimulus.symbol_samples(grid[l], nco_offset, 1.0, 0.0) for l in range(4)])
                   for _ in range(model.STREAMS)]
        signal = np.stack(streams, axis=1)
        xi = np.round(signal.real).astype(np.int64)
        xq = np.round(signal.imag).astype(np.int64)
        bins = LoopTest.bins(xi, xq, nco_offset)
        trace = []
        model.correlate_burst(*bins, cell_id, ssb_index, trace)
        return {(symbol, k): complex(zi[0], zq[0]) for symbol, k, zi, zq in trace if grid[symbol, k] != 0}

    def test_dmrs_and_sss_give_z_in_same_units(self):
        # Each at the standard's power: b on an SSS subcarrier, b(+/-1 +/-j)/sqrt(2) on a DMRS one
        cell_id, ssb_index, nco_offset, b = 457, 2, 40, 300
        dmrs_grid = np.zeros((model.SYMBOLS, nr_reference.SSB_SUBCARRIERS), dtype=np.complex128)
        sss_grid = np.zeros_like(dmrs_grid)
        values = iter(nr_reference.dmrs(cell_id, ssb_index))
        for symbol in (1, 2, 3):
            for k in nr_reference.dmrs_subcarriers(symbol, cell_id):
                xi, xq = next(values)
                dmrs_grid[symbol, k] = b * (xi + 1j * xq) / np.sqrt(2)
        sync = nr_reference.SYNC_FIRST + np.arange(nr_reference.SEQUENCE_LENGTH)
        sss_grid[2, sync] = b * np.array(nr_reference.sss(*nr_reference.cell_parts(cell_id)))

        dmrs = self.pilot_estimates(dmrs_grid, cell_id, ssb_index, nco_offset)
        sss = self.pilot_estimates(sss_grid, cell_id, ssb_index, nco_offset)
        ratios = [dmrs[(1, k)] / sss[(2, k)] for k in nr_reference.dmrs_subcarriers(1, cell_id) if (2, k) in sss]
        self.assertEqual(len(ratios), 32)
        self.assertLess(np.abs(np.abs(ratios) - 1).max(), 0.01)
        self.assertLess(np.abs(np.angle(ratios)).max(), np.radians(1))


class EntryTest(unittest.TestCase):

    def test_saturation(self):
        fields = model.unpack_entry(model.pack_entry(1 << 24, -(1 << 24), 1 << 25, 1 << 20, -(1 << 20), -5))
        self.assertEqual(fields, {"gi": (1 << 23) - 1, "gq": -(1 << 23), "pwr": (1 << 24) - 1,
                                  "si": 32767, "sq": -32768, "err": 0})


class LoopTest(unittest.TestCase):

    @staticmethod
    def bins(xi, xq, nco_offset):
        ui, uq = model.mix_window(xi, xq, nco_offset)
        si = model.remove_prefix(model.decimate(ui))
        sq = model.remove_prefix(model.decimate(uq))
        out = [model.fft256(si[l], sq[l]) for l in range(model.SYMBOLS)]
        return np.stack([o[0] for o in out]), np.stack([o[1] for o in out])

    def test_weight_settles_at_target_over_gain(self):
        rng = np.random.default_rng(9)
        amplitude = 250
        channel = rng.uniform(0.6, 1.0, 16) * np.exp(1j * np.radians(rng.uniform(-30, 30, 16)))

        # Chain gain from one burst, so that GAIN_MULT makes g read channel times CW
        xi, xq = stimulus.window_signal(457, 0, 40, rng, amplitude, (channel, np.zeros(16)), snr_db=60)
        sums = model.correlate_burst(*self.bins(xi, xq, 40), 457, 0)
        chain = np.mean(((sums["gi"] + 1j * sums["gq"]) / channel).real) / (model.PILOTS_PER_BURST * amplitude)
        gain_mult = int(round(65536 * 128 / (model.PILOTS_PER_BURST * amplitude * chain)))

        expected = rng.integers(-50, 51, (16, 2))
        weights = [model.weight_entry(int(e[0]), int(e[1]), 0, 0) for e in expected]
        target = int(np.sum(np.abs(expected[:, 0] + 1j * expected[:, 1]) ** 2))
        boosts = [64]
        for _ in range(20):
            cw = np.array([complex(w["cwi"], w["cwq"]) for w in map(model.weight_fields, weights)])
            xi, xq = stimulus.window_signal(457, 0, 40, rng, amplitude, (channel * cw / 128, np.zeros(16)), snr_db=60)
            entries = model.process_window(xi, xq, 457, 40, 0, 0)
            weights, boost, _, _ = model.loop_update([e for _, e in entries], weights, boosts[-1], target,
                                                     gain_mult, 1, 0, 0, 0)
            boosts.append(boost)

        final = np.array([complex(w["cwi"], w["cwq"]) for w in map(model.weight_fields, weights)])
        settled = (expected[:, 0] + 1j * expected[:, 1]) * boosts[-1] / 64 / channel
        self.assertEqual(len(set(boosts[-4:])), 1)
        self.assertLess(np.abs(final - settled).max(), 3.0, f"weights {final} against {settled}")

    def test_settling_needs_gain_phase_within_90_degrees(self):
        # Synthetic plant g = h * CW with GAIN_MULT 256; LOOP_SHIFT 1 converges when |1 - h/2| < 1
        def run(h):
            weight = model.weight_entry(50, -30, 0, 0)
            for _ in range(60):
                w = model.weight_fields(weight)
                g = h * complex(w["cwi"], w["cwq"])
                entry = model.pack_entry(int(round(256 * g.real)), int(round(256 * g.imag)), 0, 0, 0, 0)
                weight = model.loop_antenna(entry, weight, 64, 256, 1)[2]
            w = model.weight_fields(weight)
            return abs(complex(w["cwi"], w["cwq"]) - complex(50, -30) / h)

        self.assertLess(run(0.8 * np.exp(1j * np.radians(60))), 3.0)
        self.assertGreater(run(0.8 * np.exp(1j * np.radians(120))), 20.0)

    def test_weight_compared_with_itself_runs_away(self):
        # A plant of gain 0.7 with GAIN_MULT 256, so that G = 256 * 0.7 * CW
        def burst(weight):
            w = model.weight_fields(weight)
            entry = model.pack_entry(int(256 * 0.7 * w["cwi"]), int(256 * 0.7 * w["cwq"]), 0, 0, 0, 0)
            return model.loop_antenna(entry, weight, 64, 256, 3)[2]

        split = model.weight_entry(28, -14, 40, -20)
        single = split
        for _ in range(60):
            split = burst(split)
            fields = model.weight_fields(burst(single))
            single = model.weight_entry(fields["cwi"], fields["cwq"], fields["cwi"], fields["cwq"])

        split = model.weight_fields(split)
        self.assertLessEqual(abs(split["cwi"] - 40), 2)
        self.assertLessEqual(abs(split["cwq"] + 20), 2)
        self.assertEqual((model.weight_fields(single)["cwi"], model.weight_fields(single)["cwq"]), (127, -128))


class CaseFilesTest(unittest.TestCase):

    def test_expectations_match_model(self):
        # Flow and check cases share tests/cases; the bench cases are the ones with frames
        names = sorted(d for d in os.listdir(CASES_DIR) if os.path.isfile(os.path.join(CASES_DIR, d, "frames.hex")))
        self.assertTrue(names, "no bench cases in tests/cases")
        for name in names:
            case_dir = os.path.join(CASES_DIR, name)
            wu_words, posts, status = case_model.run_case(case_dir)
            with open(os.path.join(case_dir, "expect_wu.hex")) as handle:
                self.assertEqual([int(line, 16) for line in handle], wu_words, name)
            with open(os.path.join(case_dir, "expect_post.hex")) as handle:
                lines = [line.strip() for line in handle]
            self.assertEqual(lines, [f"{e:03x}{entry:032x}" for entries in posts for e, entry in entries], name)
            with open(os.path.join(case_dir, "expect_status.hex")) as handle:
                self.assertEqual(int(handle.readline(), 16), status, name)


if __name__ == "__main__":
    unittest.main()
