"""Measures the final GDS at each marker of a metal-only change's scratch route: the drawn shapes of the marker's
layer within 1 um of its box, merged, and the smallest space between two of them that faces the box. The GDS
holds no nets, so this is a measurement for the record, and shorts are judged on the database by eco_markers.tcl.

    marker_gds.py LAYOUT MARKERS --report OUT.txt
"""
import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("markers")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"marker_gds: FAIL {message}")
    sys.exit(1)


for path in (arguments.layout, arguments.markers):
    if not pathlib.Path(path).is_file():
        fail(f"{path} is missing")

# LAYER NUMBERS
numbers = {}
properties = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)</source>", properties.read_text()):
    if name.strip().endswith(".drawing"):
        layer, datatype = source.strip().split("/")
        numbers[name.strip()[:-len(".drawing")]] = (int(layer), int(datatype))

# MARKERS
markers = []
marker = {}
for line in pathlib.Path(arguments.markers).read_text().splitlines():
    line = line.strip()
    if not line:
        continue
    if line.startswith("violation type:"):
        marker = {"type": line.split(":", 1)[1].strip()}
    elif line.startswith("srcs:"):
        marker["sources"] = line.split(":", 1)[1].split()
    else:
        box = re.match(r"^bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)$", line)
        if not box or "type" not in marker:
            fail(f"cannot read '{line}' in {arguments.markers}")
        marker["box"] = tuple(float(value) for value in box.groups()[:4])
        marker["layer"] = box.group(5)
        markers.append(marker)
        marker = {}

layout = db.Layout()
layout.read(arguments.layout)
top = layout.top_cell()
dbu = layout.dbu
lines = [f"Final layout {arguments.layout} at the markers of {arguments.markers}", "",
         f"{'#':3} {'type':14} {'layer':7} {'box (um)':34} {'shapes':>6} {'smallest space (um)':>20}"]
for index, marker in enumerate(markers, 1):
    if marker["layer"] not in numbers:
        fail(f"marker {index} is on {marker['layer']}, which the kit's layer table does not name")
    x1, y1, x2, y2 = marker["box"]
    box = db.DBox(x1, y1, x2, y2)
    window = box.enlarged(1.0, 1.0).to_itype(dbu)
    layer = layout.layer(*numbers[marker["layer"]])
    shapes = (db.Region(top.begin_shapes_rec_touching(layer, window)) & db.Region(window)).merged()
    facing = [pair for pair in shapes.space_check(int(round(5.0 / dbu)), False, db.Metrics.Euclidian).each()
              if pair.bbox().to_dtype(dbu).enlarged(0.001, 0.001).overlaps(box)]
    space = min((pair.distance() * dbu for pair in facing), default=None)
    space_text = "none facing the box" if space is None else f"{space:.3f}"
    lines.append(f"{index:<3} {marker['type']:14} {marker['layer']:7} "
                 f"{x1:8.3f} {y1:8.3f} {x2:8.3f} {y2:8.3f} {shapes.count():6} {space_text:>20}")
lines.append("")
lines.append(f"marker_gds: {len(markers)} markers measured")
pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
