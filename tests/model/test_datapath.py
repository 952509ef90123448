import random
import unittest

import numpy as np

import support  # noqa: F401
import trk_model as model

MASK32 = (1 << 32) - 1
COS = [2, 1, -1, -2, -2, -1, 1, 2]
SIN = [1, 2, 2, 1, -1, -2, -2, -1]


def slot_reference(words, chips, in_phase, quadrature, epoch, samples_per_cycle):
    # cycle by cycle, as the specification states it
    context = model.unpack_context(words)
    phases = [context.upper_phase, context.lower_phase]
    rates = [context.upper_rate, context.lower_rate]
    code_phase = context.code_phase
    code_rate = context.code_rate
    length = context.code_length
    filters = list(context.filters)
    accumulators = list(context.accumulators)
    saturated = list(context.saturated)
    if epoch:
        accumulators = [0] * 12
        saturated = [0] * 12

    position = 0
    while position < 256:
        lanes = min(samples_per_cycle, 256 - position)
        blocks = [0, 0, 0, 0]
        sums = [0, 0, 0]
        for lane in range(lanes):
            i = int(in_phase[position + lane])
            q = int(quadrature[position + lane])
            for lobe in range(2):
                index = ((phases[lobe] + lane * rates[lobe]) & MASK32) >> 29
                blocks[2 * lobe] += i * COS[index] + q * SIN[index]
                blocks[2 * lobe + 1] += q * COS[index] - i * SIN[index]
            point = code_phase + lane * code_rate
            for tap, offset in enumerate((1 << 30, 0, -(1 << 30))):
                chip = ((point + offset) >> 32) % length
                sums[tap] += 1 - 2 * int(chips[chip])
        for lobe in range(2):
            phases[lobe] = (phases[lobe] + lanes * rates[lobe]) & MASK32
        code_phase = (code_phase + lanes * code_rate) % (length << 32)
        for index in range(4):
            filters[index] = filters[index] + ((blocks[index] - filters[index]) >> 1)
        for lobe in range(2):
            for tap in range(3):
                for iq in range(2):
                    a = lobe * 6 + tap * 2 + iq
                    value, clamped = model.sat20(accumulators[a] + filters[2 * lobe + iq] * sums[tap])
                    accumulators[a] = value
                    saturated[a] |= int(clamped)
        position += lanes
    return accumulators, saturated, phases, code_phase, filters


def random_words(rng, length, accumulator_range, near_limit=False):
    accumulators = [rng.randrange(-accumulator_range, accumulator_range) for _ in range(12)]
    if near_limit:
        accumulators = [rng.choice((model.ACC_MIN + v, model.ACC_MAX - v)) for v in accumulators]
    saturated = [rng.randrange(2) for _ in range(12)]
    words = [model.accumulator_word(accumulators, saturated, index) for index in range(4)]
    words.append(rng.randrange(1 << 64))
    filters = [rng.randrange(-96, 97) for _ in range(4)]
    code_phase = rng.randrange(length << 32)
    words.append(code_phase | ((filters[0] & 0x1FF) << 44) | ((filters[1] & 0x1FF) << 53))
    words.append(rng.randrange(1 << 64))
    code_rate = rng.randrange(1 << 30)
    words.append(code_rate | ((length - 1) << 32) | ((filters[2] & 0x1FF) << 45) | ((filters[3] & 0x1FF) << 54))
    return words


