#!/usr/bin/env python3
"""Power by part, by unit and by clock-network part, from a sign-off power check's own files.

Reads the check's per-instance table (power/instances.tsv), the final netlist that it analysed
(layout/final.v), its activity (activity/activity.tcl) and report.json, all under one sign-off folder, and
the typical Liberty of the standard cells and macros (power/*.lib and the stdcell file named below) for pin
capacitances. Nothing is recomputed by a timer: every figure is a sum over the check's own instance rows, except
the clock pins' share of their nets' switching, which is 0.5 * C_pin * V^2 * transition rate with the check's
activity.

Clock network: every cell met walking back from a clock pin (register CLK, SRAM A_CLK, clock-gate CLK, latch
GATE) through buffers, inverters, clock gates (CLK) and clock muxes (A0, A1) to a pad. Each such cell is put in
one part by its role (names are those of flow/scripts/cts.tcl).

Units: a register belongs to the unit its name begins with (u_core.g_lane[0].u_lane -> g_lane.u_lane). Any other
cell belongs to the unit of the first register found forward through its output nets; cells that reach none are
"top". Clock-network cells are kept out of the units and reported in the clock table.

Usage: power_breakdown.py SIGNOFF_DIR [--lib STDCELL_TYP_LIB] [--vdd 1.2] [--tsv OUT.tsv]
Fails on a missing file, an instance of the table that the netlist lacks, or parts that do not add up to the
check's total within 0.1%.
"""
import argparse
import collections
import json
import os
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI", "c2p", "p2c", "pad", "p2c_en"}
DEFAULT_LIB = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_liberty_caps(path, caps, directions):
    """Pin capacitance and direction for every cell in a Liberty file (a light parser: cell, pin, capacitance)."""
    cell = None
    pin = None
    depth = 0
    pin_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match and depth <= 1:
                cell = match.group(1)
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
            if pin is not None and cell:
                match = re.match(r'capacitance\s*:\s*([0-9.eE+-]+)', stripped)
                if match and depth == pin_depth + 1:
                    caps[(cell, pin)] = float(match.group(1))
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match and depth == pin_depth + 1:
                    directions[(cell, pin)] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1 and "}" in line and cell and pin is None and depth == 1:
                pass


