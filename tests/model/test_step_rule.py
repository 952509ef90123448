import unittest
from unittest import mock

import numpy as np

import support  # noqa: F401
import loop_study
import scenario
import trk_model as model

# spread of d_env - t of aligned channels at 40 dB-Hz, from loop_study.py at DELAY_SCALE 1280 and 768
SPREAD_FILTERED = 23600
SPREAD_SINGLE_RECORD = 12600
RATE_BOUND = 0.001
# a run at 46 dB-Hz in which the unwrap of either direction leaves an early start one lobe cycle off
SEED_46 = 63
SINGLE_RECORD_GAINS = loop_study.SINGLE_RECORD_GAINS


def single_record_rule():
    # the comparison of one record with an 18-bit code error, which the filter replaced
    return mock.patch.multiple(model, DISAGREEMENT_SHIFT=0, CODE_ERROR_LIMIT=1 << 17)


def three_in_a_row(steps, es_prev, subcarrier_error, envelope_delay, count=0):
    # wrong on purpose: the rule tried before, a step only on the third disagreeing record in a
    # row of one sign, with the count and its sign kept where the filter's state is
    jump = subcarrier_error - es_prev
    if jump > model.HALF_LOBE_CYCLE:
        steps -= 1
    elif jump < -model.HALF_LOBE_CYCLE:
        steps += 1
    difference = envelope_delay - (subcarrier_error + steps * model.LOBE_CYCLE)
    step = 0
    if abs(difference) <= model.HALF_LOBE_CYCLE:
        count = 0
    else:
        candidate = (difference + model.HALF_LOBE_CYCLE) >> 16
        sign = 1 if candidate > 0 else -1
        count = count + sign if count * sign > 0 else sign
        if abs(count) == 3:
            step = candidate
            count = 0
    steps += step
    resolved = subcarrier_error + steps * model.LOBE_CYCLE
    code_error = max(-model.CODE_ERROR_LIMIT, min(model.CODE_ERROR_LIMIT - 1, resolved))
    return steps, step, resolved, code_error, count


def step_rate(spread, records=20000, seed=7):
    rng = np.random.default_rng(seed)
    disagreement = 0
    flags = 0
    for noise in rng.normal(0.0, spread, records).round().astype(int):
        _, step, _, _, disagreement = model.arbitrate(0, 0, 0, int(noise), disagreement)
        flags += step != 0
    return flags / records


def flags_of(records):
    return [(channel, epoch, step) for channel, epoch, step, *_ in records if step]


class FalseStepTest(unittest.TestCase):
    def test_rate_bound_with_the_measured_spread(self):
        self.assertLessEqual(step_rate(SPREAD_FILTERED), RATE_BOUND)

    def test_single_record_rule_fails_the_bound(self):
        with single_record_rule():
            self.assertGreater(step_rate(SPREAD_SINGLE_RECORD), RATE_BOUND)

    def test_aligned_channels_at_42_dbhz(self):
        _, records, _ = loop_study.tracking_run((53, 42.0, 12, {}))
        self.assertGreater(len(records), 300)
        self.assertEqual(flags_of(records), [])

    def test_single_record_rule_steps_aligned_channels(self):
        _, records, _ = loop_study.tracking_run((53, 42.0, 12, {}, "single"))
        self.assertNotEqual(flags_of(records), [])

    def test_toward_zero_unwrap_keeps_aligned_channels_at_40_dbhz(self):
        _, records, _ = loop_study.tracking_run((51, 40.0, 14, {}, "toward zero"))
        self.assertGreater(len(records), 380)
        self.assertEqual(flags_of(records), [])

    def test_either_way_unwrap_steps_aligned_channels_at_40_dbhz(self):
        _, records, _ = loop_study.tracking_run((51, 40.0, 14, {}, "either way"))
        self.assertNotEqual(flags_of(records), [])


