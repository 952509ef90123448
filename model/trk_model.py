from dataclasses import dataclass, field

import numpy as np

CHUNK_SAMPLES = 256
SLOTS = 8
PARTITIONS = 4
CHANNELS = 32
CONTEXT_WORDS = 8
UPDATE_DELAY_CHUNKS = 8
UPDATE_BUDGET = 96
EPOCH_MIN_CHUNKS = 150
EPOCH_FORCE_CHUNKS = 161
RECORD_BEATS = 9

# the measurement unit's bounds and the chunk schedule, in core cycles
MEASURE_CHANNEL_CYCLES = 200
CHUNK_CYCLES = 857
WINDOW_OPEN_CYCLES = {4: 561, 3: 737}

ACC_MIN = -(1 << 19)
ACC_MAX = (1 << 19) - 1
CODE_ERROR_LIMIT = 1 << 15
DISAGREEMENT_SHIFT = 2
LOBE_CYCLE = 1 << 16
HALF_LOBE_CYCLE = 1 << 15
QUARTER_CHIP = 1 << 30
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

COS_TABLE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN_TABLE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

UPD_FIELD = 1
UPD_CONTEXT = 2
UPD_CODE = 3
UPD_ENABLE = 4

FIELD_UPPER_RATE = 0
FIELD_LOWER_RATE = 1
FIELD_CODE_RATE = 2

FLAG_UNTIMED = 1 << 0
FLAG_SHORT = 1 << 1
FLAG_GAP = 1 << 2
FLAG_FRESH = 1 << 3
FLAG_STEP = 1 << 4
FLAG_SATURATED = 1 << 5
FLAG_SKIPPED = 1 << 6

REG_ID = 0x0000
REG_CTRL = 0x0004
REG_EARLY_COUNT = 0x0014
REG_CHUNK_COUNT = 0x0020
REG_EPOCH_TAG = 0x0028
REG_KC1 = 0x0040
REG_KC2 = 0x0044
REG_KK1 = 0x0048
REG_KK2 = 0x004C
REG_DELAY_SCALE = 0x0050
REG_GROUP_DELAY = 0x0054
REG_SC_RATIO = 0x0058
REG_CH_CARR_RATE = 0x0080
REG_CH_CODE_RATE = 0x0084
REG_CH_CODE_PHASE_FRAC = 0x0088
REG_CH_CODE_PHASE_CHIP = 0x008C
REG_CH_CMD = 0x0090
REG_CODE_DATA_LO = 0x00A0
REG_CODE_DATA_HI = 0x00A4
REG_CODE_ADDR = 0x00A8
REG_CH_STAT = 0x0100

GAIN_REGISTERS = {
    REG_KC1: ("kc1", 16, 256),
    REG_KC2: ("kc2", 16, 16),
    REG_KK1: ("kk1", 16, 64),
    REG_KK2: ("kk2", 16, 4),
    REG_DELAY_SCALE: ("delay_scale", 16, 768),
    REG_GROUP_DELAY: ("group_delay", 16, 0),
    REG_SC_RATIO: ("sc_ratio", 4, 1),
}


class ModelError(Exception):
    pass


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def wrap32(value):
    return signed(value, 32)


def sat20(value):
    if value > ACC_MAX:
        return ACC_MAX, True
    if value < ACC_MIN:
        return ACC_MIN, True
    return value, False


def cordic_vector(in_phase, quadrature):
    x = in_phase << 2
    y = quadrature << 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for shift, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> shift), y - (x >> shift), z + step
        else:
            x, y, z = x - (y >> shift), y + (x >> shift), z - step
    return x >> 2, z & 0xFFFF


def envelope_discriminator(early, late):
    total = early + late
    if total == 0:
        return 0
    quotient = (abs(early - late) << 15) // total
    value = quotient if early >= late else -quotient
    return max(-32768, min(32767, value))


def start_phases(fraction, sc_ratio):
    # a sine-phased subcarrier puts the upper lobe a quarter cycle behind the subcarrier phase
    # and the lower lobe as far ahead, so e_s is zero at alignment for any code phase fraction
    lobe = (fraction * sc_ratio - QUARTER_CHIP) & MASK32
    return lobe, -lobe & MASK32


