import os
import pathlib
import re
import subprocess
import sys

import klayout.db as db

DESIGN = os.environ["DESIGN_NAME"]
RAMS = os.environ["SRAMS"].split()

# The SRAM views hold these bit-cell helpers as empty cells.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

def_file = pathlib.Path(sys.argv[1]).resolve()
gds_file = pathlib.Path(sys.argv[2]).resolve()
work = gds_file.parent / "gds"
work.mkdir(parents=True, exist_ok=True)
platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
kit_klayout = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"


def klayout(script, *arguments):
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit_klayout))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script), *arguments]
    print(" ".join(command), flush=True)
    subprocess.run(command, check=True, env=environment)


# STREAM
# The LEF paths are given in full, because the technology file would look for them beside the DEF.
technology = db.Technology()
technology.load(str(platform / "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = str(platform / "sg13g2.map")
lefs = ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70", *RAMS]
options.lefdef_config.lef_files = [str(platform / "lef" / f"{name}.lef") for name in lefs]

layout = db.Layout()
layout.read(str(def_file), options)
top_index = layout.cell(DESIGN).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ["sg13g2_stdcell", "sg13g2_io", "bondpad_70x70", *RAMS]:
    layout.read(str(platform / "gds" / f"{name}.gds"))

streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(DESIGN)
top.copy_tree(layout.cell(DESIGN))

problems = []
for cell in streamed.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        problems.append(f"cell {cell.name} has no layout")
    if cell.name != DESIGN and cell.parent_cells() == 0:
        problems.append(f"cell {cell.name} is an orphan")
if problems:
    sys.exit("gds: " + "; ".join(problems))

# SEAL RING
# The kit's ring is drawn to the die's outline, inside the 70 um left outside the bond pads. Its generator
# takes the outline's height as its width, so the two are passed crosswise and the result is checked.
with open(def_file) as text:
    header = text.read(200000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header).groups()]
scale = 1.0 / (units * streamed.dbu)
die = db.Box(*[round(value * scale) for value in corners])
width = die.width() * streamed.dbu
height = die.height() * streamed.dbu
seal_file = work / "sealring.gds"
klayout(kit_klayout / "tech" / "scripts" / "sealring.py", "-rd", f"width={height}", "-rd", f"height={width}",
        "-rd", f"output={seal_file}")
seal = db.Layout()
seal.read(str(seal_file))
seal_box = seal.top_cell().bbox()
if (seal_box.width(), seal_box.height()) != (die.width(), die.height()):
    sys.exit(f"gds: the seal ring is {seal_box}, the die {die}")

streamed.read(str(seal_file))
for cell in streamed.top_cells():
    if cell.cell_index() != top.cell_index():
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(die.left, die.bottom)))
unfilled = work / f"{DESIGN}_unfilled.gds"
streamed.write(str(unfilled))

# FILL
# The kit's script draws only the TopMetal1 and TopMetal2 fill. fill.py draws Activ, GatPoly and Metal1 to
# Metal5, because the kit's front-end step is too slow on a die of this size and its metal squares left
# core windows under 25 %.
topmetal_file = work / f"{DESIGN}_topmetal.gds"
klayout(kit_klayout / "tech" / "scripts" / "filler.py", "-rd", f"output_file={topmetal_file}", "-rd", "no_activ",
        "-rd", "no_metal", str(unfilled))
command = [sys.executable, str(pathlib.Path(__file__).with_name("fill.py")), str(topmetal_file), str(gds_file), "4"]
print(" ".join(command), flush=True)
subprocess.run(command, check=True)
if not gds_file.is_file():
    sys.exit(f"gds: {gds_file} was not written")
print(f"gds: {gds_file}")
