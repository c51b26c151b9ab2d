#!/usr/bin/env python3
"""Power tables of a sign-off run by kind, unit, region, memory and threshold voltage."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import pandas as pd

# regions of the specification's Units table, with the memory and gate wrappers
UNIT_REGIONS = {
    "u_ingress": "ingress",
    "u_wipeoff": "wipeoff",
    "u_replica": "replica",
    "u_corr": "replica",
    "u_packer": "capture",
    "u_search": "search",
    "u_filter": "track",
    "u_egress": "egress",
    "u_corr_out": "egress",
    "u_seq": "seq",
    "u_ring": "cfg",
    "u_bridge": "cfg",
    "u_regs": "cfg",
    "u_capture": "capture",
    "u_predict": "seq",
    "u_lag": "search",
    "u_track": "track",
}
REGIONS = ["ingress", "wipeoff", "replica", "capture", "search", "track", "seq", "egress", "cfg"]
CLOCK_ROLES = {
    "mux": "test clock muxes",
    "trunk": "trunk, taps and ungated legs",
    "balance": "balance buffers",
    "gate": "region clock gates",
    "leaf_gate": "leaf clock gates (memories and pipeline)",
    "tree": "tree buffers and inverters",
    "other": "other cells on clock nets",
}
MEMORY_ENABLES = {
    "fakeram_256x128": {"port": ("clk", "ce_in")},
    "fakeram_256x64": {"port": ("clk", "ce_in")},
    "fakeram7_128x64": {"port": ("clk", "ce_in")},
    "fakeregfile_64x64": {"read": ("rclk", "ren_in"), "write": ("wclk", "wen_in")},
}
SLACK_BINS = [(-math.inf, 0), (0, 10), (10, 20), (20, 40), (40, 80), (80, math.inf)]
SLACK_LABELS = ["0 or less", "0 to 10", "10 to 20", "20 to 40", "40 to 80", "over 80"]
POWER = ["internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit(f"power_tables: {message}")


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            # the file ends with the loop that applies the figures
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk_core" not in activity:
        fail(f"{path}: no activity of clk_core")
    return activity


def read_probe(path):
    text = Path(path).read_text()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"{path}: the workload run did not pass")
    if "MEASURE END" not in text:
        fail(f"{path}: no MEASURE END, the probe did not finish")
    probe = {"regions": {}, "memories": []}
    for line in text.splitlines():
        if not line.startswith("MEASURE "):
            continue
        words = line.split()
        if words[1] == "cycles":
            probe["cycles"] = int(words[2])
        elif words[1] == "region":
            values = dict(zip(words[3::2], map(int, words[4::2])))
            probe["regions"][words[2]] = values
        elif words[1] == "memory":
            values = dict(zip(words[5::2], map(int, words[6::2])))
            values.update(instance=words[2], port=words[3], region=words[4])
            probe["memories"].append(values)
        elif words[1] != "END":
            fail(f"{path}: unparsed line {line}")
    if "cycles" not in probe or not probe["regions"] or not probe["memories"]:
        fail(f"{path}: incomplete probe counts")
    return probe


def kind_of(row):
    if row.master.startswith("fake"):
        return "memory"
    if row.role in CLOCK_ROLES:
        return "clock"
    if re.match(r"(FILLER|TAPCELL)", row.master):
        return "fill"
    if re.match(r"(SDF|DFF|DHL|DLL)", row.master):
        return "sequential"
    return "combinational"


def unit_of(name):
    if "/" not in name:
        return ""
    unit = name.split("/")[0]
    if re.match(r"u_(gate|rst|clkmux|sync)_", unit):
        return re.sub(r"^(u_[a-z]+)_.*", r"\1_*", unit)
    return re.sub(r"_\d+$", "_*", unit)


def top_group(row):
    """Group of a cell at the top level, which no unit holds."""
    if row.kind == "clock":
        return "clock network (top level)"
    if row.kind == "fill":
        return "fill and tap cells"
    rules = [
        (r"spare_", "spare cells"),
        (r"hold\d", "hold buffers"),
        (r"(input|output)\d", "port buffers"),
        (r"(rebuffer|remap|load_slew|split|wire|max_cap|max_length)\d", "repair buffers"),
        (r"_\d+_$", "top module logic"),
    ]
    for pattern, group in rules:
        if re.match(pattern, row.instance):
            return group
    return "other top-level cells"


def register_regions(table):
    """Region of the registers of each unit, where they share one."""
    found = {}
    registers = table[table.kind.isin(["sequential", "memory"]) & table.instance.str.contains("/")]
    for unit, part in registers.groupby(registers.instance.str.split("/").str[0]):
        regions = set(region_of(row, {})[0] for row in part.itertuples())
        if len(regions) == 1:
            found[unit] = regions.pop()
    return found


def region_of(row, unit_registers):
    """Region of an instance and how it was found."""
    if row.kind == "fill" or row.instance.startswith("spare_") and row.kind != "sequential":
        return "unassigned", "fill, tap or unused spare"
    if row.kind in ("sequential", "memory") or row.role == "sink":
        if row.clock == "clk_core":
            if row.gated == "1":
                return row.region, "clock pin behind the region gate"
            return row.region, "clock pin on the ungated branch"
        if row.clock in ("clk_dfe", "clk_cfg"):
            return f"{row.clock} domain", "clock pin in another domain"
        fail(f"register {row.instance} has no clock")
    if row.kind == "clock":
        if row.region:
            return row.region, "clock network below its gate or branch"
        match = re.match(r"(clock|balance)_(tap|free)_([a-z]+)", row.instance)
        if match and match.group(3) in REGIONS:
            return match.group(3), "clock network below its gate or branch"
        if row.clock in ("clk_dfe", "clk_cfg"):
            return f"{row.clock} domain", "clock network below its gate or branch"
        return "trunk, muxes and scan clock", "clock network above the gates"
    unit = row.instance.split("/")[0] if "/" in row.instance else None
    method = "unit"
    if unit is None:
        method = "unit that it drives"
        if row.driven_unit.startswith("port "):
            return "ports", method
        unit = row.driven_unit or None
    if unit is None:
        return "unassigned", "drives no unit"
    base = re.sub(r"_\d+$", "", unit)
    if base in UNIT_REGIONS:
        return UNIT_REGIONS[base], method
    match = re.match(r"u_gate_([a-z]+)$", unit)
    if match and match.group(1) in REGIONS:
        return match.group(1), method
    # reset synchronizers and other wrappers outside the Units table
    if unit in unit_registers:
        return unit_registers[unit], f"{method}, by that unit's registers"
    if unit.startswith("u_clkmux_"):
        return "trunk, muxes and scan clock", f"{method}, a test clock mux"
    return "unassigned", f"{method}, which no region holds"


class Measurement:
    def __init__(self, folder, limits):
        folder = Path(folder)
        self.label = folder.name
        run = folder / "signoff"
        needed_files = [folder / "cells.tsv", folder / "cells.log", folder / "workload.log",
                        run / "power" / "instances.tsv", run / "report.json", run / "activity" / "activity.tcl"]
        for needed in needed_files:
            if not needed.exists():
                fail(f"no {needed}")
        self.run = run.resolve()

        match = re.search(r"^parasitics (\S+)$", (folder / "cells.log").read_text(), re.MULTILINE)
        if not match:
            fail(f"{folder / 'cells.log'} names no parasitics")
        self.parasitics = match.group(1)

        cells = pd.read_csv(folder / "cells.tsv", sep="\t", dtype=str, keep_default_na=False)
        power = pd.read_csv(run / "power" / "instances.tsv", sep="\t", keep_default_na=False)
        missing = set(power.instance) ^ set(cells.instance)
        if missing:
            fail(f"{len(missing)} instances differ between the layout and the power report, "
                 f"first {sorted(missing)[0]}: the flow folder and the sign-off run are not one build")
        table = cells.merge(power.drop(columns="cell"), on="instance", validate="one_to_one")
        for column in POWER:
            table[column] = table[column].astype(float) * 1e3
        table["kind"] = [kind_of(row) for row in table.itertuples()]
        table["unit"] = [unit_of(name) for name in table.instance]
        flavors = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
        table["vt"] = table.master.str.extract(r"_(SL|L|R)$", expand=False).map(flavors)
        unit_registers = register_regions(table)
        regions = [region_of(row, unit_registers) for row in table.itertuples()]
        table["region_name"] = [region for region, _ in regions]
        table["method"] = [method for _, method in regions]
        table["group"] = [row.unit if row.unit else top_group(row) for row in table.itertuples()]
        self.cells = table

        report = json.loads((run / "report.json").read_text())
        self.figures = report["figures"]
        self.activity = read_activity(run / "activity" / "activity.tcl")
        self.probe = read_probe(folder / "workload.log")

        # the fixed figure that sign-off adds to each memory
        macro_mw = tomllib.loads(Path(limits).read_text()).get("power", {}).get("macro_mw", {})
        memories = table[table.kind == "memory"]
        fixed = memories.master.map(macro_mw)
        if fixed.isna().any():
            fail(f"{limits} gives no macro_mw for {memories.master[fixed.isna()].iloc[0]}")
        table.loc[memories.index, "fixed_mw"] = fixed
        table["fixed_mw"] = table.get("fixed_mw", 0.0).fillna(0.0)
        liberty = memories.total_w.sum()
        if abs(liberty + fixed.sum() - self.figures["macro_power_mw"]) > 0.01:
            fail(f"memories: {liberty:.3f} mW from Liberty and {fixed.sum():.3f} mW fixed against "
                 f"sign-off's {self.figures['macro_power_mw']:.3f} mW")
        total = table.total_w.sum() + fixed.sum()
        if abs(total - self.figures["power_mw"]) > 0.01:
            fail(f"instances give {total:.3f} mW against sign-off's {self.figures['power_mw']:.3f} mW")

        # The activity gives rates to six digits, so its edges are counted
        # against clk_core's own rate and the probe's cycles.
        self.cycles = self.probe["cycles"]
        self.seconds = 2 * self.cycles / self.activity["clk_core"][0]
        if abs(self.seconds / (self.figures["workload_ns"] * 1e-9) - 1) > 1e-4:
            fail(f"the probe counts {self.cycles} clk_core cycles, which the activity puts at "
                 f"{self.seconds * 1e9:.0f} ns "
                 f"against the workload's {self.figures['workload_ns']:.0f} ns")
        changed = {r: v["closed_changed"] for r, v in self.probe["regions"].items() if v["closed_changed"]}
        if changed:
            fail(f"registers changed at edges that their gate held back: {changed}")

    def edges(self, pin):
        if pin not in self.activity:
            fail(f"no activity for {pin}")
        return self.activity[pin][0] * self.seconds / 2

    def high_cycles(self, pin):
        if pin not in self.activity:
            fail(f"no activity for {pin}")
        return self.activity[pin][1] * self.cycles


def check_total(frame, m, what):
    """Every table that splits the power must add up to sign-off's total."""
    total = frame["with fixed"].sum()
    if abs(total - m.figures["power_mw"]) > 0.01:
        fail(f"the {what} add up to {total:.3f} mW against sign-off's {m.figures['power_mw']:.3f} mW")


