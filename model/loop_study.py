#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import os
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import boc_signal
import scenario
import trk_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "build", "model", "loop_study.txt")
EPOCH_CHUNKS = 160
EPOCH_SAMPLES = EPOCH_CHUNKS * model.CHUNK_SAMPLES
RELEASE_FRACTION = (model.UPDATE_DELAY_CHUNKS + 1) / EPOCH_CHUNKS

# the rule that the filter replaced: one record compared alone, an 18-bit code error
SINGLE_RECORD_GAINS = dict(scenario.DEFAULT_GAINS)
SINGLE_RECORD_GAINS.update({model.REG_DELAY_SCALE: 768, model.REG_GROUP_DELAY: -11921 & 0xFFFF})
PULLED_IN_CHIPS = 0.1
HALF_LOBE_CHIPS = 0.25
RULES = {
    "either way": "unwrap either way, filtered (the RTL's rule)",
    "toward zero": "unwrap toward S = 0 only, filtered (studied, not taken)",
    "single": "unwrap either way, one record alone at 768",
}
PULL_SEEDS = ((40.0, (61, 62)), (42.0, (67, 68)), (46.0, (63, 64)), (50.0, (65, 66)))


def toward_zero_arbitrate(steps, es_prev, subcarrier_error, envelope_delay, disagreement=0):
    # the third rule studied for the step noise: a wrap of e_s is counted only when it moves S toward 0,
    # because the code loop pulls the resolved delay toward 0 by less than half a lobe cycle an epoch
    jump = subcarrier_error - es_prev
    if jump > model.HALF_LOBE_CYCLE and steps > 0:
        steps = model.signed(steps - 1, 16)
    elif jump < -model.HALF_LOBE_CYCLE and steps < 0:
        steps = model.signed(steps + 1, 16)
    estimate = model.wrap32(subcarrier_error + steps * model.LOBE_CYCLE)
    difference = model.wrap32(envelope_delay - estimate)
    disagreement = disagreement + ((difference - disagreement) >> model.DISAGREEMENT_SHIFT)
    step = 0
    if not -model.HALF_LOBE_CYCLE <= disagreement <= model.HALF_LOBE_CYCLE:
        step = (disagreement + model.HALF_LOBE_CYCLE) >> 16
        disagreement = 0
    steps = model.signed(steps + step, 16)
    resolved = model.wrap32(subcarrier_error + steps * model.LOBE_CYCLE)
    code_error = max(-model.CODE_ERROR_LIMIT, min(model.CODE_ERROR_LIMIT - 1, resolved))
    return steps, step, resolved, code_error, disagreement


def open_loop_gains(delay_scale=256, group_delay=0):
    gains = {address: 0 for address in (model.REG_KC1, model.REG_KC2, model.REG_KK1, model.REG_KK2)}
    gains.update({model.REG_DELAY_SCALE: delay_scale, model.REG_GROUP_DELAY: group_delay & 0xFFFF,
                  model.REG_SC_RATIO: 1})
    return gains


def lobe_filter_figures(samples_per_cycle):
    offset = 2.0 * boc_signal.CHIP_RATE / boc_signal.SAMPLE_RATE
    block = abs(sum(np.exp(-2j * np.pi * offset * k) for k in range(samples_per_cycle))) / samples_per_cycle
    omega = 2.0 * np.pi * offset * samples_per_cycle
    section = abs(0.5 / (1.0 - 0.5 * np.exp(-1j * omega)))
    # the block sum is taken the same way on the code taps, so only the section delays the lobe
    delay_cycles = 0.5 / (1.0 - 0.5)
    return {
        "block": 20.0 * math.log10(block),
        "section": 20.0 * math.log10(section),
        "total": 20.0 * math.log10(block * section),
        "delay_samples": delay_cycles * samples_per_cycle,
    }


def measured_rejection(samples_per_cycle, seed=3):
    # a tone at the other lobe's offset against one at dc
    rng = np.random.default_rng(seed)
    result = []
    for frequency in (0.0, 2.0 * boc_signal.CHIP_RATE / boc_signal.SAMPLE_RATE):
        n = np.arange(256 * 400)
        phase = rng.uniform()
        tone = 6.0 * np.exp(2j * np.pi * (frequency * n + phase))
        blocks = np.add.reduceat(tone, np.arange(0, len(n), samples_per_cycle))
        state = 0.0
        power = 0.0
        for index, value in enumerate(blocks):
            state = state + (value - state) / 2.0
            if index > 100:
                power += abs(state) ** 2
        result.append(power)
    return 10.0 * math.log10(result[1] / result[0])