class UnwrapTest(unittest.TestCase):
    # the studied rule that counts only wraps toward S = 0, against the RTL's
    # steps, es_prev, e_s, d_env and the disagreement, with d_env agreeing with e_s
    def test_noise_wrap_away_from_zero_is_not_counted(self):
        for es_prev, subcarrier_error in ((20000, -15000), (-20000, 15000), (32767, -32768)):
            steps, step, resolved, _, _ = loop_study.toward_zero_arbitrate(0, es_prev, subcarrier_error,
                                                                           subcarrier_error)
            self.assertEqual((steps, step, resolved), (0, 0, subcarrier_error))
        steps, *_ = loop_study.toward_zero_arbitrate(1, 20000, -15000, -15000 + model.LOBE_CYCLE)
        self.assertEqual(steps, 1)
        steps, *_ = loop_study.toward_zero_arbitrate(-2, -20000, 15000, 15000 - 2 * model.LOBE_CYCLE)
        self.assertEqual(steps, -2)

    def test_wrap_toward_zero_is_counted(self):
        # a replica pulled in from one lobe cycle late crosses the wrap of e_s
        steps, step, resolved, code_error, _ = loop_study.toward_zero_arbitrate(1, -28000, 26000, 26000)
        self.assertEqual((steps, step, resolved, code_error), (0, 0, 26000, 26000))
        steps, *_ = loop_study.toward_zero_arbitrate(-1, 28000, -26000, -26000)
        self.assertEqual(steps, 0)
        steps, *_ = loop_study.toward_zero_arbitrate(3, -28000, 26000, 26000 + 2 * model.LOBE_CYCLE)
        self.assertEqual(steps, 2)

    def test_either_way_unwrap_counts_the_noise_wrap(self):
        steps, step, resolved, _, _ = model.arbitrate(0, 20000, -15000, -15000)
        self.assertEqual((steps, step, resolved), (1, 0, -15000 + model.LOBE_CYCLE))


class HalfPeriodTest(unittest.TestCase):
    # 16 channels half a subcarrier period early and 16 late, at 50 dB-Hz
    OFFSETS = {channel: (0.5 if channel % 2 else -0.5) for channel in range(model.CHANNELS)}
    RUN = (65, 50.0, 14, OFFSETS)

    def check(self, records, errors, last_epoch=10, bound=0.1):
        for channel, offset in self.OFFSETS.items():
            steps = [(epoch, step) for c, epoch, step, *_ in records if c == channel and step]
            self.assertEqual(len(steps), 1, (channel, steps))
            epoch, step = steps[0]
            self.assertLessEqual(epoch, last_epoch, channel)
            self.assertEqual(step, 1 if offset > 0 else -1, channel)
            last = [s for c, _, _, s, *_ in records if c == channel][-1]
            self.assertEqual(last, 0, channel)
            self.assertLess(abs(errors[-1, channel]), bound, channel)
        # the unwrap follows the replica only while it moves less than half a lobe cycle an epoch
        self.assertLess(np.abs(np.diff(errors, axis=0)).max(), 0.25)

    def test_one_step_each_and_pulled_in(self):
        _, records, errors = loop_study.tracking_run(self.RUN)
        self.check(records, errors)

    def test_toward_zero_unwrap_resolves_early_starts_at_46_dbhz(self):
        _, records, errors = loop_study.tracking_run((SEED_46, 46.0, 16, self.OFFSETS, "toward zero"))
        self.check(records, errors, 14, 0.25)

    def test_either_way_unwrap_misses_early_starts_at_46_dbhz(self):
        _, records, errors = loop_study.tracking_run((SEED_46, 46.0, 16, self.OFFSETS, "either way"))
        with self.assertRaises(AssertionError):
            self.check(records, errors, 14, 0.25)

    def test_three_records_in_a_row_fail_the_same_check(self):
        with mock.patch.object(model, "arbitrate", three_in_a_row), \
                mock.patch.object(scenario, "DEFAULT_GAINS", SINGLE_RECORD_GAINS):
            _, records, errors = loop_study.tracking_run(self.RUN)
        with self.assertRaises(AssertionError):
            self.check(records, errors)


class CodeLoopBoundTest(unittest.TestCase):
    # a channel two lobe cycles off, with the default gains
    def move(self):
        tracker = model.Tracker()
        for address, value in scenario.DEFAULT_GAINS.items():
            tracker.write(address, value, 0)
        loop = model.ChannelLoop(carrier_frequency=0, carrier_rate=0, code_frequency=107374182,
                                 code_rate=107374182, steps=2, es_prev=0, resolved=0)
        tracker.loops[13] = loop
        accumulators = [100000, 0] * 6
        words = model.dump_words(5, accumulators, [0] * 12)
        epoch = model.Epoch(tag=321, length=160, untimed=False, short=False, gap=False)
        m = tracker.measure(13, epoch, words)
        self.assertEqual((m.step, m.steps, m.resolved), (0, 2, 2 * model.LOBE_CYCLE))
        return (loop.code_rate - 107374182) * loop_study.EPOCH_SAMPLES / 2.0 ** 32

    def test_move_over_two_epochs_stays_under_half_a_lobe_cycle(self):
        # a skipped record holds the rate, so the replica can move twice before the next unwrap
        self.assertLess(2 * self.move(), 0.25)

    def test_eighteen_bit_clamp_fails(self):
        with mock.patch.object(model, "CODE_ERROR_LIMIT", 1 << 17):
            self.assertGreater(2 * self.move(), 0.25)


if __name__ == "__main__":
    unittest.main()
