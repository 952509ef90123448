#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from dataclasses import dataclass, field

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

import boc_signal
import scenario
import trk_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
PACKAGE = os.path.join(ROOT, "rtl", "trk_pkg.sv")
EPOCH_CHUNKS = 160
TAIL_CHUNKS = 12
STATUS_DELAY = 11

# the first epoch one chunk after the start, then each after the least accepted spacing
SHORTEST_EPOCHS = [1, 1 + model.EPOCH_MIN_CHUNKS, 1 + 2 * model.EPOCH_MIN_CHUNKS]

# the filtered comparison steps the early starts in their third record whose loops run, and the
# last epoch shows them after the step
HALF_PERIOD_EPOCHS = 5

# codes of 511 chips keep the setup short; the workload's slots take lengths that differ from
# one slot to the next, up to the largest, and its front end has a low IF that puts the upper
# lobe below zero
SHORT_CODE = 511
WORKLOAD_CODES = (4096, 1023, 511, 767, 255, 1023, 639, 895)
WORKLOAD_IF = -1.5e6


@dataclass
class Case:
    name: str
    setups: list
    strobes: list
    chunks: int
    seed: int
    events: list = field(default_factory=list)
    extra_satellites: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    traced: list = field(default_factory=list)


def status_reads(chunk, channels, registers=(0, 4, 8, 12)):
    sample = scenario.mid_chunk(chunk)
    return [(sample, model.REG_CH_STAT + 16 * c + r) for c in channels for r in registers]


def after_epochs(tags, chunks, channels):
    reads = []
    for tag in tags:
        if tag + STATUS_DELAY < chunks:
            reads += status_reads(tag + STATUS_DELAY, channels)
    return reads


def workload():
    setups = scenario.make_satellites(model.CHANNELS, seed=21, code_length=WORKLOAD_CODES,
                                      carrier_offset=WORKLOAD_IF)
    tags = [1, 1 + EPOCH_CHUNKS]
    chunks = tags[-1] + TAIL_CHUNKS
    return Case(name="workload", setups=setups, strobes=tags, chunks=chunks, seed=21,
                reads=after_epochs(tags, chunks, range(model.CHANNELS)))


def half_period():
    setups = scenario.make_satellites(model.CHANNELS, seed=22, code_length=SHORT_CODE)

    # one channel per partition starts half a subcarrier period (one lobe-phase cycle) off; they
    # get strong signals, since at 48 dB-Hz the envelope misses a replica half a period early
    # in about half the epochs
    offsets = ((3, 0.5), (12, -0.5), (21, 0.5), (30, -0.5))
    for channel, offset in offsets:
        half_period_off(setups[channel], offset)

    tags = [1 + k * model.EPOCH_MIN_CHUNKS for k in range(HALF_PERIOD_EPOCHS)]
    chunks = tags[-1] + TAIL_CHUNKS
    return Case(name="half_period", setups=setups, strobes=tags, chunks=chunks, seed=22,
                reads=after_epochs(tags, chunks, range(model.CHANNELS)),
                traced=[channel for channel, _ in offsets])


def half_period_off(setup, offset):
    setup.satellite.code_phase = setup.start_phase + offset
    setup.satellite.cn0 = 56.0


def saturating(setups, source, carrier_phase, channels, reverse, end):
    # a strong satellite, aligned with its replica, that several channels track; its sign
    # reverses at chunk reverse, before the end of the integration at chunk end, so that every
    # accumulator it saturated has left the limit by the last chunk
    satellite = setups[source].satellite
    satellite.cn0 = 88.0
    satellite.code_phase = setups[source].start_phase
    satellite.carrier_phase = carrier_phase
    satellite.data = ((reverse * model.CHUNK_SAMPLES, -1.0), (end * model.CHUNK_SAMPLES, 0.0))
    for channel in channels:
        setups[channel] = scenario.ChannelSetup(channel=channel, satellite=satellite,
                                                start_phase=setups[source].start_phase,
                                                doppler_estimate=satellite.doppler)