def calibrate(seeds, cn0, span=0.6, linear=0.2):
    discriminator = []
    subcarrier = []
    offsets = []
    for seed in seeds:
        setups = scenario.make_satellites(model.CHANNELS, seed, cn0=(cn0, cn0), code_error=0.0,
                                          doppler_error=0.0)
        spread = np.linspace(-span, span, model.CHANNELS)
        spread = np.random.default_rng(seed).permutation(spread)
        for setup, offset in zip(setups, spread):
            setup.satellite.code_phase = setup.start_phase + offset
        in_phase, quadrature = scenario.synthesize([s.satellite for s in setups], 165, seed)
        events = [("S", scenario.mid_chunk(1)), ("S", scenario.mid_chunk(152))]
        result = model.run(in_phase, quadrature, scenario.setup_writes(setups, open_loop_gains()), events)
        for measurement in result.measurements:
            if measurement.tag == 152:
                discriminator.append(measurement.discriminator)
                subcarrier.append(measurement.subcarrier_error)
                offsets.append(spread[measurement.channel])
    offsets = np.array(offsets)
    discriminator = np.array(discriminator, dtype=float)
    subcarrier = np.array(subcarrier, dtype=float)
    central = np.abs(offsets) <= linear
    fit_d = np.polyfit(offsets[central], discriminator[central], 1)
    fit_s = np.polyfit(offsets[central], subcarrier[central], 1)
    return {
        "discriminator": fit_d,
        "subcarrier": fit_s,
        "discriminator_residual": np.std(discriminator[central] - np.polyval(fit_d, offsets[central])),
        "subcarrier_residual": np.std(subcarrier[central] - np.polyval(fit_s, offsets[central])),
        "offsets": offsets,
        "readings": discriminator,
        "phases": subcarrier,
    }


def aligned_subcarrier_errors(phases, seed=41, cn0=56.0, chunks=151):
    # e_s of every channel at exact code alignment, with the lobe phases that phases() gives
    # for the start's code phase fraction, over one epoch with the loops held
    setups = scenario.make_satellites(model.CHANNELS, seed, cn0=(cn0, cn0), code_error=0.0,
                                      doppler_error=0.0)
    in_phase, quadrature = scenario.synthesize([s.satellite for s in setups], chunks, seed)
    array = model.ChannelArray(4)
    for setup in setups:
        writes = dict(scenario.start_writes(setup))
        fraction = writes[model.REG_CH_CODE_PHASE_FRAC]
        chip_word = writes[model.REG_CH_CODE_PHASE_CHIP]
        carrier = model.signed(setup.carrier_rate, 32)
        code = model.signed(setup.code_rate, 32)
        upper, lower = phases(fraction, 1)
        words = [0] * model.CONTEXT_WORDS
        words[4] = upper | (lower << 32)
        words[5] = (model.bits(chip_word, 0, 12) << 32) | fraction
        words[6] = ((carrier + code) & model.MASK32) | (((carrier - code) & model.MASK32) << 32)
        words[7] = (code & model.MASK32) | (model.bits(chip_word, 16, 12) << 32)
        array.context[setup.channel] = words
        array.enabled[setup.channel] = True
        partition, slot = divmod(setup.channel, model.SLOTS)
        for word, value in enumerate(scenario.code_words(setup.satellite.code)):
            array.code_memory[partition, slot & 1, (slot >> 1) * 64 + word] = np.uint64(value)

    in_phase = in_phase.astype(np.int64)
    quadrature = quadrature.astype(np.int64)
    for chunk in range(chunks):
        first = chunk * model.CHUNK_SAMPLES
        dumps = array.run_chunk(in_phase[first:first + model.CHUNK_SAMPLES],
                                quadrature[first:first + model.CHUNK_SAMPLES], chunk == chunks - 1)
    fractions = []
    errors = []
    for setup in setups:
        accumulators, _ = model.decode_dump(dumps[setup.channel])
        upper = model.cordic_vector(accumulators[2], accumulators[3])[1]
        lower = model.cordic_vector(accumulators[8], accumulators[9])[1]
        fractions.append(setup.start_phase % 1.0)
        errors.append(model.signed(upper - lower, 16))
    return np.array(fractions), np.array(errors)


