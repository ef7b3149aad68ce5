#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
NAME = "scan_shift"
CHAINS = 4
SCAN_IN = "capture_data[{}]"
SCAN_OUT = "sample_data[{}]"
REPORT_LINES = []
REPORT = None


def say(message):
    print(f"{NAME}: {message}")
    REPORT_LINES.append(message)


def write_report(path):
    if path:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(REPORT_LINES) + "\n")


def fail(message):
    say(f"FAIL {message}")
    write_report(REPORT)
    sys.exit(1)


def run(command, log, timeout, environment=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=environment)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    return result


def tail(text, count=15):
    lines = [line for line in text.splitlines() if line.strip() and "ifnone" not in line]
    return "\n".join(lines[-count:])


def kit(relative):
    return Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref" / relative


# CELL MODELS
# The kit's flops switch Q in the same time step as their clock, and a gated or buffered clock arrives a few
# delta cycles after the ungated one, so a flop behind a gate would see its neighbour's new Q. The copy in the
# work folder gives every flop 50 ps from clock to Q.
def cell_models(work, design):
    cells = kit("sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    models = [kit("sg13g2_stdcell/verilog/sg13g2_udp.v"), kit("sg13g2_io/verilog/sg13g2_io.v")]
    models += [kit(f"sg13g2_sram/verilog/{macro}.v") for macro in design.get("macros", [])]
    models.append(kit("sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for path in [cells] + models:
        if not path.is_file():
            fail(f"missing cell model {path} (is PDK_ROOT set?)")

    delayed = 0

    def add_delay(match):
        nonlocal delayed
        body = match.group(0)
        if "ihp_dff" not in body:
            return body
        delayed += 1
        return re.sub(r"\bbuf \((Q|Q_N),", r"buf #0.05 (\1,", body)

    copy = work / "sg13g2_stdcell_delayed.v"
    copy.write_text(re.sub(r"\bmodule\b.*?\bendmodule\b", add_delay, cells.read_text(), flags=re.S))
    if delayed == 0:
        fail(f"no flop model found in {cells}")
    return [copy] + models


def model_outputs(models):
    outputs = {}
    for path in models:
        module = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(",", " ").replace(";", " ").replace("(", " ").split()
            if words[:1] == ["module"] and len(words) > 1:
                module = words[1]
                outputs[module] = set()
            elif words[:1] == ["output"] and module:
                outputs[module].update(word for word in words[1:] if not word.startswith("["))
    return outputs


# Bond pads have no model. They touch no logic, so a module with inputs alone stands in.
def drawn_only_models(instances, outputs, work):
    pins = defaultdict(set)
    for cell, _, connections in instances:
        if cell not in outputs:
            pins[cell].update(connections)
    unknown = sorted(cell for cell in pins if not cell.startswith("bondpad_"))
    if unknown:
        fail(f"no simulation model for {', '.join(unknown)}")
    path = work / "drawn_only_cells.v"
    path.write_text("".join(f"module {cell} ({', '.join(f'input {pin}' for pin in sorted(pins[cell]))});\nendmodule\n"
                            for cell in sorted(pins)))
    return path


# NETLIST
def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", path.read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)

    aliases = {}

    def find(net):
        while aliases.get(net, net) != net:
            net = aliases[net]
        return net

    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "reg", "supply")):
            continue
        if statement.startswith("assign"):
            left, _, right = statement[len("assign"):].partition("=")
            left, right = net_name(left), net_name(right)
            if left and right:
                aliases[find(left)] = find(right)
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not head or head.group(1).startswith("("):
            continue
        cell, instance, connections = head.group(1), head.group(2).lstrip("\\"), head.group(3)
        pins = {}
        for pin, expression in pin_connections(connections):
            name = net_name(expression)
            if name:
                pins[pin] = name
        instances.append((cell, instance, pins))

    for index, (cell, instance, pins) in enumerate(instances):
        instances[index] = (cell, instance, {pin: find(net) for pin, net in pins.items()})
    return instances


def pin_connections(text):
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return
        open_at = text.find("(", start)
        pin = text[start + 1:open_at].strip()
        depth = 0
        index = open_at
        while index < len(text):
            character = text[index]
            if character == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        yield pin, text[open_at + 1:index].strip()
        position = index + 1


def net_name(expression):
    expression = expression.strip()
    if not expression or expression.startswith("{") or "'" in expression:
        return None
    if expression.startswith("\\"):
        name, _, rest = expression[1:].partition(" ")
        rest = rest.strip()
        return name + rest if rest.startswith("[") else name
    return re.sub(r"\s+", "", expression)


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


# CHAIN TRACE
# Scan flops are followed from SCD to Q (or Q_N, inverted), through buffers, inverters, delay cells, lockup
# latches and the scan-out mux (A1, selected in test mode) up to the scan-out pad.
def trace_chains(instances, outputs):
    loads = defaultdict(list)
    for cell, instance, pins in instances:
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()):
                loads[net].append((cell, instance, pin, pins))

    def passes(cell, pin):
        if re.match(r"sg13g2_(buf|dlygate|dlyb)", cell) and pin == "A":
            return [("X", False)]
        if re.match(r"sg13g2_inv_", cell) and pin == "A":
            return [("Y", True)]
        if re.match(r"sg13g2_mux2_", cell) and pin == "A1":
            return [("X", False)]
        if re.match(r"sg13g2_dl[lh]", cell) and pin == "D":
            return [("Q", False), ("Q_N", True)]
        return []

    def next_stops(net, inverted):
        stops = []
        seen = set()
        frontier = [(net, inverted)]
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, instance, pin, pins in loads[current]:
                if is_scan_flop(cell) and pin == "SCD":
                    stops.append(("flop", instance, pins, parity))
                elif cell.startswith("sg13g2_IOPadOut") and pin == "c2p":
                    stops.append(("pad", instance, pins, parity))
                else:
                    for output, flips in passes(cell, pin):
                        if output in pins:
                            frontier.append((pins[output], parity ^ flips))
        return stops

    pads = {}
    for cell, instance, pins in instances:
        if cell.startswith("sg13g2_IOPad") and "pad" in pins:
            pads[pins["pad"]] = pins

    chains = []
    for chain in range(CHAINS):
        port = SCAN_IN.format(chain)
        if port not in pads or "p2c" not in pads[port]:
            fail(f"no input pad on {port}")
        net, inverted = pads[port]["p2c"], False
        flops = []
        visited = set()
        while True:
            stops = next_stops(net, inverted)
            if len(stops) != 1:
                where = flops[-1] if flops else port
                found = ", ".join(f"{kind} {instance}" for kind, instance, *_ in stops) or "nothing"
                fail(f"chain {chain} is ambiguous or open after {where}: it reaches {found}")
            kind, instance, pins, inverted = stops[0]
            if kind == "pad":
                if pins.get("pad") != SCAN_OUT.format(chain):
                    fail(f"chain {chain} ends on the pad of {pins.get('pad')}, not {SCAN_OUT.format(chain)}")
                break
            if instance in visited:
                fail(f"chain {chain} loops at {instance}")
            visited.add(instance)
            flops.append(instance)
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net, inverted = pins["Q_N"], not inverted
            else:
                fail(f"scan flop {instance} of chain {chain} drives nothing")
        chains.append((flops, inverted))
    return chains


