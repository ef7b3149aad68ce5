"""Checksums of a GDS layout, one for each layer and datatype, and the masks whose shapes differ from another
layout's checksums.

    gds_layers.py LAYOUT --report OUT.txt [--against REPORT.txt] [--masks Metal1,Via1,...]

Each checksum covers the top cell's shapes on that layer and, through the hierarchy, those of every instance
with shapes there, so that it needs no flattening. With --against, every layer whose checksum differs is listed
with its mask. The check fails when a mask outside --masks changed (no --masks: when any changed).
"""
import argparse
import hashlib
import os
import pathlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("--report", required=True)
parser.add_argument("--against")
parser.add_argument("--masks", default="")
arguments = parser.parse_args()

# LAYER NAMES
names = {}
properties = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)</source>", properties.read_text()):
    names[source.strip()] = name.strip()

layout = db.Layout()
layout.read(arguments.layout)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_layers: FAIL {arguments.layout} has {len(tops)} top cells")
top = tops[0]

# CHECKSUMS
memo = {}


def cell_hash(cell_index, layer_index):
    key = (cell_index, layer_index)
    if key in memo:
        return memo[key]
    cell = layout.cell(cell_index)
    shapes = sorted(str(shape) for shape in cell.shapes(layer_index).each())
    children = []
    for instance in cell.each_inst():
        child = cell_hash(instance.cell_index, layer_index)
        if child:
            children.append(f"{layout.cell(instance.cell_index).name} {child} {instance.cplx_trans} "
                             f"{instance.a} {instance.b} {instance.na} {instance.nb}")
    if not shapes and not children:
        memo[key] = ""
        return ""
    digest = hashlib.sha256()
    for line in shapes + sorted(children):
        digest.update(line.encode())
        digest.update(b"\n")
    memo[key] = digest.hexdigest()
    return memo[key]


rows = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    source = f"{info.layer}/{info.datatype}"
    value = cell_hash(top.cell_index(), layer_index)
    if value:
        rows[source] = (names.get(source, "unnamed"), value[:24])

lines = [f"# gds_layers.py {arguments.layout}: top cell {top.name}, one checksum a layer and datatype"]
for source in sorted(rows, key=lambda text: tuple(int(part) for part in text.split("/"))):
    name, value = rows[source]
    lines.append(f"{source:8s} {name:24s} {value}")

# COMPARISON
status = 0
if arguments.against:
    before = {}
    for line in pathlib.Path(arguments.against).read_text().splitlines():
        if line.startswith(("#", "gds_layers:")) or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"gds_layers: FAIL cannot read '{line}' in {arguments.against}")
        before[fields[0]] = (fields[1], fields[2])
    changed = []
    for source in sorted(set(before) | set(rows)):
        if before.get(source, (None, None))[1] != rows.get(source, (None, None))[1]:
            name = rows.get(source, before.get(source))[0]
            changed.append((source, name))
    masks = sorted({name.split(".")[0] for _, name in changed})
    allowed = [mask for mask in arguments.masks.split(",") if mask]
    outside = [mask for mask in masks if mask not in allowed]
    lines.append(f"# against {arguments.against}: {len(changed)} layers changed")
    for source, name in changed:
        lines.append(f"# changed {source} {name}")
    lines.append(f"# masks changed: {' '.join(masks) if masks else 'none'}")
    if outside:
        verdict = f"gds_layers: FAIL masks changed outside {allowed or 'none'}: {' '.join(outside)}"
        status = 1
    else:
        verdict = f"gds_layers: PASS {len(changed)} layers changed, masks {' '.join(masks) if masks else 'none'}"
    lines.append(verdict)
else:
    lines.append(f"gds_layers: PASS {len(rows)} layers with shapes")
pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
print(lines[-1])
sys.exit(status)
