import trk_model as model

FLAG_NAMES = ("untimed", "short", "gap", "fresh", "step", "saturated", "skipped")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def decode_record(beats):
    if len(beats) != model.RECORD_BEATS:
        raise ValueError("record has %d beats" % len(beats))
    channel = model.bits(beats[0], 55, 5)
    for index, word in enumerate(beats):
        if model.bits(word, 60, 4) != index:
            raise ValueError("beat %d carries index %d" % (index, model.bits(word, 60, 4)))
        if model.bits(word, 55, 5) != channel:
            raise ValueError("beat %d carries channel %d, not %d" % (index, model.bits(word, 55, 5), channel))

    flags = model.bits(beats[0], 40, 8)
    fields = {
        "channel": channel,
        "tag": model.bits(beats[0], 0, 32),
        "length": model.bits(beats[0], 32, 8),
        "flags": flags,
        "saturated_bits": model.bits(beats[1], 40, 12),
        "early": model.bits(beats[7], 0, 24),
        "late": model.bits(beats[7], 24, 24),
        "discriminator": model.signed(model.bits(beats[8], 0, 16), 16),
        "carrier_error": model.signed(model.bits(beats[8], 16, 16), 16),
        "subcarrier_error": model.signed(model.bits(beats[8], 32, 16), 16),
    }
    for position, name in enumerate(FLAG_NAMES):
        fields[name] = (flags >> position) & 1
    accumulators = [model.bits(beats[1], 0, 20), model.bits(beats[1], 20, 20)]
    for index in range(2, 7):
        accumulators += [model.bits(beats[index], 0, 20), model.bits(beats[index], 20, 20)]
    fields["accumulators"] = [model.signed(value, 20) for value in accumulators]

    unused = [
        (0, model.bits(beats[0], 48, 7)),
        (1, model.bits(beats[1], 52, 3)),
        (7, model.bits(beats[7], 48, 7)),
        (8, model.bits(beats[8], 48, 7)),
    ] + [(index, model.bits(beats[index], 40, 15)) for index in range(2, 7)]
    for index, value in unused:
        if value:
            raise ValueError("beat %d has unused bits set" % index)
    return fields


def compare_streams(expected, actual):
    faults = []
    if len(expected) != len(actual):
        faults.append("expected %d beats, got %d" % (len(expected), len(actual)))
    for first in range(0, min(len(expected), len(actual)), model.RECORD_BEATS):
        want = expected[first:first + model.RECORD_BEATS]
        got = actual[first:first + model.RECORD_BEATS]
        if want == got:
            continue
        record = first // model.RECORD_BEATS
        try:
            want_fields = decode_record(want)
            got_fields = decode_record(got)
        except ValueError as fault:
            faults.append("record %d: %s" % (record, fault))
            continue
        for name, value in want_fields.items():
            if got_fields[name] != value:
                faults.append("record %d channel %d: %s is %s, expected %s" % (
                    record, want_fields["channel"], name, got_fields[name], value))
    return faults
