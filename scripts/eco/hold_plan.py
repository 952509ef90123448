#!/usr/bin/env python3
"""The endpoints that flat timing reads below the hold margin, each with the delay cell that the ECO gives it."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+\((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$")
LIMIT = 1000


def endpoints(report):
    """Each group's endpoints with their hold slack, in the report's order."""
    groups = {}
    group = None
    for line in report.read_text().splitlines():
        heading = re.match(r"^min_delay/hold group (\S+)", line)
        if heading:
            group = heading.group(1)
            groups[group] = []
            continue
        row = ROW.match(line.strip())
        if row:
            if group is None:
                raise ValueError(f"{report}: an endpoint before any group")
            groups[group].append((row.group(1), float(row.group(5))))
        elif line.strip() and group is not None and not line.startswith(("-", " ", "Endpoint")) and "Delay" not in line:
            raise ValueError(f"{report}: unread line: {line}")
    return groups


def pin_nets(netlist, wanted):
    """The net on each wanted instance pin of a flat netlist, keyed by the plain instance name and pin."""
    text = open(netlist).read()
    found = {}
    for instance, pin in wanted:
        escaped = "\\" + instance + " " if re.search(r"[^A-Za-z0-9_]", instance) else instance + " "
        start = text.find(" " + escaped)
        if start < 0:
            raise ValueError(f"{netlist}: no instance {instance}")
        body = text[start:text.index(";", start)]
        match = re.search(r"\." + re.escape(pin) + r"\(\s*(\\\S+\s|[^\s)]+)\s*\)", body)
        if not match:
            raise ValueError(f"{netlist}: {instance} has no net on {pin}")
        found[(instance, pin)] = match.group(1).strip()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="flat timing's folder, with MODE/CORNER/hold_ends.rpt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist that flat timing read, for the net on each endpoint")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    worst = {}
    for mode in args.modes:
        for corner in args.corners:
            report = Path(args.flat) / mode / corner / "hold_ends.rpt"
            if not report.exists():
                sys.exit(f"FAIL no report {report}")
            try:
                groups = endpoints(report)
            except ValueError as error:
                sys.exit(f"FAIL {error}")
            if not groups:
                sys.exit(f"FAIL no endpoints read from {report}")
            for group, rows in groups.items():
                # the report lists the worst endpoints of each group up to its limit, so a full list that ends below
                # the margin may leave some out
                if len(rows) >= LIMIT and rows[-1][1] < args.margin:
                    sys.exit(f"FAIL {report}: group {group} lists {len(rows)} endpoints, the last below the margin")
                for pin, slack in rows:
                    if slack < args.margin and (pin not in worst or slack < worst[pin][0]):
                        worst[pin] = (slack, mode, corner)

    for pin in worst:
        if "/" not in pin or re.match(r"u_part\d+/", pin):
            sys.exit(f"FAIL {pin}: the endpoint is not a pin of the top's own cells")
    try:
        nets = pin_nets(args.netlist, [tuple(pin.rsplit("/", 1)) for pin in worst])
    except ValueError as error:
        sys.exit(f"FAIL {error}")

    lines = []
    for number, pin in enumerate(sorted(worst), 1):
        instance, terminal = pin.rsplit("/", 1)
        slack, mode, corner = worst[pin]
        escaped = instance.replace("[", "\\[").replace("]", "\\]")
        net = nets[(instance, terminal)].replace("[", "\\[").replace("]", "\\]")
        lines.append(f"{args.prefix}_hold_{number} {args.prefix}_hold_net_{number} {{{escaped}}} {terminal} {slack:.4f} "
                     f"{mode} {corner} {{{net}}}")
        print(f"{pin}: {slack:.4f} ns in {mode} at {corner}, takes {args.prefix}_hold_{number}")
    Path(args.out).write_text("".join(line + "\n" for line in lines))
    print(f"{len(lines)} endpoints below the hold margin of {args.margin} ns")


if __name__ == "__main__":
    main()
