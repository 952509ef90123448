import math
import unittest

import support  # noqa: F401
import trk_model as model


def pair(magnitude, cycles):
    return [int(round(magnitude * math.cos(2 * math.pi * cycles))),
            int(round(magnitude * math.sin(2 * math.pi * cycles)))]


def wrap16(value):
    return (value + 32768) % 65536 - 32768


class ArbitrationTest(unittest.TestCase):
    def test_agreement_leaves_steps(self):
        self.assertEqual(model.arbitrate(0, 1000, 3000, 20000), (0, 0, 3000, 3000, 4250))
        self.assertEqual(model.arbitrate(-2, 0, -500, -131572), (-2, 0, -131572, -32768, 0))

    def test_unwrap_threshold(self):
        # a jump of exactly half a lobe cycle is taken as it stands
        self.assertEqual(model.arbitrate(0, -16384, 16384, 16384)[0], 0)
        self.assertEqual(model.arbitrate(0, 16384, -16384, -16384)[0], 0)
        self.assertEqual(model.arbitrate(1, -16384, 16385, 16385), (0, 0, 16385, 16385, 0))
        self.assertEqual(model.arbitrate(-1, 16384, -16385, -16385), (0, 0, -16385, -16385, 0))

    def test_unwrap_follows_the_replica(self):
        # one step up, then e_s wraps while the code loop pulls the replica in
        steps, step, resolved, code_error, _ = model.arbitrate(1, -25000, 30000, 30000)
        self.assertEqual((steps, step, resolved, code_error), (0, 0, 30000, 30000))
        steps, step, resolved, code_error, _ = model.arbitrate(0, 30000, -30000, 35536)
        self.assertEqual((steps, step, resolved, code_error), (1, 0, 35536, 32767))

    def test_unwrap_and_step_in_one_record(self):
        # an es_prev far off unwraps, and one record of disagreement only moves the filter
        self.assertEqual(model.arbitrate(0, 30526, -9348, 1922), (1, 0, 56188, 32767, -13567))
        # with the filter already past -40000 the envelope steps back and clears it
        self.assertEqual(model.arbitrate(0, 30526, -9348, 1922, -40000), (0, -1, -9348, -9348, 0))

    def test_filter_gain(self):
        # a steady disagreement of one lobe cycle crosses the threshold in the third record
        disagreement = 0
        history = []
        for _ in range(3):
            steps, step, _, _, disagreement = model.arbitrate(0, 0, 0, 65536, disagreement)
            history.append((step, disagreement))
        self.assertEqual(history, [(0, 16384), (0, 28672), (1, 0)])
        # the shift rounds down, and the threshold itself is inside
        self.assertEqual(model.arbitrate(0, 0, 0, -1, 0)[4], -1)
        self.assertEqual(model.arbitrate(0, 0, 0, 32768, 32768)[1:5:3], (0, 32768))
        self.assertEqual(model.arbitrate(0, 0, 0, 32772, 32768)[1:5:3], (1, 0))

    def test_two_cycle_step_and_clamp(self):
        steps, step, resolved, code_error, disagreement = model.arbitrate(0, 0, 100, 131172, 131072)
        self.assertEqual((steps, step, resolved, code_error, disagreement), (2, 2, 131172, 32767, 0))
        self.assertEqual(model.arbitrate(-3, 0, 0, -196608)[3], -32768)

    def test_half_period_start(self):
        # the replica starts one lobe cycle ahead of the signal and the loop removes 40% of the
        # code loop's error per epoch, with an ideal envelope reading
        delay = 65536
        steps = 0
        es_prev = 0
        disagreement = 0
        flags = []
        for _ in range(14):
            subcarrier_error = wrap16(delay)
            steps, step, resolved, code_error, disagreement = model.arbitrate(
                steps, es_prev, subcarrier_error, delay, disagreement)
            if flags.count(1):
                self.assertEqual(resolved, delay)
            flags.append(step)
            es_prev = subcarrier_error
            delay -= (4 * code_error) // 10
        self.assertEqual(flags, [0, 0, 1] + [0] * 11)
        self.assertEqual(steps, 0)
        self.assertLess(abs(delay), 500)

    def test_out_of_range_inputs_are_refused(self):
        for arguments in ((0, 0, 32768, 0), (0, 0, -32769, 0), (0, -40000, 0, 0), (32768, 0, 0, 0),
                          (0, 0, 0, 1 << 24), (0, 0, 0, 0, 1 << 31)):
            with self.assertRaises(model.ModelError, msg=str(arguments)):
                model.arbitrate(*arguments)


