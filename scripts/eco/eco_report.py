#!/usr/bin/env python3
"""What an ECO changed against its start layout, and the timing of both."""

import argparse
import re
from collections import Counter


def read_def(path, fill):
    text = open(path).read()
    cells = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        cells[name.replace("\\", "")] = (master, place.groups() if place else None)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";\n")[1:]:
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        routing = rest.split("+ ROUTED", 1)
        wires = " ".join(routing[1].split()) if len(routing) > 1 else ""
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing[0]))
        nets[name.replace("\\", "")] = (tuple(pins), wires)
    is_fill = {name for name, (master, place) in cells.items() if master in fill}
    return cells, nets, is_fill


def read_timing(path):
    rows = {}
    for line in open(path).read().splitlines()[1:]:
        scene, check, worst, total = line.split("\t")
        rows[(scene, check)] = (float(worst), float(total))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--fill", nargs="+", required=True)
    parser.add_argument("--changes", help="the netlist comparison's report, for an ECO of the logic")
    parser.add_argument("--timing-before")
    parser.add_argument("--timing-after")
    parser.add_argument("--lists", nargs="+", required=True, help="lists that the stages wrote")
    parser.add_argument("--times", nargs="*", default=[], help="files with a stage's name and its seconds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--names", required=True, help="file for the names of the cells that the ECO added")
    args = parser.parse_args()

    start, start_nets, start_fill = read_def(args.start_def, args.fill)
    final, final_nets, final_fill = read_def(args.final_def, args.fill)
    added = sorted(name for name in final if name not in start and name not in final_fill)
    removed = sorted(name for name in start if name not in final and name not in start_fill)
    resized = sorted(name for name in final if name in start and name not in final_fill and final[name][0] != start[name][0])
    moved = sorted(name for name in final if name in start and name not in final_fill and final[name][1] != start[name][1])
    fill_kept = sum(1 for name in final_fill if name in start and start[name] == final[name])
    rerouted = sorted(name for name in final_nets if name not in start_nets or start_nets[name][1] != final_nets[name][1])
    repinned = sorted(name for name in final_nets if name in start_nets and start_nets[name][0] != final_nets[name][0])
    nets_removed = sorted(name for name in start_nets if name not in final_nets)

    lists = {}
    for path in args.lists:
        for line in open(path):
            words = line.split(None, 1)
            if words:
                lists[words[0]] = line
    summary, table = open(args.changes).read().split("\n\n", 1) if args.changes else (None, None)
    before = read_timing(args.timing_before) if args.timing_before else {}
    after = read_timing(args.timing_after) if args.timing_after else {}

    with open(args.names, "w") as names:
        print("\n".join(added), file=names)

    out = open(args.out, "w")
    if summary is not None:
        print("changed registers and ports, from the netlist comparison", file=out)
        print(summary, file=out)
        print("", file=out)
    print(f"cells added {len(added)}: {dict(Counter(final[name][0] for name in added).most_common())}", file=out)
    print(f"cells removed {len(removed)}: {dict(Counter(start[name][0] for name in removed).most_common())}", file=out)
    print(f"cells resized {len(resized)}", file=out)
    for name in resized:
        print(f"  {name} {start[name][0]} -> {final[name][0]}", file=out)
    print(f"cells moved {len(moved)}", file=out)
    for name in moved:
        print(f"  {name} {start[name][1]} -> {final[name][1]}", file=out)
    print(f"fill cells {len(start_fill)} at the start, {len(final_fill)} at the end, {fill_kept} of them the same cell in the same place",
          file=out)
    print(f"nets rerouted {len(rerouted)} (of {len(final_nets)}), nets with other pins {len(repinned)}, "
          f"nets added {sum(1 for name in final_nets if name not in start_nets)}, nets removed {len(nets_removed)}", file=out)
    if before:
        print("", file=out)
        print("timing, worst slack and total negative slack in ns, start and ECO", file=out)
        print(f"{'scene':<14}{'check':<7}{'start WNS':>11}{'start TNS':>11}{'ECO WNS':>11}{'ECO TNS':>11}", file=out)
        for key in before:
            print(f"{key[0]:<14}{key[1]:<7}{before[key][0]:>11.3f}{before[key][1]:>11.3f}{after[key][0]:>11.3f}{after[key][1]:>11.3f}",
                  file=out)
    if args.times:
        print("", file=out)
        print("run time of each step", file=out)
        for path in args.times:
            print("  " + open(path).read().strip(), file=out)
    if table is not None:
        print("", file=out)
        print("changed endpoints", file=out)
        print(table.rstrip(), file=out)
    out.close()
    print(open(args.out).read().split("\nchanged endpoints\n")[0])


if __name__ == "__main__":
    main()
