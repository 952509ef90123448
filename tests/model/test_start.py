import unittest
from unittest import mock

import numpy as np

import support  # noqa: F401
import scenario
import trk_model as model

ALIGNMENT_LIMIT = 8192


class StartPhaseTest(unittest.TestCase):
    def test_rule(self):
        self.assertEqual(model.start_phases(0, 1), (0xC0000000, 0x40000000))
        self.assertEqual(model.start_phases(1 << 30, 1), (0, 0))
        self.assertEqual(model.start_phases(3 << 30, 1), (0x80000000, 0x80000000))
        self.assertEqual(model.start_phases(0x20000000, 2), (0, 0))
        lobe = (0x12345678 * 3 - (1 << 30)) % (1 << 32)
        self.assertEqual(model.start_phases(0x12345678, 3), (lobe, (1 << 32) - lobe))

    def test_start_writes_the_phases(self):
        tracker = model.Tracker()
        for address, data in ((model.REG_SC_RATIO, 2), (model.REG_CH_CODE_PHASE_FRAC, 0x12345678),
                              (model.REG_CH_CODE_PHASE_CHIP, 17 | (1022 << 16)),
                              (model.REG_CH_CMD, 0x100 | 21)):
            tracker.write(address, data, 0)
        tracker.window(0)
        upper, lower = model.start_phases(0x12345678, 2)
        words = tracker.array.context[21]
        self.assertEqual(words[4], upper | (lower << 32))
        self.assertEqual(words[5], (17 << 32) | 0x12345678)
        self.assertEqual((tracker.loops[21].steps, tracker.loops[21].es_prev, tracker.loops[21].fresh),
                         (0, 0, True))

    def test_sc_ratio_is_read_when_the_start_is_sent(self):
        tracker = model.Tracker()
        carrier = 0x00100000
        code = 0x06666666
        for address, data in ((model.REG_SC_RATIO, 1), (model.REG_CH_CARR_RATE, carrier),
                              (model.REG_CH_CODE_RATE, code), (model.REG_CH_CODE_PHASE_FRAC, 0x12345678),
                              (model.REG_CH_CODE_PHASE_CHIP, 17 | (1022 << 16)),
                              (model.REG_CH_CMD, 0x100 | 21), (model.REG_SC_RATIO, 3)):
            tracker.write(address, data, 5)
        tracker.window(5)
        upper, lower = model.start_phases(0x12345678, 3)
        words = tracker.array.context[21]
        self.assertEqual(words[4], upper | (lower << 32))
        self.assertEqual(words[6], ((carrier + 3 * code) & model.MASK32)
                         | (((carrier - 3 * code) & model.MASK32) << 32))


def aligned_errors(seed=61, count=8, cn0=56.0, chunks=155):
    # every replica starts exactly on its signal, at random code phase fractions, with the loops held
    setups = scenario.make_satellites(count, seed, cn0=(cn0, cn0), code_error=0.0, doppler_error=0.0)
    for index, setup in enumerate(setups):
        setup.start_phase = np.floor(setup.start_phase) + (index + 0.3) / count
        setup.satellite.code_phase = setup.start_phase
    gains = {model.REG_KC1: 0, model.REG_KC2: 0, model.REG_KK1: 0, model.REG_KK2: 0,
             model.REG_DELAY_SCALE: 768, model.REG_GROUP_DELAY: 0, model.REG_SC_RATIO: 1}
    in_phase, quadrature = scenario.synthesize([s.satellite for s in setups], chunks, seed)
    events = [("S", scenario.mid_chunk(1)), ("S", scenario.mid_chunk(152))]
    result = model.run(in_phase, quadrature, scenario.setup_writes(setups, gains), events)
    fractions = [s.start_phase % 1.0 for s in setups]
    errors = [m.subcarrier_error for m in result.measurements if m.tag == 152]
    return np.array(fractions), np.array(errors)


RULE = model.start_phases


def mirrored(fraction, sc_ratio):
    upper, lower = RULE(fraction, sc_ratio)
    return lower, upper


class AlignmentTest(unittest.TestCase):
    def test_subcarrier_error_is_small_at_alignment(self):
        fractions, errors = aligned_errors()
        self.assertEqual(len(errors), 8)
        self.assertLess(np.abs(errors).max(), ALIGNMENT_LIMIT, errors)

    def test_mirrored_phases_fail_the_same_check(self):
        with mock.patch.object(model, "start_phases", mirrored):
            fractions, errors = aligned_errors()
        self.assertGreater(np.abs(errors).max(), ALIGNMENT_LIMIT, errors)

        # the mirrored pair leaves 4 x (fraction - 1/4) lobe cycles
        expected = (fractions - 0.25) * 4 * model.LOBE_CYCLE
        residual = (errors - expected + model.HALF_LOBE_CYCLE) % model.LOBE_CYCLE - model.HALF_LOBE_CYCLE
        self.assertLess(np.abs(residual).max(), ALIGNMENT_LIMIT, residual)


if __name__ == "__main__":
    unittest.main()
