#!/usr/bin/env python3
"""Groups the endpoints of scripts/path_classes.tcl into the classes of the 10 ns timing study."""
import argparse
import re
import sys

CLASSES = [
    ("capture input", lambda start, end: start.startswith("capture_")),
    ("sample outputs", lambda start, end: end.startswith("sample_")),
    ("north outputs", lambda start, end: end in ("pulse_active", "alarm", "rf_unblank")),
    ("ring and TAP crossings", lambda start, end: re.match(r"u_core\.u_ring_node\.|u_jtag_tap\.|u_boundary_scan\.", start)),
    ("SRAM read", lambda start, end: start.endswith(".u_macro/A_CLK")),
    ("SRAM address and write setup", lambda start, end: re.search(r"\.u_ram\.(pin_|u_macro/)", end)),
    ("clock gate enables", lambda start, end: re.search(r"(u_gate|_gate)\.u_cell[^/]*/GATE$", end)),
    ("BIST", lambda start, end: "u_memory_bist" in end),
    ("MAC lane", lambda start, end: ".g_lane[" in end),
    ("LMS engine", lambda start, end: ".u_lms." in end),
    ("control and sequencing", lambda start, end: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="lines of scripts/path_classes.tcl")
    args = parser.parse_args()
    groups = {}
    count = 0
    for report in args.reports:
        with open(report) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if len(fields) != 6 or not re.fullmatch(r"-?\d+\.\d+", fields[1]) or not fields[2].isdigit():
                    sys.exit(f"{report}:{number}: unparsed line: {line.rstrip()}")
                mode, slack, cells, _, start, end = fields
                name = next(name for name, test in CLASSES if test(start, end))
                groups.setdefault((mode, name), []).append((float(slack), int(cells), start, end))
                count += 1
    print("mode | class | endpoints | worst ns | cells | worst path")
    for (mode, name), paths in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1])[0])):
        slack, cells, start, end = min(paths)
        print(f"{mode} | {name} | {len(paths)} | {slack:.3f} | {cells} | {start} -> {end}")
    print(f"total {count} endpoints below zero")


if __name__ == "__main__":
    main()
