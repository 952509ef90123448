#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist for the shift testbench."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
            # an escaped name that needs no escape is the plain name
            if re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", value):
                value = value[1:]
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.body = []


def parse_range(stream, position):
    """[msb:lsb] at position, or None."""
    if stream[position][1] != "[":
        return None, position
    msb = int(stream[position + 1][1])
    if stream[position + 2][1] != ":":
        raise ValueError("expected a range")
    lsb = int(stream[position + 3][1])
    return (msb, lsb), position + 5


def parse_modules(text, keep_bodies):
    stream = tokens(text) + [("end", "")]
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position][1] != "module":
            position += 1
            continue
        module = Module(stream[position + 1][1])
        position += 2
        # ports in the header, declared in ANSI style or by name only
        direction = None
        port_range = None
        if stream[position][1] == "#":
            depth = 0
            while True:
                position += 1
                if stream[position][1] == "(":
                    depth += 1
                elif stream[position][1] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        if stream[position][1] == "(":
            position += 1
            while stream[position][1] != ")":
                value = stream[position][1]
                if value in DIRECTIONS:
                    direction = value
                    port_range = None
                    position += 1
                elif value in ("wire", "logic", "reg", "signed"):
                    position += 1
                elif value == "[":
                    port_range, position = parse_range(stream, position)
                elif value == ",":
                    position += 1
                else:
                    module.ports.append(value)
                    if direction:
                        module.direction[value] = direction
                        module.ranges[value] = port_range
                    position += 1
        position += 1

        # declarations, instances and assignments up to endmodule
        statement = []
        while stream[position][1] != "endmodule":
            if stream[position][1] == "specify":
                while stream[position][1] != "endspecify":
                    position += 1
                position += 1
                continue
            if stream[position][1] == ";":
                handle_statement(module, statement, keep_bodies)
                statement = []
            else:
                statement.append(stream[position])
            position += 1
        position += 1
        for port in module.ports:
            port_range = module.ranges.get(port)
            module.width[port] = 1 if port_range is None else abs(port_range[0] - port_range[1]) + 1
        modules[module.name] = module
    return modules


def handle_statement(module, statement, keep_bodies):
    if not statement:
        return
    first = statement[0][1]
    if first in DIRECTIONS or first in ("wire", "logic", "reg", "tri", "supply0", "supply1"):
        position = 1
        declared_range = None
        names = []
        while position < len(statement):
            value = statement[position][1]
            if value == "[":
                declared_range, position = parse_range(statement, position)
                continue
            if value not in (",", "wire", "logic", "reg", "signed"):
                names.append(value)
            position += 1
        for name in names:
            module.ranges[name] = declared_range
            if first in DIRECTIONS:
                module.direction[name] = first
        return
    if first == "assign":
        equals = [index for index, token in enumerate(statement) if token[1] == "="][0]
        module.assigns.append((statement[1:equals], statement[equals + 1:]))
        return
    if keep_bodies:
        module.body.append(statement)
    if statement[0][0] == "name" and len(statement) > 2 and statement[-1][1] == ")":
        parse_instance(module, statement)


