#!/usr/bin/env python3
"""Copy a stitched netlist with one fault in its first scan chain."""

import argparse
import re
import sys


def instance_text(netlist, name):
    """Start and end of an instance's statement, found by its name."""
    written = name + " " if name.startswith("\\") else name
    match = re.search(r"\n\s*\S+\s+" + re.escape(written) + r"\s*\(", netlist)
    if match is None:
        sys.exit(f"instance {name} not found")
    end = netlist.index(";", match.end())
    return match.start(), end


def pin_connection(netlist, start, end, pin):
    match = re.compile(r"\." + pin + r"\s*\(([^()]*)\)").search(netlist, start, end)
    if match is None:
        sys.exit(f"pin {pin} not found")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["cut", "swap", "enable", "lockup"])
    parser.add_argument("netlist")
    parser.add_argument("chains", help="the chains as traced from the good netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist = handle.read()

    # flops of chain 0 that belong to this netlist rather than to a partition inside it, and what
    # follows each lockup latch of this netlist
    flops = []
    after_latch = []
    previous = None
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "0" and fields[2] == "flop" and "/" not in fields[4]:
                flops.append(fields[4])
            if previous and previous[:1] == fields[:1] and previous[2] == "latch" and "/" not in previous[4]:
                after_latch.append((previous[4], fields[2], fields[4]))
            previous = fields
    if len(flops) < 2:
        sys.exit("chain 0 has too few flops of its own")
    middle = len(flops) // 2
    first, second = flops[middle], flops[middle + 1]

    # cut: the scan data pin of one flop left open
    # swap: two neighbours exchange their scan data nets, which loops one onto itself
    # enable: one flop's scan enable tied low, which only the simulation can see
    # lockup: the flop behind a lockup latch, or the hold buffer in front of that flop, takes the latch's
    # input directly
    if arguments.fault == "cut":
        start, end = instance_text(netlist, first)
        match = pin_connection(netlist, start, end, "SCD")
        netlist = netlist[:match.start(1)] + netlist[match.end(1):]
        print(f"cut the scan data pin of {first}")
    elif arguments.fault == "enable":
        start, end = instance_text(netlist, first)
        match = pin_connection(netlist, start, end, "SCE")
        netlist = netlist[:match.start(1)] + "1'b0" + netlist[match.end(1):]
        print(f"tied the scan enable of {first} low")
    elif arguments.fault == "lockup":
        input_pins = {"flop": "SCD", "buffer": "A"}
        if not after_latch or after_latch[0][1] not in input_pins:
            sys.exit("no lockup latch of this netlist is followed by a flop or a buffer")
        latch, role, following = after_latch[0]
        start, end = instance_text(netlist, latch)
        data = pin_connection(netlist, start, end, "D").group(1)
        start, end = instance_text(netlist, following)
        match = pin_connection(netlist, start, end, input_pins[role])
        netlist = netlist[:match.start(1)] + data + netlist[match.end(1):]
        print(f"took lockup latch {latch} out from ahead of {following}")
    else:
        edits = []
        for name in (first, second):
            start, end = instance_text(netlist, name)
            edits.append(pin_connection(netlist, start, end, "SCD"))
        nets = [match.group(1) for match in edits]
        for match, net in sorted(zip(edits, reversed(nets)), key=lambda pair: -pair[0].start(1)):
            netlist = netlist[:match.start(1)] + net + netlist[match.end(1):]
        print(f"swapped the scan data nets of {first} and {second}")

    with open(arguments.output, "w") as handle:
        handle.write(netlist)


if __name__ == "__main__":
    main()