def power_columns(frame):
    return pd.Series({
        "cells": len(frame),
        "internal": frame.internal_w.sum(),
        "switching": frame.switching_w.sum(),
        "leakage": frame.leakage_w.sum(),
        "total": frame.total_w.sum(),
    })


def by_kind(m):
    cells = m.cells
    rows = {}
    clock = cells[cells.kind == "clock"]
    for role, label in CLOCK_ROLES.items():
        part = clock[clock.role == role]
        if len(part):
            rows[f"clock: {label}"] = power_columns(part)
    rows["clock network"] = power_columns(clock)
    rows["sequential"] = power_columns(cells[cells.kind == "sequential"])
    rows["combinational"] = power_columns(cells[cells.kind == "combinational"])
    rows["fill and tap"] = power_columns(cells[cells.kind == "fill"])
    memories = cells[cells.kind == "memory"]
    rows["memories, Liberty part"] = power_columns(memories)
    fixed = memories.fixed_mw.sum()
    rows["memories, fixed figure"] = pd.Series({"cells": 0, "internal": math.nan, "switching": math.nan,
                                                "leakage": math.nan, "total": fixed})
    frame = pd.DataFrame(rows).T
    total = power_columns(cells)
    total["total"] += fixed
    frame.loc["total"] = total
    grand = m.figures["power_mw"]
    frame["share %"] = frame.total / grand * 100
    return frame


