#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

sys.path.insert(0, str(HERE))
import stitch_spef  # noqa: E402

# The memories' fast view is characterized at -55 C, the cells' at -40 C.
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "memories": "slow_1p08V_125C", "digitizer": "slow", "rc": "max"},
    "fast": {"cells": "fast_1p32V_m40C", "memories": "fast_1p32V_m55C", "digitizer": "fast", "rc": "min"},
}

# Sign-off times the cells with the flow platform's Liberty, and so do this timing and the partition's
# views. The kit's own copy is a later revision with larger pin capacitances, which alone took 0.17 ns of
# setup slack from a path at the top.
SIGNOFF_LIBS = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib"


class Failure(Exception):
    pass


def setting(config, name):
    for line in Path(config).read_text().splitlines():
        match = re.match(rf"export {name} = (.*)", line)
        if match:
            return match.group(1).strip()
    raise Failure(f"{config} sets no {name}")


# The tree builder keeps every net within the kit's fanout limit of 8, so a clock port that drives more pins
# than that has no tree behind it yet.
TREE_FANOUT = 8


def clock_fanout(netlist):
    return len(re.findall(r"\.\w+\(clk\)", Path(netlist).read_text()))


def memories(netlists):
    found = set()
    for netlist in netlists:
        found.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(netlist).read_text(), re.M))
    return sorted(found)


def is_routed(def_file):
    in_nets = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                return False
            elif in_nets and re.search(r"\+ ROUTED |^\s+NEW ", line):
                return True
    return False


# Maximum and minimum RC are sign-off's: the one nominal extraction with its capacitance scaled by corner
# (EXTRACTION_CAP_SCALES of the level's settings) and its resistance as extracted.
def cap_scales(options):
    words = setting(options.top_config, "EXTRACTION_CAP_SCALES").split()
    scales = {corner: float(scale) for corner, scale in zip(words[0::2], words[1::2])}
    if set(scales) != set(CORNERS):
        raise Failure(f"{options.top_config} gives EXTRACTION_CAP_SCALES for {sorted(scales)}, not {sorted(CORNERS)}")
    return scales


def rc_factors(corner, options):
    if options.nominal_rc:
        return (1.0, 1.0, 1.0)
    scale = cap_scales(options)[corner]
    return (1.0, scale, scale)


def rc_names(options):
    if options.nominal_rc:
        return "NOMINAL RC at both corners, for comparison only"
    return ", ".join(f"{CORNERS[corner]['rc']} RC for {corner} (capacitance x{rc_factors(corner, options)[1]})"
                     for corner in CORNERS)


# the layout program and OpenROAD take the same command line, the standalone timer its own
def command(program, script, threads):
    if Path(program).name == "sta":
        return [program, "-no_splash", "-exit", str(script)]
    return [program, "-no_splash", "-threads", str(threads), "-exit", str(script)]


def libraries(corner, names):
    views = CORNERS[corner]
    files = [SIGNOFF_LIBS / f"sg13g2_stdcell_{views['cells']}.lib"]
    for name in names:
        platform = SIGNOFF_LIBS / f"{name}_{views['memories']}.lib"
        files.append(platform if platform.exists() else KIT / "sg13g2_sram" / "lib" / f"{name}_{views['memories']}.lib")
    files += [ROOT / "views" / f"afe_digitizer_{views['digitizer']}.lib"]
    for file in files:
        if not file.exists():
            raise Failure(f"{file} is missing")
    return [str(file) for file in files]


def snapshot(files, folder):
    # Each input is copied once, so that a layout rerun that rewrites it cannot mix two runs in one timing.
    folder.mkdir(parents=True, exist_ok=True)
    copies = {}
    for key, file in files.items():
        if file is None:
            continue
        source = Path(file)
        if not source.is_file():
            raise Failure(f"{key}: {file} is missing")
        copy = folder / f"{key}{''.join(source.suffixes[-1:])}"
        shutil.copyfile(source, copy)
        copies[key] = (str(copy), source, time.strftime("%Y-%m-%d %H:%M", time.localtime(source.stat().st_mtime)))
    return copies


def spef_strays(log):
    return [line for line in log.splitlines() if re.match(r"Warning \d+: \S+\.spef line", line)]


def run(command, log, env=None):
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                env={**os.environ, **(env or {})}).returncode
    return status, time.time() - start