def mirrored_phases(fraction, sc_ratio):
    upper, lower = model.start_phases(fraction, sc_ratio)
    return lower, upper


def zero_phases(fraction, sc_ratio):
    return 0, 0


def loop_matrix(proportional, integral):
    # the state is the error at an epoch chunk, the correction in force for the first N + 1 chunks,
    # the one released after them and the integrator, and the discriminator sees the mean error
    a = RELEASE_FRACTION
    mean = np.array([1.0, -(a - a * a / 2.0), -((1.0 - a) ** 2) / 2.0, 0.0])
    matrix = np.zeros((4, 4))
    matrix[0] = [1.0, -a, -(1.0 - a), 0.0]
    matrix[1] = [0.0, 0.0, 1.0, 0.0]
    matrix[3] = np.array([0.0, 0.0, 0.0, 1.0]) + integral * mean
    matrix[2] = matrix[3] + proportional * mean
    return matrix


def spectral_radius(proportional, integral):
    return max(abs(np.linalg.eigvals(loop_matrix(proportional, integral))))


def step_response(proportional, integral, epochs=30):
    matrix = loop_matrix(proportional, integral)
    state = np.array([1.0, 0.0, 0.0, 0.0])
    response = []
    for _ in range(epochs):
        response.append(state[0])
        state = matrix @ state
    response = np.array(response)
    settle = max([k for k in range(epochs) if abs(response[k]) > 0.05] + [0])
    return settle, -response.min()


def register_gains(carrier, code, subcarrier_slope):
    # carrier: e_c is 65536 per cycle, r_c moves 2^-32 cycle per sample
    carrier_unit = 65536.0 * EPOCH_SAMPLES / 2.0 ** 32
    # code: e_code is subcarrier_slope per chip, r_k moves 2^-32 chip per sample
    code_unit = subcarrier_slope * EPOCH_SAMPLES / 2.0 ** 32
    return {
        model.REG_KC1: round(carrier[0] * 16.0 / carrier_unit),
        model.REG_KC2: round(carrier[1] * 256.0 / carrier_unit),
        model.REG_KK1: round(code[0] * 256.0 / code_unit),
        model.REG_KK2: round(code[1] * 4096.0 / code_unit),
    }


def closed_loop(gains, seed, epochs, offsets=None, offset_cn0=None):
    setups = scenario.make_satellites(model.CHANNELS, seed)
    for channel, offset in (offsets or {}).items():
        setups[channel].satellite.code_phase = setups[channel].start_phase + offset
        if offset_cn0 is not None:
            setups[channel].satellite.cn0 = offset_cn0
    tags = [EPOCH_CHUNKS * (k + 1) for k in range(epochs)]
    chunks = tags[-1] + 2
    in_phase, quadrature = scenario.synthesize([s.satellite for s in setups], chunks, seed)

    def observe(chunk, tracker):
        if chunk + 1 not in tags:
            return None
        sample = (chunk + 1) * model.CHUNK_SAMPLES
        code = [scenario.code_error(s, tracker.array.context[s.channel], sample) for s in setups]
        carrier = [scenario.carrier_error(s, tracker.array.context[s.channel], sample) for s in setups]
        frequency = [model.signed(tracker.loops[s.channel].carrier_frequency, 32) / 2.0 ** 32
                     * boc_signal.SAMPLE_RATE - s.satellite.doppler for s in setups]
        return chunk + 1, np.array(code), np.array(carrier), np.array(frequency)

    events = [("S", scenario.mid_chunk(tag)) for tag in tags]
    result = model.run(in_phase, quadrature, scenario.setup_writes(setups, gains), events, observer=observe)
    history = [entry for entry in result.history if entry is not None]
    return result, history


