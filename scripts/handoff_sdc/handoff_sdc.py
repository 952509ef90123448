#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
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

# Liberty of each corner as sign-off reads it: the flow platform's cells and the kit's memories, whose fast
# view is characterized at -55 C. The last column names the corner in sign-off's figures.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_m40C"),
}

# the procs of sign-off's SDC library whose answers the hand-off files carry
ARRIVAL_PROCS = ["at_mean_arrival", "mean_clock_arrival"]


class Failure(Exception):
    pass


# a path as the project names it, with links such as build/ kept
def relative(path):
    path = os.path.abspath(path)
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def libraries(corner, netlist, blocks, options):
    cells, memories, _ = CORNERS[corner]
    files = [Path(options.cell_libs) / f"sg13g2_stdcell_{cells}.lib"]
    names = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(netlist).read_text(), re.M)))
    files += [Path(options.memory_libs) / f"{name}_{memories}.lib" for name in names]
    files += [Path(pattern.format(corner=corner)) for pattern in blocks]
    for file in files:
        if not file.is_file():
            raise Failure(f"{file} is missing")
    return [str(file) for file in files]


def command(options, script):
    return [options.timing_program, "-no_splash", "-threads", str(options.threads), "-exit", str(script)]


def run(options, script, log, env):
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command(options, script), stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                env={**os.environ, **env}).returncode
    return status, time.time() - start


def errors_in(text):
    return [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]


def spef_for(options, corner):
    spef = Path(options.spef.format(corner=corner))
    if not spef.is_file():
        raise Failure(f"{spef} is missing")
    return str(spef)


# generator: the library's answers on the routed design, written in place of its calls

def resolve_session(mode, corner, options):
    folder = Path(options.work) / f"{mode}.{corner}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    record = folder / "record.tsv"
    env = {
        "HANDOFF_LIBS": " ".join(libraries(corner, options.netlist, options.block_lib, options)),
        "HANDOFF_NETLIST": str(Path(options.netlist).resolve()),
        "HANDOFF_MODULE": options.module,
        "HANDOFF_SPEF": str(Path(spef_for(options, corner)).resolve()),
        "HANDOFF_SDC": str(sdc_of(options, mode)),
        "HANDOFF_RECORD": str(record.resolve()),
        "HANDOFF_PROCS": " ".join(ARRIVAL_PROCS),
        "HANDOFF_ARRIVALS": "1" if options.numeric_references else "0",
    }
    status, seconds = run(options, HERE / "resolve.tcl", folder / "resolve.log", env)
    text = (folder / "resolve.log").read_text()
    lines = record.read_text().splitlines() if record.is_file() else []
    if status or errors_in(text) or not lines or not lines[-1].startswith("read\t"):
        reason = (errors_in(text) or [f"exit {status}"])[-1]
        raise Failure(f"{mode} {corner}: the constraints were not read to the end: {reason} (see {folder}/resolve.log)")
    calls = {}
    sources = {}
    arrivals = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "call":
            file, number, code, text_command = fields[1], int(fields[2]), fields[3], fields[4]
            if code != "0":
                raise Failure(f"{mode} {corner}: {text_command} at {relative(file)}:{number} failed")
            words = list(zip(fields[5::2], fields[6::2]))
            calls.setdefault((file, number), []).append((text_command, words))
        elif fields[0] == "source" and fields[1]:
            sources[(fields[1], int(fields[2]))] = (fields[3], fields[4:])
        elif fields[0] == "arrival":
            arrivals[fields[1]] = (float(fields[2]), float(fields[3]))
    return {"calls": calls, "sources": sources, "arrivals": arrivals, "seconds": seconds}


def sdc_of(options, mode):
    sdc = (ROOT / options.constraints_dir / f"{options.constraints}.{mode}.sdc").resolve()
    if not sdc.is_file():
        raise Failure(f"{sdc} is missing")
    return sdc


def tcl_word(kind, value):
    if kind == "pin":
        return f"[get_pins {{{value}}}]"
    if kind == "port":
        return f"[get_ports {{{value}}}]"
    if kind == "clock":
        return f"[get_clocks {{{value}}}]"
    return value if re.fullmatch(r"[\w.:+-]+", value) else f"{{{value}}}"


def replacement(words):
    if len(words) == 1 and words[0][0] == "text":
        return words[0][1]
    return "[list " + " ".join(tcl_word(kind, value) for kind, value in words) + "]"


