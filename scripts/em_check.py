#!/usr/bin/env python3
import argparse
import csv
import math
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "em_check"
DEFAULT_BUILD = os.environ.get("BUILD", f"build/{os.environ.get('DESIGN_NAME', 'velvetleaf')}")
BUILD = ROOT / DEFAULT_BUILD

# LIMITS
WORKLOAD_SCALE = 1.25
LIFETIME_DERATE = 0.6                   # 125 C junction over 15 years
MARGIN = 0.7
DERATE = LIFETIME_DERATE * MARGIN

TOLERANCE = 0.002                       # um, the solver writes its nodes to 0.1 nm
BUCKET = 20.0                           # um
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
MINIMUM_WIDTH = {}                      # um, from the technology LEF


class CheckFailed(Exception):
    pass


def project_path(value):
    path = Path(value)
    return path if path.is_absolute() else ROOT / path


# Printed paths are relative to the build folder, also those outside it, so that no report names a folder
# of the machine that ran it.
def shown(path):
    return Path(os.path.relpath(path, BUILD))


def fail(message):
    raise CheckFailed(message)


# TECHNOLOGY LEF
def read_current_limits(lef):
    if not lef.is_file():
        fail(f"missing technology LEF {shown(lef)}")
    limits = {}
    layer = kind = None
    for line in lef.read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer, kind = words[1], None
        elif words[0] == "END" and layer and words[1:2] == [layer]:
            layer = None
        elif layer and words[0] == "TYPE":
            kind = words[1]
        elif layer and words[0] == "WIDTH" and len(words) == 2 and kind == "ROUTING":
            MINIMUM_WIDTH[layer] = float(words[1])
        elif layer and words[0] == "DCCURRENTDENSITY":
            if len(words) != 3 or words[1] != "AVERAGE":
                fail(f"cannot read DCCURRENTDENSITY of {layer} in {shown(lef)}: {line.strip()}")
            limits[layer] = (kind, float(words[2]))
    if not limits:
        fail(f"no DCCURRENTDENSITY in {shown(lef)}")
    return limits


