import os
import unittest

import support  # noqa: F401
import records
import trk_model as model

WORKLOAD = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "cases", "workload", "records.hex")


def sample_record():
    epoch = model.Epoch(tag=481, length=160, untimed=False, short=False, gap=False)
    accumulators = [(-1) ** a * (1000 * a + 7) for a in range(12)]
    accumulators[3] = model.ACC_MIN
    saturated = [0] * 12
    saturated[3] = 1
    return model.record_beats(17, epoch, model.FLAG_SATURATED, accumulators, saturated,
                              123456, 654321, -4321, -1234, 2345)


class RecordTest(unittest.TestCase):
    def test_fields_round_trip(self):
        fields = records.decode_record(sample_record())
        self.assertEqual(fields["channel"], 17)
        self.assertEqual(fields["tag"], 481)
        self.assertEqual(fields["length"], 160)
        self.assertEqual(fields["saturated"], 1)
        self.assertEqual(fields["saturated_bits"], 1 << 3)
        self.assertEqual(fields["accumulators"][3], model.ACC_MIN)
        self.assertEqual(fields["accumulators"][11], -11007)
        self.assertEqual((fields["early"], fields["late"]), (123456, 654321))
        self.assertEqual((fields["discriminator"], fields["carrier_error"], fields["subcarrier_error"]),
                         (-4321, -1234, 2345))

    def test_equal_streams_pass(self):
        stream = sample_record() * 3
        self.assertEqual(records.compare_streams(stream, list(stream)), [])

    def test_corrupted_record_is_found(self):
        stream = sample_record() * 3
        for beat in range(len(stream)):
            for bit in (0, 19, 39, 47, 54, 55, 60):
                corrupted = list(stream)
                corrupted[beat] ^= 1 << bit
                faults = records.compare_streams(stream, corrupted)
                self.assertTrue(faults, (beat, bit))
                self.assertTrue(faults[0].startswith("record %d" % (beat // 9)), faults)

    def test_cut_record_is_found(self):
        stream = sample_record() * 2
        cut = stream[:4] + stream[9:]
        self.assertTrue(records.compare_streams(stream, cut))
        with self.assertRaises(ValueError):
            records.decode_record(cut[:9])

    @unittest.skipUnless(os.path.exists(WORKLOAD), "workload case not generated")
    def test_workload_records_decode(self):
        stream = records.read_hex(WORKLOAD)
        self.assertEqual(len(stream) % 9, 0)
        channels = [records.decode_record(stream[i:i + 9])["channel"] for i in range(0, len(stream), 9)]
        self.assertEqual(channels[:32], list(range(32)))


if __name__ == "__main__":
    unittest.main()