def read_chain_report(path):
    if not path.is_file():
        fail(f"missing chain report {path}")
    members = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"cannot read line {number} of {path}: {line.strip()}")
        members[int(fields[0])].append(fields[1].replace("\\", ""))
    return members


# DESIGN
def netlist_of(design_path, work):
    if design_path.suffix == ".v":
        return design_path
    netlist = work / f"{design_path.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text("read_db $::env(SCAN_ODB)\nwrite_verilog $::env(SCAN_NETLIST)\n")
    if netlist.exists():
        netlist.unlink()
    environment = dict(os.environ, SCAN_ODB=str(design_path), SCAN_NETLIST=str(netlist))
    result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                 work / "write_netlist.log", 900, environment)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"could not write the netlist of {design_path}, see {work / 'write_netlist.log'}")
    return netlist


def project_path(value):
    path = Path(value)
    return path if path.is_absolute() else ROOT / path


def read_design(arguments):
    path = project_path(arguments.design_file)
    if not path.is_file():
        fail(f"missing design file {path}")
    return json.loads(path.read_text())


# SIMULATION
# Icarus is four-state, and no register or latch is initialized, so the chains start unknown.
def simulate(netlist, top, models, work, stimulus):
    stimulus_file = work / "stimulus.hex"
    response_file = work / "response.txt"
    stimulus_file.write_text("".join(f"{word:x}\n" for word in stimulus))
    if response_file.exists():
        response_file.unlink()

    program = work / "scan_shift.vvp"
    if program.exists():
        program.unlink()
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb", f"-DDESIGN_TOP={top}", str(TESTBENCH),
               str(netlist)]
    command += [str(model) for model in models]
    result = run(command, work / "compile.log", 1800)
    if result.returncode != 0 or not program.is_file():
        fail(f"Icarus could not compile {netlist}, see {work / 'compile.log'}\n{tail(result.stdout)}")

    cycles = len(stimulus)
    result = run(["vvp", "-n", str(program), f"+cycles={cycles}", f"+stimulus={stimulus_file}",
                  f"+response={response_file}"], work / "simulation.log", 3600)
    if result.returncode != 0 or f"SCAN_DONE {cycles}" not in result.stdout or not response_file.is_file():
        fail(f"the simulation did not finish, see {work / 'simulation.log'}\n{tail(result.stdout)}")
    responses = response_file.read_text().split()
    if len(responses) != cycles or any(re.fullmatch("[01xz]{4}", word) is None for word in responses):
        fail(f"{response_file} holds {len(responses)} readable words for {cycles} cycles")
    return responses


