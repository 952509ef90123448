#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies an SDF file with a delay added to every cell arc of one instance.")
parser.add_argument("sdf_in")
parser.add_argument("sdf_out")
parser.add_argument("instance", help="hierarchical name with dots, such as u_ctrl.u_axi.u_payload_gate.u_cell")
parser.add_argument("delay_ns", type=float)
args = parser.parse_args()

# names in SDF escape the hierarchy's dots and the brackets of bus bits
escaped = re.sub(r"([.\[\]])", r"\\\1", args.instance)
instance_line = re.compile(r"^\s*\(INSTANCE\s+" + re.escape(escaped) + r"\s*\)\s*$")
value = re.compile(r"\((-?[0-9.]*(?::-?[0-9.]*){0,2})\)")

scale = None
inside = False
found = 0
changed = []


def shift(match):
    fields = match.group(1).split(":")
    return "(" + ":".join(f"{float(field) + args.delay_ns * scale:.4f}" if field else "" for field in fields) + ")"


with open(args.sdf_in) as source, open(args.sdf_out, "w") as target:
    for line in source:
        if scale is None and "(TIMESCALE" in line:
            unit = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*(ns|ps)\s*\)", line)
            if not unit:
                sys.exit(f"{args.sdf_in}: unknown time scale: {line.strip()}")
            scale = (1.0 if unit.group(2) == "ns" else 1000.0) / float(unit.group(1))
        if line.lstrip().startswith("(CELL"):
            inside = False
        if instance_line.match(line):
            inside = True
            found += 1
        if inside and "(IOPATH" in line:
            if scale is None:
                sys.exit(f"{args.sdf_in}: no time scale before the first cell")
            new_line = value.sub(shift, line)
            changed.append((line.strip(), new_line.strip()))
            line = new_line
        target.write(line)

if found != 1 or not changed:
    sys.exit(f"{args.sdf_in}: {args.instance} found {found} times with {len(changed)} cell arcs")
for old, new in changed:
    print(f"{args.instance}: {old} became {new}")
