#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import statistics
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "flat_timing"))
import flat_timing  # noqa: E402
import stitch_spef  # noqa: E402
from flat_timing import CORNERS, ROOT, Failure  # noqa: E402

# min and max clock tree path of the view's clk pin, rising, as (slews, latencies)
def view_latency(lib):
    text = Path(lib).read_text()
    templates = {name: [float(value) for value in index.split(",")] for name, index in
                 re.findall(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*"([^"]*)"', text)}
    start = re.search(r'pin\s*\(\s*"?clk"?\s*\)\s*\{', text)
    if not start:
        raise Failure(f"{lib} has no pin clk")
    end = re.search(r'\n    pin\s*\(', text[start.end():])
    body = text[start.end():start.end() + end.start()] if end else text[start.end():]
    tables = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{{\s*"
                          rf'values\s*\(\s*"([^"]*)"', body)
        if not match:
            raise Failure(f"{lib} gives no rising {kind}_clock_tree_path for clk")
        values = [float(value) for value in match.group(2).split(",")]
        slews = [0.0] if match.group(1) == "scalar" else templates.get(match.group(1))
        if slews is None or len(slews) != len(values):
            raise Failure(f"{lib}: the {kind}_clock_tree_path table of clk does not match its template")
        tables[kind] = (slews, values)
    return tables


def latency_at(table, slew):
    slews, values = table
    if len(slews) == 1 or slew <= slews[0]:
        return values[0]
    for index in range(1, len(slews)):
        if slew <= slews[index]:
            share = (slew - slews[index - 1]) / (slews[index] - slews[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def session(level, corner, settings, options):
    folder = Path(options.out) / level
    folder.mkdir(parents=True, exist_ok=True)
    figures = folder / f"{corner}.figures"
    figures.unlink(missing_ok=True)
    env = {
        "CLOCK_THREADS": str(options.threads),
        "CLOCK_FIGURES": str(figures.resolve()),
        "CLOCK_LIBS": " ".join(settings["libs"]),
        "CLOCK_NETLISTS": " ".join(settings["netlists"]),
        "CLOCK_MODULE": settings["module"],
        "CLOCK_SPEF": settings["spef"],
        "CLOCK_SDC": settings["sdc"],
        "CLOCK_BLOCKS": " ".join(settings.get("blocks", [])),
        "CLOCK_INSTANCES": " ".join(settings.get("instances", [])),
    }
    status, seconds = flat_timing.run(flat_timing.command(options.timing_program, HERE / "clock.tcl", options.threads),
                                      folder / f"{corner}.log", env)
    log = (folder / f"{corner}.log").read_text()
    if status or not figures.exists():
        errors = [line for line in log.splitlines() if line.startswith("Error")]
        raise Failure(f"{level} at {corner}: " + (errors[-1] if errors else f"exit {status}"))
    strays = flat_timing.spef_strays(log)
    if strays:
        raise Failure(f"{level} at {corner}: {len(strays)} SPEF lines name what the netlist lacks, first: {strays[0]}")
    result = {"registers": {}, "axi_registers": {}, "memories": {}, "pins": {}, "entries": {}, "skew": {},
              "seconds": seconds}
    for line in figures.read_text().splitlines():
        words = line.split()
        if words[0] == "register":
            result["registers"][words[1]] = float(words[2])
        elif words[0] == "axi_register":
            result["axi_registers"][words[1]] = float(words[2])
        elif words[0] == "memory":
            result["memories"][words[1]] = float(words[2])
        elif words[0] == "block_pin":
            result["pins"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "block_entry":
            result["entries"].setdefault(words[1], {})[words[2]] = float(words[3])
        elif words[0] == "skew":
            result["skew"][words[1]] = float(words[2])
        else:
            raise Failure(f"{figures}: not understood: {line}")
    if not result["registers"] or set(result["skew"]) != {"setup", "hold"}:
        raise Failure(f"{figures} lacks registers or skew")
    return result


def spread(arrivals):
    values = list(arrivals)
    return min(values), statistics.fmean(values), max(values)


def register_table(results, lines):
    lines.append(f"{'corner':<8}{'registers':>10}{'min':>9}{'mean':>9}{'max':>9}{'spread':>9}{'setup skew':>12}{'hold skew':>11}")
    for corner, result in results.items():
        low, mean, high = spread(result["registers"].values())
        lines.append(f"{corner:<8}{len(result['registers']):>10}{low:>9.3f}{mean:>9.3f}{high:>9.3f}{high - low:>9.3f}"
                     f"{result['skew']['setup']:>12.3f}{result['skew']['hold']:>11.3f}")


def memory_table(results, lines):
    pins = sorted(next(iter(results.values()))["memories"])
    if not pins:
        lines.append("no memory is clocked by clk")
        return
    lines.append(f"{'memory clock pin':<34}" + "".join(f"{corner + ' advance':>14}" for corner in results))
    for pin in pins:
        cells = []
        for result in results.values():
            mean = statistics.fmean(result["registers"].values())
            cells.append(f"{mean - result['memories'][pin]:>14.3f}")
        lines.append(f"{pin:<34}" + "".join(cells))


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay, skew and memory advance of clk at both levels")
    flat_timing.add_arguments(parser, "build/flat/clock")
    parser.add_argument("--part-views", default="build/trk_part/views")
    parser.add_argument("--arrival-reference", help="arrivals.json of an earlier report, whose top register means "
                        "this top must keep")
    parser.add_argument("--arrival-limit", type=float, default=0.05, help="largest difference of a mean in ns")
    options = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "clock_report.txt"
    report.unlink(missing_ok=True)
    lines = ["clock report of clk: arrival is the midpoint of the early and late rising arrival at a clock pin, "
             "with the SDC's derates", "advance is the mean register arrival less the memory's clock pin arrival", ""]
    problems = []

    try:
        top_fanout = flat_timing.clock_fanout(ROOT / options.top_netlist)
        has_tree = top_fanout <= flat_timing.TREE_FANOUT
        prepared = flat_timing.prepare(options, stitch=has_tree)
    except (Failure, OSError) as error:
        report.write_text(f"FAIL {error}\n")
        print(f"FAIL {error}")
        return 1
    path = prepared["path"]
    names = prepared["names"]
    part_memories = flat_timing.memories([path["part_netlist"]])
    top_memories = flat_timing.memories([path["top_netlist"]])

    # each level's own SPEF goes through the stitcher alone, which lumps the nets that share an instance's name
    alone = {}
    try:
        for level, spefs in (("part", prepared["part"]), ("top", prepared["top"] if has_tree else {})):
            for corner, spef in spefs.items():
                alone[(level, corner)] = str(out / "parasitics" / f"{level}.alone.{corner}.spef")
                with open(alone[(level, corner)], "w") as output:
                    stitch_spef.Stitcher(stitch_spef.Spef(spef), None, []).write(output)
    except (stitch_spef.SpefError, ValueError) as error:
        report.write_text(f"FAIL {error}\n")
        print(f"FAIL {error}")
        return 1

    levels = {"part": {}}
    for corner in CORNERS:
        levels["part"][corner] = {
            "libs": flat_timing.libraries(corner, part_memories), "netlists": [path["part_netlist"]],
            "module": options.part_module, "spef": alone[("part", corner)],
            "sdc": str(ROOT / "constraints" / f"{options.part_module}.func.sdc")}
    if has_tree:
        levels["top"] = {}
        levels["flat"] = {}
        for corner in CORNERS:
            view = ROOT / options.part_views / f"{options.part_module}_{corner}.lib"
            levels["top"][corner] = {
                "libs": flat_timing.libraries(corner, top_memories) + [str(view)], "netlists": [path["top_netlist"]],
                "module": options.top_module, "spef": alone[("top", corner)],
                "sdc": str(ROOT / "constraints" / f"{options.top_module}.func.sdc"),
                "blocks": [options.part_module, "afe_digitizer"], "instances": options.instances}
            levels["flat"][corner] = {
                "libs": flat_timing.libraries(corner, names), "netlists": [path["part_netlist"], path["top_netlist"]],
                "module": options.top_module, "spef": prepared["flat"][corner],
                "sdc": str(ROOT / "constraints" / f"{options.top_module}.func.sdc"),
                "blocks": ["afe_digitizer"], "instances": options.instances}

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        running = {pool.submit(session, level, corner, settings, options): (level, corner)
                   for level, corners in levels.items() for corner, settings in corners.items()}
        for future in concurrent.futures.as_completed(running):
            level, corner = running[future]
            try:
                results.setdefault(level, {})[corner] = future.result()
            except Failure as error:
                problems.append(str(error))

    # partition alone
    lines.append(f"partition {options.part_module}, routed, from {prepared['copies']['part_netlist'][1]}, "
                 f"parasitics {prepared['notes']['part']}")
    if len(results.get("part", {})) == len(CORNERS):
        part = {corner: results["part"][corner] for corner in CORNERS}
        register_table(part, lines)
        lines.append("")
        memory_table(part, lines)
    else:
        lines.append("not available: a timing session failed")
    lines.append("")

    # top alone, and both levels
    views = {corner: ROOT / options.part_views / f"{options.part_module}_{corner}.lib" for corner in CORNERS}
    lines.append(f"top {options.top_module}, from {prepared['copies']['top_netlist'][1]}")
    if not has_tree:
        lines.append(f"not available: the clock port clk drives {top_fanout} pins directly, so the top has no clock tree yet")
        problems.append(f"top: no clock tree (clk drives {top_fanout} pins)")
    elif len(results.get("top", {})) == len(CORNERS):
        top = {corner: results["top"][corner] for corner in CORNERS}
        register_table(top, lines)
        lines.append("")
        memory_table(top, lines)
        lines.append("")
        arrivals = {}
        for corner in CORNERS:
            arrivals[corner] = {"clk": statistics.fmean(top[corner]["registers"].values())}
            if top[corner]["axi_registers"]:
                arrivals[corner]["axi_clk"] = statistics.fmean(top[corner]["axi_registers"].values())
        (out / "arrivals.json").write_text(json.dumps(arrivals, indent=1, sort_keys=True) + "\n")
        lines.append(f"{'clock':<10}{'corner':<8}{'mean register arrival':>23}")
        for corner, means in arrivals.items():
            for clock, mean in means.items():
                lines.append(f"{clock:<10}{corner:<8}{mean:>23.3f}")
        if options.arrival_reference:
            lines.append("")
            lines.append(f"against {options.arrival_reference}, within {options.arrival_limit:.3f} ns")
            try:
                reference = json.loads(Path(options.arrival_reference).read_text())
            except (OSError, ValueError) as error:
                reference = {}
                problems.append(f"arrival reference not read: {error}")
            for corner in CORNERS:
                for clock in ("clk", "axi_clk"):
                    if clock not in reference.get(corner, {}) or clock not in arrivals[corner]:
                        problems.append(f"arrival of {clock} at {corner}: missing here or in the reference")
                        continue
                    difference = arrivals[corner][clock] - reference[corner][clock]
                    lines.append(f"{clock:<10}{corner:<8}{arrivals[corner][clock]:>9.3f} against "
                                 f"{reference[corner][clock]:.3f}, {difference:+.3f} ns")
                    if abs(difference) > options.arrival_limit:
                        problems.append(f"arrival of {clock} at {corner}: {arrivals[corner][clock]:.3f} ns, "
                                        f"{difference:+.3f} from {reference[corner][clock]:.3f}")
        lines.append("")
        lines.append("the view's latency is the midpoint of its min and max clock tree path at the pin's slew")
        lines.append(f"{'partition':<10}{'corner':<8}{'pin arrival':>13}{'pin slew':>10}{'view latency':>14}"
                     f"{'registers':>11}{'top mean':>10}{'difference':>12}")
        for corner in CORNERS:
            mean = statistics.fmean(top[corner]["registers"].values())
            try:
                tables = view_latency(views[corner])
            except Failure as error:
                problems.append(str(error))
                continue
            for instance in options.instances:
                arrival, slew = top[corner]["pins"][instance]
                latency = (latency_at(tables["min"], slew) + latency_at(tables["max"], slew)) / 2
                through = arrival + latency
                lines.append(f"{instance:<10}{corner:<8}{arrival:>13.3f}{slew:>10.3f}{latency:>14.3f}{through:>11.3f}"
                             f"{mean:>10.3f}{through - mean:>12.3f}")
    else:
        lines.append("not available: a timing session failed")
    for corner, view in views.items():
        if not view.exists():
            lines.append(f"the partition's {corner} view {view} is missing")
            continue
        try:
            tables = view_latency(view)
        except Failure as error:
            problems.append(str(error))
            continue
        low = latency_at(tables["min"], 0.0)
        high = latency_at(tables["max"], 0.0)
        name = view.relative_to(ROOT) if view.is_relative_to(ROOT) else view
        lines.append(f"the partition's {corner} view {name} gives a rising clock tree path of {low:.3f} (min) to "
                     f"{high:.3f} ns (max) at zero slew" + (", so it was written before its tree" if high == 0 else ""))
    lines.append("")

    lines.append("both levels, flat")
    if not has_tree:
        lines.append("not available until the top has a clock tree")
    elif len(results.get("flat", {})) == len(CORNERS):
        flat = {corner: results["flat"][corner] for corner in CORNERS}
        register_table(flat, lines)
        lines.append("")
        memory_table(flat, lines)
        lines.append("")
        lines.append(f"{'partition':<10}{'corner':<8}{'pin arrival':>13}{'own latency':>13}{'registers':>11}"
                     f"{'top mean':>10}{'difference':>12}")
        for corner in CORNERS:
            registers = flat[corner]["registers"]
            top_mean = statistics.fmean(value for name, value in registers.items()
                                        if not any(name.startswith(instance + "/") for instance in options.instances))
            for instance in options.instances:
                arrival = min(flat[corner]["entries"][instance].values())
                own = [value for name, value in registers.items() if name.startswith(instance + "/")]
                mean = statistics.fmean(own)
                lines.append(f"{instance:<10}{corner:<8}{arrival:>13.3f}{mean - arrival:>13.3f}{mean:>11.3f}"
                             f"{top_mean:>10.3f}{mean - top_mean:>12.3f}")
    else:
        lines.append("not available: a timing session failed")
    lines.append("")

    seconds = dict(prepared["seconds"])
    for level, corners in results.items():
        for corner, result in corners.items():
            seconds[f"{level} {corner}"] = result["seconds"]
    lines.append("run time: " + ", ".join(f"{key} {value:.0f} s" for key, value in seconds.items())
                 + f", total {time.time() - started:.0f} s")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append("FAIL" if problems else "PASS")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