def check(arguments):
    design = read_design(arguments)
    design_path = project_path(arguments.design)
    if not design_path.is_file():
        fail(f"missing design {design_path}")
    if not TESTBENCH.is_file():
        fail(f"missing testbench {TESTBENCH}")
    work = project_path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # TRACE
    netlist = netlist_of(design_path, work)
    models = cell_models(work, design)
    instances = read_netlist(netlist, design["top"])
    outputs = model_outputs(models)
    models.append(drawn_only_models(instances, outputs, work))
    chains = trace_chains(instances, outputs)
    lengths = [len(flops) for flops, _ in chains]

    problems = []
    on_chains = {flop for flops, _ in chains for flop in flops}
    scan_flops = [instance for cell, instance, _ in instances if is_scan_flop(cell)]
    plain_flops = sorted(instance for cell, instance, _ in instances if is_flop(cell) and not is_scan_flop(cell))
    # Spare flops (spare_*) are not scanned: they stay off the chains, and one on a chain is a fault.
    spares = sorted(flop for flop in scan_flops if flop.startswith("spare_"))
    loose = sorted(set(scan_flops) - on_chains - set(spares))
    chained_spares = sorted(on_chains & set(spares))
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops on a chain, first {chained_spares[:3]}")
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[:3]}")
    if min(lengths) == 0 or max(lengths) - min(lengths) > 1:
        problems.append(f"chains unbalanced: {lengths}")
    if arguments.chains:
        report = read_chain_report(project_path(arguments.chains))
        for chain, (flops, _) in enumerate(chains):
            listed = report.get(chain, [])
            if listed != flops:
                first = next((k for k, (a, b) in enumerate(zip(listed, flops)) if a != b), min(len(listed), len(flops)))
                problems.append(f"chain {chain} of the netlist ({len(flops)} flops) differs from the chain report "
                                f"({len(listed)} flops) at position {first}")

    # STIMULUS
    # Each phase is longer than the longest chain, so that every flop holds all zeros and then all ones at once.
    longest = max(lengths)
    generator = random.Random(arguments.seed)
    zeros = [0] * (longest + 16)
    ones = [0xF] * (longest + 16)
    pattern = [generator.randrange(16) for _ in range(2 * longest + 32)]
    stimulus = zeros + ones + pattern
    cycles = len(stimulus)
    responses = simulate(netlist, design["top"], models, work, stimulus)

    # CHECK
    # Before the first edge every scan output must be unknown, which shows that the start was unknown. From
    # cycle L on, a chain of L flops must return the stimulus exactly L cycles late, with no unknown bit.
    for chain, (flops, inverted) in enumerate(chains):
        length = lengths[chain]
        seen = [word[3 - chain] for word in responses]
        bits = [(word >> chain) & 1 for word in stimulus]
        wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != str(bits[cycle - length] ^ inverted)]
        unknown_start = sum(value in "xz" for value in seen[:length])
        say(f"chain {chain} {SCAN_IN.format(chain)} to {SCAN_OUT.format(chain)}: {length} flops, "
            f"{unknown_start} unknown outputs in the first {length} cycles, {len(wrong)} wrong bits of "
            f"{cycles - length} after them{', inverted' if inverted else ''}")
        if seen[0] not in "xz":
            problems.append(f"chain {chain}: scan output {seen[0]} before the first edge, so the start was not unknown")
        if wrong:
            offset = wrong[0] - length
            phase = "zeros" if offset < len(zeros) else "ones" if offset < len(zeros) + len(ones) else "random"
            problems.append(f"chain {chain}: {len(wrong)} wrong bits from cycle {wrong[0]} ({phase}, read "
                            f"{seen[wrong[0]]})")

    if plain_flops:
        say(f"note: {len(plain_flops)} flops without a scan twin stay off the chains: {', '.join(plain_flops)}")
    summary = (f"chain lengths {'/'.join(map(str, lengths))} ({len(on_chains)} of {len(scan_flops)} scan flops, "
               f"{len(spares)} spare flops not scanned), "
               f"{len(zeros)} zeros, {len(ones)} ones and {len(pattern)} random bits a chain (seed {arguments.seed}), "
               f"{cycles} cycles of 50 ns from an unknown start, Icarus with the kit's cell models [{arguments.design}]")
    if problems:
        fail("; ".join(problems) + f"; {summary}")
    say(f"PASS {summary}")
    write_report(REPORT)


