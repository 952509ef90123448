#!/usr/bin/env python3
import argparse
import re
import sys

HEADER_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
NAME_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
UNITS = {"OHM": 1.0, "KOHM": 1e3, "FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}


def unit(text):
    value, name = text.split()
    if name.upper() not in UNITS:
        raise SpefError(f"unit {text} is not known")
    return float(value) * UNITS[name.upper()]


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.caps = []
        self.res = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.design = None
        self.names = {}
        self.ports = set()
        self.nets = {}
        self.read()

    def resolve(self, token):
        if token.startswith("*"):
            head, colon, tail = token.partition(":")
            if head not in self.names:
                raise SpefError(f"{self.path}: {head} is not in the name map")
            return self.names[head] + colon + tail
        return token

    def read(self):
        section = None
        net = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key in HEADER_KEYS:
                    self.header[key] = " ".join(words[1:])
                elif key == "*DESIGN":
                    self.design = words[1].strip('"')
                elif key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*D_NET":
                    name = self.resolve(words[1])
                    net = Net(name, float(words[2]))
                    self.nets[name] = net
                    section = None
                elif key == "*END":
                    net = None
                    section = None
                elif section == "*NAME_MAP" and key.startswith("*") and len(words) == 2:
                    self.names[key] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    self.ports.add(self.resolve(key))
                elif net is None:
                    if key.startswith("*") and section is None:
                        continue
                    raise SpefError(f"{self.path} line {number}: not understood: {line.strip()}")
                elif section == "*CONN":
                    if key not in ("*P", "*I"):
                        raise SpefError(f"{self.path} line {number}: not a connection: {line.strip()}")
                    net.conn.append([key, self.resolve(words[1])] + words[2:])
                elif section == "*CAP" and len(words) in (3, 4):
                    net.caps.append([self.resolve(word) for word in words[1:-1]] + [words[-1]])
                elif section == "*RES" and len(words) == 4:
                    net.res.append([self.resolve(words[1]), self.resolve(words[2]), words[3]])
                else:
                    raise SpefError(f"{self.path} line {number}: not understood: {line.strip()}")
        for key in HEADER_KEYS:
            if key not in self.header:
                raise SpefError(f"{self.path}: no {key} line")
        if not self.nets:
            raise SpefError(f"{self.path}: no nets")


def split_node(node, delimiter):
    head, colon, tail = node.rpartition(delimiter)
    if not colon:
        return None, node
    return head, tail


class Stitcher:
    def __init__(self, top, part, instances):
        self.top = top
        self.part = part
        self.instances = instances
        self.cap_scale = self.res_scale = 1.0
        self.delimiter = top.header["*DELIMITER"]
        self.divider = top.header["*DIVIDER"]
        self.boundary = {}
        self.joined_nets = {}
        self.port_nets = {}
        self.next_index = 0
        if part is not None:
            self.join(top, part, instances)

    def join(self, top, part, instances):
        for key in NAME_KEYS:
            if top.header[key] != part.header[key]:
                raise SpefError(f"{key} differs: {top.header[key]} in {top.path}, {part.header[key]} in {part.path}")
        self.cap_scale = unit(part.header["*C_UNIT"]) / unit(top.header["*C_UNIT"])
        self.res_scale = unit(part.header["*R_UNIT"]) / unit(top.header["*R_UNIT"])
        self.next_index = 1 + max(
            [int(tail) for net in top.nets.values() for node in self.nodes_of(net)
             for head, tail in [split_node(node, self.delimiter)] if head is not None and tail.isdigit()] + [0])

        # top nets that reach each partition pin
        for net in top.nets.values():
            for entry in net.conn:
                head, tail = split_node(entry[1], self.delimiter)
                if entry[0] == "*I" and head in instances:
                    self.boundary[(head, tail)] = net.name
        found = {instance for instance, _ in self.boundary}
        missing = [instance for instance in instances if instance not in found]
        if missing:
            raise SpefError(f"{top.path} connects no pin of {', '.join(missing)}")
        for net in part.nets.values():
            ports = [entry[1] for entry in net.conn if entry[0] == "*P"]
            if len(ports) > 1:
                raise SpefError(f"{part.path}: net {net.name} joins the ports {' '.join(ports)}")
            if ports:
                self.port_nets[ports[0]] = net
        for (instance, port), top_name in self.boundary.items():
            if port in self.port_nets:
                self.joined_nets[(instance, self.port_nets[port].name)] = top_name
        strays = [port for _, port in self.boundary if port not in part.ports]
        if strays:
            raise SpefError(f"{top.path} connects {', '.join(sorted(set(strays)))}, which {part.path} has no port for")

    def nodes_of(self, net):
        for entry in net.caps:
            yield from entry[:-1]
        for entry in net.res:
            yield from entry[:2]

    def fresh(self):
        self.next_index += 1
        return self.next_index

    def part_node(self, instance, node, renames):
        if node in renames:
            return renames[node]
        head, tail = split_node(node, self.delimiter)
        if head is None:
            raise SpefError(f"{self.part.path}: node {node} is neither a port nor a pin")
        if head in self.part.nets and tail.isdigit():
            top_name = self.joined_nets.get((instance, head))
            if top_name is not None:
                return renames.setdefault(node, f"{top_name}{self.delimiter}{self.fresh()}")
            return f"{instance}{self.divider}{head}{self.delimiter}{tail}"
        return f"{instance}{self.divider}{node}"

    def instance_names(self, spef):
        names = set()
        for net in spef.nets.values():
            for entry in net.conn:
                head, _ = split_node(entry[1], self.delimiter)
                if head is not None:
                    names.add(head)
        return names

    def write(self, out):
        top_instances = self.instance_names(self.top)
        part_instances = self.instance_names(self.part) if self.part else set()

        out.write('*SPEF "IEEE 1481-1998"\n')
        out.write(f'*DESIGN "{self.top.design}"\n')
        out.write('*DATE ""\n*VENDOR ""\n*PROGRAM "stitch_spef.py"\n*VERSION ""\n')
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        for key in NAME_KEYS + ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            out.write(f"{key} {self.top.header[key]}\n")
        out.write("\n*PORTS\n")
        for net in self.top.nets.values():
            for entry in net.conn:
                if entry[0] == "*P":
                    out.write(f"{entry[1]} {entry[2]}\n")
        out.write("\n")

        # each partition's port node becomes an inner node of the top net, so that one network runs across
        # the boundary and the timer sees every load of the net from its driver
        joined = {}
        renames = {instance: {} for instance in self.instances}
        for (instance, port), top_name in self.boundary.items():
            node = f"{top_name}{self.delimiter}{self.fresh()}"
            joined[f"{instance}{self.delimiter}{port}"] = node
            renames[instance][port] = node
        for instance in self.instances:
            for port, net in self.port_nets.items():
                if (instance, port) not in self.boundary:
                    renames[instance][port] = f"{instance}{self.divider}{net.name}{self.delimiter}{self.fresh()}"

        def top_node(node):
            return joined.get(node, node)

        # The timer reads NET:N as a pin of an instance whenever an instance has the net's name, and drops
        # the node. Such a net's inner nodes are therefore merged into its driver, wherever they appear.
        self.lumps = {}
        for net in self.top.nets.values():
            if net.name in top_instances:
                self.lump(net.name, net.conn)
        for instance in self.instances:
            for net in self.part.nets.values():
                if net.name in part_instances and (instance, net.name) not in self.joined_nets:
                    self.lump(f"{instance}{self.divider}{net.name}", self.part_conn(instance, net, renames[instance]))

        # top nets, each with the partition nets behind its partition pins
        for net in self.top.nets.values():
            conn = [entry for entry in net.conn if entry[1] not in joined]
            caps = [[top_node(node) for node in entry[:-1]] + [entry[-1]] for entry in net.caps]
            res = [[top_node(entry[0]), top_node(entry[1]), entry[2]] for entry in net.res]
            total = net.total
            for entry in net.conn:
                if entry[1] not in joined:
                    continue
                instance, port = split_node(entry[1], self.delimiter)
                inner = self.port_nets.get(port)
                if inner is None:
                    continue
                total += inner.total * self.cap_scale
                conn += self.part_conn(instance, inner, renames[instance])
                caps += self.part_caps(instance, inner, renames[instance])
                res += self.part_res(instance, inner, renames[instance])
            self.emit(out, net.name, total, conn, caps, res)

        # nets inside each partition, and port nets that the top leaves open
        for instance in self.instances:
            for net in self.part.nets.values():
                ports = [entry[1] for entry in net.conn if entry[0] == "*P"]
                if ports and (instance, ports[0]) in self.boundary:
                    continue
                name = f"{instance}{self.divider}{net.name}"
                conn = self.part_conn(instance, net, renames[instance])
                caps = self.part_caps(instance, net, renames[instance])
                res = self.part_res(instance, net, renames[instance])
                self.emit(out, name, net.total * self.cap_scale, conn, caps, res)
        return len(self.lumps)

    def part_conn(self, instance, net, renames):
        return [[entry[0], self.part_node(instance, entry[1], renames)] + entry[2:]
                for entry in net.conn if entry[0] == "*I"]

    def part_caps(self, instance, net, renames):
        return [[self.part_node(instance, node, renames) for node in entry[:-1]] + [self.scaled(entry[-1], self.cap_scale)]
                for entry in net.caps]

    def part_res(self, instance, net, renames):
        return [[self.part_node(instance, entry[0], renames), self.part_node(instance, entry[1], renames),
                 self.scaled(entry[2], self.res_scale)] for entry in net.res]

    def scaled(self, text, scale):
        return text if scale == 1.0 else f"{float(text) * scale:.6g}"

    def lump(self, name, conn):
        drivers = [entry[1] for entry in conn if entry[2] == "O" or (entry[0] == "*P" and entry[2] == "I")]
        if drivers:
            self.lumps[name] = drivers[0]

    def lumped(self, node):
        head, tail = split_node(node, self.delimiter)
        return self.lumps[head] if head in self.lumps and tail.isdigit() else node

    def emit(self, out, name, total, conn, caps, res):
        if self.lumps:
            caps = [[self.lumped(node) for node in entry[:-1]] + [entry[-1]] for entry in caps]
            res = [[self.lumped(entry[0]), self.lumped(entry[1]), entry[2]] for entry in res]
            res = [entry for entry in res if entry[0] != entry[1]]
        out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for entry in conn:
            out.write(" ".join(entry) + "\n")
        out.write("*CAP\n")
        for index, entry in enumerate(caps, 1):
            out.write(f"{index} {' '.join(entry)}\n")
        out.write("*RES\n")
        for index, entry in enumerate(res, 1):
            out.write(f"{index} {' '.join(entry)}\n")
        out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description="join a top SPEF and a partition SPEF into one flat SPEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--part")
    parser.add_argument("--instance", action="append", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        top = Spef(options.top)
        part = Spef(options.part) if options.part else None
        stitcher = Stitcher(top, part, options.instance)
        with open(options.out, "w") as out:
            lumped = stitcher.write(out)
    except (SpefError, OSError, ValueError) as error:
        print(f"FAIL stitch: {error}")
        return 1
    joined = len(stitcher.boundary)
    print(f"stitched {options.out}: {len(top.nets)} top nets, {len(part.nets) if part else 0} partition nets x {len(options.instance)}, "
          f"{joined} partition pins joined, {lumped} nets lumped at their driver")
    return 0


if __name__ == "__main__":
    sys.exit(main())