def by_unit(m):
    cells = m.cells
    rows = {}
    for group, part in cells.groupby("group"):
        row = power_columns(part)
        row["copies"] = part.instance.str.split("/").str[0].nunique() if "/" in part.instance.iloc[0] else math.nan
        row["registers"] = (part.kind == "sequential").sum()
        row["memory fixed"] = part.fixed_mw.sum()
        rows[group] = row
    frame = pd.DataFrame(rows).T
    frame["with fixed"] = frame.total + frame["memory fixed"]
    frame["share %"] = frame["with fixed"] / m.figures["power_mw"] * 100
    frame = frame.sort_values("with fixed", ascending=False)
    check_total(frame, m, "units")
    return frame[["copies", "cells", "registers", "internal", "switching", "leakage", "total",
                  "memory fixed", "with fixed", "share %"]]


def by_region(m):
    cells = m.cells
    rows = {}
    order = REGIONS + ["clk_dfe domain", "clk_cfg domain", "trunk, muxes and scan clock", "ports", "unassigned"]
    for region in order:
        part = cells[cells.region_name == region]
        row = power_columns(part)
        row["registers"] = (part.kind == "sequential").sum()
        row["memory fixed"] = part.fixed_mw.sum()
        rows[region] = row
    other = set(cells.region_name) - set(order)
    if other:
        fail(f"cells in regions outside the table: {sorted(other)}")
    frame = pd.DataFrame(rows).T
    frame["with fixed"] = frame.total + frame["memory fixed"]
    frame["share %"] = frame["with fixed"] / m.figures["power_mw"] * 100
    check_total(frame, m, "regions")
    return frame[["cells", "registers", "internal", "switching", "leakage", "total", "memory fixed",
                  "with fixed", "share %"]]


