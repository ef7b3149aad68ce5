"""Compares the supply wiring (special nets with USE POWER or USE GROUND) of two DEF files on the given layers:
every rail, strap and via must be the same in the change's final DEF as in its base's. A metal-only change may
reroute signal nets on these layers, but never the grid."""
import argparse
import collections
import re
import sys
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ELEMENT = re.compile(r"^(\S+) (\d+)((?: \+ [A-Z]+ \S+)*) ((?:\( \S+ \S+(?: \S+)? \) ?)+)(\S+)?$")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def fail(message):
    print(f"supply_wires: FAIL {message}")
    sys.exit(1)


def supply_wiring(def_file):
    """Returns {net: Counter of (layer, element)} for the supply nets of a DEF's SPECIALNETS section."""
    nets = {}
    inside = False
    entry = []
    with open(def_file) as text:
        for line in text:
            stripped = line.strip()
            if re.match(r"^SPECIALNETS \d+ ;$", stripped):
                inside = True
                continue
            if stripped == "END SPECIALNETS":
                break
            if not inside:
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                parse_entry(" ".join(entry), nets, def_file)
                entry = []
    if not inside:
        fail(f"{def_file} has no SPECIALNETS section")
    if not nets:
        fail(f"{def_file} has no special net with USE POWER or USE GROUND")
    return nets


def parse_entry(text, nets, def_file):
    header = re.match(r"^- (\S+) ", text)
    if not header:
        fail(f"cannot read the special net '{text[:100]}' of {def_file}")
    name = header.group(1)
    if not re.search(r"\+ USE (POWER|GROUND)\b", text):
        return
    elements = collections.Counter()
    wiring = re.split(r" \+ (?:ROUTED|FIXED|COVER|SHIELD \S+) | NEW ", text.rstrip(" ;"))
    for part in wiring[1:]:
        part = re.sub(r" \+ USE (POWER|GROUND).*$", "", part.strip())
        match = ELEMENT.match(part)
        if not match:
            fail(f"cannot read the wiring '{part[:100]}' of {name} in {def_file}")
        layer, width, options, points, via = match.groups()
        # '*' repeats the previous point's coordinate
        resolved = []
        previous = (None, None)
        for x, y in POINT.findall(points):
            x = previous[0] if x == "*" else x
            y = previous[1] if y == "*" else y
            if x is None or y is None:
                fail(f"'*' with no point before it in '{part[:100]}' of {name}")
            resolved.append(f"{x},{y}")
            previous = (x, y)
        elements[(layer, f"{width}{options} {' '.join(resolved)} {via or ''}".strip())] += 1
    nets[name] = elements


def compare(base_file, final_file, layers, report_lines):
    base = supply_wiring(base_file)
    final = supply_wiring(final_file)
    changes = []
    report_lines.append(f"{'net':8} {'layer':8} {'base':>7} {'final':>7} {'changed':>7}")
    for name in sorted(set(base) | set(final)):
        if name not in final or name not in base:
            changes.append(f"{name} is a supply net of one DEF only")
            continue
        for layer in layers:
            old = collections.Counter({key: count for key, count in base[name].items() if key[0] == layer})
            new = collections.Counter({key: count for key, count in final[name].items() if key[0] == layer})
            lost = old - new
            gained = new - old
            count = sum(lost.values()) + sum(gained.values())
            report_lines.append(f"{name:8} {layer:8} {sum(old.values()):7} {sum(new.values()):7} {count:7}")
            for key in list(lost)[:5]:
                changes.append(f"{name} {layer}: '{key[1]}' only in the base")
            for key in list(gained)[:5]:
                changes.append(f"{name} {layer}: '{key[1]}' only in the final layout")
    total = sum(sum(count for key, count in wiring.items() if key[0] in layers) for wiring in base.values())
    if total == 0:
        changes.append(f"the base has no supply wiring on {', '.join(layers)}")
    return changes, total


def moved_strap(final_file, work):
    """Writes a copy of the final DEF with one Metal5 strap moved 0.48 um across its length."""
    work.mkdir(parents=True, exist_ok=True)
    moved = work / "one_strap_moved.def"
    strap = re.compile(r"^(\s+NEW Metal5 [1-9]\d* \+ SHAPE STRIPE )\( (\d+) (\d+) \) \( (\S+) (\S+) \)(.*)$")
    done = False
    inside = False
    with open(final_file) as source, open(moved, "w") as out:
        for line in source:
            if line.startswith("SPECIALNETS"):
                inside = True
            match = strap.match(line.rstrip("\n")) if inside and not done else None
            if match:
                head, x1, y1, x2, y2, tail = match.groups()
                if y2 in ("*", y1):
                    y1 = str(int(y1) + 480)
                    y2 = "*" if y2 == "*" else y1
                else:
                    x1 = str(int(x1) + 480)
                    x2 = "*" if x2 == "*" else str(int(x2) + 480)
                line = f"{head}( {x1} {y1} ) ( {x2} {y2} ){tail}\n"
                done = True
            out.write(line)
    if not done:
        fail(f"self-test: {final_file} has no Metal5 strap to move")
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("final_def")
    parser.add_argument("--layers", default=",".join(LAYERS))
    parser.add_argument("--report", required=True)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()
    layers = arguments.layers.split(",")
    for path in (arguments.base_def, arguments.final_def):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    final_file = arguments.final_def
    if arguments.selftest:
        work = Path(arguments.work or Path(arguments.report).parent / "supply_wires_selftest")
        final_file = moved_strap(arguments.final_def, work)

    lines = [f"Supply wiring of {final_file} against {arguments.base_def}, layers {', '.join(layers)}", ""]
    changes, total = compare(arguments.base_def, final_file, layers, lines)
    lines.append("")
    lines.extend(changes[:40])
    verdict = (f"supply_wires: FAIL {len(changes)} differences in the supply wiring" if changes else
               f"supply_wires: PASS {total} supply wires and vias on {layers[0]} to {layers[-1]} are the same")
    lines.append(verdict)
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-min(len(lines), 8):]))
    if arguments.selftest:
        if changes:
            print("supply_wires: self-test saw the check fail on one moved strap")
            sys.exit(0)
        print("supply_wires: self-test FAILED, the check passed one moved strap")
        sys.exit(1)
    sys.exit(1 if changes else 0)


if __name__ == "__main__":
    main()
