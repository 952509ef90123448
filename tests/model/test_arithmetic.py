import math
import random
import unittest

import support  # noqa: F401
import trk_model as model

CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(14))


class Sat20Test(unittest.TestCase):
    def test_limits(self):
        self.assertEqual(model.sat20(524287), (524287, False))
        self.assertEqual(model.sat20(524288), (524287, True))
        self.assertEqual(model.sat20(-524288), (-524288, False))
        self.assertEqual(model.sat20(-524289), (-524288, True))
        self.assertEqual(model.sat20(12345), (12345, False))


class CordicTest(unittest.TestCase):
    def check_range(self, low, high, angle_bound, magnitude_bound):
        rng = random.Random(low)
        for _ in range(20000):
            magnitude = rng.uniform(low, high)
            angle = rng.uniform(-math.pi, math.pi)
            i = int(round(magnitude * math.cos(angle)))
            q = int(round(magnitude * math.sin(angle)))
            if max(abs(i), abs(q)) > 524287:
                continue
            m, z = model.cordic_vector(i, q)
            reference = math.atan2(q, i) / (2 * math.pi) * 65536
            error = (z - reference + 32768) % 65536 - 32768
            self.assertLessEqual(abs(error), angle_bound, (i, q, z, reference))
            expected = math.hypot(i, q) * CORDIC_GAIN
            self.assertLessEqual(abs(m - expected), magnitude_bound * expected, (i, q, m, expected))

    def test_large_inputs(self):
        # the residual after 14 steps is atan(2^-13), 1.3 units, and the table rounds by 0.5 at most
        self.check_range(4096, 520000, 5, 0.0005)

    def test_small_inputs(self):
        # two guard bits only, so the truncated shifts dominate below a magnitude of 4096
        self.check_range(256, 4096, 64, 0.01)

    def test_extremes(self):
        for i, q in ((-524288, -524288), (524287, -524288), (-524288, 0), (0, 524287), (0, 0)):
            m, z = model.cordic_vector(i, q)
            self.assertGreaterEqual(m, 0)
            self.assertLess(m, 1 << 24)
            self.assertLess(z, 65536)
        self.assertLessEqual(abs(model.cordic_vector(-100000, 0)[1] - 0x8000), 2)
        self.assertLessEqual(abs(model.cordic_vector(0, 100000)[1] - 0x4000), 2)
        self.assertLessEqual(abs(model.cordic_vector(0, -100000)[1] - 0xC000), 2)


class DividerTest(unittest.TestCase):
    def test_against_fractions(self):
        rng = random.Random(7)
        cases = [(0, 0), (0, 5), (5, 0), (1, 1), (16777215, 16777215), (16777215, 0), (0, 16777215)]
        cases += [(rng.randrange(1 << 24), rng.randrange(1 << 24)) for _ in range(20000)]
        for early, late in cases:
            result = model.envelope_discriminator(early, late)
            if early + late == 0:
                self.assertEqual(result, 0)
                continue
            exact = (early - late) * 32768 / (early + late)
            expected = max(-32768, min(32767, math.trunc(exact)))
            # trunc of a float ratio can land one step off where the ratio is an exact integer
            if abs(exact - round(exact)) < 1e-6:
                expected = max(-32768, min(32767, int(round(exact))))
            self.assertEqual(result, expected, (early, late))

    def test_sign_and_clamp(self):
        self.assertEqual(model.envelope_discriminator(100, 0), 32767)
        self.assertEqual(model.envelope_discriminator(0, 100), -32768)
        self.assertEqual(model.envelope_discriminator(3, 1), 16384)
        self.assertEqual(model.envelope_discriminator(1, 3), -16384)
        self.assertEqual(model.envelope_discriminator(2, 1), 10922)
        self.assertEqual(model.envelope_discriminator(1, 2), -10922)


if __name__ == "__main__":
    unittest.main()
