import unittest

import numpy as np

import support  # noqa: F401
import trk_model as model

KIND_START = 0x100


def run_with(strobes, chunks, channels=(0, 5), events=()):
    setup = []
    for channel in channels:
        setup += [
            (model.REG_CH_CODE_RATE, 0x06666666),
            (model.REG_CH_CODE_PHASE_CHIP, 1022 << 16),
            (model.REG_CH_CMD, KIND_START | channel),
        ]
    samples = np.zeros(chunks * model.CHUNK_SAMPLES, dtype=np.int8)
    timed = [("S", chunk * 256 + 128) for chunk in strobes] + list(events)
    return model.run(samples, samples, setup, timed)


class EpochTest(unittest.TestCase):
    def test_regular_epochs(self):
        result = run_with([1, 161, 321], 330)
        self.assertEqual([(e.tag, e.length, e.short, e.gap, e.untimed) for e in result.epochs],
                         [(1, 1, True, True, False), (161, 160, False, False, False),
                          (321, 160, False, False, False)])
        flags = [m.flags for m in result.measurements]
        self.assertEqual(flags[:2], [model.FLAG_SHORT | model.FLAG_GAP | model.FLAG_FRESH | model.FLAG_SKIPPED] * 2)
        self.assertEqual(flags[2:], [0] * 4)

    def test_early_strobes(self):
        result = run_with([1, 2, 3, 150, 151], 160)
        self.assertEqual([e.tag for e in result.epochs], [1, 151])
        self.assertEqual(result.early_count, 3)

    def test_forced_epoch_and_held_strobe(self):
        result = run_with([1, 166, 330], 345)
        self.assertEqual([(e.tag, e.untimed) for e in result.epochs], [(1, False), (162, True), (171, False), (330, False)])

        # a strobe accepted after a forced epoch waits until that epoch's updates are released
        result = run_with([1, 168], 180)
        self.assertEqual([(e.tag, e.length, e.short) for e in result.epochs],
                         [(1, 1, True), (162, 161, False), (171, 9, True)])

    def test_first_forced_epoch_counts_from_reset(self):
        result = run_with([], 170)
        self.assertEqual([(e.tag, e.length, e.untimed, e.short) for e in result.epochs], [(161, 161, True, True)])

    def test_updates_released_after_eight_chunks(self):
        result = run_with([1, 161], 175)
        loop = [chunk for chunk, partition, beat in result.updates if model.bits(beat, 60, 4) == model.UPD_FIELD]
        self.assertEqual(loop, [170] * 6)

    def test_start_cancels_pending_update(self):
        restart = [(model.REG_CH_CODE_RATE, 0x06666666), (model.REG_CH_CODE_PHASE_CHIP, 1022 << 16),
                   (model.REG_CH_CMD, KIND_START | 5)]
        events = [("W", 165 * 256 + 128, address, data) for address, data in restart]
        result = run_with([1, 161], 175, events=events)
        loop = [(chunk, model.bits(beat, 57, 3)) for chunk, partition, beat in result.updates
                if model.bits(beat, 60, 4) == model.UPD_FIELD]
        self.assertEqual(loop, [(170, 0)] * 3)

    def test_request_in_loop_window_is_refused(self):
        events = [("W", 170 * 256 + 128, model.REG_CH_CMD, 5)]
        with self.assertRaises(model.ModelError):
            run_with([1, 161], 175, events=events)


def start_events(chunk, channel):
    writes = [(model.REG_CH_CODE_RATE, 0x06666666), (model.REG_CH_CODE_PHASE_CHIP, 1022 << 16),
              (model.REG_CH_CMD, KIND_START | channel)]
    return [("W", chunk * 256 + 128, address, data) for address, data in writes]


def loop_channels(result, chunk):
    return sorted({8 * partition + model.bits(beat, 57, 3) for when, partition, beat in result.updates
                   if when == chunk and model.bits(beat, 60, 4) == model.UPD_FIELD})


class SnapshotTest(unittest.TestCase):
    def test_channel_started_after_the_snapshot_is_not_measured(self):
        result = run_with([1, 161], 175, events=start_events(162, 9))
        self.assertEqual([m.channel for m in result.measurements if m.tag == 161], [0, 5])
        self.assertEqual(loop_channels(result, 170), [0, 5])

    def test_restart_after_the_snapshot(self):
        events = start_events(162, 5) + [("W", 162 * 256 + 128, model.REG_CH_CMD, 0)]
        result = run_with([1, 161], 175, events=events)
        records = {m.channel: m for m in result.measurements if m.tag == 161}
        self.assertEqual(sorted(records), [0, 5])
        for channel in (0, 5):
            self.assertEqual(records[channel].flags, model.FLAG_FRESH | model.FLAG_SKIPPED)
        self.assertEqual(loop_channels(result, 170), [])

    def test_restart_after_the_record(self):
        result = run_with([1, 161], 175, channels=(0, 5, 9, 20), events=start_events(164, 20))
        records = {m.channel: m for m in result.measurements if m.tag == 161}
        self.assertEqual(records[20].flags, 0)
        self.assertEqual(loop_channels(result, 170), [0, 5, 9])

    def test_request_that_can_meet_its_record_is_refused(self):
        # the fourth channel's record can take until cycle 960 after the header of chunk 162,
        # and the window before chunk 163 opens at cycle 561
        with self.assertRaises(model.ModelError):
            run_with([1, 161], 175, channels=(0, 5, 9, 20), events=start_events(163, 20))
        with self.assertRaises(model.ModelError):
            run_with([1, 161], 175, channels=(0, 5, 9, 20), events=[("W", 163 * 256 + 128, model.REG_CH_CMD, 20)])
        run_with([1, 161], 175, channels=(0, 5, 9, 20), events=start_events(163, 5))

    def test_gain_write_during_measurement_is_refused(self):
        write = [("W", 165 * 256 + 128, model.REG_KK1, 50)]
        with self.assertRaises(model.ModelError):
            run_with([1, 161], 175, events=write)
        run_with([1, 161], 175, events=[("W", 171 * 256 + 128, model.REG_KK1, 50)])
        run_with([1, 161], 175, events=[("W", 165 * 256 + 128, model.REG_SC_RATIO, 2)])

    def test_gain_write_takes_effect_at_its_chunk(self):
        write = [("W", 100 * 256 + 128, model.REG_GROUP_DELAY, 1000)]
        result = run_with([1, 161], 170, events=write)
        delays = {m.tag: m.envelope_delay for m in result.measurements if m.channel == 0}
        self.assertEqual(delays, {1: 0, 161: -1000})


if __name__ == "__main__":
    unittest.main()
