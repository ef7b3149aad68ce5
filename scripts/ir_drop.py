#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import shutil
import struct
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "ir_drop"
DEFAULT_BUILD = os.environ.get("BUILD", f"build/{os.environ.get('DESIGN_NAME', 'velvetleaf')}")
BUILD = ROOT / DEFAULT_BUILD

# LIMITS
WORKLOAD_SCALE = 1.25
SUPPLY = 1.2                            # V, typical
DROP_LIMIT_PCT = 2.0
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SELFTEST_DROP = 0.02                    # V taken off the worst pin

BIN = 10.0                              # um a bin of the drop map
ZOOM = 2                                # pixels a bin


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


# VOLTAGES
def read_voltages(path):
    if not path.is_file():
        fail(f"missing voltage file {shown(path)}")
    pins = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            fail(f"{shown(path)} does not start with the solver's header ({','.join(VOLTAGE_HEADER)})")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                fail(f"cannot read line {number} of {shown(path)}: {','.join(row)}")
            pins.append((row[0], row[1], x, y, volts))
    if not pins:
        fail(f"{shown(path)} holds no pins")
    return pins


# The solver's own summary is read only to compare with the pins.
def read_log(path):
    if not path.is_file():
        return None
    text = path.read_text(errors="replace")
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    drop = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", text)
    try:
        return float(supply.group(1)), float(drop.group(1))
    except (AttributeError, ValueError):
        fail(f"cannot read the supply and worst drop in {shown(path)}")


