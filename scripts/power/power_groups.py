"""Group sign-off's instance power report of a level by cell role, unit and clock tree."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "CO", "S"}
BLOCK_OUTPUTS = re.compile(r"^(A_DOUT|B_DOUT|adc_|dump_data|dump_valid|scan_out)")
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK", "clk"}
REPAIR_CAUSES = ["rebuffer", "fanout", "load_slew", "max_cap", "max_length", "split", "wire"]
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tap)")
ENABLE_CONE_DEPTH = 8
ENABLE_CONE_INPUTS = 14


def fail(message):
    sys.exit(f"power_groups: {message}")


def base_cell(cell):
    return re.sub(r"_\d+$", "", cell.replace("sg13g2_", ""))


def size_of(cell):
    return cell.replace("sg13g2_", "")


def is_register(cell):
    return cell.startswith(("sg13g2_sdf", "sg13g2_df")) or (cell.startswith("sg13g2_dl") and "dlygate" not in cell)


def is_gate(cell):
    return cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp")


def is_repeater(cell):
    return re.match(r"sg13g2_(buf|inv)_\d+$", cell) is not None


def is_mux(cell):
    return cell.startswith("sg13g2_mux2")


def is_block(cell):
    return not cell.startswith("sg13g2_")


def plain(name):
    return name.replace("\\", "").strip()


# netlist

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    head = re.match(r"\s*module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not head:
        fail(f"{path}: no module header")
    module = head.group(1)
    body = text[head.end():]
    end = body.rfind("endmodule")
    if end < 0:
        fail(f"{path}: no endmodule")
    body = body[:end]

    ports = {}
    instances = {}
    statement = re.compile(r"\s*((?:\\\S+|[^\s;(])+)\s+((?:\\\S+\s)|[^\s(;]+)?\s*(\(.*?\)\s*\)|[^;]*);", re.S)
    position = 0
    while True:
        while position < len(body) and body[position].isspace():
            position += 1
        if position >= len(body):
            break
        match = statement.match(body, position)
        if not match:
            line = body.count("\n", 0, position) + 1
            fail(f"{path}: unreadable statement after the header, body line {line}: {body[position:position + 80]!r}")
        keyword = match.group(1)
        if keyword in ("input", "output", "inout"):
            declared = (match.group(2) or "") + match.group(3)
            for name in re.sub(r"\[\d+:\d+\]", "", declared).replace(",", " ").split():
                ports[plain(name)] = keyword
            width = re.search(r"\[(\d+):(\d+)\]", declared)
            if width:
                names = re.sub(r"\[\d+:\d+\]", "", declared).replace(",", " ").split()
                low, high = sorted((int(width.group(1)), int(width.group(2))))
                for name in names:
                    for bit in range(low, high + 1):
                        ports[f"{plain(name)}[{bit}]"] = keyword
        elif keyword in ("wire", "assign", "supply0", "supply1"):
            if keyword == "assign":
                fail(f"{path}: assign statements are not handled: {match.group(0).strip()[:80]!r}")
        else:
            name = plain(match.group(2) or "")
            connections = match.group(3)
            if not name or not connections.startswith("("):
                fail(f"{path}: unreadable instance: {match.group(0).strip()[:80]!r}")
            pins = {}
            found = re.findall(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", connections, re.S)
            if len(found) != len(re.findall(r"(?:^|[\s,(])\.\w+\(", connections)):
                fail(f"{path}: unreadable connections of {name}")
            for pin, net in found:
                if net.startswith("{"):
                    bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^{},\s]+", net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            if not pins:
                fail(f"{path}: instance {name} has no connections")
            instances[name] = (keyword, pins)
        position = match.end()
    if not instances:
        fail(f"{path}: no instances")
    return module, ports, instances


def connectivity(ports, instances):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            output = BLOCK_OUTPUTS.match(pin) if is_block(cell) else pin in OUTPUT_PINS
            if output and not (is_mux(cell) and pin == "S"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("", port)
        else:
            loads[port].append(("", port))
    return driver, loads


# power report and activity

def read_power(path):
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the power report {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header {lines[:1]}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields: {line!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unreadable number: {line!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: parts do not add up to the total: {line!r}")
        power[plain(fields[0])] = (fields[1], values)
    return power


def read_activity(path):
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the activity {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("foreach"):
            break
        match = entry.match(line)
        if not match:
            fail(f"{path}:{number}: unreadable line: {line[:100]!r}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: unreadable number: {line[:100]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def net_activity(net, driver, loads, activity):
    source = driver.get(net)
    keys = []
    if source:
        keys.append(f"{source[0]}.{source[1]}" if source[0] else source[1])
    keys += [f"{name}.{pin}" if name else pin for name, pin in loads.get(net, [])]
    for key in keys:
        if key in activity:
            return activity[key]
    return None


# routed clock wire

def read_clock_wire(path, nets):
    wanted = {plain(net) for net in nets}
    per_net = collections.defaultdict(collections.Counter)
    found = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the DEF {path}: {error}")
    scale = None
    inside = False
    current = None
    statement = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "NETS":
            inside = True
        elif inside and words[:2] == ["END", "NETS"]:
            break
        elif inside:
            statement += words
            if words[-1] == ";":
                if statement[0] == "-" and plain(statement[1]) in wanted:
                    current = plain(statement[1])
                    found.add(current)
                    route_length(statement, per_net[current], scale)
                statement = []
    handle.close()
    if scale is None:
        fail(f"{path}: no UNITS line")
    missing = wanted - found
    if missing:
        fail(f"{path}: {len(missing)} clock nets not in the DEF, such as {sorted(missing)[0]}")
    return per_net


def route_length(words, per_layer, scale):
    layer = None
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word == "RECT" or word == "VIRTUAL":
            index = words.index(")", index) + 1
            continue
        if word == "(" and layer:
            close = words.index(")", index)
            point = words[index + 1:close]
            x = previous[0] if point[0] == "*" else float(point[0])
            y = previous[1] if point[1] == "*" else float(point[1])
            if previous:
                per_layer[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
            previous = (x, y)
            index = close + 1
            continue
        if word.startswith("+") and word not in ("+",):
            layer = None
        index += 1


# enable proof

GATE_FUNCTIONS = {
    "buf": lambda p, one: p["A"],
    "inv": lambda p, one: one ^ p["A"],
    "dlygate4sd1": lambda p, one: p["A"],
    "dlygate4sd2": lambda p, one: p["A"],
    "dlygate4sd3": lambda p, one: p["A"],
    "and2": lambda p, one: p["A"] & p["B"],
    "and3": lambda p, one: p["A"] & p["B"] & p["C"],
    "and4": lambda p, one: p["A"] & p["B"] & p["C"] & p["D"],
    "or2": lambda p, one: p["A"] | p["B"],
    "or3": lambda p, one: p["A"] | p["B"] | p["C"],
    "or4": lambda p, one: p["A"] | p["B"] | p["C"] | p["D"],
    "nand2": lambda p, one: one ^ (p["A"] & p["B"]),
    "nand3": lambda p, one: one ^ (p["A"] & p["B"] & p["C"]),
    "nand4": lambda p, one: one ^ (p["A"] & p["B"] & p["C"] & p["D"]),
    "nor2": lambda p, one: one ^ (p["A"] | p["B"]),
    "nor3": lambda p, one: one ^ (p["A"] | p["B"] | p["C"]),
    "nor4": lambda p, one: one ^ (p["A"] | p["B"] | p["C"] | p["D"]),
    "nand2b": lambda p, one: one ^ ((one ^ p["A_N"]) & p["B"]),
    "nand3b": lambda p, one: one ^ ((one ^ p["A_N"]) & p["B"] & p["C"]),
    "nor2b": lambda p, one: one ^ (p["A"] | (one ^ p["B_N"])),
    "xor2": lambda p, one: p["A"] ^ p["B"],
    "xnor2": lambda p, one: one ^ p["A"] ^ p["B"],
    "a21o": lambda p, one: (p["A1"] & p["A2"]) | p["B1"],
    "a21oi": lambda p, one: one ^ ((p["A1"] & p["A2"]) | p["B1"]),
    "o21ai": lambda p, one: one ^ ((p["A1"] | p["A2"]) & p["B1"]),
    "a22oi": lambda p, one: one ^ ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "a221oi": lambda p, one: one ^ ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C1"]),
    "mux2": lambda p, one: (p["A0"] & (one ^ p["S"])) | (p["A1"] & p["S"]),
}


def input_cone(net, stop, driver, instances, most_depth):
    """Gates in the fan-in of net up to a depth, the nets at its edge and each net's distance from net."""
    gates = []
    inputs = []
    distance = {}
    frontier = collections.deque([(net, 0)])
    while frontier:
        current, depth = frontier.popleft()
        if current in distance:
            continue
        distance[current] = depth
        source = driver.get(current)
        cell = instances[source[0]][0] if source and source[0] else None
        if current == stop or depth == most_depth or cell is None or base_cell(cell) not in GATE_FUNCTIONS:
            inputs.append(current)
            continue
        gates.append((current, source[0]))
        for pin, upstream in instances[source[0]][1].items():
            if pin != source[1]:
                frontier.append((upstream, depth + 1))
    return gates, inputs, distance


