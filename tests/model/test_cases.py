import filecmp
import os
import tempfile
import unittest

import support  # noqa: F401
import make_cases
import trk_model as model

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "cases")


class CaseTest(unittest.TestCase):
    def test_smallest_case_regenerates_exactly(self):
        stored = os.path.join(CASES, "updates_phase")
        if not os.path.isdir(stored):
            self.fail("tests/cases/updates_phase is missing")
        with tempfile.TemporaryDirectory() as folder:
            make_cases.write_case(make_cases.updates_phase(), folder, make_cases.package_samples_per_cycle())
            names = sorted(os.listdir(stored))
            self.assertEqual(names, sorted(os.listdir(folder)))
            match, mismatch, errors = filecmp.cmpfiles(stored, folder, names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))

    def test_forwarded_words(self):
        self.assertEqual(model.forwarded_words([0x01, 0x23, 0x45, 0x67, 0x89, 0xab, 0xcd, 0xef]),
                         [0x67452301, 0xefcdab89])

    def test_case_files_are_consistent(self):
        for name in sorted(os.listdir(CASES)):
            folder = os.path.join(CASES, name)
            with open(os.path.join(folder, "samples.hex")) as handle:
                samples = sum(1 for _ in handle)
            self.assertEqual(samples % model.CHUNK_SAMPLES, 0, name)
            with open(os.path.join(folder, "setup.txt")) as handle:
                lines = handle.read().splitlines()
            self.assertEqual(lines[-1], "E", name)
            self.assertTrue(all(line.startswith("W ") for line in lines[:-1]), name)
            with open(os.path.join(folder, "events.txt")) as handle:
                times = [int(line.split()[1]) for line in handle]
            self.assertEqual(times, sorted(times), name)
            self.assertTrue(all(t % model.CHUNK_SAMPLES == model.CHUNK_SAMPLES // 2 for t in times), name)
            self.assertLess(max(times), samples, name)


if __name__ == "__main__":
    unittest.main()