# SELF-TEST
# The middle flop of chain 2 gets its scan enable tied low in a copy of the netlist. It then captures its
# functional input while the chain shifts, and the check must fail. In a second copy the middle flop of chain 1
# is renamed spare_999_flop, and the check must fail because a spare is on a chain.
def selftest(arguments):
    work = Path(arguments.work)
    work = (work if work.is_absolute() else ROOT / work) / "selftest"
    work.mkdir(parents=True, exist_ok=True)
    design = Path(arguments.design)
    design = design if design.is_absolute() else ROOT / design
    if not design.is_file():
        fail(f"missing design {design}")
    netlist = netlist_of(design, work)
    design_data = read_design(arguments)
    outputs = model_outputs(cell_models(work, design_data))
    flops, _ = trace_chains(read_netlist(netlist, design_data["top"]), outputs)[2]
    victim = flops[len(flops) // 2]
    text = netlist.read_text()
    pattern = re.compile(r"(\s\\?" + re.escape(victim) + r"\s*\(.*?\.SCE\()([^)]*)(\))", flags=re.S)
    broken, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        fail(f"selftest could not find the scan enable of {victim}")
    bad = work / "scan_enable_tied_low.v"
    bad.write_text(broken)
    command = [sys.executable, str(Path(__file__).resolve()), str(bad), "--design-file", arguments.design_file,
               "--work", str(work / "run"), "--seed", str(arguments.seed)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.rstrip().splitlines():
        REPORT_LINES.append(line.removeprefix(f"{NAME}: "))
        print(line)
    verdict = [line for line in result.stdout.splitlines() if line.startswith(f"{NAME}: FAIL")]
    if result.returncode == 0 or not verdict or "wrong bits" not in verdict[0]:
        fail(f"selftest: the check did not fail on a netlist whose flop {victim} has its scan enable tied low")
    say(f"SELFTEST PASS the check failed as expected on a netlist whose flop {victim} (chain 2, "
        f"position {len(flops) // 2}) has its scan enable tied low")

    # A chain flop renamed into the spare pattern: the check must fail, since a spare must be on no chain.
    flops, _ = trace_chains(read_netlist(netlist, design_data["top"]), outputs)[1]
    victim = flops[len(flops) // 2]
    pattern = re.compile(r"(\s)\\?" + re.escape(victim) + r"(\s*\()")
    renamed, count = pattern.subn(r"\g<1>spare_999_flop\g<2>", text, count=1)
    if count != 1:
        fail(f"selftest could not find the instance {victim}")
    bad = work / "spare_on_chain.v"
    bad.write_text(renamed)
    command = [sys.executable, str(Path(__file__).resolve()), str(bad), "--design-file", arguments.design_file,
               "--work", str(work / "run_spare"), "--seed", str(arguments.seed)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.rstrip().splitlines():
        REPORT_LINES.append(line.removeprefix(f"{NAME}: "))
        print(line)
    verdict = [line for line in result.stdout.splitlines() if line.startswith(f"{NAME}: FAIL")]
    if result.returncode == 0 or not verdict or "spare flops on a chain" not in verdict[0]:
        fail(f"selftest: the check did not fail on a netlist whose chain flop {victim} is named spare_999_flop")
    say(f"SELFTEST PASS the check failed as expected on a netlist whose chain flop {victim} (chain 1, "
        f"position {len(flops) // 2}) is named spare_999_flop")
    write_report(REPORT)


def main():
    global REPORT
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    build = os.environ.get("BUILD", f"build/{os.environ.get('DESIGN_NAME', 'velvetleaf')}")
    parser.add_argument("design", nargs="?", default=f"{build}/final/6_final.v",
                        help="gate-level Verilog (.v) or a scan-stitched database (.odb)")
    parser.add_argument("--design-file", default=os.environ.get("DESIGN_JSON", "design.json"),
                        help="design file of the top module and its macros (default DESIGN_JSON or design.json)")
    parser.add_argument("--chains", help="chain report of the flow, lines of 'CHAIN INSTANCE' in shift order")
    parser.add_argument("--work", default=f"{build}/own_checks/scan_shift")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true",
                        help="break one flop's scan enable in a copy of the netlist and expect the check to fail")
    arguments = parser.parse_args()
    if arguments.report:
        REPORT = Path(arguments.report).resolve()
    if arguments.selftest:
        selftest(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