def evaluate(gates, values, instances, one):
    values = dict(values)
    pending = list(reversed(gates))
    while pending:
        waiting = []
        for net, name in pending:
            if net in values:
                continue
            cell, pins = instances[name]
            arguments = {pin: values.get(upstream) for pin, upstream in pins.items() if pin not in OUTPUT_PINS or is_mux(cell) and pin == "S"}
            if any(value is None for value in arguments.values()):
                waiting.append((net, name))
                continue
            values[net] = GATE_FUNCTIONS[base_cell(cell)](arguments, one)
        if len(waiting) == len(pending):
            return None
        pending = waiting
    return values


def find_enable(flop, driver, instances):
    """Nets nearest D that, each held at one value, make D equal Q for every other input of D's cone."""
    pins = instances[flop][1]
    data, state = pins.get("D"), pins.get("Q")
    if data is None or state is None:
        return None
    for depth in range(2, ENABLE_CONE_DEPTH + 1):
        gates, inputs, distance = input_cone(data, state, driver, instances, depth)
        if len(inputs) > ENABLE_CONE_INPUTS:
            return []
        if state in inputs:
            found = hold_condition(data, state, gates, inputs, instances)
            if found:
                nearest = min(distance[net] for net, level in found)
                return [(net, level) for net, level in found if distance[net] == nearest]
    return []