def strobes():
    setups = scenario.make_satellites(model.CHANNELS, seed=23, code_length=SHORT_CODE)

    # slots 6 and 7 of every partition track two strong satellites, at carrier phases that put
    # the one on slot 6 in +I and the one on slot 7 in -Q; reassign takes the other signs
    saturating(setups, 30, 0.0, (6, 14, 22, 30), 122, 162)
    saturating(setups, 31, 0.75, (7, 15, 23, 31), 122, 162)

    # epoch 1 by strobe, 162 forced, 171 held until 162's updates are out (short)
    accepted = [1, 165]
    early = [2, 3, 166]
    chunks = 171 + TAIL_CHUNKS
    reads = after_epochs([1], chunks, range(model.CHANNELS))
    reads += status_reads(chunks - 1, range(model.CHANNELS))
    for chunk in (12, chunks - 1):
        reads.append((scenario.mid_chunk(chunk), model.REG_EARLY_COUNT))
        reads.append((scenario.mid_chunk(chunk), model.REG_EPOCH_TAG))
    return Case(name="strobes", setups=setups, strobes=sorted(accepted + early), chunks=chunks,
                seed=23, reads=reads)


def restart(setup, channel, chunk):
    # the spare's start phase must hold at the chunk where its start lands
    sample = chunk * model.CHUNK_SAMPLES
    error = setup.satellite.code_phase - setup.start_phase
    setup.satellite.code_phase = setup.start_phase + error - setup.satellite.code_rate * sample
    setup.channel = channel
    return setup


def handover(setup, chunk, error):
    # a new start on the same satellite, its replica error chips behind at chunk
    sample = chunk * model.CHUNK_SAMPLES
    return scenario.ChannelSetup(channel=setup.channel, satellite=setup.satellite,
                                 start_phase=setup.satellite.code_phase_at(sample) - error,
                                 doppler_estimate=setup.doppler_estimate)


def reassign():
    setups = scenario.make_satellites(model.CHANNELS, seed=24, code_length=SHORT_CODE)
    tags = SHORTEST_EPOCHS[:2]
    chunks = tags[-1] + TAIL_CHUNKS

    # slots 6 and 7 saturate as in strobes, in -I and +Q
    saturating(setups, 30, 0.5, (6, 14, 22, 30), 112, 151)
    saturating(setups, 31, 0.2625, (7, 15, 23, 31), 112, 151)

    # after the snapshot of epoch 151 and before its measurement: channel 1, stopped before the
    # snapshot, starts again and gets no record; 17 restarts and 25 stops, and both records come
    # out fresh with the loops skipped and leave the channels' status as it was
    events = [("W", scenario.mid_chunk(100), a, d) for a, d in scenario.stop_writes(1)]
    events += [("W", scenario.mid_chunk(152), a, d)
               for a, d in scenario.start_writes(handover(setups[1], 152, 0.05))]
    events += [("W", scenario.mid_chunk(152), a, d)
               for a, d in scenario.start_writes(handover(setups[17], 152, -0.05))]
    events += [("W", scenario.mid_chunk(152), a, d) for a, d in scenario.stop_writes(25)]

    return Case(name="reassign", setups=setups, strobes=tags, chunks=chunks, seed=24,
                events=events, reads=after_epochs(tags, chunks, range(model.CHANNELS)))


def header_lookalikes(code, slot):
    # word 0 as kind 4 with enable 0, word 1 as kind 1 on the upper rate, both for slot
    chips = {0: 0, 60: 0, 61: 0, 62: 1, 63: 0, 124: 1, 125: 0, 126: 0, 127: 0, 119: 0, 120: 0}
    for bit in range(3):
        chips[57 + bit] = (slot >> bit) & 1
        chips[121 + bit] = (slot >> bit) & 1
    for chip, value in chips.items():
        code[chip] = value


