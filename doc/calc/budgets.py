import math

CLK_PERIOD = 7.299
SAMPLE_PERIOD = 24.437
CHUNK_SAMPLES = 256
HEADER_LEAD = 16
SLOT_GAP = 2
WRITEBACK_WAIT = 16
UPDATE_BUDGET = 96
SLOTS = 8
CHANNELS = 32
UPDATE_DELAY_CHUNKS = 8
MEASURE_CYCLES = 200
WRITEBACK_END = 10
BROADCAST_DEPTH = 7
UPDATE_DEPTH = 4

# chunk schedule
chunk_period = CHUNK_SAMPLES * SAMPLE_PERIOD / CLK_PERIOD
print(f"chunk period {chunk_period:.1f} cycles")
window_open = {}
for samples_per_cycle, data_cycles in [(4, 64), (3, 86)]:
    slot = data_cycles + SLOT_GAP
    last_slot = HEADER_LEAD + (SLOTS - 1) * slot
    last_beat = last_slot + data_cycles - 1
    window_open[samples_per_cycle] = last_beat + 1 + WRITEBACK_WAIT + BROADCAST_DEPTH - UPDATE_DEPTH
    empty = window_open[samples_per_cycle] + 5
    releasing = empty + 1
    full = empty + UPDATE_BUDGET
    print(f"P={samples_per_cycle}: slot {slot}, slot 7 data {last_slot} to {last_beat}, write-back ends {last_beat + WRITEBACK_END}, "
          f"window opens {window_open[samples_per_cycle]}, chunk_cycles {empty} empty, {releasing} empty with a release, "
          f"{full} full, "
          f"margin {chunk_period - full:.0f}")

# measurement time against the release of its updates
for samples_per_cycle in (4, 3):
    available = (UPDATE_DELAY_CHUNKS - 1) * chunk_period + window_open[samples_per_cycle]
    needed = CHANNELS * MEASURE_CYCLES
    print(f"P={samples_per_cycle}: header E+1 to window after E+{UPDATE_DELAY_CHUNKS} {available:.0f} cycles, "
          f"{CHANNELS} x {MEASURE_CYCLES} = {needed}, margin {available - needed:.0f}")
shorter = (UPDATE_DELAY_CHUNKS - 2) * chunk_period + window_open[4]
print(f"P=4: with N={UPDATE_DELAY_CHUNKS - 1} {shorter:.0f} cycles")

# update beats
start_beats = 8 * 2 + 1
print(f"loop updates {CHANNELS * 3} beats, channel start {start_beats} beats, code word 2 beats")

# dump link
words = 5
print(f"dump words per slot {4 * words}, link use {4 * words / 66:.0%} at P=4, {4 * words / 88:.0%} at P=3")

# band track count
signals = {"broadcast": 40, "dump link": 65, "update bus": 68, "reset": 1, "scan": 18, "clock": 1}
total = sum(signals.values())
pitch = 0.42
tracks_needed = total / 0.5
height = tracks_needed / 2 * pitch
band = 35 * 3.78
print(f"band signals {total} {signals}, height at 50% use {height:.0f} um, use at {band:.1f} um {total / (2 * band / pitch):.0%}")

# accumulator range and noise
limit = 2 ** 19 - 1
for samples_per_cycle, data_cycles in [(4, 64), (3, 86)]:
    block = 24 * samples_per_cycle
    per_chunk = block * samples_per_cycle * data_cycles
    cycles = CHUNK_SAMPLES / samples_per_cycle * 160
    sigma = math.sqrt(samples_per_cycle ** 2 * 5 * samples_per_cycle * cycles)
    print(f"P={samples_per_cycle}: |y| <= {block}, full-scale chunk {per_chunk}, chunks to limit {limit / per_chunk:.1f}, "
          f"noise after 160 chunks {sigma:.0f} sigma, range {limit / sigma:.0f}/sigma, at sigma 3 {limit / sigma / 3:.0f}")
print(f"coherent mean at 50 dB-Hz over 1 ms {math.sqrt(2 * 1e5 * 1e-3):.1f} standard deviations")

# partition utilization
width, height_part = 1150, 765
memories = 2 * 784.48 * 118.78 + 784.48 * 64.36
core = width * height_part
cells = 0.54 * (core - memories)
print(f"partition {core / 1e6:.3f} mm2, memories {memories:.0f} um2, cells at 54% {cells:.0f} um2, "
      f"tools' figure {(cells + memories) / core:.1%}, east column {width - 784.48:.0f} um")
print(f"memory column {2 * 118.78 + 64.36:.1f} um of {height_part} um")

# outline
west = 1300
channel = 40
length = west + 4 * width + 3 * channel
print(f"strip from the west edge to the east end of partition 3: {length} um")

# digitizer supply strap
sheet = 0.0145
strap_length = 420
strap_width = 10
drop = 8e-3 * sheet * strap_length / strap_width
print(f"analog strap {strap_width} um x {strap_length} um: {sheet * strap_length / strap_width:.2f} ohm, "
      f"{drop * 1e3:.1f} mV, {drop / 1.2:.2%} of 1.2 V")

# capture window
half = SAMPLE_PERIOD / 2
print(f"half period {half:.2f} ns, setup margin {half - 6.5:.2f} ns plus latency, hold margin 2.0 ns less latency")