def by_method(m):
    rows = {}
    for method, part in m.cells.groupby("method"):
        row = power_columns(part)
        rows[method] = row[["cells", "total"]]
    return pd.DataFrame(rows).T.sort_values("cells", ascending=False)


def memories(m):
    cells = m.cells.set_index("instance")
    rows = {}
    for entry in m.probe["memories"]:
        instance, port = entry["instance"], entry["port"]
        master = cells.loc[instance, "master"]
        clock, enable = MEMORY_ENABLES[master][port]
        pin = instance.replace("/", ".")
        name = instance.split("/")[0] + ("" if port == "port" else f" {port}")
        first_port = port in ("port", "read")
        rows[name] = pd.Series({
            "region": entry["region"],
            "edges": entry["edges"],
            "accesses": entry["accesses"],
            "writes": entry["writes"] if port == "port" else math.nan,
            "edges per access": entry["edges"] / entry["accesses"] if entry["accesses"] else math.inf,
            "enable, no edge": entry["enable_closed"],
            "edges, activity": m.edges(f"{pin}.{clock}"),
            "accesses, activity": m.high_cycles(f"{pin}.{enable}"),
            "Liberty mW": cells.loc[instance, "total_w"] if first_port else math.nan,
            "fixed mW": cells.loc[instance, "fixed_mw"] if first_port else math.nan,
        })
    frame = pd.DataFrame(rows).T
    return frame


def regions(m):
    rows = {}
    cycles = m.cycles
    cells = m.cells
    gated = cells[cells.method.isin(["clock pin behind the region gate", "clock network below its gate or branch"])
                  & (cells.gated == "1") & (cells.role != "gate")]
    for region in REGIONS:
        if region not in m.probe["regions"]:
            fail(f"no probe counts for region {region}")
        counts = m.probe["regions"][region]
        open_edges = counts["open"]
        activity_edges = m.edges(f"u_gate_{region}.u_icg.GCLK")
        rows[region] = pd.Series({
            "registers": counts["registers"],
            "open %": open_edges / cycles * 100,
            "open % (activity)": activity_edges / cycles * 100,
            "work %": counts["changed"] / cycles * 100,
            "open edges": open_edges,
            "edges with work": counts["changed"],
            "open without work": counts["open_still"],
            "of open %": counts["open_still"] / open_edges * 100 if open_edges else math.nan,
            "memory only": counts["open_still_accessed"],
        })
        # What the gated edges cost: the tree below the gate, and the internal
        # power of the registers and memories that it clocks.
        behind = gated[gated.region_name == region]
        clocked = behind[behind.kind == "clock"].total_w.sum() + behind[behind.kind != "clock"].internal_w.sum()
        rows[region]["clocked mW"] = clocked
        rows[region]["without work mW"] = clocked * counts["open_still"] / open_edges if open_edges else math.nan
    return pd.DataFrame(rows).T


