#!/usr/bin/env python3
"""Holds the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

# Targets of the Landerneau-BSYNC requirements, Floorplan, and of the specification's floorplan and ports
UTILIZATION = 0.52
ASPECT = 1.5
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
MACRO_ORIENTATIONS = {"N", "FN"}
SCAN_CHAINS = {"clk_core": range(0, 8), "clk_dfe": [8], "clk_cfg": [9]}
GRID_TOLERANCE = 1  # database units


def fail_list(failures, title, items, limit=10):
    items = list(items)
    if items:
        shown = ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")
        failures.append(f"{title}: {shown}")


def read_settings(path):
    script = f"""
source {{{path}}}
foreach name [lsort [info vars]] {{
  if {{[array exists $name] || $name in {{argv argv0 argc tcl_interactive auto_path env tcl_library tcl_patchLevel tcl_version tcl_platform errorInfo errorCode}}}} {{ continue }}
  puts "$name\\t[set $name]"
}}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"settings unreadable: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_masters(paths):
    """Size, class and pin directions of each LEF macro."""
    masters = {}
    for path in paths:
        with open(path) as stream:
            name = pin = None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_pins": {}}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    name = unescape(words[1])
    if section == "COMPONENTS":
        master = words[2]
        location = None
        orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
        design["components"][name] = {"master": master, "at": location, "orient": orientation}
    elif section == "PINS":
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]))
        entry = {"layers": layers, "at": location}
        if "SPECIAL" in words:
            design["special_pins"][name] = entry
        else:
            design["pins"][name] = entry
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def")
    parser.add_argument("chains")
    parser.add_argument("--floorplan-def", help="the floorplan checkpoint, for the utilization of the synthesized cells")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    for path in (args.placed_def, args.chains, args.settings, args.floorplan_def):
        if path and not os.path.isfile(path):
            raise SystemExit(f"missing input: {path}")

    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    masters = read_lef_masters(lefs)
    design = read_def(args.placed_def)
    units = design["units"]
    failures = []
    notes = []

    unknown = sorted({part["master"] for part in design["components"].values()} - masters.keys())
    if unknown:
        raise SystemExit(f"masters without LEF: {', '.join(unknown)}")

    # outline
    margin = round(float(settings["core_margin"]) * units)
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height / units ** 2
    aspect = core_width / core_height
    notes.append(f"core {core_width / units:.2f} x {core_height / units:.2f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > 0.01:
        failures.append(f"core aspect {aspect:.3f}, not {ASPECT}")
    if abs(float(settings["core_utilization"]) - UTILIZATION) > 1e-6 or abs(float(settings["core_aspect"]) - ASPECT) > 1e-6:
        failures.append("flow settings differ from the 52% and 3:2 targets")

    def area(component):
        width, height = masters[component["master"]]["size"]
        return width * height

    tap_cell = settings["tap_cell"]
    macros = {name: part for name, part in design["components"].items() if masters[part["master"]]["class"] == "BLOCK"}
    # Fill counts for no cell, so that a filled layout reads like the placed one.
    fillers = set(settings["filler_cells"].split())
    cells = {name: part for name, part in design["components"].items()
             if name not in macros and part["master"] not in fillers}
    macro_area = sum(area(part) for part in macros.values())
    placed_utilization = (sum(area(part) for part in cells.values()) + macro_area) / core_area
    notes.append(f"placed utilization {placed_utilization:.1%} with taps, scan and repair")
    if placed_utilization > float(settings["placed_utilization_max"]):
        failures.append(f"placed utilization {placed_utilization:.1%} over {float(settings['placed_utilization_max']):.0%}")
    if args.floorplan_def:
        floorplan = read_def(args.floorplan_def)
        synthesized = sum(area(part) for part in floorplan["components"].values()
                          if part["master"] != tap_cell and masters[part["master"]]["class"] != "BLOCK")
        taps = sum(area(part) for part in floorplan["components"].values() if part["master"] == tap_cell)
        utilization = (synthesized + taps + macro_area) / core_area
        notes.append(f"floorplan utilization {utilization:.2%} of synthesized cells, taps and macros "
                     f"({synthesized:.0f}, {taps:.0f} and {macro_area:.0f} um2)")
        # Before freeze the outline is rounded up to whole rows and sites, so the share is at
        # most 52%. Once the outline is frozen, a later netlist moves the share either way and
        # the die cannot grow, so it is held to 52% at the target's whole-percent precision.
        upper = UTILIZATION + 0.005 if "frozen_core_rows" in settings else UTILIZATION
        if not UTILIZATION - 0.005 <= utilization < upper:
            failures.append(f"floorplan utilization {utilization:.2%}, not {UTILIZATION:.0%}")

    # macros: inside the core, on the grid, R0 or MY, apart, with cells out of their halos
    halo = round(float(settings["macro_halo"]) * units)
    grid = round(float(settings["macro_grid"]) * units)
    site = round(float(settings["site_width"]) * units)
    boxes = {}
    for name, part in macros.items():
        width, height = masters[part["master"]]["size"]
        if part["at"] is None:
            failures.append(f"macro {name} is not placed")
            continue
        x, y = part["at"]
        boxes[name] = (x, y, x + round(width * units), y + round(height * units))
        box = boxes[name]
        if part["orient"] not in MACRO_ORIENTATIONS:
            failures.append(f"macro {name} has orientation {part['orient']}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"macro {name} lies outside the core")
        if (x - core[0]) % site > GRID_TOLERANCE or (y - core[1]) % grid > GRID_TOLERANCE:
            failures.append(f"macro {name} is off the site or macro grid")
    names = sorted(boxes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                failures.append(f"macros {first} and {second} overlap")
            # abutting memories stand back to back, so their pins face outward
            if a[1] == b[1] and abs(a[2] - b[0]) <= site:
                pair = (first, second)
            elif a[1] == b[1] and abs(b[2] - a[0]) <= site:
                pair = (second, first)
            else:
                continue
            if macros[pair[0]]["orient"] != "N" or macros[pair[1]]["orient"] != "FN":
                failures.append(f"memories {pair[0]} and {pair[1]} stand side by side without facing their pins outward")
    intruders = []
    for name, part in cells.items():
        if part["at"] is None:
            failures.append(f"cell {name} is not placed")
            continue
        width, height = masters[part["master"]]["size"]
        x, y = part["at"]
        cell = (x, y, x + round(width * units), y + round(height * units))
        for macro, box in boxes.items():
            if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo and box[1] - halo < cell[3]:
                intruders.append(f"{name} at {macro}")
    fail_list(failures, "cells inside a macro halo", intruders)

    # memory rows of the plan
    clock_x = (core[0] + core[2]) / 2
    for name, box in boxes.items():
        master = macros[name]["master"]
        if master == "fakeram_256x128" and (core[3] - box[3] > grid or box[2] > clock_x):
            failures.append(f"capture memory {name} is not on the north edge west of the clock entry")
        if master == "fakeregfile_64x64" and box[1] != core[1]:
            failures.append(f"lag memory {name} is not on the south edge")
        if master in ("fakeram_256x64", "fakeram7_128x64") and box[0] < core[0] + 2 * core_width / 3:
            failures.append(f"memory {name} is not in the east third")

    # pin sides
    sides = {"left": settings["west_pins"], "right": settings["east_pins"], "bottom": settings["ring_pins"] + " " + settings["test_pins"],
             "top": settings["north_pins"]}
    misplaced = []
    for port, pin in design["pins"].items():
        patterns = [pattern for side, text in sides.items() for pattern in text.split()]
        wanted = [side for side, text in sides.items() if any(fnmatch.fnmatchcase(port, pattern) for pattern in text.split())]
        if not wanted:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                misplaced.append(f"{port} (no side in the settings)")
            continue
        if pin["at"] is None:
            misplaced.append(f"{port} (not placed)")
            continue
        x, y = pin["at"]
        actual = {"left": x <= die[0] + GRID_TOLERANCE * 100, "right": x >= die[2] - GRID_TOLERANCE * 100,
                  "bottom": y <= die[1] + GRID_TOLERANCE * 100, "top": y >= die[3] - GRID_TOLERANCE * 100}
        if not actual[wanted[0]]:
            misplaced.append(f"{port} (not on the {wanted[0]} edge)")
        if wanted[0] == "top" and abs(x - clock_x) > 5 * units:
            misplaced.append(f"{port} (not at the middle of the north edge)")
    fail_list(failures, "pins off their side", misplaced)

    # routing layers and supply pins
    layer_order = [f"M{index}" for index in range(1, 10)]
    if settings["routing_layer_max"] != TOP_SIGNAL_LAYER or settings["routing_layer_min"] not in layer_order[:7]:
        failures.append(f"signal layers {settings['routing_layer_min']} to {settings['routing_layer_max']}, not within M1 to {TOP_SIGNAL_LAYER}")
    for supply in (settings["power_net"], settings["ground_net"]):
        pin = design["special_pins"].get(supply)
        if pin is None or set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
            failures.append(f"supply {supply} has no pins on {SUPPLY_PIN_LAYER} alone")

    check_scan(design, masters, settings, args.chains, failures, notes)

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


def check_scan(design, masters, settings, chains_path, failures, notes):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master(inst):
        return components[inst]["master"]

    def is_scan_flop(inst):
        return master(inst).startswith("SDFH")

    def passes_through(inst):
        return re.match(r"(BUF|INV|HB)", master(inst)) is not None

    scan_flops = {name for name in components if is_scan_flop(name)}
    # Spare flops stay off the chains and the scan enable tree, with SE and SI tied low.
    spare_flops = {name for name in scan_flops if name.startswith(settings["spare_prefix"])}
    plain_flops = sorted(name for name in components if master(name).startswith(("DFFHQN", "DFFLQN", "DFFHQx", "DFFLQx")))
    fail_list(failures, "flops left out of scan", plain_flops)

    # clock domain of each scan flop, through buffers, muxes and clock gates
    domain = defaultdict(set)
    for root in settings["scan_clock_roots"].split():
        todo = [pin_net.get(("PIN", root))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                cell = master(inst)
                if is_scan_flop(inst):
                    if pin == "CLK":
                        domain[inst].add(root)
                elif cell.startswith("ICG"):
                    if pin == "CLK":
                        todo.append(pin_net.get((inst, "GCLK")))
                elif masters[cell]["class"] != "BLOCK" and not cell.startswith(("DFF", "SDF", "DHL", "DLL")):
                    for output, direction in masters[cell]["pins"].items():
                        if direction == "OUTPUT":
                            todo.append(pin_net.get((inst, output)))
    fail_list(failures, "scan flops without exactly one clock root",
              sorted(name for name in scan_flops if len(domain[name]) != 1))

    # follow each chain from its scan input through buffers and inverters
    def next_scan_pins(net):
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if is_scan_flop(inst) and pin == "SI":
                    found.append(inst)
                elif passes_through(inst):
                    for output, direction in masters[master(inst)]["pins"].items():
                        if direction == "OUTPUT":
                            todo.append(pin_net.get((inst, output)))
        return found

    def reaches_port(net, port):
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if ("PIN", port) in [(inst, pin) for inst, pin in design["nets"].get(current, [])]:
                return True
            for inst, pin in loads[current]:
                if passes_through(inst):
                    for output, direction in masters[master(inst)]["pins"].items():
                        if direction == "OUTPUT":
                            todo.append(pin_net.get((inst, output)))
        return False

    recorded = {}
    with open(chains_path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            recorded[int(words[0])] = (words[1], words[3:])

    count = int(settings["scan_chain_count"])
    stitched = set()
    for chain in range(count):
        expected_root = next(root for root, numbers in SCAN_CHAINS.items() if chain in numbers)
        flops = []
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        while True:
            following = next_scan_pins(net)
            if not following:
                break
            if len(following) > 1:
                failures.append(f"scan chain {chain} forks after {flops[-1] if flops else 'its input'}")
                break
            flop = following[0]
            if flop in stitched:
                failures.append(f"scan chain {chain} meets {flop} twice")
                break
            stitched.add(flop)
            flops.append(flop)
            net = pin_net.get((flop, "QN"))
        if not flops:
            failures.append(f"scan chain {chain} has no flops")
            continue
        if not reaches_port(net, f"scan_out[{chain}]"):
            failures.append(f"scan chain {chain} does not end on scan_out[{chain}]")
        roots = set().union(*(domain[flop] for flop in flops))
        if roots != {expected_root}:
            failures.append(f"scan chain {chain} holds flops of {', '.join(sorted(roots))}, not {expected_root} alone")
        last = flops[-1]
        prefix = re.match(r"(.*u_sync_[^/]*/)", last)
        if prefix:
            source = driver.get(pin_net.get((last, "D")))
            if source is None or not source[0].startswith(prefix.group(1)):
                failures.append(f"scan chain {chain} ends on the first stage of a synchronizer ({last})")
        if recorded.get(chain, (None, []))[1] != flops or recorded[chain][0] != expected_root:
            failures.append(f"scan chain {chain} differs from the chain list")
        notes.append(f"scan chain {chain}: {expected_root}, {len(flops)} flops")
    fail_list(failures, "scan flops on no chain", sorted(scan_flops - stitched - spare_flops))
    notes.append(f"spare flops off the chains: {len(spare_flops - stitched)}")

    # scan enable reaches every scan flop through a buffer tree with bounded fanout
    max_fanout = int(settings["max_fanout"])
    enable_net = pin_net.get(("PIN", settings["scan_enable_port"]))
    tree_nets = [enable_net]
    enabled = set()
    index = 0
    while index < len(tree_nets):
        net = tree_nets[index]
        index += 1
        if len(loads[net]) > max_fanout:
            failures.append(f"scan enable net {net} drives {len(loads[net])} pins, over {max_fanout}")
        for inst, pin in loads[net]:
            if passes_through(inst):
                for output, direction in masters[master(inst)]["pins"].items():
                    if direction == "OUTPUT":
                        tree_nets.append(pin_net.get((inst, output)))
            elif is_scan_flop(inst) and pin == "SE":
                enabled.add(inst)
    fail_list(failures, "scan flops whose SE is off the scan enable tree", sorted(scan_flops - enabled - spare_flops))
    notes.append(f"scan enable tree: {len(tree_nets)} nets")


if __name__ == "__main__":
    sys.exit(main())