def parasitics(level, def_file, lefs, libs, method, outputs, options, log):
    env = {
        "PARASITICS_LEFS": " ".join(lefs),
        "PARASITICS_LIBS": " ".join(libs),
        "PARASITICS_DEF": def_file,
        "PARASITICS_METHOD": method,
        "PARASITICS_RULES": options.rcx_rules,
        "PARASITICS_LAYER_RC": options.layer_rc,
        "PARASITICS_SIGNAL_LAYERS": setting(options.top_config, "SIGNAL_WIRE_LAYERS"),
        "PARASITICS_CLOCK_LAYERS": setting(options.top_config, "CLOCK_WIRE_LAYERS"),
        "PARASITICS_OUTPUTS": " ".join(f"{spef} {{{' '.join(map(str, factors))}}}" for spef, factors in outputs),
        "PARASITICS_NOMINAL": str(Path(log).with_suffix(".nominal.spef")),
    }
    nominal = Path(env["PARASITICS_NOMINAL"])
    for spef in [nominal] + [spef for spef, _ in outputs]:
        Path(spef).unlink(missing_ok=True)
    status, seconds = run(command(options.extract_program, HERE / "parasitics.tcl", options.threads), log, env)
    if method == "extract" and not status and nominal.is_file():
        for spef, (resistance, coupling, ground) in outputs:
            if resistance != 1.0 or coupling != ground:
                raise Failure(f"{level}: only a capacitance scale can be applied to the extraction, not {resistance, coupling, ground}")
            scale_capacitance(nominal, spef, coupling)
    missing = [spef for spef, _ in outputs if not Path(spef).is_file()]
    if status or missing:
        raise Failure(f"parasitics of {level} failed (exit {status}), see {log}")
    return seconds


# a corner's copy of the extraction: every capacitance scaled through the SPEF's unit, as sign-off does
def scale_capacitance(source, target, scale):
    with open(source) as text, open(target, "w") as output:
        for line in text:
            match = re.match(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)", line)
            if match:
                output.write(f"*C_UNIT {float(match.group(1)) * scale:g} {match.group(2)}\n")
                break
            output.write(line)
        else:
            raise Failure(f"{source} has no *C_UNIT line")
        shutil.copyfileobj(text, output)