class DatapathTest(unittest.TestCase):
    def run_against_reference(self, samples_per_cycle, epoch, accumulator_range, amplitude, seed, steady=False):
        rng = random.Random(seed)
        numbers = np.random.default_rng(seed)
        array = model.ChannelArray(samples_per_cycle)
        array.code_memory[:] = numbers.integers(0, 1 << 63, size=array.code_memory.shape, dtype=np.uint64)
        array.code_memory[:] |= numbers.integers(0, 2, size=array.code_memory.shape, dtype=np.uint64) << np.uint64(63)
        channels = rng.sample(range(model.CHANNELS), 12)
        for channel in channels:
            array.context[channel] = random_words(rng, rng.choice((1, 63, 64, 1023, 4096)), accumulator_range,
                                                  near_limit=steady)
            if steady:
                array.context[channel][6] = 0
                array.context[channel][7] &= ~model.MASK32
            array.enabled[channel] = True
        before = {channel: list(array.context[channel]) for channel in channels}
        in_phase = numbers.integers(-amplitude, amplitude, size=256, endpoint=False)
        quadrature = numbers.integers(-amplitude, amplitude, size=256, endpoint=False)
        in_phase = np.clip(in_phase, -8, 7)
        quadrature = np.clip(quadrature, -8, 7)
        if steady:
            in_phase[:] = 7
            quadrature[:] = -8

        dumps = array.run_chunk(in_phase, quadrature, epoch)
        limits = sum(1 for channel in channels
                     for value in model.unpack_context(array.context[channel]).accumulators
                     if value in (model.ACC_MIN, model.ACC_MAX))

        self.assertEqual(sorted(dumps), sorted(channels) if epoch else [])
        for channel in channels:
            chips = array.code_bits(channel)
            accumulators, saturated, phases, code_phase, filters = slot_reference(
                before[channel], chips, in_phase, quadrature, epoch, samples_per_cycle)
            after = model.unpack_context(array.context[channel])
            self.assertEqual(after.accumulators, accumulators, channel)
            self.assertEqual(after.saturated, saturated, channel)
            self.assertEqual([after.upper_phase, after.lower_phase], phases, channel)
            self.assertEqual(after.code_phase, code_phase, channel)
            self.assertEqual(after.filters, filters, channel)
            self.assertEqual(array.context[channel][6], before[channel][6])
            self.assertEqual(array.context[channel][7] & ((1 << 45) - 1), before[channel][7] & ((1 << 45) - 1))
            if epoch:
                old = model.unpack_context(before[channel])
                self.assertEqual(model.decode_dump(dumps[channel]), (old.accumulators, old.saturated))
        return limits

    def test_four_lanes(self):
        for seed in range(3):
            self.run_against_reference(4, False, 1000, 8, seed)

    def test_three_lanes(self):
        for seed in range(3):
            self.run_against_reference(3, False, 1000, 8, 10 + seed)

    def test_epoch_chunk(self):
        self.run_against_reference(4, True, 500000, 8, 20)
        self.run_against_reference(3, True, 500000, 8, 21)

    def test_saturation(self):
        # a constant input with stopped NCOs adds the same large product every cycle, so
        # accumulators that start anywhere in range clamp within the chunk
        self.assertGreater(self.run_against_reference(4, False, 20000, 8, 30, steady=True), 20)
        self.assertGreater(self.run_against_reference(3, False, 20000, 8, 31, steady=True), 20)
        self.run_against_reference(4, True, 20000, 8, 32, steady=True)

    def test_code_rate_of_a_quarter_chip_is_refused(self):
        array = model.ChannelArray(4)
        array.context[6] = [0] * 8
        array.context[6][7] = (1022 << 32) | (model.QUARTER_CHIP - 1)
        array.enabled[6] = True
        samples = np.ones(256, dtype=np.int64)
        array.run_chunk(samples, samples, False)
        array.context[6][7] = (1022 << 32) | model.QUARTER_CHIP
        with self.assertRaises(model.ModelError):
            array.run_chunk(samples, samples, False)

    def test_disabled_slot_is_left_alone(self):
        array = model.ChannelArray(4)
        array.context[5] = list(range(1, 9))
        array.run_chunk(np.ones(256, dtype=np.int64), np.ones(256, dtype=np.int64), True)
        self.assertEqual(array.context[5], list(range(1, 9)))


class UpdateBusTest(unittest.TestCase):
    def test_kinds(self):
        array = model.ChannelArray(4)
        array.context[10] = [0] * 8
        array.context[10][6] = 0x1111111122222222
        array.context[10][7] = 0x7FFFF00033333333
        array.receive(1, model.field_beat(2, model.FIELD_UPPER_RATE, 0xAAAAAAAA))
        array.receive(1, model.field_beat(2, model.FIELD_LOWER_RATE, 0xBBBBBBBB))
        array.receive(1, model.field_beat(2, model.FIELD_CODE_RATE, 0xCCCCCCCC))
        self.assertEqual(array.context[10][6], 0xBBBBBBBBAAAAAAAA)
        self.assertEqual(array.context[10][7], 0x7FFFF000CCCCCCCC)

        array.receive(1, (model.UPD_CONTEXT << 60) | (2 << 57) | (4 << 52))
        array.receive(1, 0x0123456789ABCDEF)
        self.assertEqual(array.context[10][4], 0x0123456789ABCDEF)

        array.receive(3, (model.UPD_CODE << 60) | (1 << 59) | (0x45 << 48))
        array.receive(3, 0xFEDCBA9876543210)
        self.assertEqual(int(array.code_memory[3, 1, 0x45]), 0xFEDCBA9876543210)

        array.receive(1, model.enable_beat(2, True))
        self.assertTrue(array.enabled[10])
        array.receive(1, (7 << 60) | (2 << 57))
        array.receive(1, model.enable_beat(2, False))
        self.assertFalse(array.enabled[10])

    def test_code_bits_order(self):
        array = model.ChannelArray(4)
        array.receive(2, (model.UPD_CODE << 60) | (1 << 59) | ((64 + 1) << 48))
        array.receive(2, 0b101)
        chips = array.code_bits(8 * 2 + 3)
        self.assertEqual(list(chips[64:68]), [1, 0, 1, 0])
        self.assertEqual(int(chips.sum()), 2)


if __name__ == "__main__":
    unittest.main()
