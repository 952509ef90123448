import filecmp
import os
import tempfile
import unittest

import numpy as np

import support  # noqa: F401
import boc_signal
import make_cases
import records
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


def case_records(name):
    stream = records.read_hex(os.path.join(CASES, name, "records.hex"))
    return [records.decode_record(stream[i:i + model.RECORD_BEATS])
            for i in range(0, len(stream), model.RECORD_BEATS)]


class CaseContentTest(unittest.TestCase):
    def test_saturated_accumulators_leave_the_limit(self):
        # a sticky flag that is set only because the last chunk clamps would not show a lost flag
        for name, tag in (("strobes", 162), ("reassign", 151)):
            found = 0
            for record in case_records(name):
                if record["tag"] != tag or record["channel"] % model.SLOTS < 6:
                    continue
                found += 1
                expected = 0x555 if record["channel"] % model.SLOTS == 6 else 0xAAA
                self.assertEqual(record["saturated_bits"] & expected, expected, (name, record["channel"]))
                self.assertLess(max(abs(a) for a in record["accumulators"]), model.ACC_MAX - 150000,
                                (name, record["channel"]))
            self.assertEqual(found, 8, name)

    def test_one_step_for_each_channel_started_half_a_period_off(self):
        stepped = [(r["tag"], r["channel"]) for r in case_records("half_period") if r["step"]]
        self.assertEqual(stepped, [(301, 3), (301, 21), (451, 12), (451, 30)])
        stepped = [(r["tag"], r["channel"]) for r in case_records("updates_phase") if r["step"]]
        self.assertEqual(stepped, [])

    def test_code_words_that_look_like_headers(self):
        # the data beat of each code word loaded again at chunk 60 reads as kind 4 and kind 1 for slot 5
        with open(os.path.join(CASES, "updates_phase", "updates.txt")) as handle:
            beats = [line.split() for line in handle]
        seen = {}
        for index, (_, chunk, partition, word) in enumerate(beats):
            value = int(word, 16)
            if int(chunk) == 60 and model.bits(value, 60, 4) == model.UPD_CODE:
                data = int(beats[index + 1][3], 16)
                seen.setdefault(int(partition), []).append((model.bits(data, 60, 4), model.bits(data, 57, 3),
                                                            model.bits(data, 0, 1)))
        self.assertEqual(sorted(seen), [0, 1, 2, 3])
        for partition, words in seen.items():
            self.assertEqual([word[:2] for word in words], [(model.UPD_ENABLE, 5), (model.UPD_FIELD, 5)],
                             partition)
            self.assertEqual(words[0][2], 0, partition)

    def test_workload_codes_and_rates(self):
        # every slot's code length differs from the next slot's, and the upper lobe's rate is negative
        with open(os.path.join(CASES, "workload", "setup.txt")) as handle:
            writes = [line.split() for line in handle if line.startswith("W ")]
        lengths = [(int(data, 16) >> 16) + 1 for _, address, data in writes
                   if int(address, 16) == model.REG_CH_CODE_PHASE_CHIP]
        self.assertEqual(len(lengths), model.CHANNELS)
        self.assertIn(4096, lengths)
        self.assertTrue(all(lengths[c] != lengths[(c + 1) % model.SLOTS + c // model.SLOTS * model.SLOTS]
                            for c in range(model.CHANNELS)))
        with open(os.path.join(CASES, "workload", "updates.txt")) as handle:
            # the loop updates, the only beats after the setup
            upper = [int(word, 16) for _, chunk, _, word in (line.split() for line in handle)
                     if int(chunk) > 0 and model.bits(int(word, 16), 55, 2) == 0]
        self.assertTrue(upper)
        self.assertTrue(all(model.bits(word, 28, 4) == 0xF for word in upper))


class DataSignTest(unittest.TestCase):
    def test_sign_changes_and_switch_off(self):
        satellite = boc_signal.Satellite(code=np.zeros(7, dtype=np.uint8), code_phase=0.0, doppler=0.0,
                                         carrier_phase=0.0, cn0=50.0, data=((10, -1.0), (20, 0.0)))
        signs = boc_signal.data_signs(satellite, np.arange(30))
        self.assertEqual(list(signs), [1.0] * 10 + [-1.0] * 10 + [0.0] * 10)

    def test_shared_satellite_is_synthesized_once(self):
        satellite = boc_signal.Satellite(code=np.zeros(7, dtype=np.uint8), code_phase=0.0, doppler=0.0,
                                         carrier_phase=0.0, cn0=70.0)
        once = boc_signal.synthesize([satellite], 1000, 1.0, 5)
        shared = boc_signal.synthesize([satellite, satellite], 1000, 1.0, 5)
        self.assertTrue(all(np.array_equal(a, b) for a, b in zip(once, shared)))


if __name__ == "__main__":
    unittest.main()