# inputs copied, parasitics of each level, and one flat SPEF per corner
def prepare(options, stitch=True):
    out = Path(options.out)
    inputs = out / "inputs"
    spefs = out / "parasitics"
    spefs.mkdir(parents=True, exist_ok=True)
    files = {
        "part_netlist": options.part_netlist, "part_def": options.part_def,
        "part_spef_slow": options.part_spef_slow, "part_spef_fast": options.part_spef_fast,
        "top_netlist": options.top_netlist, "top_def": options.top_def, "part_lef": options.part_lef,
        "top_spef_slow": options.top_spef_slow, "top_spef_fast": options.top_spef_fast,
    }
    if bool(options.part_spef_slow) != bool(options.part_spef_fast) or bool(options.top_spef_slow) != bool(options.top_spef_fast):
        raise Failure("give a level's SPEF at both corners or at neither")
    if options.top_spef_slow:
        files["top_def"] = None
        files["part_lef"] = None
    if options.part_spef_slow:
        files["part_def"] = None
    copies = snapshot(files, inputs)
    path = {key: value[0] for key, value in copies.items()}

    names = memories([path["part_netlist"], path["top_netlist"]])
    tech = [str(KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"), str(KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef")]
    memory_lefs = [str(KIT / "sg13g2_sram" / "lef" / f"{name}.lef") for name in names]
    slow_libs = libraries("slow", names)
    notes = {}
    jobs = []

    # partition: extracted from its routed layout unless its SPEF is given
    if options.part_spef_slow:
        part = {corner: path[f"part_spef_{corner}"] for corner in CORNERS}
        notes["part"] = "given SPEF (" + ", ".join(f"{corner} {copies[f'part_spef_{corner}'][1]}" for corner in CORNERS) + ")"
    else:
        if not is_routed(path["part_def"]):
            raise Failure(f"{options.part_def} holds no routed wires, so the partition has nothing to extract")
        part = {corner: str(spefs / f"trk_part.{corner}.spef") for corner in CORNERS}
        outputs = [(part[corner], rc_factors(corner, options)) for corner in CORNERS]
        jobs.append(("trk_part", path["part_def"], tech + memory_lefs, slow_libs, "extract", outputs))
        notes["part"] = (f"extracted from {copies['part_def'][1]} ({copies['part_def'][2]}) at "
                         + rc_names(options))

    # top: its SPEF, or extracted when routed, or estimated from placement
    digitizer_lef = str(ROOT / "views" / "afe_digitizer.lef")
    if options.top_spef_slow:
        top = {corner: path[f"top_spef_{corner}"] for corner in CORNERS}
        wires = "extracted"
        notes["top"] = "given SPEF (" + ", ".join(f"{corner} {copies[f'top_spef_{corner}'][1]}" for corner in CORNERS) + ")"
    elif is_routed(path["top_def"]):
        top = {corner: str(spefs / f"trk_top.{corner}.spef") for corner in CORNERS}
        outputs = [(top[corner], rc_factors(corner, options)) for corner in CORNERS]
        jobs.append(("trk_top", path["top_def"], tech + memory_lefs + [digitizer_lef, path["part_lef"]], slow_libs,
                     "extract", outputs))
        wires = "extracted"
        notes["top"] = f"extracted from {copies['top_def'][1]} ({copies['top_def'][2]}) at {rc_names(options)}"
    else:
        estimate = str(spefs / "trk_top.estimate.spef")
        top = {corner: estimate for corner in CORNERS}
        jobs.append(("trk_top", path["top_def"], tech + memory_lefs + [digitizer_lef, path["part_lef"]], slow_libs,
                     "estimate", [(estimate, (1, 1, 1))]))
        wires = "estimated"
        notes["top"] = (f"ESTIMATED from the placement in {copies['top_def'][1]} ({copies['top_def'][2]}) with the "
                        f"partition's abstract {copies['part_lef'][1]} ({copies['part_lef'][2]}), one estimate for both corners")

    seconds = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        running = {pool.submit(parasitics, level, def_file, lefs, libs, method, outputs, options,
                               str(spefs / f"{level}.log")): level
                   for level, def_file, lefs, libs, method, outputs in jobs}
        for future in concurrent.futures.as_completed(running):
            seconds[f"parasitics {running[future]}"] = future.result()

    # read_spef -path leaves every net that crosses a partition pin only partly annotated in this timer,
    # so the two levels' parasitics are joined into one network per corner first
    flat = {}
    for corner in CORNERS if stitch else []:
        flat[corner] = str(spefs / f"flat.{corner}.spef")
        start = time.time()
        try:
            top_spef = stitch_spef.Spef(top[corner])
            part_spef = stitch_spef.Spef(part[corner])
            stitcher = stitch_spef.Stitcher(top_spef, part_spef, options.instances)
            with open(flat[corner], "w") as output:
                lumped = stitcher.write(output)
        except (stitch_spef.SpefError, ValueError) as error:
            raise Failure(f"joining the SPEFs at {corner}: {error}")
        seconds[f"stitch {corner}"] = time.time() - start
        notes[f"stitch {corner}"] = (f"{len(stitcher.boundary)} partition pins joined, "
                                     f"{lumped} nets lumped at their driver")

    fanout = clock_fanout(path["top_netlist"])
    clocks = "propagated" if fanout <= TREE_FANOUT else "ideal"
    return {"path": path, "copies": copies, "names": names, "wires": wires, "notes": notes, "flat": flat,
            "part": part, "top": top, "seconds": seconds, "clocks": clocks, "fanout": fanout}


