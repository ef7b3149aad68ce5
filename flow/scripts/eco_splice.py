"""Puts the touched nets' wiring from the scratch route into the edited DEF."""
import re
import sys

edited_def, routed_def, touched_file, output_def = sys.argv[1:5]
touched = {line.split()[0] for line in open(touched_file) if line.strip()}


def net_entries(path):
    """Returns the file's lines and, for each net of the NETS section, the span of its entry."""
    lines = open(path).read().split("\n")
    spans = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        text = line.strip()
        if re.match(r"^NETS \d+ ;$", text):
            inside = True
            continue
        if text == "END NETS":
            break
        if not inside:
            continue
        if start is None:
            match = re.match(r"^- (\S+)", text)
            if not match:
                sys.exit(f"{path}:{number + 1}: expected a net, read '{text[:80]}'")
            start, name = number, match.group(1)
        if text.endswith(";"):
            spans[name] = (start, number + 1)
            start = None
    if not inside or start is not None:
        sys.exit(f"{path}: the NETS section is missing or unterminated")
    return lines, spans


edited, edited_spans = net_entries(edited_def)
routed, routed_spans = net_entries(routed_def)
missing = sorted(touched - set(routed_spans) | touched - set(edited_spans))
if missing:
    sys.exit(f"eco_splice: nets not found in both DEFs: {missing}")

replacements = {}
for name in touched:
    first, last = routed_spans[name]
    entry = routed[first:last]
    # A tie net whose every load left it keeps only its driver, and no wiring.
    pins = sum(len(re.findall(r"\( (?!\*)\S+ \S+ \)", line)) for line in entry if "ROUTED" not in line)
    if pins > 1 and not any("ROUTED" in line for line in entry):
        sys.exit(f"eco_splice: {name} has {pins} pins and no wiring in {routed_def}")
    replacements[edited_spans[name][0]] = (edited_spans[name][1], entry)

result = []
number = 0
while number < len(edited):
    if number in replacements:
        end, entry = replacements[number]
        result.extend(entry)
        number = end
    else:
        result.append(edited[number])
        number += 1
open(output_def, "w").write("\n".join(result))
print(f"eco_splice: {len(replacements)} nets spliced into {output_def}")