def updates_phase():
    setups = scenario.make_satellites(model.CHANNELS, seed=26, code_length=SHORT_CODE)
    # the case ends before the status reads that would follow its last epoch
    tags = SHORTEST_EPOCHS
    chunks = tags[-1] + STATUS_DELAY

    # channel 21 starts half a subcarrier period late and takes its step in epoch 151
    half_period_off(setups[21], 0.5)

    # the first two code words of slot 2 in every partition are loaded again while the channels
    # track, and read as a slot disable and a rate write of slot 5 if taken for update headers
    reloads = (2, 10, 18, 26)
    for channel in reloads:
        header_lookalikes(setups[channel].satellite.code, 5)

    # channels 0 and 9 move to new satellites and 1 is stopped, after their records of epoch
    # 151 and before the release of its updates before chunk 160, which are cancelled
    spares = scenario.make_satellites(2, seed=25, code_length=SHORT_CODE)
    first = restart(spares[0], 0, 158)
    second = restart(spares[1], 9, 157)
    events = []
    for channel in reloads:
        events += [("W", scenario.mid_chunk(60), a, d)
                   for a, d in scenario.code_load_writes(channel, setups[channel].satellite.code)[:6]]
    events += [("W", scenario.mid_chunk(152), a, d) for a, d in scenario.code_load_writes(0, first.satellite.code)]
    events += [("W", scenario.mid_chunk(153), a, d) for a, d in scenario.code_load_writes(9, second.satellite.code)]
    events += [("W", scenario.mid_chunk(155), a, d) for a, d in scenario.stop_writes(1)]
    events += [("W", scenario.mid_chunk(157), a, d) for a, d in scenario.start_writes(second)]
    events += [("W", scenario.mid_chunk(158), a, d) for a, d in scenario.start_writes(first)]

    return Case(name="updates_phase", setups=setups, strobes=tags, chunks=chunks, seed=26,
                events=events, extra_satellites=[first.satellite, second.satellite],
                reads=after_epochs(tags, chunks, range(model.CHANNELS)), traced=[21])


ALL_CASES = (workload, half_period, strobes, reassign, updates_phase)


def case_events(case):
    events = [("S", scenario.mid_chunk(chunk)) for chunk in case.strobes]
    events += case.events
    return sorted(events, key=lambda event: event[1])


def package_samples_per_cycle():
    if os.path.exists(PACKAGE):
        with open(PACKAGE) as handle:
            found = re.search(r"SAMPLES_PER_CYCLE\s*=\s*(\d+)", handle.read())
        if found:
            return int(found.group(1))
    return 4


def tracked_channels(case):
    moved = {event[3] & 31 for event in case.events if event[2] == model.REG_CH_CMD}
    return [s.channel for s in case.setups if s.channel not in moved]


