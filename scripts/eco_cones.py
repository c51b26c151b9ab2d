#!/usr/bin/env python3
"""Next-state cones of the ECO's registers in the synthesized netlist, written as data for flow/eco.tcl."""

import argparse
import gzip
import re
import sys
from collections import Counter


def fail(message):
    sys.exit(f"eco_cones: {message}")


def read_lef_masters(paths):
    """Class and signal pin directions of each LEF macro."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del masters[name]["pins"][pin]
                elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def read_sequential(paths):
    """Cells of the Liberty files that hold state: flops, latches and clock gates."""
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    sequential.add(cell)
                elif cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    sequential.add(cell)
    return sequential


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+|'[^\s,;)}]*|[()\[\]{},;.:]")


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat structural netlist: instances with their pin nets, and ports."""

    def __init__(self, path, masters):
        self.instances = {}
        self.ports = {}
        self.masters = masters
        stream = tokens(path)
        self.token = next(stream, None)
        self.stream = stream
        self.parse()

    def advance(self):
        current = self.token
        self.token = next(self.stream, None)
        return current

    def expect(self, value):
        if self.token != value:
            fail(f"netlist: expected '{value}', found '{self.token}'")
        self.advance()

    def parse(self):
        self.expect("module")
        self.advance()
        while self.advance() != ";":
            pass
        while self.token not in (None, "endmodule"):
            keyword = self.advance()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            else:
                self.instance(keyword)
        self.expect("endmodule")

    def declaration(self, kind):
        width = None
        if self.token == "[":
            self.advance()
            high = int(self.advance())
            self.expect(":")
            low = int(self.advance())
            self.expect("]")
            width = (high, low)
        while True:
            name = self.advance()
            if kind != "wire":
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
            if self.advance() == ";":
                return

    def expression(self):
        """A connection: a net, a bit of a bus, or a concatenation, as a list of nets."""
        if self.token == ")":
            return []
        if self.token == "{":
            self.advance()
            nets = []
            while True:
                nets.extend(self.expression())
                if self.advance() == "}":
                    return nets
        name = self.advance()
        if name.startswith("'") or name[0].isdigit():
            fail(f"netlist: constant connection {name}, expected tie cells")
        if self.token == "[":
            self.advance()
            name = f"{name}[{self.advance()}]"
            self.expect("]")
        return [name]

    def instance(self, master):
        if master not in self.masters:
            fail(f"netlist: no LEF for {master}")
        name = self.advance()
        self.expect("(")
        pins = {}
        while self.token == ".":
            self.advance()
            pin = self.advance()
            self.expect("(")
            nets = self.expression()
            self.expect(")")
            if len(nets) == 1 and pin in self.masters[master]["pins"]:
                pins[pin] = nets[0]
            elif nets:
                # bus pins take the concatenation from their top bit down
                for index, net in enumerate(nets):
                    bit = f"{pin}[{len(nets) - 1 - index}]"
                    if bit not in self.masters[master]["pins"]:
                        fail(f"netlist: {name} has no pin {bit}")
                    pins[bit] = net
            if self.token == ",":
                self.advance()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)


def read_record(path):
    """Register record of synthesis: source register to (fate, instance, pin, polarity)."""
    record = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                fail(f"{path}: unreadable line: {line.strip()}")
            record[fields[0]] = tuple(fields[1:5])
    return record