def parse_instance(module, statement):
    cell = statement[0][1]
    position = 1
    if statement[position][1] == "#":
        depth = 0
        while True:
            position += 1
            if statement[position][1] == "(":
                depth += 1
            elif statement[position][1] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    if statement[position][0] != "name" or statement[position + 1][1] != "(":
        return
    name = statement[position][1]
    position += 2
    pins = {}
    while position < len(statement) - 1:
        if statement[position][1] == ".":
            pin = statement[position + 1][1]
            depth = 0
            start = position + 3
            position += 2
            while True:
                value = statement[position][1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            pins[pin] = statement[start:position]
        position += 1
    module.instances.append((cell, name, pins))


def bits_of(module, expression):
    """Bits of an expression, most significant first: net names or constants '0', '1', 'x'."""
    result = []
    position = 0
    while position < len(expression):
        kind, value = expression[position]
        if value in ("{", "}", ","):
            position += 1
            continue
        if kind == "number":
            if "'" in value:
                size, digits = value.split("'")
                base = digits[0].lower()
                digits = digits[1:].replace("_", "")
                if base == "b":
                    text = digits
                elif base == "h":
                    text = "".join(format(int(digit, 16), "04b") if digit.lower() not in "xz" else digit * 4 for digit in digits)
                else:
                    text = format(int(digits, 10), "b")
                size = int(size) if size else len(text)
                text = text.rjust(size, "0")[-size:]
                result.extend("x" if bit in "xXzZ?" else bit for bit in text)
            else:
                result.extend(format(int(value), "032b"))
            position += 1
            continue
        name = value
        if position + 1 < len(expression) and expression[position + 1][1] == "[":
            first = int(expression[position + 2][1])
            if expression[position + 3][1] == ":":
                last = int(expression[position + 4][1])
                step = -1 if first >= last else 1
                result.extend(f"{name}[{index}]" for index in range(first, last + step, step))
                position += 6
            else:
                result.append(f"{name}[{first}]")
                position += 4
            continue
        declared = module.ranges.get(name)
        if declared is None:
            result.append(name)
        else:
            msb, lsb = declared
            step = -1 if msb >= lsb else 1
            result.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        position += 1
    return result


def port_bits(module, port):
    declared = module.ranges.get(port)
    if declared is None:
        return [port]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def classify(cells):
    """Role of each library cell in a chain or its clock: scan flop, latch, buffer, inverter, clock gate, mux or tie."""
    roles = {}
    for name, cell in cells.items():
        inputs = [port for port in cell.ports if cell.direction.get(port) == "input"]
        outputs = [port for port in cell.ports if cell.direction.get(port) == "output"]
        if "SCD" in inputs and "SCE" in inputs:
            roles[name] = "flop"
            continue
        if "D" in inputs and ("GATE" in inputs) != ("GATE_N" in inputs) and "CLK" not in inputs:
            roles[name] = "latch"
            continue
        if set(inputs) == {"GATE", "CLK", "SCE"} and outputs == ["GCLK"]:
            roles[name] = "clock gate"
            continue
        if set(inputs) == {"A0", "A1", "S"} and outputs == ["X"]:
            roles[name] = "mux"
            continue
        function = [statement for statement in cell.body if statement[0][1] in ("buf", "not")]
        if len(cell.body) != 1 or len(function) != 1:
            continue
        if len(inputs) == 1:
            roles[name] = "buffer" if function[0][0][1] == "buf" else "inverter"
        elif not inputs and function[0][0][1] == "buf" and function[0][-2][1] in ("1'b0", "1'b1"):
            roles[name] = "tie" + function[0][-2][1][-1]
    return roles


# inputs as the testbench holds them during shift; clocks are left out
SHIFT_HIGH = ("scan_en", "test_mode")
CLOCK_PORT = "clk"


def shift_level(port):
    if port in SHIFT_HIGH or port.endswith("rst_n"):
        return "1"
    if port == CLOCK_PORT or port == "scan_in":
        return None
    return "0"


# times in quarter periods: the rising edge of clock c at 4c, the falling edge at 4c + 2
def shown_from(phase, start):
    """Time from which an element shows a bit that reaches its input at start."""
    if phase in ("rising", "falling"):
        edge = 0 if phase == "rising" else 2
        return start + 1 + (edge - start - 1) % 4
    opening = 2 if phase == "transparent-low" else 0
    offset = (start - opening) % 4
    return start if offset < 2 else start + 4 - offset


class Design:
    def __init__(self, modules, cells, roles):
        self.modules = modules
        self.cells = cells
        self.roles = roles
        self.views = {}

    def view(self, name):
        """Drivers of every net of a netlist module, after joining assigned nets."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        aliases = Aliases()
        for left, right in module.assigns:
            for target, source in zip(bits_of(module, left), bits_of(module, right)):
                aliases.join(target, source)
        drivers = {}
        constants = {}
        for left, right in module.assigns:
            for target, source in zip(bits_of(module, left), bits_of(module, right)):
                if source in ("0", "1", "x"):
                    constants[aliases.find(target)] = source
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in port_bits(module, port):
                    drivers[aliases.find(bit)] = ("port", bit)
        flops = []
        for cell, instance, pins in module.instances:
            library = self.cells.get(cell) or self.modules.get(cell)
            if library is None:
                continue
            if self.roles.get(cell) == "flop":
                flops.append(instance)
            for pin, expression in pins.items():
                if library.direction.get(pin) != "output":
                    continue
                pin_bits = port_bits(library, pin)
                for pin_bit, net in zip(pin_bits, bits_of(module, expression)):
                    if net not in ("0", "1", "x"):
                        drivers[aliases.find(net)] = ("cell", instance, cell, pin_bit, pins)
        view = (module, aliases, drivers, constants, flops)
        self.views[name] = view
        return view

    def up(self, name, port_bit, context):
        """The net in the parent module that an instance's input port bit is joined to."""
        parent, parent_prefix, pins = context[-1]
        port = port_bit.split("[")[0]
        if port not in pins:
            return parent, parent_prefix, None
        position = port_bits(self.modules[name], port).index(port_bit)
        return parent, parent_prefix, bits_of(self.modules[parent], pins[port])[position]

    def level(self, name, net, context):
        """Value of a net while the testbench holds the shift mode, or None where it is not constant."""
        inverted = False
        while True:
            module, aliases, drivers, constants, flops = self.view(name)
            root = aliases.find(net)
            if root in constants:
                value = constants[root]
                break
            driver = drivers.get(root)
            if driver is None:
                return None
            if driver[0] == "port":
                if not context:
                    value = shift_level(driver[1].split("[")[0])
                    break
                name, _, net = self.up(name, driver[1], context)
                context = context[:-1]
                if net in ("0", "1", "x"):
                    value = net
                    break
                if net is None:
                    return None
                continue
            _, instance, cell, pin, pins = driver
            role = self.roles.get(cell)
            if role in ("tie0", "tie1"):
                value = role[-1]
                break
            if role not in ("buffer", "inverter"):
                return None
            inverted ^= role == "inverter"
            net = bits_of(module, pins[self.input_of(cell)])[0]
            if net in ("0", "1", "x"):
                value = net
                break
        if value not in ("0", "1"):
            return None
        return str(int(value) ^ inverted)

    def input_of(self, cell):
        return [port for port in self.cells[cell].ports if self.cells[cell].direction.get(port) == "input"][0]

    def clock_inverted(self, name, net, prefix, context, owner):
        """Whether a clock pin sees clk inverted in shift mode, through buffers, inverters, clock gates and clock muxes."""
        inverted = False
        while True:
            module, aliases, drivers, constants, flops = self.view(name)
            if net in ("0", "1", "x"):
                raise TraceError(f"the clock of {owner} is tied to {net}")
            root = aliases.find(net)
            if root in constants:
                raise TraceError(f"the clock of {owner} is tied to {constants[root]}")
            driver = drivers.get(root)
            if driver is None:
                raise TraceError(f"nothing drives the clock of {owner}")
            if driver[0] == "port":
                if not context:
                    if driver[1] != CLOCK_PORT:
                        raise TraceError(f"{owner} is clocked from {driver[1]} in shift mode, not from {CLOCK_PORT}")
                    return inverted
                name, prefix, net = self.up(name, driver[1], context)
                context = context[:-1]
                if net is None:
                    raise TraceError(f"the clock of {owner} is not connected")
                continue
            _, instance, cell, pin, pins = driver
            role = self.roles.get(cell)
            if role in ("buffer", "inverter"):
                inverted ^= role == "inverter"
                net = bits_of(module, pins[self.input_of(cell)])[0]
            elif role == "clock gate":
                net = bits_of(module, pins["CLK"])[0]
            elif role == "mux":
                select = self.level(name, bits_of(module, pins["S"])[0], context)
                if select is None:
                    raise TraceError(f"the clock of {owner} passes {prefix}{instance}, whose select is not constant in shift mode")
                net = bits_of(module, pins["A" + select])[0]
            else:
                raise TraceError(f"the clock of {owner} passes {prefix}{instance} ({cell})")

    def phase(self, name, pins, prefix, context, instance, cell):
        """Edge on which a flop takes its bit, or the clock level at which a latch is transparent."""
        module = self.modules[name]
        owner = prefix + instance
        if self.roles[cell] == "flop":
            clock_pin = "CLK"
        else:
            clock_pin = "GATE" if "GATE" in self.cells[cell].ports else "GATE_N"
        if clock_pin not in pins or not bits_of(module, pins[clock_pin]):
            raise TraceError(f"pin {clock_pin} of {owner} is not connected")
        inverted = self.clock_inverted(name, bits_of(module, pins[clock_pin])[0], prefix, context, owner)
        if self.roles[cell] == "flop":
            return "falling" if inverted else "rising"
        if "RESET_B" in pins and self.level(name, bits_of(module, pins["RESET_B"])[0], context) != "1":
            raise TraceError(f"latch {owner} is not held out of reset in shift mode")
        high = (clock_pin == "GATE") != inverted
        return "transparent-high" if high else "transparent-low"

    def trace(self, name, start, prefix, label, context=()):
        module, aliases, drivers, constants, flops = self.view(name)
        elements = []
        seen = set()
        net = start
        while True:
            root = aliases.find(net)
            if root in constants:
                raise TraceError(f"{label}: {prefix}{net} is tied to {constants[root]}")
            driver = drivers.get(root)
            if driver is None:
                raise TraceError(f"{label}: nothing drives {prefix}{net}")
            if driver[0] == "port":
                port = driver[1]
                if not port.startswith("scan_in["):
                    raise TraceError(f"{label}: reaches input port {prefix}{port}, not a scan input")
                elements.reverse()
                return {"scan_in": port, "elements": elements}
            _, instance, cell, pin, pins = driver
            if (instance, pin) in seen:
                raise TraceError(f"{label}: loops through {prefix}{instance}")
            seen.add((instance, pin))
            role = self.roles.get(cell)
            if cell in self.modules:
                inner_context = context + ((name, prefix, pins),)
                inner = self.trace(cell, pin, f"{prefix}{instance}/", f"{label} in {prefix}{instance}", inner_context)
                elements.extend(reversed(inner["elements"]))
                inner_port = inner["scan_in"].split("[")[0]
                position = port_bits(self.modules[cell], inner_port).index(inner["scan_in"])
                net = bits_of(module, pins[inner_port])[position]
                continue
            try:
                if role == "flop":
                    if pin not in ("Q", "Q_N"):
                        raise TraceError(f"{prefix}{instance} drives the chain from pin {pin}")
                    phase = self.phase(name, pins, prefix, context, instance, cell)
                    elements.append((prefix + instance, cell, "flop", pin == "Q_N", phase))
                    data = "SCD"
                elif role == "latch":
                    phase = self.phase(name, pins, prefix, context, instance, cell)
                    elements.append((prefix + instance, cell, "latch", pin == "Q_N", phase))
                    data = "D"
                elif role in ("buffer", "inverter"):
                    elements.append((prefix + instance, cell, role, role == "inverter", None))
                    data = self.input_of(cell)
                else:
                    raise TraceError(f"{prefix}{instance} ({cell}) drives the chain and is neither a scan flop, a latch nor a buffer")
            except TraceError as error:
                raise TraceError(f"{label}: {error}")
            if data not in pins:
                raise TraceError(f"{label}: pin {data} of {prefix}{instance} is not connected")
            data_bits = bits_of(module, pins[data])
            if not data_bits:
                raise TraceError(f"{label}: pin {data} of {prefix}{instance} is not connected")
            if data_bits[0] in ("0", "1", "x"):
                raise TraceError(f"{label}: pin {data} of {prefix}{instance} is tied to {data_bits[0]}")
            net = data_bits[0]

    def all_flops(self, name, prefix=""):
        module, aliases, drivers, constants, flops = self.view(name)
        result = [prefix + flop for flop in flops]
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                result.extend(self.all_flops(cell, f"{prefix}{instance}/"))
        return result


class TraceError(Exception):
    pass


def clock_faults(label, elements):
    """Flops that do not take their bit exactly one clock after the flop ahead of them."""
    faults = []
    previous = None

    # bit 0 is driven a quarter period ahead of the rising edge of clock 0
    time = -1
    for instance, cell, role, inverted, phase in elements:
        if phase is None:
            continue
        time = shown_from(phase, time)
        if role != "flop":
            continue
        clock = time // 4
        expected = 0 if previous is None else previous[1] + 1
        if previous is None and clock != expected:
            faults.append(f"{label}: {instance} ({phase}) takes the bit from scan_in in clock {clock}, not in clock 0")
        elif clock < expected:
            faults.append(f"{label}: {instance} ({phase}) takes its bit in the same clock as {previous[0]} ({previous[2]}), so it adds no stage")
        elif clock > expected:
            faults.append(f"{label}: {instance} ({phase}) takes its bit {clock - previous[1]} clocks after {previous[0]} ({previous[2]})")
        previous = (instance, clock, phase)
    if previous is not None and time // 4 != previous[1]:
        faults.append(f"{label}: scan_out shows the bit of {previous[0]} {time // 4 - previous[1]} clocks late")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlists, the level's and its partitions'")
    parser.add_argument("--library", action="append", default=[], help="cell and macro models, for pin directions")
    parser.add_argument("--report", required=True, help="chains, one line per element")
    parser.add_argument("--chains", required=True, help="include file with the chains' lengths and polarity")
    parser.add_argument("--instance", required=True, help="include file with the design instance")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.library:
        with open(path) as handle:
            cells.update(parse_modules(handle.read(), keep_bodies=True))
    modules = {}
    for path in arguments.netlist:
        with open(path) as handle:
            modules.update(parse_modules(handle.read(), keep_bodies=False))
    for name in modules:
        cells.pop(name, None)
    if arguments.top not in modules:
        sys.exit(f"FAIL scan {arguments.top}: module not found in {' '.join(arguments.netlist)}")

    design = Design(modules, cells, classify(cells))
    top = modules[arguments.top]
    count = top.width.get("scan_out", 0)
    if count == 0 or top.width.get("scan_in") != count:
        sys.exit(f"FAIL scan {arguments.top}: scan_in and scan_out must be ports of equal width")

    # chains, then every scan flop on exactly one of them
    errors = []
    chains = []
    for chain in range(count):
        try:
            chains.append(design.trace(arguments.top, f"scan_out[{chain}]", "", f"chain {chain}"))
        except TraceError as error:
            errors.append(str(error))
            chains.append(None)
    flops = design.all_flops(arguments.top)
    placed = defaultdict(list)
    for chain, found in enumerate(chains):
        if found is None:
            continue
        if found["scan_in"] != f"scan_in[{chain}]":
            errors.append(f"chain {chain}: starts at {found['scan_in']}")
        errors.extend(clock_faults(f"chain {chain}", found["elements"]))
        for element in found["elements"]:
            if element[2] == "flop":
                placed[element[0]].append(chain)
    if None not in chains:
        for flop in flops:
            if flop not in placed:
                errors.append(f"scan flop {flop} is on no chain")
            elif len(placed[flop]) > 1:
                errors.append(f"scan flop {flop} is on chains {placed[flop]}")

    with open(arguments.report, "w") as report:
        for chain, found in enumerate(chains):
            if found is None:
                continue
            for position, (instance, cell, role, inverted, phase) in enumerate(found["elements"]):
                report.write(f"{chain} {position} {role} {cell} {instance} {phase or '-'}{' inverted' if inverted else ''}\n")
        for error in errors:
            report.write(f"error {error}\n")

    if errors:
        for error in errors[:20]:
            print(error)
        sys.exit(f"FAIL scan {arguments.top}: faults in the chains' connections: {len(errors)}")

    # the testbench's view: lengths, polarity and the design instance with its inputs held for shift
    lengths = [sum(1 for element in found["elements"] if element[2] == "flop") for found in chains]
    inverted = [sum(1 for element in found["elements"] if element[3]) % 2 for found in chains]
    with open(arguments.chains, "w") as include:
        include.write(f"localparam int CHAINS = {count};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        include.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(bit) for bit in inverted)}}};\n")
    lines = [f"{arguments.top} dut ("]
    connections = []
    for port in top.ports:
        width = top.width[port]
        if top.direction.get(port) == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port in (CLOCK_PORT, "scan_in") + SHIFT_HIGH:
            value = port
        elif width == 1:
            value = "1'b" + shift_level(port)
        else:
            value = "'" + shift_level(port)
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(arguments.instance, "w") as include:
        include.write("\n".join(lines) + "\n")

    for chain, found in enumerate(chains):
        falling = sum(1 for element in found["elements"] if element[2] == "flop" and element[4] == "falling")
        latches = sum(1 for element in found["elements"] if element[2] == "latch")
        details = [f"{falling} on the falling edge"] if falling else []
        details += [f"{latches} lockup latch{'es' if latches > 1 else ''}"] if latches else []
        details += ["inverted"] if inverted[chain] else []
        print(f"chain {chain}: {lengths[chain]} scan flops{''.join(', ' + detail for detail in details)}")
    print(f"{len(flops)} scan flops, all on the chains")


if __name__ == "__main__":
    main()
