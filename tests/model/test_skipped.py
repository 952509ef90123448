import math
import unittest
from unittest import mock

import support  # noqa: F401
import make_cases
import trk_model as model

CHANNEL = 13
STATUS = model.REG_CH_STAT + 16 * CHANNEL


class SkippedSetsEsPrev(model.Tracker):
    # wrong on purpose: a skipped record hands its e_s to the next unwrap
    def measure(self, channel, epoch, words, restarted=False):
        measurement = super().measure(channel, epoch, words, restarted)
        if measurement.flags & model.FLAG_SKIPPED and not restarted:
            self.loops[channel].es_prev = measurement.subcarrier_error
        return measurement


def pair(magnitude, cycles):
    return [int(round(magnitude * math.cos(2 * math.pi * cycles))),
            int(round(magnitude * math.sin(2 * math.pi * cycles)))]


def dump(upper, lower, early=50000, late=50000):
    # accumulator order: lobe (upper, lower), tap (early, prompt, late), I then Q
    accumulators = pair(early, 0.1) + pair(100000, upper) + pair(late, 0.3)
    accumulators += pair(early, 0.2) + pair(100000, lower) + pair(late, 0.4)
    return model.dump_words(CHANNEL % model.SLOTS, accumulators, [0] * 12)


def started_tracker(kind=model.Tracker):
    tracker = kind()
    gains = {model.REG_KC1: 10, model.REG_KC2: 8, model.REG_KK1: 93, model.REG_KK2: 37,
             model.REG_DELAY_SCALE: 768, model.REG_GROUP_DELAY: -11921 & 0xFFFF}
    for address, value in gains.items():
        tracker.write(address, value, 0)
    tracker.loops[CHANNEL].start(1000, 107374182)
    return tracker


def epoch(tag, length):
    return model.Epoch(tag=tag, length=length, untimed=False, short=length < model.EPOCH_MIN_CHUNKS,
                       gap=False)


# the e_s of a one-chunk integration is noise (here +0.45 lobe cycle), and the next record finds
# the replica aligned (e_s -0.14 lobe cycle, envelope centred)
NOISY = dict(upper=0.25, lower=-0.2)
ALIGNED = dict(upper=-0.07, lower=0.07)


def first_loop_record(kind):
    tracker = started_tracker(kind)
    tracker.measure(CHANNEL, epoch(1, 1), dump(**NOISY))
    return tracker.measure(CHANNEL, epoch(161, 160), dump(**ALIGNED))


def with_and_without_skipped(kind):
    # the same loop records with and without a short record between them
    outcomes = []
    for middle in (False, True):
        tracker = started_tracker(kind)
        tracker.loops[CHANNEL].fresh = False
        tracker.measure(CHANNEL, epoch(161, 160), dump(upper=0.12, lower=-0.12))
        if middle:
            tracker.measure(CHANNEL, epoch(170, 9), dump(upper=0.15, lower=-0.15))
        last = tracker.measure(CHANNEL, epoch(320, 150), dump(upper=-0.15, lower=0.1))
        loop = tracker.loops[CHANNEL]
        outcomes.append((last.step, last.steps, last.resolved, last.code_error, last.flags,
                         loop.es_prev, loop.code_rate, loop.carrier_rate, tracker.due))
    return outcomes


class SkippedRecordTest(unittest.TestCase):
    def test_first_loop_record_after_a_start(self):
        m = first_loop_record(model.Tracker)
        self.assertLess(m.subcarrier_error, -9000)
        self.assertEqual((m.flags, m.step, m.steps), (0, 0, 0))
        self.assertEqual(m.resolved, m.subcarrier_error)

    def test_first_loop_record_fails_when_es_prev_is_taken(self):
        # the noisy e_s unwraps S to +1, and one record of disagreement does not step it back
        m = first_loop_record(SkippedSetsEsPrev)
        self.assertEqual((m.flags, m.step, m.steps), (0, 0, 1))

    def test_skipped_record_changes_no_loop_record(self):
        without, within = with_and_without_skipped(model.Tracker)
        self.assertEqual(without, within)

    def test_taking_es_prev_fails_the_same_check(self):
        without, within = with_and_without_skipped(SkippedSetsEsPrev)
        self.assertNotEqual(without, within)

    def test_skipped_record_reports_resolved_with_the_old_steps(self):
        tracker = started_tracker()
        loop = tracker.loops[CHANNEL]
        loop.steps = -1
        loop.es_prev = 5000
        m = tracker.measure(CHANNEL, epoch(1, 1), dump(**NOISY))
        self.assertEqual(m.flags, model.FLAG_SHORT | model.FLAG_FRESH | model.FLAG_SKIPPED)
        self.assertEqual((m.step, m.steps, loop.steps, loop.es_prev), (0, -1, -1, 5000))
        self.assertEqual(m.resolved, m.subcarrier_error - 65536)
        self.assertEqual(tracker.read(STATUS), m.resolved & model.MASK32)
        self.assertEqual(tracker.read(STATUS + 4), 0xFFFF)
        self.assertEqual(tracker.due, {})

    def test_start_after_the_snapshot_keeps_the_stored_delay(self):
        tracker = started_tracker()
        tracker.loops[CHANNEL].fresh = False
        tracker.measure(CHANNEL, epoch(161, 160), dump(upper=0.12, lower=-0.12))
        stored = tracker.read(STATUS)
        self.assertNotEqual(stored, 0)

        tracker.loops[CHANNEL].start(2000, 107374000)
        m = tracker.measure(CHANNEL, epoch(321, 160), dump(upper=-0.3, lower=0.3), restarted=True)
        self.assertEqual(m.flags, model.FLAG_FRESH | model.FLAG_SKIPPED)
        self.assertNotEqual(m.resolved & model.MASK32, stored)
        self.assertEqual(tracker.read(STATUS), stored)
        self.assertEqual(tracker.read(STATUS + 4), 1 << 16)


class SkippedRecordCaseTest(unittest.TestCase):
    # every channel of updates_phase but 21, which starts half a subcarrier period late and has
    # not yet stepped by the end of the case, starts within 0.1 chip, and its first epoch is one
    # chunk long
    def moved_steps(self):
        result = make_cases.simulate(make_cases.updates_phase())[-1]
        self.assertEqual(len(result.measurements), 3 * model.CHANNELS - 1)
        return [(m.tag, m.channel) for m in result.measurements if m.flags & model.FLAG_STEP or m.steps]

    def test_no_step_after_a_short_first_epoch(self):
        self.assertEqual(self.moved_steps(), [])

    def test_taking_es_prev_gives_false_steps(self):
        with mock.patch.object(model, "Tracker", SkippedSetsEsPrev):
            self.assertNotEqual(self.moved_steps(), [])


if __name__ == "__main__":
    unittest.main()
