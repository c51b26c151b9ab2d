#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist: every chain is flushed with a pattern."""

import argparse
import gzip
import os
import re
import subprocess
import sys


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# Liberty reading

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths, wanted):
    """Pins, functions and state groups of the wanted cells, from line-structured Liberty."""
    cells = {}
    types = {}
    for path in paths:
        with open_text(path) as stream:
            depth = 0
            stack = []
            in_comment = False
            for line in stream:
                if in_comment:
                    if "*/" not in line:
                        continue
                    line = line.split("*/", 1)[1]
                    in_comment = False
                line = re.sub(r"/\*.*?\*/", "", line)
                if "/*" in line:
                    line, in_comment = line.split("/*", 1)[0], True
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip('"')
                    frame = {"kind": kind, "name": name, "depth": depth}
                    cell = next((f for f in stack if f["kind"] == "cell"), None)
                    if kind == "cell" and name in wanted and name not in cells:
                        frame["record"] = cells.setdefault(name, {"pins": {}, "states": [], "attributes": {}})
                    elif kind == "type" and cell is None:
                        frame["record"] = types.setdefault(name, {})
                    elif cell is not None and "record" in cell and len(stack) and stack[-1] is cell:
                        if kind in ("pin", "bus"):
                            frame["record"] = cell["record"]["pins"].setdefault(name, {"kind": kind})
                        elif kind in ("ff", "latch", "statetable"):
                            state = {"kind": kind, "names": [n.strip().strip('"') for n in name.split(",")]}
                            cell["record"]["states"].append(state)
                            frame["record"] = state
                    stack.append(frame)
                    depth += line.count("{") - line.count("}")
                    while stack and depth <= stack[-1]["depth"]:
                        stack.pop()
                    continue
                attribute = ATTRIBUTE.match(line)
                if attribute and stack and "record" in stack[-1]:
                    frame = stack[-1]
                    target = frame["record"]["attributes"] if frame["kind"] == "cell" else frame["record"]
                    target.setdefault(attribute.group(1), attribute.group(2).strip())
                depth += line.count("{") - line.count("}")
                while stack and depth <= stack[-1]["depth"]:
                    stack.pop()
    for name, cell in cells.items():
        for pin in cell["pins"].values():
            if pin["kind"] == "bus":
                width = types.get(pin.get("bus_type"), {})
                if "bit_from" not in width:
                    fail(f"bus type {pin.get('bus_type')} of {name} not found in the Liberty files")
                pin["range"] = (int(width["bit_from"]), int(width["bit_to"]))
    return cells


