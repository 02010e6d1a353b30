import os
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "corr"))

import pilot_units  # noqa: E402
import ssbm_model as model  # noqa: E402


class PilotUnitsTest(unittest.TestCase):

    # The correlator unit bench's bursts through the model, judged by the same checks
    def test_every_pilot_kind_in_the_same_units(self):
        entries = {}
        for n, bins in enumerate(pilot_units.all_bursts()):
            cell_id = pilot_units.BURSTS[n][3]
            sums = model.correlate_burst(bins[..., 0], bins[..., 1], cell_id, n)
            entries.update(model.burst_entries(sums, n, 0))
        failures, report = pilot_units.check(entries)
        self.assertEqual(failures, [], "\n" + "\n".join(report))


if __name__ == "__main__":
    unittest.main()
