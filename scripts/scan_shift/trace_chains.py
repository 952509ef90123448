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
    """Role of each library cell on a chain: scan flop, buffer, inverter, or none."""
    roles = {}
    for name, cell in cells.items():
        inputs = [port for port in cell.ports if cell.direction.get(port) == "input"]
        if "SCD" in inputs and "SCE" in inputs:
            roles[name] = "flop"
            continue
        function = [statement for statement in cell.body if statement[0][1] in ("buf", "not")]
        if len(inputs) == 1 and len(cell.body) == 1 and len(function) == 1:
            roles[name] = "buffer" if function[0][0][1] == "buf" else "inverter"
    return roles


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

    def trace(self, name, start, prefix, label):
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
                inner = self.trace(cell, pin, f"{prefix}{instance}/", f"{label} in {prefix}{instance}")
                inner_elements = inner["elements"]
                elements.extend(reversed(inner_elements))
                inner_port = inner["scan_in"].split("[")[0]
                position = port_bits(self.modules[cell], inner_port).index(inner["scan_in"])
                net = bits_of(module, pins[inner_port])[position]
                continue
            if role == "flop":
                if pin not in ("Q", "Q_N"):
                    raise TraceError(f"{label}: {prefix}{instance} drives the chain from pin {pin}")
                elements.append((prefix + instance, cell, "flop", pin == "Q_N"))
                data = "SCD"
            elif role in ("buffer", "inverter"):
                elements.append((prefix + instance, cell, role, role == "inverter"))
                data = [port for port in self.cells[cell].ports if self.cells[cell].direction.get(port) == "input"][0]
            else:
                raise TraceError(f"{label}: {prefix}{instance} ({cell}) drives the chain and is neither a scan flop nor a buffer")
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
        for element in found["elements"]:
            if element[2] == "flop":
                placed[element[0]].append(chain)
    if not errors:
        for flop in flops:
            if flop not in placed:
                errors.append(f"scan flop {flop} is on no chain")
            elif len(placed[flop]) > 1:
                errors.append(f"scan flop {flop} is on chains {placed[flop]}")

    with open(arguments.report, "w") as report:
        for chain, found in enumerate(chains):
            if found is None:
                continue
            for position, (instance, cell, role, inverted) in enumerate(found["elements"]):
                report.write(f"{chain} {position} {role} {cell} {instance}{' inverted' if inverted else ''}\n")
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
        direction = top.direction.get(port)
        width = top.width[port]
        if direction == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port == "scan_in":
            value = "scan_in"
        elif port in ("clk", "scan_en", "test_mode"):
            value = port
        elif port.endswith("rst_n"):
            value = "1'b1" if width == 1 else "'1"
        else:
            value = "1'b0" if width == 1 else "'0"
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(arguments.instance, "w") as include:
        include.write("\n".join(lines) + "\n")

    for chain, length in enumerate(lengths):
        print(f"chain {chain}: {length} scan flops{', inverted' if inverted[chain] else ''}")
    print(f"{len(flops)} scan flops, all on the chains")


if __name__ == "__main__":
    main()