# the bracketed commands on a line that start with one of the names, as (start, end) spans
def call_spans(line, names):
    spans = []
    for match in re.finditer(r"\[\s*(" + "|".join(map(re.escape, names)) + r")\b", line):
        depth = 0
        for index in range(match.start(), len(line)):
            if line[index] == "[":
                depth += 1
            elif line[index] == "]":
                depth -= 1
                if depth == 0:
                    spans.append((match.start(), index + 1))
                    break
        else:
            raise Failure(f"a call of {match.group(1)} runs past its line: {line.strip()}")
    return spans


# A port delay against a reference pin, written as a plain delay: sign-off's timer takes the pin's late arrival
# for the late side of a port and its early arrival for the early side, as it would a launch, with no credit for
# the clock path that the pin shares with the port's register. The router's timer takes the pin as a capture
# clock instead (early for an output's setup, late for its hold, with that credit), which put its slack up to
# 54 ps off sign-off's. A plain delay with the arrival added reads alike in both.
PORT_DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*?)-(min|max)\s+(\S+)\s+(.*)$")


def numeric_delay(line, references, file, number, mode, corner):
    match = PORT_DELAY.match(line)
    if not match:
        raise Failure(f"{mode} {corner}: {relative(file)}:{number} uses a reference that only a port delay with -min or "
                      f"-max can take as a plain delay: {line.strip()}")
    indent, command_name, variable, flags, side, value, rest = match.groups()
    clock, early, late = references[variable]
    arrival = late if side == "max" else early
    sign = "+" if command_name == "set_input_delay" else "-"
    return (f"{indent}{command_name} -clock {clock} {flags}-{side} [expr {{{value} {sign} {arrival:.6f}}}] {rest}"
            .replace("  ", " "))


def rewrite(file, resolved, folder, mode, corner, numeric=False, references=None):
    references = {} if references is None else references
    text = Path(file).read_text().splitlines()
    output = []
    for number, line in enumerate(text, 1):
        key = (file, number)
        if key in resolved["sources"]:
            target, _ = resolved["sources"][key]
            if not re.match(r"\s*source\s", line):
                raise Failure(f"{relative(file)}:{number} sources a file in a way that cannot be written out: {line.strip()}")
            if Path(target).parent == folder:
                output += rewrite(target, resolved, folder, mode, corner, numeric, references)
            continue
        calls = resolved["calls"].get(key, [])
        spans = call_spans(line, ARRIVAL_PROCS)
        if calls:
            answers = {tuple(words) for _, words in calls}
            if len(spans) != 1 or len(answers) != 1:
                raise Failure(f"{mode} {corner}: {relative(file)}:{number} gave {len(answers)} answers for "
                              f"{len(spans)} calls, which one line cannot hold")
            start, end = spans[0]
            words = calls[0][1]
            pins = [value for kind, value in words if kind == "pin"]
            if numeric and pins:
                assigned = re.match(r"^\s*set\s+(\w+)\s+\[", line)
                clocks = [value for kind, value in words if kind == "clock"] or \
                    [words[index + 1][1] for index, (kind, value) in enumerate(words[:-1]) if value == "-clock"]
                if not assigned or len(pins) != 1 or len(clocks) != 1 or pins[0] not in resolved["arrivals"]:
                    raise Failure(f"{mode} {corner}: {relative(file)}:{number} gives a reference pin that cannot be "
                                  f"written as plain delays: {line.strip()}")
                references[assigned.group(1)] = (clocks[0], *resolved["arrivals"][pins[0]])
                line = line[:start] + f"[list -clock {clocks[0]}]" + line[end:]
            else:
                line = line[:start] + replacement(words) + line[end:]
        elif spans:
            raise Failure(f"{mode} {corner}: {relative(file)}:{number} calls a library proc that never ran in the session: {line.strip()}")
        elif numeric and any(re.search(rf"\$(\{{)?{re.escape(variable)}\b", line) for variable in references):
            line = numeric_delay(line, references, file, number, mode, corner)
        output.append(line)
    return output