# CURRENTS
def read_currents(path):
    if not path.is_file():
        fail(f"missing current file {shown(path)}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            fail(f"{shown(path)} does not start with the solver's header ({','.join(CURRENT_HEADER)})")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                fail(f"cannot read line {number} of {shown(path)}: {','.join(row)}")
            rows.append((row[0], (values[0], values[1]), row[3], (values[2], values[3]), abs(values[4])))
    if not rows:
        fail(f"{shown(path)} holds no segments")
    return rows


# SUPPLY SHAPES
# The metal of each via is listed with the wires, because the solver puts nodes on it.
SHAPES_TCL = r"""
if {[catch {read_db $::env(EM_ODB)} message]} {
  puts "EM_DUMP_ERROR $message"
  exit 1
}
set block [ord::get_db_block]
set out [open $::env(EM_SHAPES) w]
puts $out "units\t[$block getDbUnitsPerMicron]"
set masters {}
foreach name $::env(EM_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "EM_DUMP_ERROR no net $name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] [$box getWireShapeType] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          puts $out [join [list wire $name [$layer getName] VIA [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]] \t]
        }
      }
      puts $out [join [list via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $cuts \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$via getName]] \t]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    dict set masters [$master getName] $master
    puts $out [join [list inst $name [$inst getName] [$master getName] [[$iterm getMTerm] getName] \
      [$inst getOrient] {*}[$inst getOrigin]] \t]
  }
}
dict for {name master} $masters {
  puts $out [join [list master $name [$master getType]] \t]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        puts $out [join [list mpin $name [$mterm getName] [$layer getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
      }
    }
  }
}
close $out
puts EM_DUMP_DONE
"""


def orient_box(orient, box, origin):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turns = {"R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
             "R270": lambda x, y: (y, -x), "MX": lambda x, y: (x, -y), "MY": lambda x, y: (-x, y),
             "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x)}
    if orient not in turns:
        fail(f"unknown orientation {orient}")
    points = [turns[orient](x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in points]
    ys = [y + origin[1] for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, key, box, item):
        for bx in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
            for by in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                self.cells[(key, bx, by)].append(item)

    def at(self, key, point):
        return self.cells.get((key, math.floor(point[0] / BUCKET), math.floor(point[1] / BUCKET)), [])


def inside(point, box):
    return (box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE
            and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE)


class Shapes:
    def __init__(self):
        self.wires = []                 # dicts: net, layer, type, box
        self.vias = []                  # dicts: net, layers, cut_layer, cuts, box, name
        self.pins = []                  # dicts: net, layer, box, instance, kind

    def index(self):
        self.wire_index = Index()
        for wire in self.wires:
            self.wire_index.add((wire["net"], wire["layer"]), wire["box"], wire)
        self.via_index = Index()
        for via in self.vias:
            self.via_index.add((via["net"], frozenset(via["layers"])), via["box"], via)
        self.pin_index = Index()
        for pin in self.pins:
            self.pin_index.add((pin["net"], pin["layer"]), pin["box"], pin)

    def wires_at(self, net, layer, point):
        return [wire for wire in self.wire_index.at((net, layer), point) if inside(point, wire["box"])]

    def vias_at(self, net, layers, point):
        return [via for via in self.via_index.at((net, frozenset(layers)), point) if inside(point, via["box"])]

    def vias_between(self, net, layers, point0, point1):
        span = (min(point0[0], point1[0]), min(point0[1], point1[1]), max(point0[0], point1[0]), max(point0[1], point1[1]))
        found = {}
        for corner in ((span[0], span[1]), (span[2], span[1]), (span[0], span[3]), (span[2], span[3])):
            for via in self.via_index.at((net, frozenset(layers)), corner):
                box = via["box"]
                if box[0] <= span[2] + TOLERANCE and box[2] >= span[0] - TOLERANCE \
                        and box[1] <= span[3] + TOLERANCE and box[3] >= span[1] - TOLERANCE:
                    found[id(via)] = via
        return list(found.values())

    def pin_at(self, net, layer, point):
        return next((pin for pin in self.pin_index.at((net, layer), point) if inside(point, pin["box"])), None)


def read_shapes(odb, nets, work):
    if not odb.is_file():
        fail(f"missing database {shown(odb)}")
    script = work / "supply_shapes.tcl"
    table = work / "supply_shapes.tsv"
    script.write_text(SHAPES_TCL)
    if table.exists():
        table.unlink()
    environment = dict(os.environ, EM_ODB=str(odb), EM_SHAPES=str(table), EM_NETS=" ".join(nets))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment,
                                timeout=1800)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail("openroad ran past 1800 s reading the supply shapes")
    (work / "supply_shapes.log").write_text(result.stdout)
    if result.returncode != 0 or "EM_DUMP_DONE" not in result.stdout or not table.is_file():
        fail(f"could not read the supply shapes of {shown(odb)}, see {shown(work / 'supply_shapes.log')}")

    shapes = Shapes()
    units = None
    instances = []
    masters = {}
    master_pins = defaultdict(list)
    with open(table) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "units":
                    units = float(fields[1])
                elif fields[0] == "wire":
                    box = tuple(int(value) / units for value in fields[4:8])
                    shapes.wires.append({"net": fields[1], "layer": fields[2], "type": fields[3], "box": box,
                                         "scale": 1.0})
                elif fields[0] == "via":
                    box = tuple(int(value) / units for value in fields[6:10])
                    shapes.vias.append({"net": fields[1], "layers": (fields[2], fields[3]), "cut_layer": fields[4],
                                        "cuts": int(fields[5]), "box": box, "name": fields[10],
                                        "current": 0.0, "rows": 0})
                elif fields[0] == "inst":
                    instances.append((fields[1], fields[2], fields[3], fields[4], fields[5],
                                      (int(fields[6]) / units, int(fields[7]) / units)))
                elif fields[0] == "master":
                    masters[fields[1]] = fields[2]
                elif fields[0] == "mpin":
                    box = tuple(int(value) / units for value in fields[4:8])
                    master_pins[(fields[1], fields[2])].append((fields[3], box))
                else:
                    raise ValueError(fields[0])
            except (ValueError, IndexError, TypeError, ZeroDivisionError):
                fail(f"cannot read line {number} of {shown(table)}: {line.strip()}")
    for net, instance, master, mterm, orient, origin in instances:
        kind = masters.get(master, "")
        kind = "cell" if kind.startswith("CORE") else "macro" if kind == "BLOCK" else "pad"
        for layer, box in master_pins[(master, mterm)]:
            shapes.pins.append({"net": net, "layer": layer, "box": orient_box(orient, box, origin),
                                "instance": instance, "kind": kind})
    if not shapes.wires:
        fail(f"no special wires on {', '.join(nets)} in {shown(odb)}")
    shapes.index()
    return shapes


# JUDGING
def across(box, horizontal, vertical):
    if horizontal and vertical:
        return min(box[2] - box[0], box[3] - box[1])
    return box[3] - box[1] if horizontal else box[2] - box[0]


def judge_net(net, rows, shapes, limits, derate):
    wires = []
    in_pins = defaultdict(list)
    unplaced = []
    for via in shapes.vias:
        if via["net"] == net:
            via["current"] = 0.0
            via["rows"] = 0
    for wire in shapes.wires:
        if wire["net"] == net:
            wire["current"] = 0.0

    for layer0, point0, layer1, point1, amperes in rows:
        milliamps = 1000.0 * WORKLOAD_SCALE * amperes
        if layer0 == layer1:
            if layer0 not in limits:
                fail(f"{layer0} has no DCCURRENTDENSITY in the technology LEF")
            # A segment may run slightly askew between two nodes of one strap, so it is judged along its longer side.
            dx, dy = abs(point0[0] - point1[0]), abs(point0[1] - point1[1])
            horizontal = dy <= TOLERANCE or dx > dy
            vertical = dx <= TOLERANCE or dy > dx
            at_start = shapes.wires_at(net, layer0, point0)
            holding = [wire for wire in at_start if inside(point1, wire["box"])]
            if not holding and (dx <= TOLERANCE or dy <= TOLERANCE):
                # The segment runs from one shape onto the next, so the narrower one binds.
                at_end = shapes.wires_at(net, layer0, point1)
                holding = (at_start + at_end) if at_start and at_end else []
            if not holding:
                pin = shapes.pin_at(net, layer0, point0) or shapes.pin_at(net, layer0, point1)
                if pin:
                    in_pins[pin["kind"]].append((milliamps, pin["instance"], layer0))
                elif milliamps > 0:
                    unplaced.append(f"{layer0} segment {point0} to {point1}, {milliamps:.3g} mA")
                continue
            narrowest = min(holding, key=lambda wire: wire["scale"] * across(wire["box"], horizontal, vertical))
            width = narrowest["scale"] * across(narrowest["box"], horizontal, vertical)
            for wire in holding:
                wire["current"] = max(wire["current"], milliamps)
            limit = derate * limits[layer0][1] * width
            wires.append({"net": net, "layer": layer0, "kind": "wire", "where": point0, "to": point1,
                          "width": width, "milliamps": milliamps, "limit": limit, "use": milliamps / limit,
                          "shape": narrowest})
        else:
            # The solver may join a via to the nearest node of a layer, away from the via itself.
            found = (shapes.vias_at(net, (layer0, layer1), point0) or shapes.vias_at(net, (layer0, layer1), point1)
                     or shapes.vias_between(net, (layer0, layer1), point0, point1))
            if not found:
                pin = shapes.pin_at(net, layer0, point0) or shapes.pin_at(net, layer1, point1)
                if pin:
                    in_pins[pin["kind"]].append((milliamps, pin["instance"], f"{layer0}-{layer1}"))
                elif milliamps > 0:
                    unplaced.append(f"{layer0}-{layer1} via at {point0}, {milliamps:.3g} mA")
                continue
            # An array can be split over several node pairs, so every row adds to the via that holds it.
            via = min(found, key=lambda entry: (entry["box"][2] - entry["box"][0]) * (entry["box"][3] - entry["box"][1]))
            via["current"] += milliamps
            via["rows"] += 1

    vias = []
    for via in shapes.vias:
        if via["net"] != net or via["rows"] == 0:
            continue
        cut_layer = via["cut_layer"]
        if cut_layer not in limits or via["cuts"] == 0:
            fail(f"via {via['name']} at {via['box'][:2]} has no cut layer with DCCURRENTDENSITY")
        per_cut = via["current"] / via["cuts"]
        limit = derate * limits[cut_layer][1]
        box = via["box"]
        vias.append({"net": net, "layer": cut_layer, "kind": "via", "name": via["name"],
                     "where": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), "cuts": via["cuts"],
                     "milliamps": per_cut, "total": via["current"], "limit": limit, "use": per_cut / limit})
    return wires, vias, in_pins, unplaced


# PAD JOINS
# Straps that reach outside the outermost core ring join the rings to the pads. A join reaches its ring when it
# touches the ring on the same layer, or when a via of the net sits where the two overlap.
def overlap(first, second):
    return (first[0] <= second[2] + TOLERANCE and second[0] <= first[2] + TOLERANCE
            and first[1] <= second[3] + TOLERANCE and second[1] <= first[3] + TOLERANCE)


def find_joins(net, shapes):
    rings = [wire for wire in shapes.wires if wire["type"] == "RING"]
    if not rings:
        return [], []
    outline = (min(ring["box"][0] for ring in rings), min(ring["box"][1] for ring in rings),
               max(ring["box"][2] for ring in rings), max(ring["box"][3] for ring in rings))
    joins = [wire for wire in shapes.wires
             if wire["net"] == net and wire["type"] == "STRIPE"
             and (wire["box"][0] < outline[0] - TOLERANCE or wire["box"][1] < outline[1] - TOLERANCE
                  or wire["box"][2] > outline[2] + TOLERANCE or wire["box"][3] > outline[3] + TOLERANCE)]
    own_rings = [ring for ring in rings if ring["net"] == net]
    vias = [via for via in shapes.vias if via["net"] == net]
    loose = []
    for join in joins:
        reached = False
        for ring in own_rings:
            if not overlap(join["box"], ring["box"]):
                continue
            if ring["layer"] == join["layer"]:
                reached = True
            else:
                common = (max(join["box"][0], ring["box"][0]), max(join["box"][1], ring["box"][1]),
                          min(join["box"][2], ring["box"][2]), min(join["box"][3], ring["box"][3]))
                layers = {join["layer"], ring["layer"]}
                reached = any(set(via["layers"]) == layers and overlap(via["box"], common) for via in vias)
            if reached:
                break
        if not reached:
            loose.append(join)
    return joins, loose


# REPORT
def describe(item):
    x, y = item["where"]
    if item["kind"] == "via":
        return (f"{item['net']} {item['name']} at ({x:.2f}, {y:.2f}): {item['cuts']} cuts, {item['total']:.4g} mA, "
                f"{item['milliamps']:.4g} of {item['limit']:.4g} mA a cut, {100 * item['use']:.1f}%")
    return (f"{item['net']} at ({x:.2f}, {y:.2f}): {item['width']:.3f} um wide, {item['milliamps']:.4g} of "
            f"{item['limit']:.4g} mA, {100 * item['use']:.1f}%")


def judge(arguments, shapes, currents, limits, derate):
    order = {layer: index for index, layer in enumerate(limits)}
    items = []
    lines = []
    notes = []
    unplaced = []
    for net in arguments.nets:
        wires, vias, in_pins, lost = judge_net(net, currents[net], shapes, limits, derate)
        if not wires or not vias:
            fail(f"no segment of {net} lies on the database's supply shapes; is it the database that was analysed?")
        items += wires + vias
        unplaced += [f"{net} {entry}" for entry in lost]

        lines += ["", f"{net}", "", f"{'layer':<11}{'items':>8}{'limit':>16}  worst"]
        by_layer = defaultdict(list)
        for item in wires + vias:
            by_layer[item["layer"]].append(item)
        for layer in sorted(by_layer, key=lambda name: order.get(name, 99)):
            group = by_layer[layer]
            worst = max(group, key=lambda item: item["use"])
            kind, density = limits[layer]
            unit = "mA/cut" if kind == "CUT" else "mA/um"
            lines.append(f"{layer:<11}{len(group):>8}{derate * density:>9.4g} {unit:<6}  {describe(worst)}")

        joins, loose = find_joins(net, shapes)
        if joins:
            members = {id(join) for join in joins}
            joined = [wire for wire in wires if id(wire["shape"]) in members]
            text = (f"{net}: {len(joins)} straps join the core ring to the pads and {len(joined)} of the solver's "
                    f"segments lie on them")
            if joined:
                worst = max(joined, key=lambda item: item["use"])
                text += f", worst {worst['layer']} {describe(worst)}"
            notes.append(text)
            if loose:
                largest = max(join["current"] for join in loose)
                notes.append(f"{net}: {len(loose)} of these joins touch no {net} ring shape (largest segment "
                             f"current on them {largest:.3g} mA)")
        for kind in sorted(in_pins):
            entries = in_pins[kind]
            largest = max(entries)
            notes.append(f"{net}: {len(entries)} segments inside {kind} supply pins are left to their libraries "
                         f"(largest {largest[0]:.3g} mA, {largest[2]} of {largest[1]})")
    return items, lines, notes, unplaced, order


def verdict(arguments, shapes, currents, limits, derate, report_lines):
    items, lines, notes, unplaced, order = judge(arguments, shapes, currents, limits, derate)
    worst_by_layer = {}
    for item in items:
        key = (item["layer"], item["kind"])
        if item["use"] > worst_by_layer.get(key, {"use": -1})["use"]:
            worst_by_layer[key] = item
    printed = [f"{layer:<10} {kind:<4} {describe(item)}"
               for (layer, kind), item in sorted(worst_by_layer.items(), key=lambda pair: order.get(pair[0][0], 99))]

    over = sorted((item for item in items if item["use"] > 1.0), key=lambda item: -item["use"])
    report_lines += lines + [""] + notes
    report_lines += ["", f"Items over the limit: {len(over)}"] + [f"  {item['layer']} {describe(item)}" for item in over[:50]]
    if unplaced:
        report_lines += ["", f"Segments with current on no supply shape of the database: {len(unplaced)}"]
        report_lines += [f"  {entry}" for entry in unplaced[:50]]

    worst = max(items, key=lambda item: item["use"])
    wires = sum(item["kind"] == "wire" for item in items)
    summary = (f"worst {worst['layer']} {describe(worst)} of the bar, which is {derate:.2f} x the LEF's DC limit, so "
               f"{100 * worst['use'] * derate:.1f}% of that limit; {len(over)} over; {wires} wire segments and "
               f"{len(items) - wires} vias of {', '.join(arguments.nets)} at {WORKLOAD_SCALE} x the solved current, "
               f"limits {derate:.2f} x DCCURRENTDENSITY [{shown(project_path(arguments.odb))}, "
               f"{shown(project_path(arguments.signoff) / 'ir')}]")
    if unplaced:
        return printed, notes, items, f"FAIL {len(unplaced)} segments with current lie on no supply shape, so they cannot be judged; {summary}"
    if over:
        return printed, notes, items, f"FAIL {summary}"
    return printed, notes, items, f"PASS {summary}"


# SELF-TEST
# The strap or followpin with the highest share of its limit is given a quarter of its layer's minimum width in
# the width table. Its outline stays, so the solver's nodes still land on it. At the minimum width itself the
# worst followpin of run 011 reached only 93.4% of its limit, which passed.
def narrow_strap(items):
    straps = [item for item in items if item["kind"] == "wire" and item["shape"]["type"] in ("STRIPE", "FOLLOWPIN")]
    if not straps:
        fail("selftest: no strap carries current")
    worst = max(straps, key=lambda item: item["use"])
    minimum = MINIMUM_WIDTH.get(worst["layer"])
    if minimum is None or minimum >= worst["width"]:
        fail(f"selftest: the worst strap on {worst['layer']} is already at the minimum width")
    narrow = minimum / 4
    worst["shape"]["scale"] = narrow / worst["width"]
    return worst["shape"], worst, narrow


def main():
    parser = argparse.ArgumentParser(description="Supply electromigration on the sign-off IR solve.")
    parser.add_argument("--build", default=DEFAULT_BUILD,
                        help="build folder that holds final/ and signoff/; printed paths are relative to it")
    parser.add_argument("--signoff", default=f"{DEFAULT_BUILD}/signoff",
                        help="sign-off output folder that holds ir/NET.current.csv, in amperes")
    parser.add_argument("--odb", default=f"{DEFAULT_BUILD}/final/6_final.odb")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--report", default=f"{DEFAULT_BUILD}/own_checks/em_check.txt")
    parser.add_argument("--work", default=f"{DEFAULT_BUILD}/own_checks/work/em")
    parser.add_argument("--selftest", action="store_true",
                        help="judge again with the most loaded strap at its layer's minimum width, and pass only if "
                             "the check then fails")
    arguments = parser.parse_args()

    global BUILD
    BUILD = project_path(arguments.build)
    report = project_path(arguments.report)
    report_lines = [
        "Generated by scripts/em_check.py.",
        "",
        "Supply electromigration",
        "=======================",
        "",
        "Paths are relative to the build folder, the one that holds final/ and signoff/.",
        f"Database: {shown(project_path(arguments.odb))}",
        f"Currents: {shown(project_path(arguments.signoff) / 'ir')}/NET.current.csv, the sign-off IR solve at the "
        "workload's power",
        f"Every segment of the solve is taken at {WORKLOAD_SCALE} times its current. Wires are judged in mA per um",
        f"of the special wire under the segment, vias in mA per cut, against {DERATE:.2f} of the technology LEF's",
        f"DCCURRENTDENSITY ({LIFETIME_DERATE} for a 125 C junction over 15 years, times a margin of {MARGIN}).",
    ]

    def finish(code, message):
        print(f"{NAME}: {message}")
        report_lines.extend(["", message])
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(report_lines).rstrip() + "\n")
        sys.exit(code)

    try:
        limits = read_current_limits(Path(arguments.lef))
        currents = {net: read_currents(project_path(arguments.signoff) / "ir" / f"{net}.current.csv")
                    for net in arguments.nets}
        work = project_path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        shapes = read_shapes(project_path(arguments.odb), arguments.nets, work)
        printed, notes, items, result = verdict(arguments, shapes, currents, limits, DERATE, report_lines)
    except CheckFailed as error:
        finish(1, f"FAIL {error}")
    for line in printed + notes:
        print(f"{NAME}: {line}")

    if arguments.selftest:
        # A missing or unreadable current file must stop the check as well.
        broken = work / "selftest"
        broken.mkdir(parents=True, exist_ok=True)
        (broken / "garbled.current.csv").write_text(",".join(CURRENT_HEADER) + "\nMetal1,1.0,x,Metal1,2.0,1.0,1e-6\n")
        for case in ("missing", "garbled"):
            try:
                read_currents(broken / f"{case}.current.csv")
                finish(1, f"FAIL selftest: a {case} current file was read without complaint")
            except CheckFailed as error:
                report_lines.append(f"Selftest, {case} current file: FAIL {error}")
                print(f"{NAME}: {report_lines[-1]}")
        try:
            strap, before, minimum = narrow_strap(items)
            box = strap["box"]
            report_lines += ["", f"Before the selftest: {result}", "",
                             f"Selftest: the {strap['net']} {strap['layer']} {strap['type'].lower()} from ({box[0]:.2f}, "
                             f"{box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), {before['width']:.3f} um wide with its "
                             f"worst segment at {100 * before['use']:.1f}%, is narrowed to a quarter of the minimum width, {minimum} um"]
            print(f"{NAME}: {report_lines[-1]}")
            printed, notes, items, result = verdict(arguments, shapes, currents, limits, DERATE, report_lines)
        except CheckFailed as error:
            finish(1, f"FAIL selftest could not judge the narrowed grid: {error}")
        print(f"{NAME}: {result}")
        caught = [item for item in items if item["use"] > 1.0 and item["kind"] == "wire" and item["shape"] is strap]
        if not result.startswith("FAIL") or not caught:
            finish(1, f"FAIL selftest: the narrowed strap was not caught; {result}")
        report_lines += ["", result]
        finish(0, f"SELFTEST PASS the check failed as expected, {len(caught)} segments of the narrowed {strap['layer']} "
                  f"{strap['type'].lower()} over")
    finish(0 if result.startswith("PASS") else 1, result)


if __name__ == "__main__":
    main()