def session(mode, corner, prepared, options):
    folder = Path(options.out) / mode / corner
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    env = {
        "FLAT_THREADS": str(options.threads),
        "FLAT_REPORTS": str(folder.resolve()),
        "FLAT_LIBS": " ".join(libraries(corner, prepared["names"])),
        "FLAT_PART_NETLIST": prepared["path"]["part_netlist"],
        "FLAT_TOP_NETLIST": prepared["path"]["top_netlist"],
        "FLAT_TOP_MODULE": options.top_module,
        "FLAT_PART_MODULE": options.part_module,
        "FLAT_INSTANCES": " ".join(options.instances),
        "FLAT_SPEF": prepared["flat"][corner],
        "FLAT_TOP_CLOCKS": prepared["clocks"],
        "FLAT_SDC": str(ROOT / "constraints" / f"{options.top_module}.{mode}.sdc"),
        "FLAT_PATHS": str(options.paths if mode == "func" else 0),
    }
    status, seconds = run(command(options.timing_program, HERE / "flat.tcl", options.threads), folder / "sta.log", env)
    figures = {}
    figures_file = folder / "figures.txt"
    if figures_file.exists():
        for line in figures_file.read_text().splitlines():
            name, _, value = line.partition(" ")
            figures[name] = value
    log = (folder / "sta.log").read_text()
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    warnings = sorted({re.sub(r"^Warning \d+: \S+ line \d+, ", "", line) for line in log.splitlines()
                       if re.match(r"Warning \d+: .*\.sdc line", line)})
    strays = spef_strays(log)
    worst = {}
    for side, report in (("setup", "setup_ends.rpt"), ("hold", "hold_ends.rpt")):
        path = folder / report
        if path.exists():
            ends = re.findall(r"^(\S+) .*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$", path.read_text(), re.M)
            if ends:
                worst[side] = min(ends, key=lambda end: float(end[1]))
    return {"status": status, "seconds": seconds, "figures": figures, "errors": errors, "warnings": warnings,
            "strays": strays, "worst": worst}


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def summarize(results, prepared, options, started):
    lines = []
    problems = []
    estimated = prepared["wires"] == "estimated" or prepared["clocks"] == "ideal"
    lines.append(f"flat timing of {options.top_module} with {options.part_module} as {', '.join(options.instances)}")
    if prepared["wires"] == "estimated":
        lines.append("ESTIMATE: the top is not routed, so its wires are estimated from placement. This is not a flat sign-off.")
    if prepared["clocks"] == "ideal":
        lines.append(f"ESTIMATE: the top has no clock tree (clk drives {prepared['fanout']} pins), so its clocks are ideal at the "
                     "partitions' mean register arrival.")
    else:
        lines.append("Port budgets count from the mean clock arrival over the registers of both levels.")
    lines.append(f"top netlist {prepared['copies']['top_netlist'][1]} ({prepared['copies']['top_netlist'][2]}), "
                 f"partition netlist {prepared['copies']['part_netlist'][1]} ({prepared['copies']['part_netlist'][2]})")
    lines.append(f"top parasitics: {prepared['notes']['top']}")
    lines.append(f"partition parasitics: {prepared['notes']['part']}")
    lines.append("slow: cells and memories at 1.08 V, 125 C, digitizer slow view. fast: cells at 1.32 V, -40 C, "
                 "memories' fast view at 1.32 V, -55 C, digitizer fast view")
    lines.append("")
    header = ("mode", "corner", "setup_ws", "setup_tns", "hold_ws", "hold_tns", "into_setup", "into_hold",
              "out_setup", "out_hold", "capture_setup", "capture_hold", "top_latency", "result")
    lines.append("".join(f"{word:<9}" if index < 2 else f"{word:>14}" for index, word in enumerate(header)))
    keys = ("setup_ws", "setup_tns", "hold_ws", "hold_tns", "into_partitions_max_ws", "into_partitions_min_ws",
            "out_of_partitions_max_ws", "out_of_partitions_min_ws")
    order = sorted(results, key=lambda key: (options.modes.index(key[0]), list(CORNERS).index(key[1])))
    for mode, corner in order:
        result = results[(mode, corner)]
        figures = result["figures"]
        values = [figures.get(key) for key in keys]
        lanes = {}
        for name, value in figures.items():
            if name.startswith("capture_"):
                check, lane, _ = name.split(":", 2)
                lanes.setdefault((check, lane), []).append(number(value))
        counts = {key: len(values) for key, values in lanes.items() if None not in values}
        if figures.get("capture") == "none":
            capture = ["not timed", "not timed"]
        elif counts == {(check, lane): 4 for check in ("capture_setup", "capture_hold") for lane in "IQ"}:
            capture = [f"{min(lanes[('capture_setup', 'I')] + lanes[('capture_setup', 'Q')]):.3f}",
                       f"{min(lanes[('capture_hold', 'I')] + lanes[('capture_hold', 'Q')]):.3f}"]
            result["lanes"] = {key: min(values) for key, values in lanes.items()}
        else:
            capture = [None, None]
        latency = figures.get("estimated_top_latency", "propagated" if prepared["clocks"] == "propagated" else None)
        cells = values + capture + [latency]
        missing = [name for name, value in zip(header[2:], cells) if value is None]
        negative = [name for name, value in zip(header[2:], cells) if number(value) is not None
                    and number(value) < (options.margin if name in ("setup_ws", "hold_ws") else 0) and name != "top_latency"]
        if result["strays"]:
            problems.append(f"{mode} {corner}: {len(result['strays'])} SPEF lines name what the netlist lacks, "
                            f"first: {result['strays'][0]}")
        status = "fail" if result["status"] or missing or negative or result["strays"] else "pass"
        if result["status"] or missing:
            reason = result["errors"][-1] if result["errors"] else f"exit {result['status']}"
            problems.append(f"{mode} {corner}: not produced ({', '.join(missing) or 'all'}): {reason}")
        if negative:
            problems.append(f"{mode} {corner}: negative {', '.join(negative)}" if not options.margin else
                            f"{mode} {corner}: below the margin of {options.margin:.3f} ns or negative: {', '.join(negative)}")
        row = [mode, corner] + ["-" if value is None else value for value in cells] + [status]
        lines.append("".join(f"{word:<9}" if index < 2 else f"{word:>14}" for index, word in enumerate(row)))
    lines.append("")
    for mode, corner in order:
        lanes = results[(mode, corner)].get("lanes")
        if lanes:
            lines.append(f"capture {mode} {corner}: I on the falling edge setup {lanes[('capture_setup', 'I')]:.3f} "
                         f"hold {lanes[('capture_hold', 'I')]:.3f}, Q on the rising edge setup "
                         f"{lanes[('capture_setup', 'Q')]:.3f} hold {lanes[('capture_hold', 'Q')]:.3f}")
    for mode, corner in order:
        for side, (endpoint, slack) in results[(mode, corner)]["worst"].items():
            lines.append(f"worst {side} {mode} {corner}: {slack} at {endpoint}")
    lines.append("")
    for mode in options.modes:
        for warning in results.get((mode, "slow"), {}).get("warnings", []):
            lines.append(f"note: {mode} constraints: {warning}")
    for key in sorted(prepared["notes"]):
        if key.startswith("stitch"):
            lines.append(f"note: {key}: {prepared['notes'][key]}")
    times = dict(prepared["seconds"])
    for (mode, corner), result in results.items():
        times[f"{mode} {corner}"] = result["seconds"]
    lines.append("run time: " + ", ".join(f"{key} {value:.0f} s" for key, value in times.items())
                 + f", total {time.time() - started:.0f} s")
    lines.append("reports: " + str(Path(options.out) / "MODE" / "CORNER"))
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append(("FAIL" if problems else "PASS") + (" (estimate)" if estimated else ""))
    return lines, problems