def tracking_run(job):
    # one closed-loop run of 32 channels at one C/N0, with the given channels started off by the
    # given offsets in chips, under one of RULES; returns the records whose loops ran and the
    # replicas' errors
    seed, cn0, epochs, offsets = job[:4]
    rule = job[4] if len(job) > 4 else "either way"
    if rule != "either way":
        saved = model.arbitrate, model.DISAGREEMENT_SHIFT, model.CODE_ERROR_LIMIT
        if rule == "toward zero":
            model.arbitrate = toward_zero_arbitrate
        if rule == "single":
            model.DISAGREEMENT_SHIFT, model.CODE_ERROR_LIMIT = 0, 1 << 17
        try:
            return (job,) + tracking_records(seed, cn0, epochs, offsets,
                                             SINGLE_RECORD_GAINS if rule == "single" else None)
        finally:
            model.arbitrate, model.DISAGREEMENT_SHIFT, model.CODE_ERROR_LIMIT = saved
    return (job,) + tracking_records(seed, cn0, epochs, offsets, None)


def tracking_records(seed, cn0, epochs, offsets, gains):
    setups = scenario.make_satellites(model.CHANNELS, seed, cn0=(cn0, cn0))
    for channel, offset in offsets.items():
        setups[channel].satellite.code_phase = setups[channel].start_phase + offset
    tags = [EPOCH_CHUNKS * (k + 1) for k in range(epochs)]
    in_phase, quadrature = scenario.synthesize([s.satellite for s in setups], tags[-1] + 2, seed)

    def observe(chunk, tracker):
        if chunk + 1 not in tags:
            return None
        sample = (chunk + 1) * model.CHUNK_SAMPLES
        return [scenario.code_error(s, tracker.array.context[s.channel], sample) for s in setups]

    events = [("S", scenario.mid_chunk(tag)) for tag in tags]
    result = model.run(in_phase, quadrature, scenario.setup_writes(setups, gains), events,
                       observer=observe)
    records = [(m.channel, m.tag // EPOCH_CHUNKS, m.step, m.steps, m.discriminator, m.subcarrier_error,
                m.envelope_delay) for m in result.measurements if not m.flags & model.FLAG_SKIPPED]
    errors = np.array([entry for entry in result.history if entry is not None])
    return records, errors


def jumps(runs):
    # records whose e_s differs from the channel's previous one by more than half a lobe cycle
    count = 0
    for _, records, _ in runs:
        previous = {}
        for channel, _, _, _, _, subcarrier_error, _ in records:
            if channel in previous and abs(subcarrier_error - previous[channel]) > model.HALF_LOBE_CYCLE:
                count += 1
            previous[channel] = subcarrier_error
    return count


def settled_epoch(errors, bound):
    # the first epoch from which the replica stays within bound to the end of the run
    inside = np.abs(errors) < bound
    if not inside[-1]:
        return None
    epoch = len(errors)
    while epoch > 0 and inside[epoch - 1]:
        epoch -= 1
    return epoch + 1


def pulled_in_epoch(errors):
    return settled_epoch(errors, PULLED_IN_CHIPS)


def median(values):
    return int(np.median(values)) if values else "-"


