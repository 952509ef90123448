from dataclasses import dataclass

import numpy as np

import boc_signal
import trk_model as model

CODE_LENGTH = 1023
NOISE_SIGMA = 2.5

# from loop_study.py
DEFAULT_GAINS = {
    model.REG_KC1: 10,
    model.REG_KC2: 8,
    model.REG_KK1: 93,
    model.REG_KK2: 37,
    model.REG_DELAY_SCALE: 1280,
    model.REG_GROUP_DELAY: -18686 & 0xFFFF,
    model.REG_SC_RATIO: 1,
}


@dataclass
class ChannelSetup:
    channel: int
    satellite: boc_signal.Satellite
    start_phase: float
    doppler_estimate: float

    @property
    def carrier_rate(self):
        return rate_word((self.doppler_estimate + self.satellite.carrier_offset) / boc_signal.SAMPLE_RATE)

    @property
    def code_rate(self):
        chips = boc_signal.CHIP_RATE * (1.0 + self.doppler_estimate / boc_signal.CARRIER_FREQUENCY)
        return rate_word(chips / boc_signal.SAMPLE_RATE)


def rate_word(cycles_per_sample):
    return int(round(cycles_per_sample * 2.0 ** 32)) & model.MASK32


def make_satellites(count, seed, cn0=(46.0, 50.0), doppler=4000.0, code_error=0.1,
                    doppler_error=15.0, code_length=CODE_LENGTH, carrier_offset=0.0):
    # code_length is one length for all, or a sequence that channel index k takes modulo its size
    lengths = np.atleast_1d(code_length)
    rng = np.random.default_rng(seed)
    setups = []
    for index in range(count):
        length = int(lengths[index % len(lengths)])
        code = boc_signal.random_code(length, seed * 1000 + index)
        start_phase = rng.uniform(0.0, length)
        satellite = boc_signal.Satellite(
            code=code,
            code_phase=start_phase + rng.uniform(-code_error, code_error),
            doppler=rng.uniform(-doppler, doppler),
            carrier_phase=rng.uniform(0.0, 1.0),
            cn0=rng.uniform(*cn0),
            carrier_offset=carrier_offset,
        )
        estimate = satellite.doppler + rng.uniform(-doppler_error, doppler_error)
        setups.append(ChannelSetup(channel=index, satellite=satellite, start_phase=start_phase,
                                   doppler_estimate=estimate))
    return setups


def code_words(code):
    words = []
    for first in range(0, len(code), 64):
        value = 0
        for position, chip in enumerate(code[first:first + 64]):
            value |= int(chip) << position
        words.append(value)
    return words


def code_load_writes(channel, code):
    partition, slot = divmod(channel, model.SLOTS)
    writes = []
    for word, value in enumerate(code_words(code)):
        address = ((slot >> 1) * 64 + word) | ((slot & 1) << 8) | (partition << 9)
        writes.append((model.REG_CODE_DATA_LO, value & model.MASK32))
        writes.append((model.REG_CODE_DATA_HI, value >> 32))
        writes.append((model.REG_CODE_ADDR, address))
    return writes


def start_writes(setup):
    length = len(setup.satellite.code)
    phase = setup.start_phase % length
    chip = int(np.floor(phase))
    fraction = int(round((phase - chip) * 2.0 ** 32)) & model.MASK32
    return [
        (model.REG_CH_CARR_RATE, setup.carrier_rate),
        (model.REG_CH_CODE_RATE, setup.code_rate),
        (model.REG_CH_CODE_PHASE_FRAC, fraction),
        (model.REG_CH_CODE_PHASE_CHIP, chip | ((length - 1) << 16)),
        (model.REG_CH_CMD, 0x100 | setup.channel),
    ]


def stop_writes(channel):
    return [(model.REG_CH_CMD, channel)]


def setup_writes(setups, gains=None):
    writes = [(address, value) for address, value in (gains or DEFAULT_GAINS).items()]
    for setup in setups:
        writes += code_load_writes(setup.channel, setup.satellite.code)
    for setup in setups:
        writes += start_writes(setup)
    return writes


def mid_chunk(chunk):
    return chunk * model.CHUNK_SAMPLES + model.CHUNK_SAMPLES // 2


def synthesize(satellites, chunks, seed):
    return boc_signal.synthesize(satellites, chunks * model.CHUNK_SAMPLES, NOISE_SIGMA, seed)


def code_error(setup, context_words, sample):
    # chips, positive when the signal is ahead of the replica
    length = len(setup.satellite.code)
    replica = model.bits(context_words[5], 0, 44) / 2.0 ** 32
    error = (setup.satellite.code_phase_at(sample) - replica) % length
    return error - length if error > length / 2 else error


def carrier_error(setup, context_words, sample):
    # cycles, folded into half a cycle
    upper = model.bits(context_words[4], 0, 32) / 2.0 ** 32
    lower = model.bits(context_words[4], 32, 32) / 2.0 ** 32
    replica = (upper + lower) / 2.0
    error = (setup.satellite.carrier_phase_at(sample) - replica) % 0.5
    return error - 0.5 if error > 0.25 else error