def write_level(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    Path(options.work).mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        running = {pool.submit(resolve_session, mode, corner, options): (mode, corner)
                   for mode in options.modes for corner in options.corners}
        results = {running[future]: future.result() for future in concurrent.futures.as_completed(running)}

    table = []
    for mode in options.modes:
        for corner in options.corners:
            resolved = results[(mode, corner)]
            sdc = sdc_of(options, mode)
            library_commands = set()
            for target, added in resolved["sources"].values():
                if Path(target).parent != sdc.parent:
                    library_commands.update(added)
            lines = rewrite(str(sdc), resolved, sdc.parent, mode, corner, options.numeric_references)
            body = "\n".join(lines)
            for name in sorted(library_commands):
                found = re.search(rf"(?<![\w:]){re.escape(name)}(?![\w:])", body)
                if found:
                    raise Failure(f"{mode} {corner}: {name}, a command of a sourced library, is still used: "
                                  f"{body[max(0, found.start() - 40):found.end() + 40].strip()}")
            if re.search(r"^\s*source\s", body, re.M):
                raise Failure(f"{mode} {corner}: a source command is left")
            generated = (f"# generated by scripts/handoff_sdc/handoff_sdc.py from {relative(sdc)}, "
                         f"{corner} corner of {relative(options.netlist)}")
            if options.numeric_references:
                routed = ["", "# routed clocks",
                          "# Clocks are propagated through the built tree. Each port delay above adds the early or late arrival of",
                          f"# the register nearest the mean register arrival of its clock at the {corner} corner, as sign-off reads",
                          "# a reference pin, so every corner has a file of its own.",
                          "set_propagated_clock [all_clocks]"]
            else:
                routed = ["", "# routed clocks",
                          "# Clocks are propagated through the built tree. Each reference pin above is a register's clock pin at",
                          f"# the mean register arrival of its clock at the {corner} corner, so every corner has a file of its own.",
                          "set_propagated_clock [all_clocks]"]
            target = out / f"{options.module}.{mode}.{corner}.sdc"
            target.write_text("\n".join([generated] + lines + routed) + "\n")
            for (file, number), calls in sorted(resolved["calls"].items()):
                command_text, words = calls[0]
                table.append(f"{mode}\t{corner}\t{relative(file)}:{number}\t{command_text}\t"
                             + " ".join(value for _, value in words))
    summary = Path(options.work) / "resolved.tsv"
    summary.write_text("\n".join(table) + "\n")
    print("\n".join(table))
    print(f"wrote {len(options.modes) * len(options.corners)} constraint files to {out}")
    return 0


# check: each stand-alone file read with the hand-off set alone, against sign-off's slack

def signoff_figures(options):
    report = Path(options.signoff)
    if not report.is_file():
        raise Failure(f"{report} is missing")
    data = json.loads(report.read_text())
    if options.layout_def:
        digest = hashlib.sha256(Path(options.layout_def).read_bytes()).hexdigest()
        listed = data.get("inputs", {}).get(relative(options.layout_def))
        if listed != digest:
            raise Failure(f"{report} was not run on {relative(options.layout_def)} as it stands "
                          f"({'another checksum' if listed else 'not among its inputs'})")
    return data.get("figures", {})


def check_session(mode, corner, options):
    folder = Path(options.work) / f"{mode}.{corner}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    sdc = Path(options.out) / f"{options.module}.{mode}.{corner}.sdc"
    if not sdc.is_file():
        raise Failure(f"{sdc} is missing")
    result = folder / "slack.tsv"
    env = {
        "CHECK_LIBS": " ".join(libraries(corner, options.netlist, options.block_lib, options)),
        "CHECK_NETLIST": str(Path(options.netlist).resolve()),
        "CHECK_MODULE": options.module,
        "CHECK_SPEF": str(Path(spef_for(options, corner)).resolve()),
        "CHECK_SDC": str(sdc.resolve()),
        "CHECK_RESULT": str(result.resolve()),
        "CHECK_REPORTS": str(folder.resolve()),
    }
    status, seconds = run(options, HERE / "check.tcl", folder / "check.log", env)
    log = (folder / "check.log").read_text()
    section = log.split("@@ constraints\n", 1)[-1].split("@@ end of constraints\n", 1)[0] if "@@ constraints\n" in log else ""
    problems = []
    errors = errors_in(log)
    if status:
        problems.append(f"exit {status}")
    problems += errors
    unmatched = [line for line in log.splitlines() if "not found" in line]
    warnings = [line for line in section.splitlines() if "[WARNING" in line and line not in unmatched]
    sourced = re.findall(r"^@@ sources (.*)$", log, re.M)
    problems += [f"sources {file}" for file in sourced]
    if re.search(r"^\s*source\s|/opt/signoff", sdc.read_text(), re.M):
        problems.append("names the sign-off command's library")
    slack = {}
    if result.is_file():
        for line in result.read_text().splitlines():
            side, value = line.split("\t")
            slack[side] = float(value)
    return {"problems": problems, "unmatched": unmatched, "warnings": warnings, "slack": slack, "seconds": seconds,
            "folder": folder}


def check_level(options):
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    summary = work / "summary.txt"
    summary.unlink(missing_ok=True)
    try:
        figures = signoff_figures(options)
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            running = {pool.submit(check_session, mode, corner, options): (mode, corner)
                       for mode in options.modes for corner in options.corners}
            results = {running[future]: future.result() for future in concurrent.futures.as_completed(running)}
    except (Failure, OSError) as error:
        summary.write_text(f"FAIL {error}\n")
        print(f"FAIL {error}")
        return 1

    limit = options.limit
    lines = [f"hand-off constraints of {options.module} in {options.out}, read with the hand-off netlist, Liberty and SPEF",
             f"against sign-off's worst slack in {options.signoff}; a difference beyond {limit * 1000:.0f} ps fails", ""]
    header = ["mode", "corner", "signoff_setup", "handoff_setup", "diff_ps", "signoff_hold", "handoff_hold", "diff_ps",
              "errors", "unmatched", "result"]
    lines.append("".join(f"{word:<8}" if index < 2 else f"{word:>14}" for index, word in enumerate(header)))
    failures = []
    for mode in options.modes:
        for corner in options.corners:
            result = results[(mode, corner)]
            row = [mode, corner]
            bad = list(result["problems"]) + result["unmatched"] + result["warnings"]
            for side, check in (("max", "setup"), ("min", "hold")):
                key = f"{check}_slack_{mode}_{CORNERS[corner][2]}_ns"
                reference = figures.get(key)
                measured = result["slack"].get(side)
                if reference is None:
                    bad.append(f"sign-off gives no {key}")
                if measured is None:
                    bad.append(f"no worst {check} slack was read")
                if reference is None or measured is None:
                    row += ["-" if reference is None else f"{reference:.4f}",
                            "-" if measured is None else f"{measured:.4f}", "-"]
                    continue
                difference = measured - reference
                if abs(difference) > limit:
                    bad.append(f"{check} {measured:.4f} ns against sign-off's {reference:.4f} ns "
                               f"({difference * 1000:+.1f} ps)")
                row += [f"{reference:.4f}", f"{measured:.4f}", f"{difference * 1000:+.1f}"]
            row += [str(len(result["problems"])), str(len(result["unmatched"])), "fail" if bad else "pass"]
            lines.append("".join(f"{word:<8}" if index < 2 else f"{word:>14}" for index, word in enumerate(row)))
            failures += [f"{mode} {corner}: {problem} (see {result['folder']}/check.log)" for problem in bad]
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="stand-alone hand-off constraints of a routed level, and their check")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--module", required=True, help="top module of the netlist")
    parser.add_argument("--constraints", help="base name under the constraints folder, by default the module")
    parser.add_argument("--constraints-dir", default="constraints")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of a corner, with {corner} in the path")
    parser.add_argument("--block-lib", action="append", default=[], help="a block's Liberty, with {corner} in the path")
    parser.add_argument("--cell-libs", default=str(FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib"))
    parser.add_argument("--memory-libs", default=str(KIT / "sg13g2_sram" / "lib"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--out", required=True, help="folder of the stand-alone constraint files")
    parser.add_argument("--work", required=True, help="folder of the sessions' logs")
    parser.add_argument("--signoff", help="sign-off's report.json of the level, for check")
    parser.add_argument("--layout-def", help="the routed DEF that sign-off must have read, for check")
    parser.add_argument("--limit", type=float, default=0.010, help="largest difference from sign-off in ns")
    parser.add_argument("--timing-program", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--numeric-references", action="store_true",
                        help="write port delays against a reference pin as plain delays with the pin's arrival added")
    options = parser.parse_args()
    options.constraints = options.constraints or options.module
    os.chdir(ROOT)
    if options.action == "write":
        try:
            return write_level(options)
        except (Failure, OSError) as error:
            print(f"FAIL {error}")
            return 1
    if not options.signoff:
        parser.error("check needs --signoff")
    return check_level(options)


if __name__ == "__main__":
    sys.exit(main())