def step_rule_figures(say, processes, false_epochs, pull_epochs):
    jobs = []
    for rule in ("toward zero", "either way"):
        jobs += [(51, 40.0, false_epochs, {}, rule), (52, 40.0, false_epochs, {}, rule),
                 (53, 42.0, false_epochs, {}, rule), (54, 42.0, false_epochs, {}, rule)]
    half = {channel: (0.5 if channel % 2 else -0.5) for channel in range(model.CHANNELS)}
    for rule in ("toward zero", "either way"):
        for cn0, seeds in PULL_SEEDS:
            jobs += [(seed, cn0, pull_epochs, half, rule) for seed in seeds]
    with multiprocessing.get_context("fork").Pool(processes) as pool:
        outcomes = pool.map(tracking_run, jobs, chunksize=1)

    say("false steps of aligned channels, started within 0.1 chip and 15 Hz, %d epochs a run, "
        "first-order filter of gain 1/%d, DELAY_SCALE %d"
        % (false_epochs, 1 << model.DISAGREEMENT_SHIFT, scenario.DEFAULT_GAINS[model.REG_DELAY_SCALE]))
    largest_move = {}
    for cn0 in (40.0, 42.0):
        for rule in ("toward zero", "either way"):
            runs = [(job, records, errors) for job, records, errors in outcomes
                    if job[1] == cn0 and not job[3] and job[4] == rule]
            records = [r for _, rs, _ in runs for r in rs]
            flags = [r for r in records if r[2]]
            spread = np.std([r[6] - (r[5] + r[3] * model.LOBE_CYCLE) for r in records])
            moves = [np.abs(np.diff(e, axis=0)).max() for _, _, e in runs]
            largest_move[rule] = max([largest_move.get(rule, 0.0)] + moves)
            unwrapped = sum(1 for _, _, step, steps, *_ in flags if steps == 0)
            say("  %.0f dB-Hz, %s, seeds %s: %d step flags on %d channels in %d records whose loops "
                "ran (%.3f%%), %d of them to S = 0; d_env - t std %.0f; e_s jumped by more than "
                "half a lobe cycle in %d records"
                % (cn0, RULES[rule], ", ".join(str(job[0]) for job, _, _ in runs), len(flags),
                   len({(job[0], r[0]) for job, rs, _ in runs for r in rs if r[2]}), len(records),
                   100.0 * len(flags) / len(records), unwrapped, spread, jumps(runs)))

    say()
    say("channels started half a subcarrier period off, 16 early and 16 late a run, %d epochs; "
        "epochs counted from the start, whose first record is short" % pull_epochs)
    for cn0, _ in PULL_SEEDS:
        for rule in ("toward zero", "either way"):
            runs = [(job, records, errors) for job, records, errors in outcomes
                    if job[1] == cn0 and job[3] and job[4] == rule]
            moves = [np.abs(np.diff(e, axis=0)).max() for _, _, e in runs]
            largest_move[rule] = max([largest_move.get(rule, 0.0)] + moves)
            for side, sign in (("early", -1), ("late", +1)):
                first_steps = []
                pulled = []
                settled = []
                final = []
                extra = 0
                wrong = 0
                before = []
                for job, records, errors in runs:
                    for channel, offset in job[3].items():
                        if (offset > 0) != (sign > 0):
                            continue
                        steps = [(epoch, step) for c, epoch, step, _, _, _, _ in records
                                 if c == channel and step]
                        last = steps[0][0] if steps else pull_epochs + 1
                        before += [envelope - (subcarrier_error + s * model.LOBE_CYCLE)
                                   for c, epoch, _, s, _, subcarrier_error, envelope in records
                                   if c == channel and epoch < last]
                        if steps:
                            first_steps.append(steps[0][0])
                            wrong += steps[0][1] != sign
                            extra += len(steps) - 1
                        pulled.append(pulled_in_epoch(errors[:, channel]))
                        settled.append(settled_epoch(errors[:, channel], HALF_LOBE_CHIPS))
                        final.append(abs(errors[-1, channel]))
                done = [p for p in pulled if p is not None]
                inside = [p for p in settled if p is not None]
                final = np.array(final)
                say("  %.0f dB-Hz %-5s %s, seeds %s: first step flag by epoch %s (median %s) in %d of "
                    "%d, %d of the wrong sign, %d further flags; replica within %.2f chip from epoch "
                    "%s (median %s) in %d, within %.1f chip from epoch %s (median %s) in %d; at the "
                    "end %d within %.2f chip, %d one lobe cycle off, %d further; d_env - t before "
                    "the step mean %+.0f, std %.0f"
                    % (cn0, side, RULES[rule], ", ".join(str(job[0]) for job, _, _ in runs),
                       max(first_steps) if first_steps else "-", median(first_steps),
                       len(first_steps), len(pulled), wrong, extra, HALF_LOBE_CHIPS,
                       max(inside) if inside else "-", median(inside), len(inside), PULLED_IN_CHIPS,
                       max(done) if done else "-", median(done), len(done),
                       np.sum(final < HALF_LOBE_CHIPS), HALF_LOBE_CHIPS,
                       np.sum((final >= HALF_LOBE_CHIPS) & (final < 3 * HALF_LOBE_CHIPS)),
                       np.sum(final >= 3 * HALF_LOBE_CHIPS), np.mean(before), np.std(before)))

    kk1 = scenario.DEFAULT_GAINS[model.REG_KK1]
    bound = (model.CODE_ERROR_LIMIT * kk1 / 256.0) * EPOCH_SAMPLES / 2.0 ** 32
    say()
    say("code loop: the clamp of e_code at %d moves the replica by at most %.3f chip an epoch at "
        "KK1 %d, %.3f chip over two epochs at a held rate, against half a lobe cycle of %.2f chip; "
        "largest move between epoch chunks in these runs %.3f chip (%s), %.3f chip (%s)"
        % (model.CODE_ERROR_LIMIT, bound, kk1, 2 * bound, HALF_LOBE_CHIPS,
           largest_move["toward zero"], RULES["toward zero"], largest_move["either way"],
           RULES["either way"]))