def existing(*candidates):
    return next((str(candidate) for candidate in candidates if (ROOT / candidate).exists()), str(candidates[-1]))


def add_arguments(parser, out):
    parser.add_argument("--part-netlist", default="build/trk_part/final.v")
    parser.add_argument("--part-def", default="build/trk_part/final.def")
    parser.add_argument("--part-spef-slow")
    parser.add_argument("--part-spef-fast")
    parser.add_argument("--part-lef", default="build/trk_part/views/trk_part.lef")
    parser.add_argument("--top-netlist", default=existing("build/trk_top/final.v", "build/trk_top/6_stitch.v"))
    parser.add_argument("--top-def", default=existing("build/trk_top/final.def", "build/trk_top/6_stitch.def"))
    parser.add_argument("--top-spef-slow")
    parser.add_argument("--top-spef-fast")
    parser.add_argument("--top-config", default="flow/trk_top/config.mk")
    parser.add_argument("--top-module", default="trk_top")
    parser.add_argument("--part-module", default="trk_part")
    parser.add_argument("--instances", nargs="+", default=[f"u_part{index}" for index in range(4)])
    parser.add_argument("--rcx-rules", default=str(FLOW_HOME / "platforms" / "ihp-sg13g2" / "IHP_rcx_patterns.rules"))
    parser.add_argument("--layer-rc", default=str(FLOW_HOME / "platforms" / "ihp-sg13g2" / "setRC.tcl"))
    parser.add_argument("--nominal-rc", action="store_true", help="extract at nominal RC for both corners")
    parser.add_argument("--extract-program", default="openroad")
    parser.add_argument("--timing-program", default="sta")
    parser.add_argument("--out", default=out)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)


def main():
    parser = argparse.ArgumentParser(description="flat timing of the top and its partitions")
    add_arguments(parser, "build/flat")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--paths", type=int, default=100, help="worst paths a side listed in func mode for the view check")
    parser.add_argument("--margin", type=float, default=0.0, help="worst setup and hold slack that passes, in ns")
    options = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)

    try:
        prepared = prepare(options)
    except (Failure, OSError) as error:
        summary.write_text(f"FAIL {error}\n")
        print(f"FAIL {error}")
        return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        running = {pool.submit(session, mode, corner, prepared, options): (mode, corner)
                   for mode in options.modes for corner in CORNERS}
        for future in concurrent.futures.as_completed(running):
            results[running[future]] = future.result()

    lines, problems = summarize(results, prepared, options, started)
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