def read_netlist(path):
    """Instances of a flat structural netlist: name -> (cell, {pin: net})."""
    text = open(path).read()
    body = text[text.find(");") + 2:]
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', pins):
            net = pin_match.group(2).strip().lstrip("\\")
            if net:
                connections[pin_match.group(1)] = net
        instances[name] = (cell, connections)
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    return activity


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    if parts[0] != "u_core":
        return re.sub(r"\[\d+\]", "", parts[0])
    if len(parts) >= 3 and (parts[1].startswith("g_")):
        return re.sub(r"\[\d+\]", "", parts[1] + "." + parts[2]).split("$")[0]
    return re.sub(r"\[\d+\]", "", "u_core." + parts[1]).split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("--lib", default=DEFAULT_LIB)
    parser.add_argument("--vdd", type=float, default=1.2)
    parser.add_argument("--tsv")
    args = parser.parse_args()
    root = args.signoff
    paths = {key: os.path.join(root, rel) for key, rel in {
        "report": "report.json", "instances": "power/instances.tsv", "netlist": "layout/final.v",
        "activity": "activity/activity.tcl"}.items()}
    for key, path in paths.items():
        if not os.path.exists(path):
            fail(f"missing {key} file {path}")
    figures = json.load(open(paths["report"])).get("figures", {})
    for key in ("power_mw", "pad_power_mw", "clock_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")

    caps, directions = {}, {}
    read_liberty_caps(args.lib, caps, directions)
    power_dir = os.path.join(root, "power")
    for name in sorted(os.listdir(power_dir)):
        if name.endswith(".lib"):
            read_liberty_caps(os.path.join(power_dir, name), caps, directions)

    power = {}
    with open(paths["instances"]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {paths['instances']}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in instances.tsv: {line.strip()}")
            power[fields[0]] = (fields[1], *map(float, fields[2:6]))
    total_w = sum(row[4] for row in power.values())
    if abs(total_w * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"instance rows add up to {total_w * 1e3:.3f} mW, the check reports {figures['power_mw']:.3f} mW")

    instances = read_netlist(paths["netlist"])
    activity = read_activity(paths["activity"])
    missing = [name for name, row in power.items() if name not in instances and not row[0].startswith(
        ("sg13g2_fill", "sg13g2_decap", "sg13g2_Filler", "sg13g2_IOPad", "bondpad"))]
    if len(missing) > 0:
        unexplained = [name for name in missing if power[name][4] != 0.0]
        if unexplained:
            fail(f"{len(unexplained)} instances with power are not in the netlist, e.g. {unexplained[:3]}")

    def is_output(cell, pin):
        direction = directions.get((cell, pin))
        if direction is not None:
            return direction == "output"
        return pin in OUTPUTS

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if is_output(cell, pin):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # CLOCK NETWORK
    def clock_input(cell):
        if cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate", "sg13g2_clkbuf")):
            return ["A"]
        if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            return ["CLK"]
        if cell.startswith("sg13g2_mux2"):
            return ["A0", "A1"]
        return []

    clock_cells = set()
    sinks = []
    for name, (cell, connections) in instances.items():
        for pin in ("CLK", "A_CLK", "GATE_N") if not cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")) else ("CLK",):
            if pin in connections:
                sinks.append((name, pin))
    stack = [instances[name][1][pin] for name, pin in sinks]
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = drivers.get(net)
        if not driver:
            continue
        name = driver[0]
        cell, connections = instances[name]
        inputs = clock_input(cell)
        if not inputs:
            continue
        clock_cells.add(name)
        for pin in inputs:
            if pin in connections:
                stack.append(connections[pin])

    def sink_kind(name, pin):
        cell = instances[name][0]
        if pin == "A_CLK":
            return "sram"
        if cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            return "gate"
        if name.startswith("spare_"):
            return "spare"
        return "register"

    def clock_part(name):
        cell = instances[name][0]
        if cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            return "clock gates (slgcp)"
        if cell.startswith("sg13g2_mux2"):
            return "test clock muxes"
        if name in ("clock_trunk", "clock_root", "clock_fe_tap"):
            return "trunk, root and fe_clk tap"
        if name.endswith("_head"):
            return "heads"
        if name.startswith("clock_delay_"):
            return "chain buffers"
        if name.startswith("clock_repeater_"):
            return "long-wire repeaters"
        if name.startswith("clock_output_leaf_"):
            return "output leaves"
        if name.startswith("clock_registers_group_"):
            return "register group buffers"
        if name.startswith("clock_tree_") and name.endswith("_driver"):
            return "gate and mux drivers"
        net = instances[name][1].get("X") or instances[name][1].get("Y")
        below = loads.get(net, [])
        if below and all(other not in clock_cells for other, _ in below):
            return "tree leaves"
        return "tree upper levels"

    def branch_of(name):
        """The clock gate or clock mux that a clock cell lies below, or 'ungated'."""
        seen = set()
        while name not in seen:
            seen.add(name)
            cell, connections = instances[name]
            inputs = clock_input(cell)
            net = connections.get(inputs[0]) if inputs else None
            driver = drivers.get(net) if net else None
            if driver is None or driver[0] not in clock_cells:
                return "ungated"
            above = instances[driver[0]][0]
            if above.startswith(("sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_mux2")):
                return "gated"
            name = driver[0]
        return "ungated"

    def pin_switching(name, pin):
        cell, connections = instances[name]
        cap = caps.get((cell, pin))
        rate = activity.get(f"{name}.{pin}")
        if cap is None or rate is None:
            return None
        return 0.5 * cap * 1e-12 * args.vdd ** 2 * rate

    parts = collections.OrderedDict()
    for name in sorted(clock_cells):
        part = clock_part(name)
        if part in ("tree leaves", "tree upper levels", "chain buffers", "long-wire repeaters"):
            part = f"{part}, {branch_of(name)}"
        row = parts.setdefault(part, {"count": 0, "cells": collections.Counter(), "internal": 0.0, "switching": 0.0,
                                      "leakage": 0.0})
        cell, internal, switching, leakage, _ = power.get(name, (instances[name][0], 0.0, 0.0, 0.0, 0.0))
        row["count"] += 1
        row["cells"][cell.replace("sg13g2_", "")] += 1
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage

    sink_share = collections.Counter()
    sink_count = collections.Counter()
    unknown_pins = 0
    for name, pin in sinks:
        net = instances[name][1][pin]
        if drivers.get(net, (None,))[0] not in clock_cells and not drivers.get(net, ("",))[0].startswith("pad_"):
            continue
        kind = sink_kind(name, pin)
        share = pin_switching(name, pin)
        sink_count[kind] += 1
        if share is None:
            unknown_pins += 1
            continue
        sink_share[kind] += share

    spare_flops = [name for name in instances if name.startswith("spare_") and instances[name][0].startswith(
        "sg13g2_sdf")]
    spare_flop_w = sum(power.get(name, ("", 0, 0, 0, 0))[4] for name in spare_flops)
    spare_leaves = set()
    for name in spare_flops:
        net = instances[name][1].get("CLK")
        if net in drivers and drivers[net][0] in clock_cells:
            spare_leaves.add(drivers[net][0])
    spare_only = [leaf for leaf in spare_leaves if all(other.startswith("spare_") for other, _ in loads[
        instances[leaf][1].get("X")])]

    # UNITS
    sequential = {name for name, (cell, _) in instances.items() if any(
        pin in ("CLK", "A_CLK") for pin in instances[name][1])}
    memo = {}

    def unit_forward(name, depth=0):
        if name in memo:
            return memo[name]
        if name in sequential:
            memo[name] = unit_of(name)
            return memo[name]
        memo[name] = "top"
        if depth > 200:
            return "top"
        cell, connections = instances[name]
        for pin, net in connections.items():
            if is_output(cell, pin):
                for other, _ in loads.get(net, []):
                    if other in clock_cells:
                        continue
                    found = unit_forward(other, depth + 1)
                    if found != "top":
                        memo[name] = found
                        return found
        return memo[name]

    sys.setrecursionlimit(10000)
    units = collections.Counter()
    unit_cells = collections.Counter()
    groups = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell.startswith(("sg13g2_IOPad", "bondpad")) or name.startswith(("pad_", "IO_")):
            groups["pads"] += total
            continue
        if name in clock_cells:
            groups["clock network"] += total
            continue
        if name not in instances:
            groups["fill, decap and antenna"] += total
            continue
        if name.startswith("spare_"):
            groups["spare cells"] += total
            continue
        if "A_CLK" in instances[name][1]:
            groups["SRAM macros"] += total
            continue
        unit = unit_forward(name)
        units[unit] += total
        unit_cells[unit] += 1
        groups["units"] += total

    def mw(value):
        return f"{value * 1e3:8.3f}"

    print(f"# power breakdown of {os.path.abspath(root)} (scripts/power_breakdown.py)")
    print("## the check's parts (report.json)")
    core = figures["power_mw"] - figures["pad_power_mw"]
    for key in ("power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
        print(f"{key:26s} {figures[key]:8.3f}")
    print(f"{'core_power_mw':26s} {core:8.3f}   (power_mw less pad_power_mw)")
    print(f"{'workload window ns':26s} {figures.get('workload_ns', float('nan')):8.0f}")
    print("## the clock network by part (mW; cells walked back from every clock pin)")
    print(f"{'part':30s} {'cells':>5s} {'internal':>8s} {'switch':>8s} {'total':>8s}  cell kinds")
    clock_total = 0.0
    for part, row in parts.items():
        total = row["internal"] + row["switching"] + row["leakage"]
        clock_total += total
        kinds = ", ".join(f"{count} {cell}" for cell, count in row["cells"].most_common())
        print(f"{part:30s} {row['count']:5d} {mw(row['internal'])} {mw(row['switching'])} {mw(total)}  {kinds}")
    print(f"{'clock network':30s} {sum(r['count'] for r in parts.values()):5d} {'':8s} {'':8s} {mw(clock_total)}"
          f"  (the check's clock_power_mw: {figures['clock_power_mw']:.3f})")
    print("## clock pins' share of their nets' switching (included above in their drivers' switching)")
    for kind in ("register", "spare", "gate", "sram"):
        print(f"{kind + ' clock pins':30s} {sink_count[kind]:5d} {'':8s} {mw(sink_share[kind])}")
    if unknown_pins:
        print(f"note: {unknown_pins} clock pins without a capacitance or an activity are left out of the shares")
    print(f"{'spare flops themselves':30s} {len(spare_flops):5d} {'':8s} {mw(spare_flop_w)}  "
          f"on {len(spare_leaves)} leaves, {len(spare_only)} of them with spare flops alone")
    print("## units (every cell but pads, clock network, spares, fill and antenna cells; mW)")
    for unit, value in units.most_common():
        print(f"{unit:40s} {unit_cells[unit]:6d} {mw(value)}")
    print("## groups")
    for group, value in groups.most_common():
        print(f"{group:40s} {mw(value)}")
    added = sum(groups.values())
    if abs(added - total_w) > 1e-3 * total_w:
        fail(f"groups add up to {added * 1e3:.3f} mW against {total_w * 1e3:.3f}")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("instance\tcell\tgroup\ttotal_w\n")
            for name in sorted(clock_cells):
                out.write(f"{name}\t{instances[name][0]}\t{clock_part(name)}\t{power.get(name, ('', 0, 0, 0, 0))[4]}\n")
    print("PASS breakdown written")


if __name__ == "__main__":
    main()
