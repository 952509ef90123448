#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "flat_timing"))
import flat_timing  # noqa: E402
from flat_timing import CORNERS, ROOT, Failure  # noqa: E402


def owner(name):
    match = re.match(r"^(u_part\d+)/(.*)$", name)
    return (match.group(1), match.group(2)) if match else ("", name)


def read_rows(path, count):
    if not path.is_file():
        raise Failure(f"{path} is missing: run the flat timing with --paths first")
    rows = {"max": [], "min": []}
    for line in path.read_text().splitlines():
        side, slack, start, end, crossed = (line.split("\t") + [""])[:5]
        rows[side].append({"side": side, "flat": float(slack), "start": start, "end": end,
                           "crossed": [pin for pin in crossed.split(",") if pin]})
    for side in rows:
        rows[side].sort(key=lambda row: row["flat"])
        if len(rows[side]) < count:
            raise Failure(f"{path} lists {len(rows[side])} {side} paths, fewer than {count}")
        rows[side] = rows[side][:count]
    return rows["max"] + rows["min"]


def read_pins(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    pins = []
    for line in path.read_text().splitlines():
        name, direction, setup, hold = line.split("\t")
        pins.append({"name": name, "direction": direction, "max": setup, "min": hold})
    return pins


# the same path at its own level: inside a partition alone, or at the top with the partition's views
def is_port(name):
    return "/" not in name


def plan(row):
    if is_port(row["start"]) or is_port(row["end"]):
        return "top port", ("top", row["start"], row["end"]), None
    start_owner, start_local = owner(row["start"])
    end_owner, end_local = owner(row["end"])
    crossed = row["crossed"]
    if not crossed:
        if start_owner != end_owner:
            raise Failure(f"{row['start']} to {row['end']} changes level without a partition pin")
        if end_owner:
            return "partition", ("part", start_local, end_local), None
        return "top", ("top", row["start"], row["end"]), None
    if start_owner and end_owner:
        kind = "partition to partition"
    elif end_owner:
        kind = "into a partition"
    else:
        kind = "out of a partition"
    top = ("top", crossed[0] if start_owner else row["start"], crossed[-1] if end_owner else row["end"])
    if kind == "into a partition":
        part = ("part", owner(crossed[-1])[1], end_local)
    elif kind == "out of a partition":
        part = ("part", start_local, owner(crossed[0])[1])
    else:
        part = None
    return kind, top, part


def level_session(level, corner, queries, settings, options):
    folder = Path(options.out) / corner
    folder.mkdir(parents=True, exist_ok=True)
    query_file = folder / f"{level}.queries"
    answer_file = folder / f"{level}.answers"
    answer_file.unlink(missing_ok=True)
    query_file.write_text("".join(f"{index}\t{side}\t{start}\t{end}\n" for index, (side, start, end) in enumerate(queries)))
    env = {
        "LEVEL_THREADS": str(options.threads),
        "LEVEL_LIBS": " ".join(settings["libs"]),
        "LEVEL_NETLIST": settings["netlist"],
        "LEVEL_MODULE": settings["module"],
        "LEVEL_SPEF": settings["spef"],
        "LEVEL_SDC": settings["sdc"],
        "LEVEL_QUERIES": str(query_file.resolve()),
        "LEVEL_ANSWERS": str(answer_file.resolve()),
    }
    log = folder / f"{level}.log"
    status, _ = flat_timing.run(flat_timing.command(options.timing_program, HERE / "level.tcl", options.threads), log, env)
    text = log.read_text()
    if status or not answer_file.exists():
        errors = [line for line in text.splitlines() if line.startswith("Error") or "ERROR" in line]
        raise Failure(f"{level} alone at {corner}: " + (errors[-1] if errors else f"exit {status}"))
    strays = flat_timing.spef_strays(text)
    if strays:
        raise Failure(f"{level} alone at {corner}: {len(strays)} SPEF lines name what the netlist lacks, first: {strays[0]}")
    answers = dict(line.split("\t") for line in answer_file.read_text().splitlines())
    if len(answers) != len(queries):
        raise Failure(f"{level} alone at {corner}: {len(answers)} answers to {len(queries)} queries")
    return [answers[str(index)] for index in range(len(queries))]


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description="each level alone, with the partition's views at the top, against flat timing")
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--part-netlist", default="build/trk_part/final.v")
    parser.add_argument("--top-netlist", default="build/trk_top/final.v")
    parser.add_argument("--views", default="build/trk_part/views")
    parser.add_argument("--view-corner", action="append", default=[], metavar="CORNER=VIEW",
                        help="read another corner's view at a corner")
    parser.add_argument("--out", default=None)
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("--limit", type=float, default=0.05, help="largest difference in ns")
    parser.add_argument("--timing-program", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    os.chdir(ROOT)
    flat = Path(options.flat)
    options.out = options.out or str(flat / "views")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)
    swapped = dict(entry.split("=", 1) for entry in options.view_corner)

    try:
        netlists = {"part": options.part_netlist, "top": options.top_netlist}
        for name in netlists.values():
            if not Path(name).is_file():
                raise Failure(f"{name} is missing")
        names = {level: flat_timing.memories([netlists[level]]) for level in netlists}
        jobs = {}
        tables = {}
        for corner in CORNERS:
            rows = read_rows(flat / "func" / corner / "paths.tsv", options.rows)
            pins = read_pins(flat / "func" / corner / "pins.tsv")
            queries = {"part": [], "top": []}
            for row in rows:
                row["kind"], own, part = plan(row)
                for key, query in (("own", own), ("part", part)):
                    if query:
                        level, start, end = query
                        row[f"{key}_query"] = (level, len(queries[level]))
                        queries[level].append((row["side"], start, end))
            for pin in pins:
                for side in ("max", "min"):
                    pin[f"{side}_query"] = len(queries["top"])
                    if pin["direction"] == "input":
                        queries["top"].append((side, "@registers", pin["name"]))
                    else:
                        queries["top"].append((side, pin["name"], "@registers"))
            view = swapped.get(corner, corner)
            view_lib = Path(options.views) / f"trk_part_{'typ' if view == 'typical' else view}.lib"
            if not view_lib.is_file():
                raise Failure(f"{view_lib} is missing")
            spefs = {level: flat / "parasitics" / f"trk_{level}.{corner}.spef" for level in netlists}
            for spef in spefs.values():
                if not spef.is_file():
                    raise Failure(f"{spef} is missing: the flat timing's parasitics are read")
            settings = {
                "part": {"libs": flat_timing.libraries(corner, names["part"]), "netlist": netlists["part"],
                         "module": "trk_part", "spef": str(spefs["part"]),
                         "sdc": str(ROOT / "constraints" / "trk_part.func.sdc")},
                "top": {"libs": flat_timing.libraries(corner, names["top"]) + [str(view_lib)], "netlist": netlists["top"],
                        "module": "trk_top", "spef": str(spefs["top"]),
                        "sdc": str(ROOT / "constraints" / "trk_top.func.sdc")},
            }
            tables[corner] = {"rows": rows, "pins": pins, "view": str(view_lib)}
            for level in netlists:
                jobs[(level, corner)] = (queries[level], settings[level])

        answers = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            running = {pool.submit(level_session, level, corner, queries, settings, options): (level, corner)
                       for (level, corner), (queries, settings) in jobs.items()}
            for future in concurrent.futures.as_completed(running):
                answers[running[future]] = future.result()
    except (Failure, OSError) as error:
        summary.write_text(f"FAIL {error}\n")
        print(f"FAIL {error}")
        return 1

    lines = [f"each level alone against flat timing ({flat}), func mode, paths with the partition's views at the top",
             f"a difference beyond {options.limit:.3f} ns fails, except on paths from or to a top port, whose budgets count",
             "from the mean clock arrival over all registers when flat and over the top's own at the top",
             "partition pins: the worst register-to-register path through each", ""]
    problems = []
    for corner in CORNERS:
        lines.append(f"{corner}: views {tables[corner]['view']}")
        lines.append(f"{'check':<6}{'flat':>9}{'level':>9}{'diff':>9}  {'kind':<24}{'start':<56}end")
        worst = 0.0
        for row in tables[corner]["rows"]:
            level, index = row["own_query"]
            own = number(answers[(level, corner)][index])
            part = None
            if "part_query" in row:
                part = answers[("part", corner)][row["part_query"][1]]
            check = "setup" if row["side"] == "max" else "hold"
            if own is None:
                problems.append(f"{corner} {check}: no path from {row['start']} to {row['end']} at its own level")
                lines.append(f"{check:<6}{row['flat']:>9.3f}{'-':>9}{'-':>9}  {row['kind']:<24}{row['start']:<56}{row['end']}")
                continue
            difference = own - row["flat"]
            if row["kind"] != "top port":
                worst = max(worst, abs(difference))
            if abs(difference) > options.limit and row["kind"] != "top port":
                problems.append(f"{corner} {check}: {row['start']} to {row['end']} is {own:.3f} at its level, "
                                f"{row['flat']:.3f} flat")
            extra = f"  (partition alone {part})" if part else ""
            lines.append(f"{check:<6}{row['flat']:>9.3f}{own:>9.3f}{difference:>+9.3f}  {row['kind']:<24}"
                         f"{row['start']:<56}{row['end']}{extra}")
        pin_worst = (0.0, "")
        compared = 0
        for pin in tables[corner]["pins"]:
            for side in ("max", "min"):
                flat_value = number(pin[side])
                view_value = number(answers[("top", corner)][pin[f"{side}_query"]])
                if flat_value is None and view_value is None:
                    continue
                check = "setup" if side == "max" else "hold"
                if flat_value is None or view_value is None:
                    problems.append(f"{corner} {check} at {pin['name']}: flat {pin[side]}, with the view "
                                    f"{answers[('top', corner)][pin[f'{side}_query']]}")
                    continue
                compared += 1
                difference = view_value - flat_value
                if abs(difference) > abs(pin_worst[0]):
                    pin_worst = (difference, f"{check} at {pin['name']} (flat {flat_value:.3f}, view {view_value:.3f})")
                if abs(difference) > options.limit:
                    problems.append(f"{corner} {check} at {pin['name']}: flat {flat_value:.3f}, with the view {view_value:.3f}")
        lines.append(f"{corner}: largest difference on the listed paths {worst:.3f} ns; at the partition pins "
                     f"{pin_worst[0]:+.3f} ns, {pin_worst[1]} ({compared} pin and check pairs)")
        lines.append("")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append("FAIL" if problems else "PASS")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