def check_signed(name, value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ModelError("%s = %d does not fit %d bits signed" % (name, value, width))


def arbitrate(steps, es_prev, subcarrier_error, envelope_delay, disagreement=0):
    check_signed("steps", steps, 16)
    check_signed("es_prev", es_prev, 16)
    check_signed("e_s", subcarrier_error, 16)
    check_signed("d_env", envelope_delay, 25)
    check_signed("disagreement", disagreement, 32)

    # unwrap
    jump = subcarrier_error - es_prev
    if jump > HALF_LOBE_CYCLE:
        steps = signed(steps - 1, 16)
    elif jump < -HALF_LOBE_CYCLE:
        steps = signed(steps + 1, 16)

    # filter the disagreement with the envelope and compare it
    estimate = wrap32(subcarrier_error + steps * LOBE_CYCLE)
    difference = wrap32(envelope_delay - estimate)
    disagreement = disagreement + ((difference - disagreement) >> DISAGREEMENT_SHIFT)
    step = 0
    if not -HALF_LOBE_CYCLE <= disagreement <= HALF_LOBE_CYCLE:
        step = (disagreement + HALF_LOBE_CYCLE) >> 16
        disagreement = 0
    steps = signed(steps + step, 16)

    resolved = wrap32(subcarrier_error + steps * LOBE_CYCLE)
    code_error = max(-CODE_ERROR_LIMIT, min(CODE_ERROR_LIMIT - 1, resolved))
    return steps, step, resolved, code_error, disagreement


def group_layout(samples_per_cycle):
    starts = list(range(0, CHUNK_SAMPLES, samples_per_cycle))
    return np.array(starts, dtype=np.intp)


@dataclass
class SlotContext:
    accumulators: list
    saturated: list
    upper_phase: int
    lower_phase: int
    code_phase: int
    filters: list
    upper_rate: int
    lower_rate: int
    code_rate: int
    code_length: int


def unpack_context(words):
    accumulators = [signed(bits(words[a // 3], 20 * (a % 3), 20), 20) for a in range(12)]
    saturated = [bits(words[a // 4], 60 + a % 4, 1) for a in range(12)]
    filters = [
        signed(bits(words[5], 44, 9), 9),
        signed(bits(words[5], 53, 9), 9),
        signed(bits(words[7], 45, 9), 9),
        signed(bits(words[7], 54, 9), 9),
    ]
    return SlotContext(
        accumulators=accumulators,
        saturated=saturated,
        upper_phase=bits(words[4], 0, 32),
        lower_phase=bits(words[4], 32, 32),
        code_phase=bits(words[5], 0, 44),
        filters=filters,
        upper_rate=bits(words[6], 0, 32),
        lower_rate=bits(words[6], 32, 32),
        code_rate=bits(words[7], 0, 32),
        code_length=bits(words[7], 32, 12) + 1,
    )


def accumulator_word(accumulators, saturated, index):
    word = 0
    for position in range(3):
        word |= (accumulators[3 * index + position] & 0xFFFFF) << (20 * position)
    if index < 3:
        for position in range(4):
            word |= saturated[4 * index + position] << (60 + position)
    return word


def dump_words(slot, accumulators, saturated):
    payload = 0
    for a in range(12):
        payload |= (accumulators[a] & 0xFFFFF) << (20 * a)
    for a in range(12):
        payload |= saturated[a] << (240 + a)
    words = []
    for index in range(5):
        chunk = (payload >> (56 * index)) & ((1 << 56) - 1)
        words.append(chunk | (index << 56) | (slot << 59))
    return words


def decode_dump(words):
    payload = 0
    for index, word in enumerate(words):
        if bits(word, 56, 3) != index:
            raise ModelError("dump word %d carries index %d" % (index, bits(word, 56, 3)))
        payload |= bits(word, 0, 56) << (56 * index)
    accumulators = [signed(bits(payload, 20 * a, 20), 20) for a in range(12)]
    saturated = [bits(payload, 240 + a, 1) for a in range(12)]
    return accumulators, saturated


class ChannelArray:
    def __init__(self, samples_per_cycle=4):
        if samples_per_cycle not in (3, 4):
            raise ModelError("samples per cycle must be 3 or 4")
        self.samples_per_cycle = samples_per_cycle
        self.group_starts = group_layout(samples_per_cycle)
        self.context = [[0] * CONTEXT_WORDS for _ in range(CHANNELS)]
        self.enabled = [False] * CHANNELS
        self.code_memory = np.zeros((PARTITIONS, 2, 256), dtype=np.uint64)
        self.pending = [None] * PARTITIONS

    # update bus

    def receive(self, partition, beat):
        pending = self.pending[partition]
        if pending is not None:
            self.pending[partition] = None
            kind, first = pending
            if kind == UPD_CONTEXT:
                channel = SLOTS * partition + bits(first, 57, 3)
                self.context[channel][bits(first, 52, 3)] = beat & MASK64
            else:
                memory = bits(first, 59, 1)
                address = bits(first, 48, 8)
                self.code_memory[partition, memory, address] = np.uint64(beat & MASK64)
            return

        kind = bits(beat, 60, 4)
        channel = SLOTS * partition + bits(beat, 57, 3)
        if kind == UPD_FIELD:
            value = bits(beat, 0, 32)
            selector = bits(beat, 55, 2)
            words = self.context[channel]
            if selector == FIELD_UPPER_RATE:
                words[6] = (words[6] & ~MASK32 & MASK64) | value
            elif selector == FIELD_LOWER_RATE:
                words[6] = (words[6] & MASK32) | (value << 32)
            elif selector == FIELD_CODE_RATE:
                words[7] = (words[7] & ~MASK32 & MASK64) | value
        elif kind in (UPD_CONTEXT, UPD_CODE):
            self.pending[partition] = (kind, beat)
        elif kind == UPD_ENABLE:
            self.enabled[channel] = bool(beat & 1)

    def code_bits(self, channel):
        partition, slot = divmod(channel, SLOTS)
        base = (slot >> 1) * 64
        words = self.code_memory[partition, slot & 1, base:base + 64].astype("<u8")
        return np.unpackbits(words.view(np.uint8), bitorder="little")

    # datapath

    def run_chunk(self, in_phase, quadrature, epoch):
        channels = [c for c in range(CHANNELS) if self.enabled[c]]
        dumps = {}
        if not channels:
            return dumps

        contexts = [unpack_context(self.context[c]) for c in channels]
        count = len(channels)
        offsets = np.arange(CHUNK_SAMPLES, dtype=np.uint64)

        # lobe mixers
        lobes = []
        for phase_name, rate_name in (("upper_phase", "upper_rate"), ("lower_phase", "lower_rate")):
            phase = np.array([getattr(x, phase_name) for x in contexts], dtype=np.uint64)
            rate = np.array([getattr(x, rate_name) for x in contexts], dtype=np.uint64)
            lane_phase = (phase[:, None] + offsets[None, :] * rate[:, None]) & np.uint64(MASK32)
            index = (lane_phase >> np.uint64(29)).astype(np.intp)
            cosine = COS_TABLE[index]
            sine = SIN_TABLE[index]
            lobes.append(in_phase * cosine + quadrature * sine)
            lobes.append(quadrature * cosine - in_phase * sine)
        mixed = np.stack(lobes, axis=1)
        block = np.add.reduceat(mixed, self.group_starts, axis=2)

        # lobe filters
        cycles = block.shape[2]
        state = np.array([x.filters for x in contexts], dtype=np.int64)
        filtered = np.empty_like(block)
        for cycle in range(cycles):
            state = (block[:, :, cycle] + state) >> 1
            filtered[:, :, cycle] = state

        # code taps
        code_phase = np.array([x.code_phase for x in contexts], dtype=np.int64)
        code_rate = np.array([x.code_rate for x in contexts], dtype=np.int64)
        if code_rate.max() >= QUARTER_CHIP:
            # three code words cover a slot's taps only below a quarter chip per sample
            fast = channels[int(code_rate.argmax())]
            raise ModelError("channel %d has a code rate of a quarter chip per sample or more" % fast)
        length = np.array([x.code_length for x in contexts], dtype=np.int64)[:, None]
        point = code_phase[:, None] + offsets.astype(np.int64)[None, :] * code_rate[:, None]
        table = np.stack([self.code_bits(c) for c in channels]).astype(np.int64)
        sums = []
        for offset in (QUARTER_CHIP, 0, -QUARTER_CHIP):
            chip = ((point + offset) >> 32) % length
            values = 1 - 2 * np.take_along_axis(table, chip, axis=1)
            sums.append(np.add.reduceat(values, self.group_starts, axis=1))
        code_sums = np.stack(sums, axis=1)

        # correlator
        increments = (filtered.reshape(count, 2, 1, 2, cycles)
                      * code_sums.reshape(count, 1, 3, 1, cycles)).reshape(count, 12, cycles)
        if epoch:
            base = np.zeros((count, 12), dtype=np.int64)
            saturated = np.zeros((count, 12), dtype=np.int64)
        else:
            base = np.array([x.accumulators for x in contexts], dtype=np.int64)
            saturated = np.array([x.saturated for x in contexts], dtype=np.int64)
        totals = base[:, :, None] + np.cumsum(increments, axis=2)
        final = totals[:, :, -1].copy()
        over = (totals.max(axis=2) > ACC_MAX) | (totals.min(axis=2) < ACC_MIN)
        for row, column in zip(*np.nonzero(over)):
            value = int(base[row, column])
            flag = int(saturated[row, column])
            for step in increments[row, column]:
                value, clamped = sat20(value + int(step))
                flag |= clamped
            final[row, column] = value
            saturated[row, column] = flag

        # dump and write-back
        for row, channel in enumerate(channels):
            slot = channel % SLOTS
            old = contexts[row]
            if epoch:
                dumps[channel] = dump_words(slot, old.accumulators, old.saturated)
            accumulators = [int(v) for v in final[row]]
            flags = [int(v) for v in saturated[row]]
            filters = [int(v) for v in state[row]]
            words = self.context[channel]
            for index in range(4):
                words[index] = accumulator_word(accumulators, flags, index)
            upper = (old.upper_phase + CHUNK_SAMPLES * old.upper_rate) & MASK32
            lower = (old.lower_phase + CHUNK_SAMPLES * old.lower_rate) & MASK32
            words[4] = upper | (lower << 32)
            new_phase = (old.code_phase + CHUNK_SAMPLES * old.code_rate) % (old.code_length << 32)
            words[5] = new_phase | ((filters[0] & 0x1FF) << 44) | ((filters[1] & 0x1FF) << 53)
            keep = words[7] & ~(((1 << 18) - 1) << 45) & MASK64
            words[7] = keep | ((filters[2] & 0x1FF) << 45) | ((filters[3] & 0x1FF) << 54)
        return dumps


@dataclass
class ChannelLoop:
    # store words 5 to 7 and the fresh bit, with None for a field not written since power-up
    carrier_frequency: int = None
    carrier_rate: int = None
    code_frequency: int = None
    code_rate: int = None
    steps: int = None
    es_prev: int = None
    resolved: int = None
    fresh: bool = False
    # store word 4 [63:32], cleared by the record that clears fresh
    disagreement: int = 0

    def start(self, carrier, code):
        self.carrier_frequency = carrier
        self.code_frequency = code
        self.steps = 0
        self.es_prev = 0
        self.fresh = True


@dataclass
class Measurement:
    channel: int
    tag: int
    flags: int
    early: int
    late: int
    discriminator: int
    carrier_error: int
    subcarrier_error: int
    envelope_delay: int
    step: int
    steps: int
    resolved: int
    code_error: int
    disagreement: int = 0
    beats: list = field(default_factory=list)


def field_beat(slot, selector, value):
    return (UPD_FIELD << 60) | (slot << 57) | (selector << 55) | (value & MASK32)


def enable_beat(slot, enable):
    return (UPD_ENABLE << 60) | (slot << 57) | int(enable)


@dataclass
class Epoch:
    tag: int
    length: int
    untimed: bool
    short: bool
    gap: bool
    snapshot: dict = field(default_factory=dict)


class Tracker:
    def __init__(self, samples_per_cycle=4):
        self.samples_per_cycle = samples_per_cycle
        self.array = ChannelArray(samples_per_cycle)
        self.gains = {name: reset for name, _, reset in GAIN_REGISTERS.values()}
        self.staging = {REG_CH_CARR_RATE: 0, REG_CH_CODE_RATE: 0,
                        REG_CH_CODE_PHASE_FRAC: 0, REG_CH_CODE_PHASE_CHIP: 0}
        self.code_data = [0, 0]
        self.active = [False] * CHANNELS
        self.commands = [0] * CHANNELS
        self.loops = [ChannelLoop() for _ in range(CHANNELS)]
        self.store = {}
        self.requests = {}
        self.due = {}
        self.early_count = 0
        self.last_accepted = None
        self.last_epoch = None
        self.pending_strobe = False
        self.epochs = []
        self.gap_chunks = {0}
        self.records = []
        self.measurements = []
        self.updates = []
        self.dumps = []

    # measurement interval

    def window_opening(self, chunk, epoch):
        # cycles from the header of chunk epoch + 1 to the opening of the window before chunk
        return (chunk - epoch - 2) * CHUNK_CYCLES + WINDOW_OPEN_CYCLES[self.samples_per_cycle]

    def record_deadline(self, epoch, rank):
        # the unit's worst case of 200 cycles a channel must end by the release window, which
        # leaves the rest of that time for its start
        end = self.window_opening(epoch + UPDATE_DELAY_CHUNKS + 1, epoch)
        lead = end - CHANNELS * MEASURE_CHANNEL_CYCLES
        return lead + (rank + 1) * MEASURE_CHANNEL_CYCLES

    def measuring(self, chunk):
        return [e for e in self.epochs if e.tag + 2 <= chunk <= e.tag + UPDATE_DELAY_CHUNKS + 1]

    def check_command(self, channel, chunk):
        # a start or stop that can meet the measurement of the channel's record has two outcomes
        for epoch in self.measuring(chunk):
            if channel not in epoch.snapshot:
                continue
            rank = sorted(epoch.snapshot).index(channel)
            if self.window_opening(chunk, epoch.tag) < self.record_deadline(epoch.tag, rank):
                raise ModelError("request on channel %d before chunk %d can meet its record of epoch %d"
                                 % (channel, chunk, epoch.tag))

    # register writes

    def write(self, address, data, chunk):
        data &= MASK32
        if address in GAIN_REGISTERS:
            name, width, _ = GAIN_REGISTERS[address]
            measuring = self.measuring(chunk)
            if name != "sc_ratio" and measuring:
                raise ModelError("%s written at chunk %d while epoch %d may be measured"
                                 % (name, chunk, measuring[0].tag))
            value = data & ((1 << width) - 1)
            if name == "group_delay":
                value = signed(value, 16)
            self.gains[name] = value
        elif address in self.staging:
            self.staging[address] = data
        elif address == REG_CODE_DATA_LO:
            self.code_data[0] = data
        elif address == REG_CODE_DATA_HI:
            self.code_data[1] = data
        elif address == REG_CH_CMD:
            request = ("start" if data & 0x100 else "stop", data & 31, dict(self.staging))
            self.requests.setdefault(chunk, []).append(request)
        elif address == REG_CODE_ADDR:
            request = ("code", data & 0x7FF, list(self.code_data))
            self.requests.setdefault(chunk, []).append(request)
        elif address == REG_CTRL:
            raise ModelError("CTRL writes are not modelled after the start")

    # update sender

    def send(self, partition, beat, chunk):
        self.updates.append((chunk, partition, beat))
        self.array.receive(partition, beat)

    def window(self, chunk):
        sent = 0
        loop_window = chunk in self.due
        for channel in self.due.pop(chunk, []):
            for beat in self.loop_update(channel):
                self.send(channel // SLOTS, beat, chunk)
                sent += 1

        requests = self.requests.pop(chunk, [])
        if requests and loop_window:
            raise ModelError("software request in the loop update window before chunk %d" % chunk)
        for kind, argument, payload in requests:
            if kind == "code":
                partition = bits(argument, 9, 2)
                head = (UPD_CODE << 60) | (bits(argument, 8, 1) << 59) | (bits(argument, 0, 8) << 48)
                self.send(partition, head, chunk)
                self.send(partition, self.code_data_word(payload), chunk)
                sent += 2
            else:
                self.check_command(argument, chunk)
                sent += self.channel_command(kind, argument, payload, chunk)
        if chunk > 0 and sent > UPDATE_BUDGET:
            raise ModelError("window before chunk %d needs %d beats" % (chunk, sent))

    def loop_update(self, channel):
        # formed from the store and SC_RATIO when sent
        loop = self.loops[channel]
        subcarrier = wrap32(loop.code_rate * self.gains["sc_ratio"])
        slot = channel % SLOTS
        return [
            field_beat(slot, FIELD_UPPER_RATE, loop.carrier_rate + subcarrier),
            field_beat(slot, FIELD_LOWER_RATE, loop.carrier_rate - subcarrier),
            field_beat(slot, FIELD_CODE_RATE, loop.code_rate),
        ]

    @staticmethod
    def code_data_word(data):
        return data[0] | (data[1] << 32)

    def channel_command(self, kind, channel, staging, chunk):
        partition, slot = divmod(channel, SLOTS)
        for pending in self.due.values():
            pending[:] = [entry for entry in pending if entry != channel]
        self.commands[channel] += 1
        if kind == "stop":
            self.send(partition, enable_beat(slot, False), chunk)
            self.active[channel] = False
            return 1

        sc_ratio = self.gains["sc_ratio"]
        carrier = signed(staging[REG_CH_CARR_RATE], 32)
        code = signed(staging[REG_CH_CODE_RATE], 32)
        subcarrier = wrap32(code * sc_ratio)
        chip_word = staging[REG_CH_CODE_PHASE_CHIP]
        upper, lower = start_phases(staging[REG_CH_CODE_PHASE_FRAC], sc_ratio)
        words = [0] * CONTEXT_WORDS
        words[4] = upper | (lower << 32)
        words[5] = (bits(chip_word, 0, 12) << 32) | staging[REG_CH_CODE_PHASE_FRAC]
        words[6] = ((carrier + subcarrier) & MASK32) | (((carrier - subcarrier) & MASK32) << 32)
        words[7] = (code & MASK32) | (bits(chip_word, 16, 12) << 32)
        for index, word in enumerate(words):
            self.send(partition, (UPD_CONTEXT << 60) | (slot << 57) | (index << 52), chunk)
            self.send(partition, word, chunk)
        self.send(partition, enable_beat(slot, True), chunk)

        self.loops[channel].start(carrier, code)
        self.active[channel] = True
        return 2 * CONTEXT_WORDS + 1

    # epoch rules

    def strobe(self, chunk):
        if self.last_accepted is None or chunk - self.last_accepted >= EPOCH_MIN_CHUNKS:
            self.last_accepted = chunk
            self.pending_strobe = True
        else:
            self.early_count += 1

    def header(self, chunk):
        previous = self.last_epoch
        releasable = previous is None or chunk >= previous + UPDATE_DELAY_CHUNKS + 1
        start = 0 if previous is None else previous
        untimed = False
        if self.pending_strobe and releasable:
            self.pending_strobe = False
        elif chunk >= start + EPOCH_FORCE_CHUNKS and releasable:
            untimed = True
        else:
            return None
        length = min(chunk - start, 255)
        gap = any(start <= g < chunk for g in self.gap_chunks)
        short = previous is None or length < EPOCH_MIN_CHUNKS
        snapshot = {c: self.commands[c] for c in range(CHANNELS) if self.active[c]}
        epoch = Epoch(tag=chunk, length=length, untimed=untimed, short=short, gap=gap, snapshot=snapshot)
        self.last_epoch = chunk
        self.epochs.append(epoch)
        return epoch

    # measurement unit

    def measure_epoch(self, epoch):
        for channel in sorted(epoch.snapshot):
            tag, words = self.store.get(channel, (None, None))
            if tag != epoch.tag:
                raise ModelError("channel %d has no dump for epoch %d" % (channel, epoch.tag))
            restarted = self.commands[channel] != epoch.snapshot[channel]
            measurement = self.measure(channel, epoch, words, restarted)
            self.records.extend(measurement.beats)
            self.measurements.append(measurement)

    def measure(self, channel, epoch, words, restarted=False):
        gains = self.gains
        loop = self.loops[channel]
        accumulators, saturated = decode_dump(words)

        magnitude = []
        angle = []
        for pair in range(6):
            m, z = cordic_vector(accumulators[2 * pair], accumulators[2 * pair + 1])
            magnitude.append(m)
            angle.append(z)
        # pairs: 0 UE, 1 UP, 2 UL, 3 LE, 4 LP, 5 LL
        early = magnitude[0] + magnitude[3]
        late = magnitude[2] + magnitude[5]
        discriminator = envelope_discriminator(early, late)
        carrier_error = signed(angle[1] + angle[4], 16) >> 1
        subcarrier_error = signed(angle[1] - angle[4], 16)
        envelope_delay = ((discriminator * gains["delay_scale"]) >> 8) - gains["group_delay"]

        fresh = loop.fresh or restarted
        skipped = epoch.short or epoch.gap or fresh
        steps = loop.steps
        step = 0
        code_error = 0
        if skipped:
            resolved = wrap32(subcarrier_error + steps * LOBE_CYCLE)

            # es_prev and the disagreement are left alone, because the e_s of a short or fresh
            # integration can be noise and would unwrap or step the next record at random, but the
            # record that clears fresh restarts the filter. A start or stop after the snapshot owns
            # the channel's store words, so its record writes none of them.
            if not restarted:
                if loop.fresh:
                    loop.disagreement = 0
                loop.fresh = False
                loop.resolved = resolved
        else:
            steps, step, resolved, code_error, disagreement = arbitrate(
                steps, loop.es_prev, subcarrier_error, envelope_delay, loop.disagreement)
            loop.disagreement = disagreement
            loop.steps = steps
            loop.es_prev = subcarrier_error
            loop.resolved = resolved
            loop.carrier_frequency = wrap32(loop.carrier_frequency + ((carrier_error * gains["kc2"]) >> 8))
            loop.carrier_rate = wrap32(loop.carrier_frequency + ((carrier_error * gains["kc1"]) >> 4))
            loop.code_frequency = wrap32(loop.code_frequency + ((code_error * gains["kk2"]) >> 12))
            loop.code_rate = wrap32(loop.code_frequency + ((code_error * gains["kk1"]) >> 8))
            release = epoch.tag + UPDATE_DELAY_CHUNKS + 1
            self.due.setdefault(release, []).append(channel)

        flags = 0
        flags |= FLAG_UNTIMED if epoch.untimed else 0
        flags |= FLAG_SHORT if epoch.short else 0
        flags |= FLAG_GAP if epoch.gap else 0
        flags |= FLAG_FRESH if fresh else 0
        flags |= FLAG_STEP if step else 0
        flags |= FLAG_SATURATED if any(saturated) else 0
        flags |= FLAG_SKIPPED if skipped else 0

        measurement = Measurement(channel=channel, tag=epoch.tag, flags=flags, early=early, late=late,
                                  discriminator=discriminator, carrier_error=carrier_error,
                                  subcarrier_error=subcarrier_error, envelope_delay=envelope_delay,
                                  step=step, steps=steps, resolved=resolved, code_error=code_error,
                                  disagreement=loop.disagreement)
        measurement.beats = record_beats(channel, epoch, flags, accumulators, saturated,
                                         early, late, discriminator, carrier_error, subcarrier_error)
        return measurement

    # channel status registers

    def channel_status(self, address):
        loop = self.loops[(address - REG_CH_STAT) >> 4]
        register = (address - REG_CH_STAT) & 15
        if register == 0:
            return loop.resolved & MASK32
        if register == 4:
            return (loop.steps & 0xFFFF) | (int(loop.fresh) << 16)
        if register == 8:
            return loop.carrier_rate & MASK32
        return loop.code_rate & MASK32

    def status_defined(self, address):
        # a value not written since power-up is undefined
        if address < REG_CH_STAT:
            return True
        loop = self.loops[(address - REG_CH_STAT) >> 4]
        field_name = {0: "resolved", 4: "steps", 8: "carrier_rate", 12: "code_rate"}
        return getattr(loop, field_name[(address - REG_CH_STAT) & 15]) is not None

    def read(self, address):
        if address >= REG_CH_STAT:
            return self.channel_status(address)
        if address == REG_EARLY_COUNT:
            return self.early_count & 0xFFFF
        if address == REG_EPOCH_TAG:
            return 0 if self.last_epoch is None else self.last_epoch
        raise ModelError("register 0x%04x is not modelled for reads" % address)


def forwarded_words(sample_bytes):
    values = np.asarray(sample_bytes, dtype=np.uint64).reshape(-1, 4)
    shifts = np.arange(4, dtype=np.uint64) * np.uint64(8)
    return [int(word) for word in np.bitwise_or.reduce(values << shifts, axis=1)]


def beat(index, channel, payload):
    return (index << 60) | (channel << 55) | (payload & ((1 << 55) - 1))


def record_beats(channel, epoch, flags, accumulators, saturated, early, late,
                 discriminator, carrier_error, subcarrier_error):
    acc = [a & 0xFFFFF for a in accumulators]
    sat = sum(s << a for a, s in enumerate(saturated))
    beats = [beat(0, channel, (epoch.tag & MASK32) | (epoch.length << 32) | (flags << 40))]
    beats.append(beat(1, channel, acc[0] | (acc[1] << 20) | (sat << 40)))
    for index in range(2, 7):
        beats.append(beat(index, channel, acc[2 * index - 2] | (acc[2 * index - 1] << 20)))
    beats.append(beat(7, channel, early | (late << 24)))
    beats.append(beat(8, channel, (discriminator & 0xFFFF) | ((carrier_error & 0xFFFF) << 16)
                      | ((subcarrier_error & 0xFFFF) << 32)))
    return beats


@dataclass
class CaseResult:
    records: list
    measurements: list
    epochs: list
    updates: list
    dumps: list
    reads: list
    early_count: int
    history: list


def run(in_phase, quadrature, setup, events, reads=(), samples_per_cycle=4, observer=None):
    # setup holds (address, data) writes made before the digitizer starts, events ("S", sample)
    # strobes and ("W", sample, address, data) writes, and reads (sample, address) pairs
    tracker = Tracker(samples_per_cycle)
    for address, data in setup:
        tracker.write(address, data, 0)

    chunks = len(in_phase) // CHUNK_SAMPLES
    strobes = {}
    writes = {}
    for event in sorted(events, key=lambda e: e[1]):
        chunk = event[1] // CHUNK_SAMPLES
        if event[0] == "S":
            strobes[chunk] = strobes.get(chunk, 0) + 1
        else:
            writes.setdefault(chunk, []).append((event[2], event[3]))
    pending_reads = {}
    for sample, address in reads:
        pending_reads.setdefault(sample // CHUNK_SAMPLES, []).append((sample, address))

    results = []
    epoch_by_chunk = {}
    history = []
    in_phase = in_phase.astype(np.int64)
    quadrature = quadrature.astype(np.int64)
    for chunk in range(chunks):
        # a read or write at mid-chunk k is served while chunk k-1 is replayed
        for sample, address in pending_reads.pop(chunk, []):
            for epoch in tracker.epochs:
                if epoch.tag + 1 < chunk <= epoch.tag + 10:
                    raise ModelError("read at sample %d meets the measurement of epoch %d"
                                     % (sample, epoch.tag))
            if tracker.status_defined(address):
                results.append((sample, address, tracker.read(address)))
        for address, data in writes.pop(chunk, []):
            tracker.write(address, data, chunk)

        tracker.window(chunk)
        for _ in range(strobes.pop(chunk, 0)):
            tracker.strobe(chunk)
        epoch = tracker.header(chunk)
        if chunk - 1 in epoch_by_chunk:
            tracker.measure_epoch(epoch_by_chunk[chunk - 1])
        first = chunk * CHUNK_SAMPLES
        dumps = tracker.array.run_chunk(in_phase[first:first + CHUNK_SAMPLES],
                                        quadrature[first:first + CHUNK_SAMPLES], epoch is not None)
        if epoch is not None:
            epoch_by_chunk[chunk] = epoch
            for channel in sorted(dumps):
                tracker.store[channel] = (chunk, dumps[channel])
                tracker.dumps.append((chunk, channel, dumps[channel]))
        if observer is not None:
            history.append(observer(chunk, tracker))

    if tracker.requests or writes:
        raise ModelError("writes left after the last chunk: %s" % sorted(set(tracker.requests) | set(writes)))
    return CaseResult(records=tracker.records, measurements=tracker.measurements, epochs=tracker.epochs,
                      updates=tracker.updates, dumps=tracker.dumps, reads=results,
                      early_count=tracker.early_count, history=history)