# Liberty functions

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def tokens_of(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"cannot read Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    return tokens


def parse_function(text):
    """Liberty expression to a tree: ('var', n), ('const', v), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = tokens_of(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            fail(f"cannot read Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        fail(f"cannot read Liberty function '{text}'")
    return tree


def verilog_of(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_of(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(tree[1])} {operator} {verilog_of(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# Cell models

def port_declarations(pins):
    lines = []
    for name, pin in pins.items():
        direction = pin.get("direction")
        if direction not in ("input", "output"):
            continue
        width = ""
        if "range" in pin:
            width = f" [{pin['range'][0]}:{pin['range'][1]}]"
        lines.append(f"  {direction}{width} {name};")
    return lines


def signal_pins(pins):
    return [name for name, pin in pins.items() if pin.get("direction") in ("input", "output")]


def edge_of(expression, cell_name):
    tree = parse_function(expression)
    if tree[0] == "var":
        return f"posedge {tree[1]}"
    if tree[0] == "not" and tree[1][0] == "var":
        return f"negedge {tree[1][1]}"
    fail(f"clock expression '{expression}' of {cell_name} is not a single pin")


def model_of(name, cell):
    pins = cell["pins"]
    lines = [f"module {name} ({', '.join(signal_pins(pins))});"]
    lines += port_declarations(pins)
    kind = cell["attributes"].get("clock_gating_integrated_cell")
    if kind:
        # Integrated clock gate: the enable latch is open while the clock is low.
        roles = {}
        for pin_name, pin in pins.items():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin.get(role) == "true":
                    roles[role] = pin_name
        if not kind.startswith("latch_posedge") or len(roles) < 3:
            fail(f"clock gate {name} of kind {kind} has no model here")
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in roles:
            enable = f"{enable} | {roles['clock_gate_test_pin']}"
        lines += ["  reg open_latch;", f"  always @* if (!{clock}) open_latch = {enable};",
                  f"  assign {roles['clock_gate_out_pin']} = {clock} & open_latch;", "endmodule", ""]
        return lines

    # Flops update with a nonblocking assignment, so every flop behind one clock
    # edge samples its inputs before any of them changes, however many gates
    # and buffers its own clock passes in this simulation without delays.
    for state in cell["states"]:
        first, second = state["names"][0], state["names"][1] if len(state["names"]) > 1 else None
        if state["kind"] == "statetable":
            fail(f"{name} has a state table and no clock gate attribute")
        lines.append(f"  reg {first};")
        if second:
            lines.append(f"  wire {second} = ~{first};")
        if state["kind"] == "ff":
            edges = [edge_of(state["clocked_on"], name)]
            body = []
            for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if control in state:
                    signal = f"{first}_{control}"
                    lines.append(f"  wire {signal} = {verilog_of(parse_function(state[control]))};")
                    edges.append(f"posedge {signal}")
                    body.append((signal, value))
            if "clear" in state and "preset" in state and state.get("clear_preset_var1", "L") != "L":
                fail(f"{name}: clear and preset together give {state.get('clear_preset_var1')}, which has no model here")
            next_state = verilog_of(parse_function(state["next_state"]))
            lines.append(f"  always @({' or '.join(edges)})")
            keyword = "if"
            for signal, value in body:
                lines.append(f"    {keyword} ({signal}) {first} <= {value};")
                keyword = "else if"
            prefix = "    else " if body else "    "
            lines.append(f"{prefix}{first} <= {next_state};")
        elif state["kind"] == "latch":
            if "clear" in state or "preset" in state:
                fail(f"latch {name} with clear or preset has no model here")
            enable = verilog_of(parse_function(state["enable"]))
            data = verilog_of(parse_function(state["data_in"]))
            lines.append(f"  always @* if ({enable}) {first} <= {data};")

    for pin_name, pin in pins.items():
        if pin.get("direction") != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            if "range" in pin:
                lines.append(f"  assign {pin_name} = 'x;")
                continue
            fail(f"output {pin_name} of {name} has no function")
        lines.append(f"  assign {pin_name} = {verilog_of(parse_function(function))};")
    lines += ["endmodule", ""]
    return lines


def scan_inversion(name, cell):
    """1 when the cell's only output shows the complement of SI after a shift edge."""
    outputs = [p for p, pin in cell["pins"].items() if pin.get("direction") == "output"]
    flops = [s for s in cell["states"] if s["kind"] == "ff"]
    if len(outputs) != 1 or len(flops) != 1:
        fail(f"chain flop {name} has {len(outputs)} outputs and {len(flops)} flops, not one of each")
    flop = flops[0]
    next_state = parse_function(flop["next_state"])
    output = parse_function(cell["pins"][outputs[0]]["function"])
    shown = {}
    for scan_in in (0, 1):
        values = {pin: 0 for pin in cell["pins"]}
        values.update({"SE": 1, "SI": scan_in})
        state = evaluate(next_state, values)
        names = flop["names"]
        values[names[0]] = state
        if len(names) > 1:
            values[names[1]] = 1 - state
        shown[scan_in] = evaluate(output, values)
    if shown[0] == shown[1]:
        fail(f"chain flop {name} does not shift SI to its output")
    return 1 if shown[1] == 0 else 0


# Netlist and chain report

def read_chains(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
                fail(f"cannot read chain report line '{line.strip()[:80]}'")
            chain, domain, length, flops = int(fields[0]), fields[1], int(fields[2]), fields[3:]
            if length != len(flops):
                fail(f"chain {chain} reports length {length} but lists {len(flops)} flops")
            chains[chain] = {"domain": domain, "flops": flops}
    return chains


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def read_instances(path):
    masters = {}
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                masters[name] = match.group(1)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--models", help="cell models written by --models-only")
    parser.add_argument("--liberty", required=True, help="Liberty files, blank-separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", help="command that takes LOG TOP FILES... PLUSARGS...")
    parser.add_argument("--chain-count", type=int, default=10)
    parser.add_argument("--extra-cycles", type=int, default=200)
    parser.add_argument("--models-only", action="store_true")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if path is not None and not os.path.isfile(path):
            fail(f"missing file {path}")
    if not arguments.models_only and (arguments.chains is None or arguments.simulator is None):
        fail("a shift run needs --chains and --simulator")
    os.makedirs(arguments.out, exist_ok=True)

    masters = read_instances(arguments.netlist)
    if arguments.models_only:
        wanted = set(masters.values())
    else:
        chains = read_chains(arguments.chains)
        expected = set(range(arguments.chain_count))
        if set(chains) != expected:
            fail(f"chain report holds chains {sorted(chains)}, expected 0 to {arguments.chain_count - 1}")
        for chain in sorted(chains):
            for flop in chains[chain]["flops"]:
                if flop not in masters:
                    fail(f"chain {chain} flop {flop} is not in the netlist")
        wanted = {masters[flop] for chain in chains.values() for flop in chain["flops"]}
    liberty_files = arguments.liberty.split()
    for path in liberty_files:
        if not os.path.isfile(path):
            fail(f"missing Liberty file {path}")
    cells = read_liberty(liberty_files, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:10])}")

    if arguments.models_only:
        models = os.path.join(arguments.out, "cell_models.v")
        with open(models + ".new", "w") as stream:
            stream.write(f"// Generated by scripts/scan_shift.py from the Liberty files of {os.path.basename(arguments.netlist)}\n")
            stream.write("`timescale 1ns/1ps\n\n")
            for name in sorted(wanted):
                stream.write("\n".join(model_of(name, cells[name])))
                stream.write("\n")
        os.replace(models + ".new", models)
        print(f"cell models: {len(wanted)} masters in {models}")
        return
    models = arguments.models
    if models is None or not os.path.isfile(models):
        fail(f"missing cell models {models}")

    plusargs = []
    inversions_of = {}
    for chain in sorted(chains):
        flops = chains[chain]["flops"]
        inversions = 0
        for flop in flops:
            master = masters[flop]
            if master not in inversions_of:
                inversions_of[master] = scan_inversion(master, cells[master])
            inversions += inversions_of[master]
        plusargs += [f"+length_{chain}={len(flops)}", f"+invert_{chain}={inversions % 2}"]
        print(f"chain {chain}: {chains[chain]['domain']}, {len(flops)} flops, {inversions} inverting")
    cycles = max(len(c["flops"]) for c in chains.values()) + arguments.extra_cycles
    plusargs.append(f"+cycles={cycles}")

    log = os.path.join(arguments.out, "scan_shift.log")
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift.sv")
    command = arguments.simulator.split() + [log, "scan_shift_tb", models, arguments.netlist, testbench] + plusargs
    status = subprocess.call(command)
    if not os.path.isfile(log):
        fail(f"the simulator wrote no log {log}")
    with open(log) as stream:
        lines = stream.read().splitlines()
    results = [line for line in lines if line.startswith("chain ")]
    for line in results:
        print(line)
    if status != 0:
        fail(f"simulator exit status {status}, see {log}")
    if len(results) != len(chains) or "SCAN SHIFT PASS" not in lines:
        fail(f"the simulation did not report every chain, see {log}")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