def hold_condition(data, state, gates, inputs, instances):
    count = len(inputs)
    one = (1 << (1 << count)) - 1
    patterns = {}
    for index, net in enumerate(inputs):
        mask = 0
        for row in range(1 << count):
            if row >> index & 1:
                mask |= 1 << row
        patterns[net] = mask
    candidates = [net for net in inputs if net != state] + [net for net, name in gates if net != data]
    found = []
    for candidate in candidates:
        for level in (0, 1):
            values = dict(patterns)
            values[candidate] = one if level else 0
            cone = [(net, name) for net, name in gates if net != candidate]
            result = evaluate(cone, values, instances, one)
            if result is None or data not in result:
                continue
            if result[data] == patterns[state]:
                found.append((candidate, 1 - level))
    return found


# report

def table(title, header, rows):
    """A simple reStructuredText table under a caption."""
    rows = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"{title[0].upper()}{title[1:]}:")
    print()
    print(rule)
    for number, row in enumerate(rows):
        print("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            print(rule)
    print(rule)
    print()


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def sums(names, power):
    total = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for index, value in enumerate(power[name][1]):
            total[index] += value
    return total


def power_row(label, names, power):
    total = sums(names, power)
    return [label, f"{len(names):,}"] + [milliwatts(value) for value in total]


def hierarchy(name):
    """The instance's hierarchy levels, with generate indices merged and clock gate wrappers left out."""
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    parts = [re.sub(r"\[\d+\]$", "[*]", part) for part in parts]
    return [part for part in parts if not re.search(r"_gate(\[\*\])?$", part)]


def is_named(name):
    return "." in name or "$" in name


def units(instances):
    """First hierarchy level, or the first two where the first holds almost nothing of its own."""
    own = collections.Counter()
    inside = collections.Counter()
    for name in instances:
        levels = hierarchy(name)
        if levels:
            inside[levels[0]] += 1
            if len(levels) == 1:
                own[levels[0]] += 1
    unit = {}
    for name in instances:
        levels = hierarchy(name)
        if not is_named(name):
            unit[name] = None
        elif not levels:
            unit[name] = "(top level)"
        elif len(levels) >= 2 and own[levels[0]] < 0.05 * inside[levels[0]]:
            unit[name] = ".".join(levels[:2])
        else:
            unit[name] = levels[0]
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instance power report (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--activity", help="workload activity (activity.tcl)")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the clock wire")
    parser.add_argument("--open", type=float, default=0.5, help="share of edges above which a gate counts as open")
    arguments = parser.parse_args()

    power = read_power(arguments.power)
    _, ports, instances = read_netlist(arguments.netlist)
    activity = read_activity(arguments.activity) if arguments.activity else None
    driver, loads = connectivity(ports, instances)

    for name, (cell, pins) in instances.items():
        if name not in power:
            fail(f"{name} ({cell}) is in the netlist but not in the power report")
        if power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist but {power[name][0]} in the power report")
    for name, (cell, values) in power.items():
        if name not in instances and (not PHYSICAL.match(cell) or any(values)):
            fail(f"{name} ({cell}) draws power but is not in the netlist")

    # clock network, traced back from every clock pin to its root
    sinks = collections.defaultdict(list)
    parent = {}
    roots = {}
    queue = []
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in CLOCK_PINS and (is_register(cell) or is_gate(cell) or is_block(cell)):
                queue.append((name, pin, net))
    visited = set()
    while queue:
        name, pin, net = queue.pop()
        sinks[net].append((name, pin))
        while net not in visited:
            visited.add(net)
            source = driver.get(net)
            if source is None:
                fail(f"clock net {net} has no driver")
            source_name, source_pin = source
            cell = instances[source_name][0] if source_name else None
            if cell and is_repeater(cell):
                upstream = instances[source_name][1]["A"]
                parent[net] = upstream
                net = upstream
                continue
            roots[net] = source
            if cell and is_mux(cell):
                for data_pin in ("A0", "A1"):
                    queue.append((source_name, data_pin, instances[source_name][1][data_pin]))
            break

    tree_cells = {}
    for net in visited:
        source_name = driver[net][0]
        if source_name and is_repeater(instances[source_name][0]):
            tree_cells[source_name] = net

    def root_and_level(net):
        level = 0
        while net in parent:
            net = parent[net]
            level += 1
        return net, level

    children = collections.defaultdict(list)
    for net, upstream in parent.items():
        children[upstream].append(driver[net][0])
    cell_root = {}
    cell_level = {}
    for name, net in tree_cells.items():
        root, level = root_and_level(net)
        cell_root[name] = root
        cell_level[name] = level

    def root_label(net):
        name, pin = roots[net]
        if not name:
            return f"port ``{net}``"
        cell = instances[name][0]
        kind = "gate" if is_gate(cell) else "mux" if is_mux(cell) else size_of(cell)
        return f"{kind} ``{name}``"

    # groups
    groups = collections.OrderedDict((label, []) for label in [
        "registers", "clock gates", "memories", "blocks"])
    tree_sizes = collections.defaultdict(list)
    special = {"memory_clock": "clock, memory branch", "_align": "clock, alignment chain", "_delay": "clock, memory delay"}
    other = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if name in tree_cells:
            label = next((text for key, text in special.items() if key in name), None)
            if label:
                other[label].append(name)
            else:
                tree_sizes[f"clock tree, {size_of(cell)}"].append(name)
        elif is_register(cell):
            groups["registers"].append(name)
        elif is_gate(cell):
            groups["clock gates"].append(name)
        elif cell.startswith("RM_"):
            groups["memories"].append(name)
        elif is_block(cell):
            groups["blocks"].append(name)
        elif re.match(r"(input|output)\d+$", name):
            other["port buffers"].append(name)
        elif any(name.startswith(cause) for cause in REPAIR_CAUSES):
            cause = next(cause for cause in REPAIR_CAUSES if name.startswith(cause))
            other[f"repair buffers, {cause}"].append(name)
        elif name.startswith("hold") or "dlygate" in cell:
            other["hold buffers and delay cells"].append(name)
        elif "antenna" in cell:
            other["antenna diodes"].append(name)
        elif cell.startswith("sg13g2_tie"):
            other["tie cells"].append(name)
        else:
            other["other logic"].append(name)
    order = ["registers"] + sorted(tree_sizes, key=lambda key: -sums(tree_sizes[key], power)[3]) + \
        [key for key in ("clock, memory branch", "clock, memory delay", "clock, alignment chain") if key in other] + \
        ["clock gates", "memories", "blocks", "port buffers"] + \
        [f"repair buffers, {cause}" for cause in REPAIR_CAUSES] + \
        ["hold buffers and delay cells", "antenna diodes", "tie cells", "other logic"]
    everything = {**groups, **tree_sizes, **other}
    rows = [power_row(label, everything.get(label, []), power) for label in order]
    rows.append(power_row("all", list(instances), power))
    table("power by group, mW", ["group", "cells", "internal", "switching", "leakage", "total"], rows)

    # units, added cells taken to the unit of their loads
    unit = units(instances)

    attributed = {name: label for name, label in unit.items() if label}
    outputs = {name: [net for pin, net in pins.items() if driver.get(net) == (name, pin)]
               for name, (cell, pins) in instances.items()}
    pending = [name for name in instances if not unit[name] and name not in tree_cells]
    while pending:
        waiting = []
        for name in pending:
            found = collections.Counter()
            for net in outputs[name]:
                for load, pin in loads.get(net, []):
                    label = attributed.get(load) if load else "ports"
                    if label:
                        found[label] += 1
            if found:
                attributed[name] = found.most_common(1)[0][0]
            else:
                waiting.append(name)
        if len(waiting) == len(pending):
            break
        pending = waiting
    for name in pending:
        attributed[name] = "added by layout, no load in a unit"
    for name in tree_cells:
        attributed[name] = "clock tree (shared)"
    for name in tree_cells:
        below = set()
        stack = [name]
        while stack:
            current = stack.pop()
            net = next(net for pin, net in instances[current][1].items() if pin in OUTPUT_PINS)
            for load, pin in sinks.get(net, []):
                below.add(attributed.get(load) if load else "ports")
            stack += children.get(net, [])
        if len(below) == 1:
            attributed[name] = below.pop()
    by_unit = collections.defaultdict(list)
    for name, label in attributed.items():
        by_unit[label].append(name)
    added = collections.Counter(attributed[name] for name in instances if not unit[name])
    rows = []
    for label in sorted(by_unit, key=lambda key: (-sums(by_unit[key], power)[3], key)):
        registers = [name for name in by_unit[label] if is_register(instances[name][0])]
        row = power_row(label, by_unit[label], power)
        rows.append(row[:2] + [f"{added[label]:,}", f"{len(registers):,}"] + row[2:])
    table("power by unit, mW (cells without hierarchy taken to the unit of their loads)",
          ["unit", "cells", "of them added", "registers", "internal", "switching", "leakage", "total"], rows)

    # clock trees
    root_cells = collections.defaultdict(list)
    for name, root in cell_root.items():
        root_cells[root].append(name)
    root_sinks = collections.defaultdict(list)
    for net, pins in sinks.items():
        root, level = root_and_level(net)
        for name, pin in pins:
            root_sinks[root].append((name, pin, level))
    gated = [net for net in roots if roots[net][0] and is_gate(instances[roots[net][0]][0])]
    ordered_roots = sorted(set(roots) - set(gated), key=lambda net: (-len(root_cells[net]), -len(root_sinks[net]), net))

    def sink_kinds(sink_list):
        kinds = collections.Counter("registers" if is_register(instances[name][0]) else "gates" if is_gate(instances[name][0])
                                    else "blocks" if is_block(instances[name][0]) else "muxes" for name, pin, level in sink_list)
        return ", ".join(f"{count} {kind}" for kind, count in kinds.most_common())

    def toggles(net):
        if not activity:
            return "no activity read"
        rate = net_activity(net, driver, loads, activity)
        return f"{rate[0] / 1e6:.2f}" if rate else "not in activity"

    rows = []
    for root in ordered_roots:
        levels = [level for name, pin, level in root_sinks[root]]
        rows.append([root_label(root), f"{len(root_cells[root]):,}", sink_kinds(root_sinks[root]),
                     f"{min(levels)} to {max(levels)}", milliwatts(sums(root_cells[root], power)[3]), toggles(root)])
    gated_cells = [name for root in gated for name in root_cells[root]]
    gated_sinks = [sink for root in gated for sink in root_sinks[root]]
    if gated:
        levels = [level for name, pin, level in gated_sinks]
        rows.append([f"behind {len(gated)} clock gates", f"{len(gated_cells):,}", sink_kinds(gated_sinks),
                     f"{min(levels)} to {max(levels)}", milliwatts(sums(gated_cells, power)[3]), ""])
    table("clock roots (levels count the tree cells from the root)",
          ["root", "tree cells", "sinks", "sink levels", "tree mW", "toggles, 1e6/s"], rows)

    sizes = sorted({size_of(instances[name][0]) for name in tree_cells},
                   key=lambda size: (size.startswith("inv"), int(size.split("_")[1])))

    def output_of(name):
        return next(net for pin, net in instances[name][1].items() if pin in OUTPUT_PINS)

    reaches_block = {}

    def leads_to_block(name):
        if name not in reaches_block:
            net = output_of(name)
            reaches_block[name] = any(load and is_block(instances[load][0]) for load, pin in sinks.get(net, [])) or \
                any(leads_to_block(child) for child in children.get(net, []))
        return reaches_block[name]

    def level_table(title, names):
        by_level = collections.defaultdict(collections.Counter)
        level_power = collections.Counter()
        block_cells = collections.Counter()
        block_power = collections.Counter()
        for name in names:
            level = cell_level[name]
            by_level[level][size_of(instances[name][0])] += 1
            level_power[level] += power[name][1][3]
            if leads_to_block(name):
                block_cells[level] += 1
                block_power[level] += power[name][1][3]
        rows = [[str(level)] + [str(by_level[level][size] or "") for size in sizes] +
                [milliwatts(level_power[level]), str(block_cells[level] or ""), milliwatts(block_power[level]) if block_cells[level] else ""]
                for level in sorted(by_level)]
        table(title, ["level"] + sizes + ["mW", "to blocks", "to blocks mW"], rows)

    for root in ordered_roots:
        if root_cells[root]:
            level_table(f"{root_label(root)}, tree cells by level and size", root_cells[root])
    if gated:
        level_table(f"trees behind the {len(gated)} clock gates, tree cells by level from the gate and size", gated_cells)

    leaf = collections.defaultdict(list)
    trunk = collections.defaultdict(list)
    for name, net in tree_cells.items():
        output = next(net for pin, net in instances[name][1].items() if pin in OUTPUT_PINS)
        (trunk if children.get(output) else leaf)[size_of(instances[name][0])].append(name)
    rows = []
    for size in sizes:
        if trunk[size] or leaf[size]:
            rows.append([size, f"{len(trunk[size]):,}", milliwatts(sums(trunk[size], power)[0]), milliwatts(sums(trunk[size], power)[3]),
                         f"{len(leaf[size]):,}", milliwatts(sums(leaf[size], power)[0]), milliwatts(sums(leaf[size], power)[3])])
    table("tree cells that drive other tree cells (trunk) and those that drive sinks only (leaf), all roots",
          ["cell", "trunk cells", "trunk internal mW", "trunk mW", "leaf cells", "leaf internal mW", "leaf mW"], rows)

    fill = collections.Counter()
    for size, names in leaf.items():
        for name in names:
            output = next(net for pin, net in instances[name][1].items() if pin in OUTPUT_PINS)
            fill[len(sinks.get(output, []))] += 1
    mixed = sum(1 for size, names in trunk.items() for name in names
                if sinks.get(next(net for pin, net in instances[name][1].items() if pin in OUTPUT_PINS)))
    rows = [[str(count), f"{fill[count]:,}"] for count in sorted(fill)]
    table(f"leaf fill: sinks per leaf cell ({mixed} trunk cells also drive sinks)", ["sinks", "leaf cells"], rows)

    over = [(net, len(sinks.get(net, [])) + len(children.get(net, []))) for net in visited]
    over = [(net, count) for net, count in over if count > 8]
    print(f"clock nets with more than 8 loads: {len(over)}" + (f", largest {max(count for net, count in over)}" if over else ""))
    print()

    if arguments.def_file:
        per_net = read_clock_wire(arguments.def_file, visited)
        gated_nets = set()
        for net in visited:
            root, level = root_and_level(net)
            if root in gated:
                gated_nets.add(net)
        classes = collections.OrderedDict([("ungated, trunk", collections.Counter()), ("ungated, leaf", collections.Counter()),
                                           ("gated", collections.Counter())])
        counts = collections.Counter()
        for net, layers in per_net.items():
            label = "gated" if net in gated_nets else "ungated, trunk" if children.get(net) else "ungated, leaf"
            classes[label].update(layers)
            counts[label] += 1
        layers = sorted({layer for layers in per_net.values() for layer in layers})
        rows = []
        for label, lengths in classes.items():
            rows.append([f"{label} ({counts[label]} nets)"] + [f"{lengths[layer]:,.0f}" for layer in layers] +
                        [f"{sum(lengths.values()):,.0f}", f"{sum(lengths.values()) / max(counts[label], 1):,.0f}"])
        total = collections.Counter()
        for lengths in classes.values():
            total.update(lengths)
        rows.append([f"all ({len(per_net)} nets)"] + [f"{total[layer]:,.0f}" for layer in layers] +
                    [f"{sum(total.values()):,.0f}", f"{sum(total.values()) / len(per_net):,.0f}"])
        table("routed clock wire by layer, um (trunk nets drive tree cells)", ["nets"] + layers + ["all", "per net"], rows)

    if activity:
        energy = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name in tree_cells:
            input_rate = activity.get(f"{name}.A")
            output_pin = next(pin for pin in instances[name][1] if pin in OUTPUT_PINS)
            output_rate = activity.get(f"{name}.{output_pin}")
            if not input_rate or not output_rate or input_rate[0] < 1e6:
                continue
            entry = energy[(size_of(instances[name][0]), "leaf" if not children.get(output_of(name)) else "trunk")]
            entry[0] += 1
            entry[1] += power[name][1][0] / input_rate[0]
            entry[2] += power[name][1][1] / output_rate[0]
        rows = [[size, role, str(count), f"{internal / count * 1e15:.1f}", f"{switching / count * 1e15:.1f}"]
                for (size, role), (count, internal, switching) in sorted(energy.items(), key=lambda item: (item[0][1], sizes.index(item[0][0])))]
        table("tree cells toggling at least 1e6 times a second, mean energy per toggle, fJ",
              ["cell", "role", "cells", "internal", "switching of its net"], rows)

    # gated and ungated registers
    if not activity:
        return
    gate_open = {}
    for root, (name, pin) in roots.items():
        if name and is_gate(instances[name][0]):
            clock = activity.get(f"{name}.CLK")
            gated = activity.get(f"{name}.GCLK")
            if clock is None or gated is None:
                fail(f"no activity at the clock pins of gate {name}")
            gate_open[root] = gated[0] / clock[0] if clock[0] else 0.0
    classes_by_clock = collections.defaultdict(list)
    for root in roots:
        for name, pin, level in root_sinks[root]:
            if not is_register(instances[name][0]):
                continue
            if root in gate_open:
                label = "behind a gate open on most edges" if gate_open[root] >= arguments.open else "behind a gate closed on most edges"
            else:
                label = f"on an ungated clock ({root_label(root)})"
            classes_by_clock[label].append(name)
    rows = []
    for label in sorted(classes_by_clock, key=lambda key: (-len(classes_by_clock[key]), key)):
        names = classes_by_clock[label]
        total = sums(names, power)[3]
        rows.append([label, f"{len(names):,}", milliwatts(total), f"{total / len(names) * 1e6:.3f}"])
    table(f"registers by clock (a gate counts as open at {arguments.open:.0%} of its clock's edges or more)",
          ["clock", "registers", "mW", "uW each"], rows)

    rows = []
    for root in sorted(gate_open, key=lambda net: (gate_open[net], roots[net][0])):
        registers = [name for name, pin, level in root_sinks[root] if is_register(instances[name][0])]
        gate = roots[root][0]
        enable = activity.get(f"{gate}.GATE")
        levels = sorted({level for name, pin, level in root_sinks[root]})
        rows.append([f"``{gate}``", f"{len(registers):,}", f"{len(root_cells[root]):,}",
                     "-".join(str(level) for level in (levels[0], levels[-1])) if len(levels) > 1 else str(levels[0]),
                     milliwatts(sums(root_cells[root], power)[3]), milliwatts(sums(registers, power)[3]),
                     f"{gate_open[root]:.3f}", f"{enable[1]:.3f}" if enable else "not in activity"])
    table("clock gates, with the share of clock edges passed (GCLK over CLK toggles) and the enable's duty",
          ["gate", "registers", "tree cells", "sink level", "tree mW", "registers mW", "edges passed", "GATE duty"], rows)

    # enable flops clocked on every edge
    ungated = {name for label, names in classes_by_clock.items() if label.startswith("on an ungated") for name in names}
    by_unit = collections.defaultdict(list)
    for name in ungated:
        by_unit[attributed[name]].append(name)
    rows = []
    for label in sorted(by_unit, key=lambda key: (-len(by_unit[key]), key)):
        names = by_unit[label]
        enables = [name for name in names if re.search(r"\$_S?DFFE_", name)]
        duties = []
        enable_nets = set()
        for name in sorted(enables):
            # where several nets qualify, the one open most often is taken, so that savings are not overstated
            candidates = []
            found_nets = []
            for net, open_level in find_enable(name, driver, instances):
                rate = net_activity(net, driver, loads, activity)
                if rate is not None:
                    candidates.append(rate[1] if open_level else 1 - rate[1])
                    found_nets.append((net, candidates[-1]))
            if candidates:
                duties.append(max(candidates))
                enable_nets.add(max(found_nets, key=lambda net: (net[1], net[0]))[0])
        buckets = collections.Counter("under 1%" if duty < 0.01 else "1 to 10%" if duty < 0.1 else "10 to 50%" if duty < 0.5 else "50% or more"
                                      for duty in duties)
        rows.append([label, f"{len(names):,}", milliwatts(sums(names, power)[3]), f"{len(enables):,}",
                     milliwatts(sums(enables, power)[3]) if enables else "", f"{len(duties):,}" if enables else "",
                     f"{len(enable_nets):,}" if enable_nets else "",
                     ", ".join(f"{buckets[key]} {key}" for key in ("under 1%", "1 to 10%", "10 to 50%", "50% or more") if buckets[key])])
    table("registers on an ungated clock by unit, and the enable registers among them; an enable is found where a net of "
          "D's cone, held at one value, makes D equal Q for every other input",
          ["unit", "registers", "mW", "enable registers", "enable mW", "enable found", "enable nets", "enable high"], rows)


if __name__ == "__main__":
    main()
