import math
from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 40.92e6
CHIP_RATE = 1.023e6
CARRIER_FREQUENCY = 1575.42e6
BLOCK_SAMPLES = 1 << 16


@dataclass
class Satellite:
    code: np.ndarray
    code_phase: float
    doppler: float
    carrier_phase: float
    cn0: float
    subcarrier_ratio: int = 1
    # the front end's intermediate frequency in Hz, which moves the carrier and not the code
    carrier_offset: float = 0.0
    # sign changes as (first sample, sign) in order, where a sign of 0 switches the satellite off
    data: tuple = ()

    @property
    def code_rate(self):
        return CHIP_RATE * (1.0 + self.doppler / CARRIER_FREQUENCY) / SAMPLE_RATE

    @property
    def carrier_rate(self):
        return (self.doppler + self.carrier_offset) / SAMPLE_RATE

    def code_phase_at(self, sample):
        return self.code_phase + self.code_rate * sample

    def carrier_phase_at(self, sample):
        return self.carrier_phase + self.carrier_rate * sample


def random_code(length, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 2, size=length, dtype=np.uint8)


def amplitude(cn0, noise_sigma):
    # complex noise of sigma per component has N0 = 2 sigma^2 / fs
    return noise_sigma * math.sqrt(2.0 * 10.0 ** (cn0 / 10.0) / SAMPLE_RATE)


def baseband(satellite, first, count, noise_sigma):
    n = np.arange(first, first + count, dtype=np.float64)
    code_phase = satellite.code_phase + satellite.code_rate * n
    length = len(satellite.code)
    chip = np.floor(code_phase).astype(np.int64) % length
    chips = 1.0 - 2.0 * satellite.code[chip]

    # sine-phased subcarrier: positive in the first half of each period
    subcarrier_phase = code_phase * satellite.subcarrier_ratio
    subcarrier = np.where(subcarrier_phase - np.floor(subcarrier_phase) < 0.5, 1.0, -1.0)

    carrier = 2.0 * np.pi * (satellite.carrier_phase + satellite.carrier_rate * n)
    scale = amplitude(satellite.cn0, noise_sigma)
    return scale * data_signs(satellite, n) * chips * subcarrier * np.exp(1j * carrier)


def data_signs(satellite, n):
    signs = np.ones(len(n))
    for first, sign in satellite.data:
        signs[n >= first] = sign
    return signs


def synthesize(satellites, samples, noise_sigma, seed):
    rng = np.random.default_rng(seed)
    in_phase = np.empty(samples, dtype=np.int8)
    quadrature = np.empty(samples, dtype=np.int8)

    for first in range(0, samples, BLOCK_SAMPLES):
        count = min(BLOCK_SAMPLES, samples - first)
        signal = np.zeros(count, dtype=np.complex128)
        for satellite in unique(satellites):
            signal += baseband(satellite, first, count, noise_sigma)
        noise = rng.standard_normal((2, count)) * noise_sigma
        in_phase[first:first + count] = quantize(signal.real + noise[0])
        quadrature[first:first + count] = quantize(signal.imag + noise[1])

    return in_phase, quadrature


def unique(satellites):
    # channels that track one satellite share its object, which is synthesized once
    seen = set()
    for satellite in satellites:
        if id(satellite) not in seen:
            seen.add(id(satellite))
            yield satellite


def quantize(values):
    # mid-tread 4-bit converter, two's complement -8..7
    return np.clip(np.floor(values + 0.5), -8, 7).astype(np.int8)


def sample_bytes(in_phase, quadrature):
    return ((in_phase.astype(np.int64) & 15) << 4) | (quadrature.astype(np.int64) & 15)