def main():
    parser = argparse.ArgumentParser(description="Derive and check the default loop gains.")
    parser.add_argument("--epochs", type=int, default=12)
    parser.add_argument("--false-epochs", type=int, default=100,
                        help="epochs of each aligned run for the false step rate")
    parser.add_argument("--pull-epochs", type=int, default=24,
                        help="epochs of each run with half-period starts")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--output", default=OUTPUT)
    arguments = parser.parse_args()
    started = time.time()
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    say("lobe filter")
    for samples_per_cycle in (4, 3):
        figures = lobe_filter_figures(samples_per_cycle)
        say("  P=%d: block sum %.2f dB, section %.2f dB, other lobe %.2f dB (tone run %.2f dB), "
            "group delay %.0f samples" % (samples_per_cycle, figures["block"], figures["section"],
                                          figures["total"], measured_rejection(samples_per_cycle),
                                          figures["delay_samples"]))

    say()
    say("start phases, e_s at code alignment, loops held, 32 channels at 56 dB-Hz, random fractions")
    for label, phases in (("upper +s, lower -s", model.start_phases), ("upper -s, lower +s", mirrored_phases),
                          ("both 0", zero_phases)):
        fractions, errors = aligned_subcarrier_errors(phases)
        say("  %-18s  e_s mean %+6.0f, std %5.0f, largest %6d" % (label, errors.mean(), errors.std(),
                                                                   np.abs(errors).max()))
    offsets = (fractions - 0.25) * 2.0 * model.LOBE_CYCLE
    residual = (errors - offsets + model.HALF_LOBE_CYCLE) % model.LOBE_CYCLE - model.HALF_LOBE_CYCLE
    say("  with both 0, e_s less 2 x (fraction - 1/4) lobe cycles: mean %+.0f, std %.0f"
        % (residual.mean(), residual.std()))

    say()
    say("discriminator calibration, loops held, 8 x 32 channels at 48 dB-Hz, offsets within 0.6 chip")
    fits = calibrate(seeds=range(101, 109), cn0=48.0)
    fit_d = fits["discriminator"]
    fit_s = fits["subcarrier"]
    say("  within 0.2 chip: D = %.0f per chip %+.0f (residual %.0f), e_s = %.0f per chip %+.0f "
        "(residual %.0f); an ideal triangle gives 43691 and 131072"
        % (fit_d[0], fit_d[1], fits["discriminator_residual"], fit_s[0], fit_s[1],
           fits["subcarrier_residual"]))
    for low, high in ((-0.6, -0.4), (0.4, 0.6)):
        inside = (fits["offsets"] >= low) & (fits["offsets"] <= high)
        readings = fits["readings"][inside]
        say("  offsets %+.1f to %+.1f chip: D from %.0f to %.0f, mean %.0f"
            % (low, high, readings.min(), readings.max(), readings.mean()))

    settings = []
    for label, delay_scale in (("centre fit", round(256.0 * fit_s[0] / fit_d[0])), ("triangle", 768),
                               ("five times D", 1280)):
        group_delay = round(fit_d[1] * delay_scale / 256.0 - fit_s[1])
        settings.append((label, delay_scale, group_delay))
        say("  %s: DELAY_SCALE %d, GROUP_DELAY %d" % (label, delay_scale, group_delay))
        for low, high in ((-0.6, -0.4), (-0.05, 0.05), (0.4, 0.6)):
            inside = (fits["offsets"] >= low) & (fits["offsets"] <= high)
            envelope = (fits["readings"][inside] * delay_scale).astype(np.int64) // 256 - group_delay
            difference = envelope - fits["phases"][inside]
            say("    offsets %+.2f to %+.2f chip: d_env - e_s mean %+6.0f, std %5.0f, "
                "outside +-32768 in %d of %d" % (low, high, difference.mean(), difference.std(),
                                                 np.sum(np.abs(difference) > 32768), len(difference)))
    say("  one cycle of the lobe filter's section is 0.1 chip, %.0f in ideal e_s units" % (0.1 * 131072))

    say()
    say("loop gains per epoch, phase step response of the linearized loop (settling to 5%, overshoot)")
    for proportional, integral in ((0.4, 0.07), (0.4, 0.02), (0.4, 0.01), (0.45, 0.0), (0.6, 0.02)):
        settle, overshoot = step_response(proportional, integral)
        say("  g %.2f h %.2f: settles in %d epochs, overshoot %.2f, spectral radius %.3f"
            % (proportional, integral, settle, overshoot, spectral_radius(proportional, integral)))
    carrier = (0.4, 0.02)
    code = (0.4, 0.01)
    say("  chosen: carrier g %.2f h %.2f, code g %.2f h %.2f" % (carrier + code))
    loop_gains = register_gains(carrier, code, fit_s[0])
    say("  KC1 %d KC2 %d KK1 %d KK2 %d" % (loop_gains[model.REG_KC1], loop_gains[model.REG_KC2],
                                          loop_gains[model.REG_KK1], loop_gains[model.REG_KK2]))

    offsets = {3: 0.5, 12: -0.5, 21: 0.5, 30: -0.5, 7: 0.5, 15: -0.5, 23: 0.5, 31: -0.5}
    chosen = None
    for label, delay_scale, group_delay in settings[-1:]:
        gains = dict(loop_gains)
        gains.update({model.REG_DELAY_SCALE: delay_scale, model.REG_GROUP_DELAY: group_delay & 0xFFFF,
                      model.REG_SC_RATIO: 1})
        chosen = gains
        say()
        say("closed loop, %s, 32 channels at 46 to 50 dB-Hz, start within 0.1 chip and 15 Hz" % label)
        say("  epoch   code error mean/std (chip)   carrier error mean/std (cycle)   "
            "f_c error rms (Hz)   steps")
        for seed in (31, 32):
            result, history = closed_loop(gains, seed, arguments.epochs)
            for tag, code_errors, carrier_errors, frequency in history:
                steps = sum(1 for m in result.measurements if m.tag == tag and m.step)
                say("  %5d   %+.4f / %.4f             %+.4f / %.4f                %6.2f           %d" % (
                    tag, code_errors.mean(), code_errors.std(), carrier_errors.mean(),
                    carrier_errors.std(), math.sqrt(np.mean(frequency ** 2)), steps))
            say("  --")

        for cn0 in (None, 56.0):
            say("half a subcarrier period off, %s, %s; per epoch the step flag, steps, the resolved "
                "delay in lobe cycles and the replica's error in chips at the epoch chunk" % (
                    label, "46 to 50 dB-Hz" if cn0 is None else "these channels at %.0f dB-Hz" % cn0))
            result, history = closed_loop(gains, 33, 10, offsets, cn0)
            for channel, offset in offsets.items():
                records = [m for m in result.measurements if m.channel == channel]
                say("  ch%-2d %+.1f  flags %s  steps %s" % (
                    channel, offset, "".join(str(abs(m.step)) for m in records),
                    " ".join("%+d" % m.steps for m in records)))
                say("           resolved %s" % " ".join("%+.2f" % (m.resolved / model.LOBE_CYCLE)
                                                       for m in records))
                say("           error    %s" % " ".join("%+.2f" % errors[channel]
                                                       for _, errors, _, _ in history))

    say()
    if chosen != scenario.DEFAULT_GAINS:
        say("the defaults of scenario.py differ from these, and the runs below use scenario.py's")
    step_rule_figures(say, arguments.processes, arguments.false_epochs, arguments.pull_epochs)

    say()
    say("defaults (five times D):")
    for address in sorted(chosen):
        value = chosen[address]
        if address == model.REG_GROUP_DELAY:
            value = model.signed(value, 16)
        say("  0x%04x = %d" % (address, value))
    say()
    say("%.0f s" % (time.time() - started))
    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