# DROP MAP
FONT = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
}


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0.0, (40, 60, 200)), (0.25, (0, 190, 220)), (0.5, (40, 200, 60)), (0.75, (240, 220, 0)),
             (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_text(image, text, left, top, scale=2, ink=(255, 255, 255)):
    for index, character in enumerate(text):
        glyph = FONT[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            y = top + row * scale + dy
                            x = left + (index * 6 + column) * scale + dx
                            if 0 <= y < len(image) and 0 <= x < len(image[0]):
                                image[y][x] = ink


def write_png(path, image, comment):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"tEXt", b"Software\x00scripts/ir_drop.py")
                     + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_map(path, net, drops, worst, comment):
    xs = [x for x, _, _ in drops]
    ys = [y for _, y, _ in drops]
    left, bottom = min(xs), min(ys)
    columns = int((max(xs) - left) / BIN) + 1
    rows = int((max(ys) - bottom) / BIN) + 1
    worst_bin = [[-1.0] * columns for _ in range(rows)]
    for x, y, drop in drops:
        row, column = rows - 1 - int((y - bottom) / BIN), int((x - left) / BIN)
        worst_bin[row][column] = max(worst_bin[row][column], drop)

    margin, bar, title = 20, 24, 40
    width = margin + ZOOM * columns + margin + bar + 110
    height = title + ZOOM * rows + margin
    image = [[(24, 24, 24)] * width for _ in range(height)]
    for row in range(ZOOM * rows):
        for column in range(ZOOM * columns):
            drop = worst_bin[row // ZOOM][column // ZOOM]
            if drop >= 0.0:
                image[title + row][margin + column] = colour(drop / worst if worst > 0 else 0.0)
    for row in range(ZOOM * rows):
        shade = colour(1.0 - row / max(ZOOM * rows - 1, 1))
        for column in range(bar):
            image[title + row][2 * margin + ZOOM * columns + column] = shade
    columns, rows = ZOOM * columns, ZOOM * rows
    write_text(image, f"{net} DROP AT {WORKLOAD_SCALE}x", margin, 12)
    write_text(image, f"{1000 * worst:.1f} mV", 2 * margin + columns + bar + 6, title)
    write_text(image, "0 mV", 2 * margin + columns + bar + 6, title + rows - 14)
    write_png(path, image, comment)


# CHECK
def is_ground(net):
    return net.upper().startswith(("VSS", "GND"))


def check(folder, nets, images, report_lines):
    limit = DROP_LIMIT_PCT / 100.0 * SUPPLY
    problems = []
    figures = []
    for net in nets:
        path = folder / f"{net}.voltage.csv"
        pins = read_voltages(path)
        ground = is_ground(net)
        nominal = 0.0 if ground else SUPPLY
        drops = [(x, y, abs(volts - nominal)) for _, _, x, y, volts in pins]
        worst_index = max(range(len(drops)), key=lambda index: drops[index][2])
        solved = drops[worst_index][2]
        scaled = WORKLOAD_SCALE * solved
        instance, terminal, x, y, volts = pins[worst_index]

        logged = read_log(folder / f"{net}.log")
        cross = ""
        if logged:
            supply, drop = logged
            if abs(supply - nominal) > 1e-6 and not ground:
                fail(f"{shown(folder / (net + '.log'))} gives a supply of {supply} V, not {SUPPLY} V")
            cross = f", solver's summary {1000 * drop:.2f} mV"

        line = (f"{net}: worst pin {instance}/{terminal} at ({x:.2f}, {y:.2f}) at {volts:.6f} V, solved drop "
                f"{1000 * solved:.2f} mV{cross}; at {WORKLOAD_SCALE} x the power {1000 * scaled:.2f} mV, "
                f"{100 * scaled / SUPPLY:.3f}% of {SUPPLY} V (limit {DROP_LIMIT_PCT}%, {1000 * limit:.1f} mV) over "
                f"{len(pins)} pins")
        report_lines.append(line)
        figures.append(f"{net} {1000 * scaled:.2f} mV ({100 * scaled / SUPPLY:.3f}%)")
        if scaled > limit:
            problems.append(f"{net} drop {1000 * scaled:.2f} mV over {1000 * limit:.1f} mV")

        if images:
            picture = images / f"ir_drop_{net}.png"
            drop_map(picture, net, [(x, y, WORKLOAD_SCALE * drop) for x, y, drop in drops], scaled,
                     f"Generated by scripts/ir_drop.py from ir/{net}.voltage.csv: static drop at {WORKLOAD_SCALE} "
                     f"times the solved power, worst pin of each {BIN:g} um bin, colour scale 0 to "
                     f"{1000 * scaled:.1f} mV")
            report_lines.append(f"{net}: drop map in {shown(picture)}")
    summary = (f"static drop at {WORKLOAD_SCALE} x the sign-off solve: {', '.join(figures)}, limit {DROP_LIMIT_PCT}% "
               f"of {SUPPLY} V")
    if problems:
        return f"FAIL {'; '.join(problems)}; {summary}"
    return f"PASS {summary}"


# SELF-TEST
# Each broken copy of the sign-off files must make the check fail: a missing voltage file, an unreadable line,
# and the worst pin 20 mV further from its rail.
def selftest(folder, nets, work, report_lines):
    net = nets[0]
    source = folder / f"{net}.voltage.csv"
    read_voltages(source)
    lines = source.read_text().splitlines()
    sign = 1.0 if is_ground(net) else -1.0
    worst = max(range(1, len(lines)), key=lambda index: sign * float(lines[index].split(",")[5]))
    fields = lines[worst].split(",")
    fields[5] = f"{float(fields[5]) + sign * SELFTEST_DROP:.6f}"
    lowered = lines[:worst] + [",".join(fields)] + lines[worst + 1:]
    cases = {"missing": None, "unreadable": lines[:2] + ["not,a,pin"] + lines[2:], "lowered": lowered}
    caught = []
    for case, content in cases.items():
        copy = work / case
        shutil.rmtree(copy, ignore_errors=True)
        copy.mkdir(parents=True)
        if content is not None:
            (copy / f"{net}.voltage.csv").write_text("\n".join(content) + "\n")
        try:
            result = check(copy, [net], None, [])
        except CheckFailed as error:
            result = f"FAIL {error}"
        report_lines.append(f"selftest {case}: {result}")
        print(f"{NAME}: selftest {case}: {result}")
        if result.startswith("FAIL"):
            caught.append(case)
    return caught, list(cases)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop from the sign-off IR solve.")
    parser.add_argument("--build", default=DEFAULT_BUILD,
                        help="build folder that holds final/ and signoff/; printed paths are relative to it")
    parser.add_argument("--signoff", default=f"{DEFAULT_BUILD}/signoff",
                        help="sign-off output folder that holds ir/NET.voltage.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", default=f"{DEFAULT_BUILD}/own_checks/ir_drop.txt")
    parser.add_argument("--images", default="", help="folder for a drop map of each net (PNG)")
    parser.add_argument("--work", default=f"{DEFAULT_BUILD}/own_checks/work/ir_drop")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    global BUILD
    BUILD = project_path(arguments.build)
    report = project_path(arguments.report)
    folder = project_path(arguments.signoff) / "ir"
    report_lines = [
        "Generated by scripts/ir_drop.py.",
        "",
        "Static IR drop",
        "==============",
        "",
        "Paths are relative to the build folder, the one that holds final/ and signoff/.",
        f"Voltages: {shown(folder)}/NET.voltage.csv, the sign-off IR solve at the workload's power, fed at the pads",
        f"The solve is linear in the load currents, so the drop at {WORKLOAD_SCALE} times the power is {WORKLOAD_SCALE} times",
        "the solved drop at each pin.",
        "",
    ]
    header = len(report_lines)

    def finish(code, message):
        print(f"{NAME}: {message}")
        report_lines.extend(["", message])
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(report_lines).rstrip() + "\n")
        sys.exit(code)

    if arguments.selftest:
        try:
            caught, cases = selftest(folder, arguments.nets, project_path(arguments.work), report_lines)
        except CheckFailed as error:
            finish(1, f"FAIL selftest could not read the sign-off files: {error}")
        if caught != cases:
            finish(1, f"FAIL selftest: the check passed on {', '.join(sorted(set(cases) - set(caught)))}")
        finish(0, f"SELFTEST PASS the check failed as expected on every broken copy ({', '.join(cases)})")
    try:
        result = check(folder, arguments.nets, project_path(arguments.images) if arguments.images else None,
                       report_lines)
    except CheckFailed as error:
        finish(1, f"FAIL {error}")
    for line in report_lines[header:]:
        print(f"{NAME}: {line}")
    finish(0 if result.startswith("PASS") else 1, f"{result} [{shown(folder)}]")


if __name__ == "__main__":
    main()