class MeasureTest(unittest.TestCase):
    def setUp(self):
        self.tracker = model.Tracker()
        gains = {model.REG_KC1: 10, model.REG_KC2: 8, model.REG_KK1: 106, model.REG_KK2: 42,
                 model.REG_DELAY_SCALE: 768, model.REG_GROUP_DELAY: -12783 & 0xFFFF}
        for address, value in gains.items():
            self.tracker.write(address, value, 0)
        self.loop = model.ChannelLoop(carrier_frequency=1000, carrier_rate=1000, code_frequency=107374182,
                                      code_rate=107374182, steps=0, es_prev=0, resolved=0)
        self.tracker.loops[13] = self.loop
        self.epoch = model.Epoch(tag=321, length=160, untimed=False, short=False, gap=False)

    def measure(self, upper, lower, early, late, restarted=False):
        # accumulator order: lobe (upper, lower), tap (early, prompt, late), I then Q
        accumulators = pair(early, 0.1) + pair(100000, upper) + pair(late, 0.3)
        accumulators += pair(early, 0.2) + pair(100000, lower) + pair(late, 0.4)
        words = model.dump_words(5, accumulators, [0] * 12)
        return self.tracker.measure(13, self.epoch, words, restarted)

    def test_phases_and_loop_update(self):
        m = self.measure(upper=0.05, lower=-0.01, early=60000, late=40000)
        self.assertAlmostEqual(m.carrier_error / 65536, 0.02, delta=0.0002)
        self.assertAlmostEqual(m.subcarrier_error / 65536, 0.06, delta=0.0002)
        self.assertAlmostEqual(m.discriminator / 32768, 0.2, delta=0.0005)
        self.assertEqual(m.envelope_delay, ((m.discriminator * 768) >> 8) + 12783)
        self.assertEqual(m.step, 0)
        self.assertEqual(m.flags, 0)

        f_c = 1000 + ((m.carrier_error * 8) >> 8)
        self.assertEqual(self.loop.carrier_frequency, f_c)
        self.assertEqual(self.loop.carrier_rate, f_c + ((m.carrier_error * 10) >> 4))
        f_k = 107374182 + ((m.subcarrier_error * 42) >> 12)
        self.assertEqual(self.loop.code_rate, f_k + ((m.subcarrier_error * 106) >> 8))
        self.assertEqual(self.loop.resolved, m.subcarrier_error)
        self.assertEqual(self.loop.es_prev, m.subcarrier_error)
        self.assertEqual(self.tracker.due, {330: [13]})

        beats = self.tracker.loop_update(13)
        r_c = self.loop.carrier_rate
        r_k = self.loop.code_rate
        self.assertEqual(beats, [(1 << 60) | (5 << 57) | (0 << 55) | ((r_c + r_k) & model.MASK32),
                                 (1 << 60) | (5 << 57) | (1 << 55) | ((r_c - r_k) & model.MASK32),
                                 (1 << 60) | (5 << 57) | (2 << 55) | (r_k & model.MASK32)])

    def test_step_when_envelope_disagrees(self):
        # the envelope reads late by about half a period while the phases agree, and the filter
        # takes two such records to pass the threshold
        m = self.measure(upper=0.0, lower=0.0, early=90000, late=10000)
        self.assertEqual((m.step, self.loop.steps), (0, 0))
        self.assertEqual(self.loop.disagreement, (m.envelope_delay - m.subcarrier_error) >> 2)
        self.assertEqual(m.disagreement, self.loop.disagreement)
        m = self.measure(upper=0.0, lower=0.0, early=90000, late=10000)
        self.assertEqual(m.step, 1)
        self.assertEqual(m.code_error, 32767)
        self.assertEqual(self.loop.steps, 1)
        self.assertEqual(self.loop.disagreement, 0)
        self.assertEqual(self.loop.resolved, 65536 + m.subcarrier_error)
        self.assertTrue(m.flags & model.FLAG_STEP)

        # steps stays in the code loop's error in the next record, where the phases agree again
        frequency = self.loop.code_frequency
        m = self.measure(upper=0.0, lower=0.0, early=90000, late=10000)
        self.assertEqual((m.step, self.loop.steps), (0, 1))
        self.assertEqual(m.code_error, 32767)
        self.assertEqual(self.loop.code_frequency, frequency + ((m.code_error * 42) >> 12))

    def test_unwrap_in_a_record(self):
        self.loop.steps = 1
        self.loop.es_prev = -25000
        m = self.measure(upper=0.25, lower=-0.2, early=50000, late=50000)
        self.assertGreater(m.subcarrier_error, 29000)
        self.assertEqual((m.step, self.loop.steps), (0, 0))
        self.assertEqual(self.loop.resolved, m.subcarrier_error)
        self.assertFalse(m.flags & model.FLAG_STEP)

    def test_skipped_record_keeps_steps(self):
        self.loop.fresh = True
        self.loop.steps = 1
        self.loop.es_prev = 20000
        m = self.measure(upper=0.0, lower=0.0, early=10000, late=90000)
        self.assertEqual(m.flags, model.FLAG_FRESH | model.FLAG_SKIPPED)
        self.assertEqual((m.step, self.loop.steps, self.loop.carrier_rate, self.loop.code_rate),
                         (0, 1, 1000, 107374182))
        self.assertEqual(self.loop.es_prev, 20000)
        self.assertEqual(self.loop.resolved, m.subcarrier_error + 65536)
        self.assertFalse(self.loop.fresh)
        self.assertEqual(self.tracker.due, {})

    def test_short_and_gap_records_are_skipped(self):
        for epoch in (model.Epoch(tag=331, length=9, untimed=False, short=True, gap=False),
                      model.Epoch(tag=331, length=160, untimed=True, short=False, gap=True)):
            self.epoch = epoch
            m = self.measure(upper=0.1, lower=0.0, early=90000, late=10000)
            self.assertTrue(m.flags & model.FLAG_SKIPPED)
            self.assertNotEqual(m.subcarrier_error, 0)
            self.assertEqual((m.step, self.loop.steps, self.loop.es_prev), (0, 0, 0))
            self.assertEqual(self.loop.resolved, m.subcarrier_error)
        self.assertEqual(self.tracker.due, {})

    def test_restarted_channel_writes_nothing(self):
        self.loop.start(2000, 107374000)
        before = model.ChannelLoop(**vars(self.loop))
        m = self.measure(upper=0.1, lower=-0.1, early=90000, late=10000, restarted=True)
        self.assertEqual(m.flags, model.FLAG_FRESH | model.FLAG_SKIPPED)
        self.assertEqual(m.step, 0)
        self.assertEqual(self.loop, before)
        self.assertTrue(self.loop.fresh)
        self.assertEqual(self.tracker.due, {})


if __name__ == "__main__":
    unittest.main()