def simulate(case, samples_per_cycle=4):
    satellites = [s.satellite for s in case.setups] + case.extra_satellites
    in_phase, quadrature = scenario.synthesize(satellites, case.chunks, case.seed)
    setup = scenario.setup_writes(case.setups)
    events = case_events(case)
    channels = tracked_channels(case)
    tracked = [s for s in case.setups if s.channel in channels]

    def observe(chunk, tracker):
        sample = (chunk + 1) * model.CHUNK_SAMPLES
        code = [scenario.code_error(s, tracker.array.context[s.channel], sample) for s in tracked]
        carrier = [scenario.carrier_error(s, tracker.array.context[s.channel], sample) for s in tracked]
        return np.array(code), np.array(carrier)

    result = model.run(in_phase, quadrature, setup, events, case.reads,
                       samples_per_cycle=samples_per_cycle, observer=observe)
    return in_phase, quadrature, setup, events, result


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(case, folder, samples_per_cycle=4):
    in_phase, quadrature, setup, events, result = simulate(case, samples_per_cycle)
    os.makedirs(folder, exist_ok=True)

    samples = boc_signal.sample_bytes(in_phase, quadrature)
    write_lines(os.path.join(folder, "samples.hex"), ("%02x" % value for value in samples))

    lines = ["W %04x %08x" % (address, data) for address, data in setup]
    lines.append("E")
    write_lines(os.path.join(folder, "setup.txt"), lines)

    lines = []
    for event in events:
        if event[0] == "S":
            lines.append("S %d" % event[1])
        else:
            lines.append("W %d %04x %08x" % (event[1], event[2], event[3]))
    write_lines(os.path.join(folder, "events.txt"), lines)

    write_lines(os.path.join(folder, "records.hex"), ("%016x" % value for value in result.records))
    write_lines(os.path.join(folder, "chstat.txt"),
                ("C %d %04x %08x" % read for read in result.reads))
    write_lines(os.path.join(folder, "dumps.txt"),
                ("D %d %d %016x" % (chunk, channel // model.SLOTS, word)
                 for chunk, channel, words in result.dumps for word in words))
    write_lines(os.path.join(folder, "updates.txt"),
                ("U %d %d %016x" % update for update in result.updates))
    write_lines(os.path.join(folder, "README.rst"),
                ["Generated by ``python3 model/make_cases.py``; change that script, not these files."])
    return result


def summary(case, result):
    flags = {}
    for measurement in result.measurements:
        flags.setdefault(measurement.tag, []).append(measurement)
    lines = ["%s: %d chunks, %d records, %d early strobes" % (
        case.name, case.chunks, len(result.records) // model.RECORD_BEATS, result.early_count)]
    for epoch in result.epochs:
        measurements = flags.get(epoch.tag, [])
        steps = sum(1 for m in measurements if m.step)
        skipped = sum(1 for m in measurements if m.flags & model.FLAG_SKIPPED)
        saturated = sum(1 for m in measurements if m.flags & model.FLAG_SATURATED)
        code, carrier = result.history[max(epoch.tag - 1, 0)]
        lines.append("  epoch %d length %d untimed %d short %d gap %d: %d records, %d skipped, "
                     "%d with a step, %d saturated; code error %+.3f/%.3f chip, carrier %+.3f/%.3f "
                     "cycle (mean/std)" % (
                         epoch.tag, epoch.length, epoch.untimed, epoch.short, epoch.gap,
                         len(measurements), skipped, steps, saturated, code.mean(), code.std(),
                         carrier.mean(), carrier.std()))
    tracked = tracked_channels(case)
    for channel in case.traced:
        records = [m for m in result.measurements if m.channel == channel]
        errors = [result.history[m.tag - 1][0][tracked.index(channel)] for m in records]
        lines.append("  channel %d: step flags %s, steps %s" % (
            channel, "".join(str(abs(m.step)) for m in records), " ".join("%+d" % m.steps for m in records)))
        lines.append("    resolved %s lobe cycles, replica error %s chip" % (
            " ".join("%+.2f" % (m.resolved / model.LOBE_CYCLE) for m in records),
            " ".join("%+.2f" % error for error in errors)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench's cases from the model.")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--output", default=CASES, help="folder of the case folders")
    parser.add_argument("--samples-per-cycle", type=int, choices=(3, 4), default=None,
                        help="lanes per cycle (default: SAMPLES_PER_CYCLE of rtl/trk_pkg.sv)")
    arguments = parser.parse_args()
    samples_per_cycle = arguments.samples_per_cycle or package_samples_per_cycle()

    selected = [c for c in ALL_CASES if not arguments.names or c.__name__ in arguments.names]
    if arguments.names and len(selected) != len(arguments.names):
        parser.error("unknown case among %s" % arguments.names)
    for make in selected:
        started = time.time()
        case = make()
        result = write_case(case, os.path.join(arguments.output, case.name), samples_per_cycle)
        for line in summary(case, result):
            print(line)
        print("  %.1f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