def threshold_voltage(m):
    cells = m.cells
    standard = cells[~cells.kind.isin(["memory", "fill"])]
    rows = {}
    for vt in ["SLVT", "LVT", "RVT"]:
        part = standard[standard.vt == vt]
        rows[vt] = pd.Series({
            "cells": len(part),
            "share %": len(part) / len(standard) * 100,
            "clock cells": (part.kind == "clock").sum(),
            "leakage mW": part.leakage_w.sum(),
            "leakage %": part.leakage_w.sum() / standard.leakage_w.sum() * 100,
            "nW per cell": part.leakage_w.sum() / len(part) * 1e6 if len(part) else math.nan,
        })
    if standard.vt.isna().any():
        fail(f"no threshold voltage in the name of {standard.master[standard.vt.isna()].iloc[0]}")
    rows["standard cells"] = pd.Series({
        "cells": len(standard), "share %": 100.0, "clock cells": (standard.kind == "clock").sum(),
        "leakage mW": standard.leakage_w.sum(), "leakage %": 100.0,
        "nW per cell": standard.leakage_w.sum() / len(standard) * 1e6,
    })
    memories = cells[cells.kind == "memory"]
    rows["memories (Liberty)"] = pd.Series({
        "cells": len(memories), "share %": math.nan, "clock cells": 0, "leakage mW": memories.leakage_w.sum(),
        "leakage %": math.nan, "nW per cell": memories.leakage_w.sum() / len(memories) * 1e6,
    })
    fill = cells[cells.kind == "fill"]
    rows["fill and tap (not counted)"] = pd.Series({
        "cells": len(fill), "share %": math.nan, "clock cells": 0, "leakage mW": fill.leakage_w.sum(),
        "leakage %": math.nan, "nW per cell": math.nan,
    })
    return pd.DataFrame(rows).T


def slvt_slack(m):
    cells = m.cells
    slvt = cells[(cells.vt == "SLVT") & ~cells.kind.isin(["memory", "fill"])]
    logic = slvt[slvt.kind != "clock"]
    timed = logic[logic.slack_ps.str.match(r"^-?[0-9.]+$")]
    slack = timed.slack_ps.astype(float)
    rows = {}
    for (low, high), label in zip(SLACK_BINS, SLACK_LABELS):
        part = timed[(slack > low) & (slack <= high)]
        rows[label] = pd.Series({"cells": len(part), "leakage mW": part.leakage_w.sum()})
    untimed = logic[~logic.index.isin(timed.index)]
    rows["no timed path"] = pd.Series({"cells": len(untimed), "leakage mW": untimed.leakage_w.sum()})
    over = timed[slack > 40]
    rows["over 40 (sum)"] = pd.Series({"cells": len(over), "leakage mW": over.leakage_w.sum()})
    clock = slvt[slvt.kind == "clock"]
    rows["clock network (left out)"] = pd.Series({"cells": len(clock), "leakage mW": clock.leakage_w.sum()})
    rows["SLVT cells"] = pd.Series({"cells": len(slvt), "leakage mW": slvt.leakage_w.sum()})
    return pd.DataFrame(rows).T