def read_register_list(path):
    """Patterns of source register names (only * is a wildcard) and their flop counts."""
    entries = []
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or not words[1].isdigit():
                fail(f"{path}: expected a pattern and a flop count: {line.strip()}")
            regex = re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", words[0])) + r"\Z")
            entries.append((words[0], regex, int(words[1])))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--record", required=True, help="its register record")
    parser.add_argument("--base-record", required=True, help="register record of the base's synthesis")
    parser.add_argument("--registers", required=True, help="registers whose next-state logic changes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef_masters(args.lef)
    sequential = read_sequential(args.liberty)
    netlist = Netlist(args.netlist, masters)
    record = read_record(args.record)
    base_record = read_record(args.base_record)

    # registers of the list, each by its flop in the new netlist
    flops = []
    for pattern, regex, count in read_register_list(args.registers):
        sources = sorted(source for source in record if regex.match(source))
        kept = [source for source in sources if record[source][0] == "kept"]
        if len(kept) != count or len(sources) != count:
            fail(f"{pattern}: {len(kept)} kept of {len(sources)} registers, expected {count}")
        flops.extend(kept)

    # A leaf flop and every listed flop must be the same flop, on the same output and
    # polarity, in both netlists, so that the base's nets carry what the new cone expects.
    by_instance = {entry[1]: source for source, entry in record.items() if entry[0] == "kept"}

    def same_register(instance, what):
        source = by_instance.get(instance)
        if source is None:
            fail(f"{what} {instance} is in no register record")
        new, old = record[source], base_record.get(source)
        if old is None or old[0] != "kept" or old[1] != new[1]:
            fail(f"{what} {source}: kept as {new[1]} now, {old[1] if old else 'missing'} in the base")
        if old[2:4] != new[2:4]:
            fail(f"{what} {source}: output {new[2]} {new[3]} now, {old[2]} {old[3]} in the base")
        return source

    driver = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if masters[master]["pins"].get(pin) == "OUTPUT":
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
    for port, kind in netlist.ports.items():
        if kind == "input":
            driver[port] = ("PORT", port)

    # Walk each cone from the data pin back to flops, ports, macro pins and tie cells.
    cells = []
    in_cone = set()
    leaves = {}
    net_order = []
    net_kind = {}
    data = []
    todo = []
    for source in flops:
        instance = record[source][1]
        same_register(instance, "register")
        master, pins = netlist.instances[instance]
        if "D" not in pins:
            fail(f"register {instance} has no data pin")
        data.append((instance, pins["D"]))
        todo.append(pins["D"])
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        net_order.append(net)
        if net not in driver:
            fail(f"net {net} has no driver")
        name, pin = driver[net]
        if name == "PORT":
            leaves[net] = ("port", pin, "-")
            continue
        master, pins = netlist.instances[name]
        inputs = [pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"]
        if masters[master]["class"] == "BLOCK":
            leaves[net] = ("macro", name, pin)
        elif master in sequential:
            same_register(name, "leaf flop")
            leaves[net] = ("flop", name, pin)
        else:
            net_kind[net] = "tie" if not inputs else "logic"
            if name not in in_cone:
                in_cone.add(name)
                cells.append(name)
            for input_pin in inputs:
                if input_pin not in pins:
                    fail(f"{name} has its input {input_pin} open")
                todo.append(pins[input_pin])

    # names in the database
    net_names = {}
    for index, net in enumerate(net_order):
        net_names[net] = f"eco_net_{index}"
    cell_names = {}
    for index, name in enumerate(cells):
        unit = name.rsplit("/", 1)[0] if "/" in name else "top"
        unit = re.sub(r"[^A-Za-z0-9]+", "_", unit).strip("_")
        cell_names[name] = f"eco_{unit}_{index}"

    with open(args.out, "w") as stream:
        stream.write(f"# cones of {len(data)} registers from {args.netlist}\n")
        stream.write("# register INSTANCE NET | cell NAME MASTER SOURCE | pin CELL PIN NET | leaf NET KIND INSTANCE PIN\n")
        for instance, net in data:
            stream.write(f"register {instance} {net_names[net]}\n")
        for name in cells:
            master, pins = netlist.instances[name]
            stream.write(f"cell {cell_names[name]} {master} {name}\n")
            for pin in sorted(pins):
                if pins[pin] in net_names:
                    stream.write(f"pin {cell_names[name]} {pin} {net_names[pins[pin]]}\n")
        for net in net_order:
            if net in leaves:
                kind, instance, pin = leaves[net]
                stream.write(f"leaf {net_names[net]} {kind} {instance} {pin}\n")

    kinds = Counter(kind for kind, _, _ in leaves.values())
    masters_used = Counter(netlist.instances[name][0] for name in cells)
    print(f"eco_cones: {len(data)} registers, {len(cells)} cells, {len(net_order)} nets, "
          f"leaves {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")
    print(f"eco_cones: {sum(1 for kind in net_kind.values() if kind == 'tie')} tie cells, "
          f"{len(masters_used)} masters")


if __name__ == "__main__":
    main()
