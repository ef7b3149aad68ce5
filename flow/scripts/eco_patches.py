"""Lists the patch rectangles (DEF RECT) of every net's wiring, which odb's wire path iterator leaves out, so that
the scratch route can hold them with the rest of each net's wires."""
import re
import sys

def_file, output = sys.argv[1:3]
patch = re.compile(r"(?:NEW|ROUTED) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
rows = []
inside = False
name = None
with open(def_file) as text:
    for line in text:
        stripped = line.strip()
        if re.match(r"^NETS \d+ ;$", stripped):
            inside = True
            continue
        if stripped == "END NETS":
            break
        if not inside:
            continue
        header = re.match(r"^- (\S+)", stripped)
        if header:
            name = header.group(1)
        if "RECT" in stripped:
            match = patch.search(stripped)
            if not match:
                sys.exit(f"eco_patches: cannot read '{stripped[:100]}' of net {name}")
            layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
            x, y = int(x), int(y)
            rows.append(f"{name} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}")
if not inside:
    sys.exit(f"eco_patches: {def_file} has no NETS section")
with open(output, "w") as out:
    out.write("\n".join(rows) + "\n")
print(f"eco_patches: {len(rows)} patches")
