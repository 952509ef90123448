#!/usr/bin/env python3
"""Patch of a routed database from the released and the patched synthesized netlists."""

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# pins that take a clock, and scan pins that the layout adds, which the comparison leaves out
CLOCK_PINS = {"CLK", "GATE_N"}
SCAN_PINS = {"SCD", "SCE"}


def read_lef_pins(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
                cells[cell][pin] = ["INOUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and cell and pin:
                cells[cell][pin][0] = words[1]
            elif words[0] == "USE" and cell and pin:
                cells[cell][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return cells


class Netlist:
    """A flat gate-level module: ports, instances and, per net, its driver and loads."""

    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.statement(statement)
        self.index()

    @staticmethod
    def statements(body):
        # escaped names may hold ';', so statements are cut outside them only
        start = 0
        index = 0
        size = len(body)
        while index < size:
            char = body[index]
            if char == "\\":
                while index < size and not body[index].isspace():
                    index += 1
            elif char == ";":
                yield body[start:index].strip()
                start = index + 1
            index += 1

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, name, rng):
        if rng:
            msb, lsb = (int(value) for value in rng.strip("[]").split(":"))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def statement(self, statement):
        if not statement:
            return
        match = re.match(r"(input|output|inout|wire)\s+(\[[^\]]*\])?\s*(.*)$", statement, re.S)
        if match:
            kind, rng, names = match.groups()
            for name in [self.name(word) for word in names.replace(",", " ").split()]:
                bits = self.bits(name, rng)
                if rng:
                    self.widths[name] = bits
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
            return
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = self.expression(left.strip())
            right_bits = self.expression(right.strip())
            for target, source in zip(left_bits, right_bits):
                self.aliases[target] = source
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"cannot read: {statement[:120]}")
        cell, name, ports = match.groups()
        name = self.name(name)
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", ports):
            bits = self.expression(expression.strip())
            if len(bits) == 1 and f"{pin}[0]" not in self.cells.get(cell, {}):
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.instances[name] = (cell, connections)

    def rename(self, names):
        self.instances = {names.get(name, name): value for name, value in self.instances.items()}
        self.index()

    def expression(self, text):
        if not text:
            return [None]
        if text.startswith("{"):
            parts = re.findall(r"\\\S+|[^\s,{}]+", text)
            result = []
            for part in parts:
                result.extend(self.expression(part))
            return result
        constant = re.match(r"(\d+)'b([01xz]+)$", text)
        if constant:
            return ["1'b" + bit for bit in constant.group(2)]
        name = self.name(text)
        if name in self.widths:
            return list(self.widths[name])
        return [name]

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (cell, connections) in self.instances.items():
            pins = self.cells.get(cell)
            if pins is None:
                raise SystemExit(f"no LEF view of {cell} ({name})")
            for pin, net in list(connections.items()):
                net = self.resolve(net) if net else None
                connections[pin] = net
                if net is None or pin not in pins or pins[pin][1] in ("POWER", "GROUND"):
                    continue
                if pins[pin][0] == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_nets = {port: self.resolve(port) for port in self.outputs}


def register_name(name):
    """An instance's name without the suffix by which synthesis tells its flop's kind, which can change
    between two syntheses of one register."""
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", name)


def base(cell):
    return re.sub(r"_\d+$", "", cell)


def kind(cell, pins):
    name = base(cell)
    if not any(direction == "OUTPUT" for direction, use in pins.values()):
        return "none"
    if name in ("sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3"):
        return "buffer"
    if name == "sg13g2_inv":
        return "inverter"
    if name == "sg13g2_tiehi":
        return "one"
    if name == "sg13g2_tielo":
        return "zero"
    if re.match(r"sg13g2_(s?dfr|sdf|df|dl|slgcp|lgcp)", name) or not cell.startswith("sg13g2_"):
        return "leaf"
    return "gate"


def read_functions(path):
    """Output functions of the library's cells, as Python expressions over the input pins."""
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            text = match.group(1)
            if re.search(r"I?Q", text) and not re.search(r"[A-HJ-PR-Z]", text.replace("IQN", "").replace("IQ", "")):
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            function = eval(f"lambda {', '.join(names)}: {expression}" if names else f"lambda: {expression}")
            functions[(cell, pin)] = (names, function, text)
    return functions


def smt_of(text, given):
    """A Liberty function as an SMT-LIB term, with each pin's term from given."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unit():
        token = take()
        if token == "!":
            return f"(not {unit()})"
        if token == "(":
            inner = either()
            take()
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return given[token]

    def both():
        terms = [unit()]
        while peek() in ("*", "^"):
            operator = "and" if take() == "*" else "xor"
            terms = [f"({operator} {terms[0]} {unit()})"]
        return terms[0]

    def either():
        terms = [both()]
        while peek() == "+":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


def groups(cell, inputs):
    """Input pins grouped so that sorting within and among groups keeps the function."""
    name = base(cell)
    if re.match(r"sg13g2_(and|or|nand|nor|xor|xnor)\d+$", name):
        return [sorted(inputs)], True
    if re.match(r"sg13g2_(and|or|nand|nor)\d+b$", name):
        return [[pin] for pin in inputs if pin.endswith("_N")] + [[pin for pin in inputs if not pin.endswith("_N")]], False
    if re.match(r"sg13g2_[ao]\d+[a-z]*$", name):
        letters = defaultdict(list)
        for pin in sorted(inputs):
            letters[re.match(r"[A-Z]+", pin).group(0)].append(pin)
        return list(letters.values()), True
    return [[pin] for pin in sorted(inputs)], False


class Logic:
    """Functions as numbered nodes, shared by every netlist read, so that equal structure gives equal numbers.
    Buffers are transparent, two inverters cancel, and inputs that may be swapped are sorted. Leaves are
    registers, clock gates and blocks by instance and pin, ports, and constants."""

    def __init__(self, functions, limit):
        self.functions = functions
        self.limit = limit
        self.table = {}
        self.nodes = []
        self.layout = {}
        self.supports = []
        self.unknown = 0

    def number(self, key, layout=None):
        found = self.table.get(key)
        if found is None:
            found = len(self.nodes)
            self.table[key] = found
            self.nodes.append(key)
            self.layout[found] = layout
            self.supports.append(self.support_of(found))
        return found

    def support_of(self, number):
        node = self.nodes[number]
        if node[0] == "const":
            return frozenset()
        if node[0] == "inv":
            return self.supports[node[1]]
        if node[0] == "gate":
            total = frozenset()
            for group in node[3]:
                for inner in group:
                    inner_support = self.supports[inner]
                    if inner_support is None:
                        return None
                    total = total | inner_support
                    if len(total) > self.limit:
                        return None
            return total
        return frozenset([number])

    def run(self, netlist):
        memo = {}
        cells = netlist.cells

        def net_number(net):
            if net is None:
                return self.number(("open",))
            if net.startswith("1'b"):
                return self.number(("const", net[3:]))
            if net in memo:
                return memo[net]
            memo[net] = self.number(("loop", net))
            driver = netlist.driver.get(net)
            if driver is None:
                result = self.number(("undriven", net))
            elif driver[0] == "port":
                result = self.number(("port", net))
            else:
                name, pin = driver
                cell, connections = netlist.instances[name]
                pins = cells[cell]
                sort = kind(cell, pins)
                inputs = [p for p, (direction, use) in pins.items() if direction == "INPUT" and use not in ("POWER", "GROUND")]
                if sort == "one":
                    result = self.number(("const", "1"))
                elif sort == "zero":
                    result = self.number(("const", "0"))
                elif sort == "leaf":
                    result = self.number(("leaf", register_name(name), pin))
                elif sort == "buffer":
                    result = net_number(connections.get(inputs[0]))
                elif sort == "inverter":
                    inner = net_number(connections.get(inputs[0]))
                    node = self.nodes[inner]
                    result = node[1] if node[0] == "inv" else self.number(("inv", inner))
                else:
                    pin_groups, swappable = groups(cell, inputs)
                    numbered = []
                    for group in pin_groups:
                        pairs = sorted((net_number(connections.get(p)), p) for p in group)
                        numbered.append((tuple(number for number, p in pairs), [p for number, p in pairs]))
                    if swappable:
                        numbered.sort(key=lambda item: (len(item[0]), item[0]))
                    key = ("gate", base(cell), pin, tuple(item[0] for item in numbered))
                    result = self.number(key, (cell, pin, [item[1] for item in numbered]))
            memo[net] = result
            return result

        netlist.number = net_number
        for net in list(netlist.driver):
            net_number(net)
        return memo

    def children(self, number):
        node = self.nodes[number]
        if node[0] == "inv":
            return [node[1]]
        if node[0] == "gate":
            return [inner for group in node[3] for inner in group]
        return []

    def cone(self, roots, cut=()):
        seen = set()
        stack = list(roots)
        while stack:
            number = stack.pop()
            if number in seen:
                continue
            seen.add(number)
            if number not in cut:
                stack.extend(self.children(number))
        return sorted(seen)

    def evaluate(self, roots, leaf_value, mask, cut=()):
        values = {}
        for number in self.cone(roots, cut):
            node = self.nodes[number]
            if number in cut:
                values[number] = leaf_value(number)
            elif node[0] == "const":
                values[number] = mask if node[1] == "1" else 0
            elif node[0] == "inv":
                values[number] = ~values[node[1]] & mask
            elif node[0] == "gate":
                cell, pin, pin_groups = self.layout[number]
                names, function, text = self.functions[(cell, pin)]
                given = {}
                for group, pins in zip(node[3], pin_groups):
                    for inner, name in zip(group, pins):
                        given[name] = values[inner]
                values[number] = function(*(given[name] for name in names)) & mask
            else:
                values[number] = leaf_value(number)
        return values

    def common_cut(self, first, second):
        """Nodes that both cones share, where neither is below another shared node, and the leaves."""
        one = set(self.cone([first]))
        both = {number for number in self.cone([second]) if number in one}
        cut = set()
        stack = [first, second]
        seen = set()
        while stack:
            number = stack.pop()
            if number in seen:
                continue
            seen.add(number)
            if number in both and number not in (first, second) or not self.children(number):
                cut.add(number)
                continue
            stack.extend(self.children(number))
        return cut

    def prove_equal(self, pairs, solver):
        """For each pair of nodes and a polarity, whether the two functions are equal (or complementary), by SMT."""
        if not pairs:
            return []
        roots = [number for first, second, inverted in pairs for number in (first, second)]
        # a resource limit rather than a time limit, so that a loaded machine gets the same answers
        lines = ["(set-option :rlimit 20000000)"]
        for number in self.cone(roots):
            node = self.nodes[number]
            if node[0] == "const":
                lines.append(f"(define-fun n{number} () Bool {'true' if node[1] == '1' else 'false'})")
            elif node[0] == "inv":
                lines.append(f"(define-fun n{number} () Bool (not n{node[1]}))")
            elif node[0] == "gate":
                cell, pin, pin_groups = self.layout[number]
                given = {}
                for group, pins in zip(node[3], pin_groups):
                    for inner, name in zip(group, pins):
                        given[name] = f"n{inner}"
                lines.append(f"(define-fun n{number} () Bool {smt_of(self.functions[(cell, pin)][2], given)})")
            else:
                lines.append(f"(declare-const n{number} Bool)")
        for first, second, inverted in pairs:
            other = f"(not n{second})" if inverted else f"n{second}"
            lines.append(f"(push 1) (assert (not (= n{first} {other}))) (check-sat) (pop 1)")
        result = subprocess.run([solver, "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(pairs):
            raise SystemExit(f"the solver answered {len(answers)} of {len(pairs)} checks: {result.stdout[-300:]} {result.stderr[-300:]}")
        self.unknown += sum(answer == "unknown" for answer in answers)
        return [answer == "unsat" for answer in answers]

    def simulate(self, leaf_value, mask):
        """Values of every node under one set of leaf values, in the order of numbering."""
        values = []
        for number, node in enumerate(self.nodes):
            if node[0] == "const":
                values.append(mask if node[1] == "1" else 0)
            elif node[0] == "inv":
                values.append(~values[node[1]] & mask)
            elif node[0] == "gate":
                cell, pin, pin_groups = self.layout[number]
                names, function, text = self.functions[(cell, pin)]
                given = {}
                for group, pins in zip(node[3], pin_groups):
                    for inner, name in zip(group, pins):
                        given[name] = values[inner]
                values.append(function(*(given[name] for name in names)) & mask)
            else:
                values.append(leaf_value(number))
        return values

    @staticmethod
    def projections(order):
        size = 1 << len(order)
        mask = (1 << size) - 1
        result = {}
        for index, leaf in enumerate(order):
            block = 1 << index
            word = ((1 << block) - 1) << block
            span = 2 * block
            while span < size:
                word |= word << span
                span *= 2
            result[leaf] = word & mask
        return result, mask

    def truth_table(self, number, support):
        projections, mask = self.projections(sorted(support))
        return self.evaluate([number], lambda leaf: projections[leaf], mask)[number], mask


def endpoints(netlist):
    """Every input of a register, clock gate, latch or block, but its clock and scan pins, and every output."""
    result = {}
    clocks = {}
    for name, (cell, connections) in netlist.instances.items():
        pins = netlist.cells[cell]
        if kind(cell, pins) != "leaf":
            continue
        for pin, (direction, use) in pins.items():
            if direction != "INPUT" or use in ("POWER", "GROUND") or pin in SCAN_PINS:
                continue
            if pin in CLOCK_PINS or pin.endswith("_CLK") and not pin.startswith(("A_BIST", "B_BIST")):
                clocks[(register_name(name), pin)] = netlist.number(connections.get(pin))
                continue
            result[("pin", register_name(name), pin)] = netlist.number(connections.get(pin))
    for port, net in netlist.output_nets.items():
        if not port.startswith("scan_out"):
            result[("port", port)] = netlist.number(net)
    return result, clocks


def gated_registers(netlist, name):
    """Registers that a clock gate's output reaches, through buffers."""
    cell, connections = netlist.instances[name]
    result = set()
    stack = [connections.get("GCLK")]
    while stack:
        net = stack.pop()
        for load, pin in netlist.loads.get(net, []):
            load_cell, load_connections = netlist.instances[load]
            if kind(load_cell, netlist.cells[load_cell]) == "buffer":
                stack.extend(net for pin, net in load_connections.items()
                             if netlist.cells[load_cell].get(pin, ["INPUT"])[0] == "OUTPUT")
            else:
                result.add(register_name(load))
    return frozenset(result)


def match_clock_gates(released, patched, pattern):
    """Clock gates that synthesis inserts and numbers take, in the patched netlist, the released name of the gate
    that reaches the same registers, since their numbers shift with any change elsewhere. Those without such a
    gate keep a name of their own."""
    def gates(netlist):
        return {name: gated_registers(netlist, name) for name, (cell, connections) in netlist.instances.items()
                if re.match(pattern, name) and "GCLK" in connections}
    by_registers = {}
    for name, registers in gates(released).items():
        by_registers.setdefault(registers, []).append(name)
    names = {}
    unmatched = []
    for name, registers in sorted(gates(patched).items()):
        found = by_registers.get(registers)
        if found and len(found) == 1 and found[0] not in names.values():
            names[name] = found[0]
        else:
            names[name] = name + "$patched"
            unmatched.append(name)
    patched.rename(names)
    return len(names) - len(unmatched), unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--start", required=True, help="netlist written from the start database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--exhaustive", type=int, default=18, help="largest support compared by its whole truth table")
    parser.add_argument("--patterns", type=int, default=1 << 14, help="random patterns for larger supports")
    parser.add_argument("--solver", default="z3", help="an SMT-LIB solver that reads its script from -in")
    parser.add_argument("--clock-gates", default=r"clockgate\$_\d+$",
                        help="names of the clock gates that synthesis inserts, matched by the registers they reach")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    args = parser.parse_args()

    cells = read_lef_pins(args.lef)
    logic = Logic(read_functions(args.liberty), args.exhaustive)
    released = Netlist(args.released, cells)
    patched = Netlist(args.patched, cells)
    start = Netlist(args.start, cells)
    matched, unmatched = match_clock_gates(released, patched, args.clock_gates)
    print(f"inserted clock gates of the patched netlist named as released {matched}, others {len(unmatched)}")
    for name in unmatched:
        print(f"  {name}: {len(gated_registers(patched, name + '$patched'))} registers, no released gate reaches the same")
    for netlist in (released, patched, start):
        logic.run(netlist)

    released_ends, released_clocks = endpoints(released)
    patched_ends, patched_clocks = endpoints(patched)

    # random values on every leaf, the same for all three netlists
    mask = (1 << args.patterns) - 1
    values = logic.simulate(lambda number: random.Random(repr(logic.nodes[number])).getrandbits(args.patterns), mask)

    # each endpoint of both netlists: equal structure, a difference under random values, equal functions of
    # the nodes that both cones share, or else the solver
    verdicts = {}
    to_prove = []
    for key, after in patched_ends.items():
        before = released_ends.get(key)
        if before is None:
            verdicts[key] = "new"
        elif before == after:
            verdicts[key] = "same"
        elif values[before] != values[after]:
            verdicts[key] = "changed"
        else:
            cut = logic.common_cut(before, after)
            if len(cut) <= args.exhaustive:
                projections, full = logic.projections(sorted(cut))
                table = logic.evaluate([before, after], lambda leaf: projections[leaf], full, cut)
                if table[before] == table[after]:
                    verdicts[key] = "same"
                    continue
            to_prove.append(key)
    proved = logic.prove_equal([(released_ends[key], patched_ends[key], False) for key in to_prove], args.solver)
    for key, equal in zip(to_prove, proved):
        verdicts[key] = "same" if equal else "changed"
    changed = sorted(key for key, verdict in verdicts.items() if verdict != "same")
    removed = sorted(key for key in released_ends if key not in patched_ends)
    reclocked = sorted(name for name in patched_clocks if name in released_clocks and released_clocks[name] != patched_clocks[name])
    in_database = {register_name(name): name for name in start.instances}
    in_patched_netlist = {register_name(name): name for name in patched.instances}
    new_leaves = sorted({key[1] for key in changed if key[0] == "pin" and key[1] not in in_database})
    removed_leaves = sorted({key[1] for key in removed if key[0] == "pin"})

    # nets of the database for each function, a net driven by a logic cell before one driven by a buffer or a port,
    # and never a clock net
    clock_nets = {net for net, loads in start.loads.items()
                  if any(pin in CLOCK_PINS or pin.endswith("CLK") for name, pin in loads)}

    def rank(netlist, net):
        driver = netlist.driver.get(net)
        if driver[0] == "port":
            return 3
        cell, connections = netlist.instances[driver[0]]
        if kind(cell, cells[cell]) == "buffer":
            source = netlist.driver.get(connections.get("A"))
            return 1 if source and source[0] == "port" else 2
        return 0

    in_start = {}
    branches = defaultdict(list)
    for net in start.driver:
        if net in clock_nets:
            continue
        number = start.number(net)
        if logic.nodes[number][0] in ("undriven", "open", "loop"):
            continue
        if number not in in_start or rank(start, net) < rank(start, in_start[number]):
            in_start[number] = net
        driver = start.driver[net]
        if driver[0] != "port" and not base(start.instances[driver[0]][0]).startswith("sg13g2_dlygate"):
            branches[number].append(net)

    # a net of the database and the other nets of its buffer tree, which the layout picks from by distance
    def database_net(number, net):
        others = sorted(branch for branch in branches.get(number, []) if branch != net)
        return ["net", net, others] if others else ["net", net]
    # the same function through the released netlist: the net that the same cell and pin drive in the database
    start_driven = {driver: net for net, driver in start.driver.items() if driver[0] != "port"}
    through_released = {}
    for net, (name, pin) in released.driver.items():
        if name == "port":
            continue
        cell = released.instances[name][0]
        if kind(cell, cells[cell]) != "gate":
            continue
        if name in start.instances and base(start.instances[name][0]) == base(cell):
            target = start_driven.get((name, pin))
            if target and target not in clock_nets:
                through_released.setdefault(released.number(net), target)

    # a net of the patched netlist for each function, driven by the cell that forms it
    in_patched = {}
    for net, driver in patched.driver.items():
        if driver[0] == "port":
            continue
        cell, connections = patched.instances[driver[0]]
        sort = kind(cell, cells[cell])
        if sort == "buffer":
            continue
        number = patched.number(net)
        if sort == "inverter" and logic.nodes[patched.number(connections.get("A"))][0] == "inv":
            continue
        in_patched.setdefault(number, net)

    # nets of the database with the same values as a node of a new cone, or the complement, proved equal by the solver
    by_values = {}
    for number in in_start:
        if logic.nodes[number][0] in ("gate", "inv"):
            by_values.setdefault(values[number], number)
    wanted = set()
    stack = [patched_ends[key] for key in changed]
    while stack:
        number = stack.pop()
        if number in wanted or number in in_start or number in through_released:
            continue
        wanted.add(number)
        stack.extend(logic.children(number))
    candidates = []
    for number in sorted(wanted):
        if logic.nodes[number][0] not in ("gate", "inv"):
            continue
        if values[number] in by_values:
            candidates.append((number, by_values[values[number]], False))
        elif (~values[number] & mask) in by_values:
            candidates.append((number, by_values[~values[number] & mask], True))
    equal_function = {}
    for (number, other, inverted), equal in zip(candidates, logic.prove_equal(candidates, args.solver)):
        if equal:
            equal_function[number] = (in_start[other], inverted)

    new_cells = []
    cell_of = {}
    new_nets = []
    reused = {}
    built = {}
    how = defaultdict(int)
    counter = {"cell": 0, "net": 0}

    def new_net():
        net = f"{args.prefix}_net_{counter['net']}"
        counter["net"] += 1
        new_nets.append(net)
        return net

    def new_cell(cell, origin, pins):
        name = f"{args.prefix}_cell_{counter['cell']}"
        counter["cell"] += 1
        new_cells.append([name, cell, origin, pins])
        return name

    def realize(number):
        node = logic.nodes[number]
        if node[0] == "const":
            return ["tie", node[1]]
        if number in built:
            return built[number]
        if number in in_start:
            how["structure"] += 1
            reused[number] = in_start[number]
            return database_net(number, in_start[number])
        if number in through_released:
            how["released netlist"] += 1
            reused[number] = through_released[number]
            return ["net", through_released[number]]
        match = equal_function.get(number)
        if match:
            net, inverted = match
            reused[number] = net
            if not inverted:
                how["function"] += 1
                return ["net", net]
            how["complement"] += 1
            out = new_net()
            built[number] = ["new", out]
            cell_of[number] = new_cell("sg13g2_inv_1", "complement", [["A", ["net", net]], ["Y", ["new", out]]])
            return built[number]
        if node[0] == "leaf" and node[1] in new_leaves:
            built[number] = ["new", new_net()]
            return built[number]
        net = in_patched.get(number)
        if net is None:
            raise SystemExit(f"no cell forms {node} in the patched netlist")
        name, pin = patched.driver[net]
        cell, connections = patched.instances[name]
        if kind(cell, cells[cell]) == "leaf":
            raise SystemExit(f"{name} of the patched netlist has no match in the database")
        out = new_net()
        built[number] = ["new", out]
        pins = []
        for other, (direction, use) in cells[cell].items():
            if use in ("POWER", "GROUND"):
                continue
            if direction == "OUTPUT":
                pins.append([other, ["new", out] if other == pin else ["open"]])
            else:
                pins.append([other, realize(patched.number(connections.get(other)))])
        cell_of[number] = new_cell(cell, name, pins)
        return built[number]

    # new registers and blocks of the patch: their outputs get nets of their own before any cone reads them, and
    # each lists the registers of the database that share its clock in the patched netlist
    new_instances = []
    for canonical in new_leaves:
        name = in_patched_netlist[canonical]
        cell, connections = patched.instances[name]
        outputs = []
        for pin, net in connections.items():
            if net and cells[cell][pin][0] == "OUTPUT":
                built[patched.number(net)] = ["new", new_net()]
                outputs.extend([pin, built[patched.number(net)][1]])
        siblings = []
        for pin in sorted(CLOCK_PINS):
            clock_net = connections.get(pin)
            if clock_net:
                siblings = sorted({in_database[register_name(other)] for other, other_pin in patched.loads[clock_net]
                                   if other_pin == pin and register_name(other) in in_database})
        new_instances.append([name, cell, outputs, siblings])

    sinks = []
    for key in changed:
        target = realize(patched_ends[key])
        if key[0] == "pin":
            sinks.append(["pin", in_database.get(key[1], in_patched_netlist.get(key[1])), key[2], target])
        else:
            sinks.append(["port", key[1], target])

    # the new cells of each endpoint's cone, so that they can take the places of its old cone's cells
    for sink, key in zip(sinks, changed):
        seen = set()
        stack = [patched_ends[key]]
        while stack:
            number = stack.pop()
            if number in seen or built.get(number, ["net"])[0] != "new":
                continue
            seen.add(number)
            stack.extend(logic.children(number))
        sink.append(sorted(cell_of[number] for number in seen if number in cell_of))

    # the report
    with open(args.report, "w") as report:
        registers = sorted({key[1] for key in changed if key[0] == "pin"})
        counted = defaultdict(int)
        for verdict in verdicts.values():
            counted[verdict] += 1
        print(f"endpoints compared {len(verdicts)}: " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counted.items())),
              file=report)
        print(f"changed endpoints {len(changed)}, at {len(registers)} instances and "
              f"{sum(1 for key in changed if key[0] == 'port')} output ports", file=report)
        print(f"new instances {len(new_leaves)}, removed instances {len(removed_leaves)}, "
              f"clock pins on another clock {len(reclocked)}", file=report)
        print(f"cells to add {len(new_cells)}, nets to add {len(new_nets)}, database nets reused {len(set(reused.values()))} "
              f"(" + ", ".join(f"{count} by {way}" for way, count in sorted(how.items())) + ")", file=report)
        print(f"solver checks left undecided {logic.unknown}", file=report)
        print("", file=report)
        print("endpoint\tpin\tverdict\tcells of its new cone", file=report)
        for key in changed:
            seen = set()
            stack = [patched_ends[key]]
            while stack:
                number = stack.pop()
                if number in seen or built.get(number, ["net"])[0] != "new":
                    continue
                seen.add(number)
                node = logic.nodes[number]
                if node[0] == "gate":
                    stack.extend(inner for group in node[3] for inner in group)
                elif node[0] == "inv":
                    stack.append(node[1])
            pin = "port" if key[0] == "port" else key[2]
            print(f"{key[1]}\t{pin}\t{verdicts[key]}\t{len(seen)}", file=report)
        for name in new_leaves:
            print(f"{name}\tnew\t{patched.instances[in_patched_netlist[name]][0]}", file=report)
        for name in removed_leaves:
            print(f"{name}\tremoved", file=report)
        for name, pin in reclocked:
            print(f"{name}\t{pin}\treclocked", file=report)

    # the patch, as Tcl lists for the layout script
    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.search(r"[\s{}\\\[\]$\";]", text) or text == "":
            return "{" + text + "}"
        return text

    with open(args.patch, "w") as patch:
        print(f"set patch_nets {tcl(new_nets)}", file=patch)
        print(f"set patch_cells {tcl(new_cells)}", file=patch)
        print(f"set patch_sinks {tcl(sinks)}", file=patch)
        print(f"set patch_registers {tcl(new_instances)}", file=patch)
        print(f"set patch_removed {tcl(removed_leaves)}", file=patch)

    print(open(args.report).read().split("\n\n")[0])
    if reclocked:
        print(f"{len(reclocked)} clock pins take another clock in the patched netlist, which the patch can't follow",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