TABLES = [
    ("Power by kind", "kind", by_kind, ["total", "share %"],
     "Milliwatts at TT on the workload. Internal, switching and leakage power of the cells are sign-off's "
     "instance powers; the fixed figure is what sign-off adds to each memory on top of its Liberty power."),
    ("Power by unit", "unit", by_unit, ["with fixed", "share %"],
     "Units are the first level of the instance names, with numbered copies joined (u_capture_* holds "
     "four), and the gate, reset synchronizer and clock mux wrappers joined by kind. Cells at the top "
     "level are grouped by what made them."),
    ("Power by clock region", "region", by_region, ["with fixed", "share %"],
     "Registers and memories go to the region whose gate or ungated branch clocks them, clock cells to "
     "the region of the gate or tap above them, logic in a unit to the unit's region of the "
     "specification's Units table, and logic at the top level to the region of the unit that it drives."),
    ("How instances were assigned to regions", "assigned by", by_method, ["cells", "total"], ""),
    ("Memories on the workload", "memory", memories, ["edges", "accesses", "edges per access"],
     "Edges are rising edges at the macro's clock pin and accesses edges with the enable (ce_in, or "
     "ren_in and wen_in) high, counted exactly on the RTL run. Enable, no edge counts edges at which the "
     "enable was high and the gate held the clock back. The activity columns are estimates from "
     "sign-off's toggle rates and duty on the netlist run."),
    ("Region gates against work", "region", regions, ["open %", "work %", "of open %", "without work mW"],
     "Shares of the workload's clk_core cycles. A region has work at an edge when at least one register "
     "behind its gate takes a new value there, counted on the RTL run; open (activity) is from the "
     "toggle rate of the gate's GCLK in the netlist run. Clocked is the power of the tree below the gate "
     "and the internal power of the registers and memories on it, and without work its share for the "
     "open edges without work, an estimate that takes every edge to cost the same. Memory only counts "
     "the open edges without work at which a memory of the region was accessed."),
    ("Standard cells and leakage by threshold voltage", "threshold voltage", threshold_voltage,
     ["cells", "share %", "leakage mW"],
     "Standard cells are every cell but the memories, fillers and taps, as sign-off counts them. "
     "Leakage is at TT."),
    ("SLVT cells by worst setup slack through their outputs", "slack (ps)", slvt_slack, ["cells", "leakage mW"],
     "Slack at SS in mode func with the extracted parasitics named above; bins include their upper "
     "bound. Clock network cells are left out of the bins."),
]


def format_value(column, value):
    if isinstance(value, str):
        return value
    if value is None or (isinstance(value, float) and math.isnan(value)):
        return "-"
    if isinstance(value, float) and math.isinf(value):
        return "none"
    if column in ("cells", "copies", "registers", "edges", "accesses", "writes", "open edges",
                  "edges with work", "open without work", "clock cells", "enable, no edge", "memory only") \
            or column.startswith("edges,") or column.startswith("accesses,"):
        return f"{value:,.0f}"
    if "%" in column:
        return f"{value:.1f}"
    if column == "edges per access" or column == "nW per cell":
        return f"{value:,.1f}"
    return f"{value:.3f}"


def rst_table(frame, key):
    header = [key] + list(frame.columns)
    body = [[str(index)] + [format_value(str(column).split(": ")[-1], value) for column, value in row.items()]
            for index, row in frame.iterrows()]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        cells = [row[0].ljust(widths[0])]
        for cell, width, column in zip(row[1:], widths[1:], frame.columns):
            text = frame[column].map(lambda value: isinstance(value, str) and value != "-").all()
            cells.append(cell.ljust(width) if text else cell.rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="measurement folders of make power_measure")
    parser.add_argument("--limits", required=True, help="sign-off limits with each memory's fixed power")
    parser.add_argument("--layout", choices=["side", "stacked"], default="side",
                        help="several folders: key columns side by side, or every table once per folder")
    args = parser.parse_args()

    measurements = [Measurement(folder, args.limits) for folder in args.folders]
    lines = [".. Generated by scripts/power_tables.py from " + ", ".join(
        f"{m.label} (sign-off run {m.run})" for m in measurements), ""]
    for m in measurements:
        lines.append(f"{m.label}: {m.figures['power_mw']:.2f} mW on {m.cycles:,} clk_core cycles of the workload "
                     f"({m.figures['workload_ns']:,.0f} ns). Sign-off's split: clock network "
                     f"{m.figures['clock_power_mw']:.2f}, registers {m.figures['sequential_power_mw']:.2f}, "
                     f"other logic {m.figures['combinational_power_mw']:.2f}, memories "
                     f"{m.figures['macro_power_mw']:.2f}, leakage {m.figures['leakage_power_mw']:.2f} mW. "
                     f"Slack is timed with {m.parasitics}.")
    lines.append("")

    groups = [measurements] if args.layout == "side" else [[m] for m in measurements]
    for group in groups:
        for title, key, build, key_columns, note in TABLES:
            heading = title if len(groups) == 1 else f"{title}, {group[0].label}"
            lines += [heading, "~" * len(heading), ""]
            if note:
                lines += [note, ""]
            if len(group) == 1:
                frame = build(group[0])
            else:
                parts = []
                for m in group:
                    part = build(m)[key_columns]
                    part.columns = [f"{m.label}: {column}" for column in part.columns]
                    parts.append(part)
                frame = pd.concat(parts, axis=1, sort=False)
            lines += [rst_table(frame, key), ""]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
