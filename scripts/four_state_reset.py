#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = Path(__file__).resolve().parent / "four_state_reset_tb.sv"
NAME = "four_state_reset"
CONTROL_OUTPUTS = (["pulse_active", "alarm", "rf_unblank", "sample_strobe", "ring_dout", "tdo", "fe_clk"]
                   + [f"sample_data[{k}]" for k in range(16)])


REPORT_LINES = []
REPORT = None


def say(message):
    print(f"{NAME}: {message}")
    REPORT_LINES.append(message)


def write_report():
    if REPORT:
        REPORT.parent.mkdir(parents=True, exist_ok=True)
        REPORT.write_text("\n".join(REPORT_LINES) + "\n")


def fail(message):
    say(f"FAIL {message}")
    write_report()
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    return result


def useful_lines(text, count=20):
    lines = [line for line in text.splitlines() if "ifnone" not in line and line.strip()]
    return "\n".join(lines[-count:])


def kit(relative):
    return Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref" / relative


# CELL MODELS
# The kit's flops have zero clock-to-Q, so behind a buffered clock tree a flop can see its neighbour's new Q
# in the same time step. A copy with 50 ps on Q is written to the work folder for gate-level runs.
def cell_models(work, design, delayed):
    cells = kit("sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    models = [kit("sg13g2_stdcell/verilog/sg13g2_udp.v"), kit("sg13g2_io/verilog/sg13g2_io.v")]
    models += [kit(f"sg13g2_sram/verilog/{macro}.v") for macro in design.get("macros", [])]
    models.append(kit("sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for path in [cells] + models:
        if not path.is_file():
            fail(f"missing cell model {path} (is PDK_ROOT set?)")
    if not delayed:
        return [cells] + models

    def add_delay(match):
        body = match.group(0)
        if "ihp_dff" not in body:
            return body
        return re.sub(r"\bbuf \((Q|Q_N),", r"buf #0.05 (\1,", body)

    copy = work / "sg13g2_stdcell_delayed.v"
    copy.write_text(re.sub(r"\bmodule\b.*?\bendmodule\b", add_delay, cells.read_text(), flags=re.S))
    return [copy] + models


def project_path(value):
    path = Path(value)
    return path if path.is_absolute() else ROOT / path


def read_design(arguments):
    path = project_path(arguments.design_file)
    if not path.is_file():
        fail(f"missing design file {path}")
    return json.loads(path.read_text())


# RTL ELABORATION
# Icarus rejects an unpacked array parameter (boundary_scan) and a conditional between enum values
# (jtag_tap). The RTL is therefore elaborated by slang in Yosys and written back as plain Verilog, with its
# processes kept as processes and the kit cells left as instances.
def elaborate_rtl(design, sources, work):
    library = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lib"
    libraries = [library / "sg13g2_stdcell_typ_1p20V_25C.lib", library / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    libraries += [library / f"{macro}_typ_1p20V_25C.lib" for macro in design.get("macros", [])]
    for path in libraries:
        if not path.is_file():
            fail(f"missing {path}")

    netlist = work / "rtl_elaborated.v"
    if netlist.exists():
        netlist.unlink()
    defines = "".join(f"-D {name}={value} " for name, value in design.get("defines", {}).items())
    script = (f"read_liberty -lib {' '.join(map(str, libraries))}; "
              f"read_slang {defines}--top {design['top']} {' '.join(map(str, sources))}; "
              f"hierarchy -top {design['top']}; write_verilog -noattr {netlist}")
    result = run(["yosys", "-q", "-p", script], work / "elaborate.log", 600)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"RTL elaboration failed, see {work / 'elaborate.log'}\n{useful_lines(result.stdout)}")
    return [netlist]


def check(arguments):
    design = read_design(arguments)
    if not TESTBENCH.is_file():
        fail(f"missing testbench {TESTBENCH}")
    work = project_path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    if arguments.netlist:
        netlist = project_path(arguments.netlist)
        if not netlist.is_file():
            fail(f"missing netlist {netlist}")
        design_files = [netlist]
        source = arguments.netlist
    else:
        folder = project_path(arguments.rtl_folder) if arguments.rtl_folder else ROOT
        sources = [folder / name for name in design["files"]]
        missing = [str(path) for path in sources if not path.is_file()]
        if missing:
            fail(f"missing RTL {', '.join(missing)}")
        if arguments.direct:
            design_files = sources
            source = "RTL as written"
        else:
            design_files = elaborate_rtl(design, sources, work)
            source = "RTL elaborated by slang"
        if arguments.rtl_folder:
            source += f" from {arguments.rtl_folder}"

    # COMPILE AND RUN
    models = cell_models(work, design, delayed=bool(arguments.netlist))
    program = work / "four_state_reset.vvp"
    if program.exists():
        program.unlink()
    defines = {**design.get("defines", {}), "DESIGN_TOP": design["top"]}
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "four_state_reset_tb"]
    command += [f"-D{name}={value}" for name, value in defines.items()]
    command += [str(TESTBENCH)] + [str(path) for path in design_files + models]
    result = run(command, work / "compile.log", 900)
    if result.returncode != 0 or not program.is_file():
        fail(f"Icarus could not compile the {source}, see {work / 'compile.log'}\n{useful_lines(result.stdout)}")

    result = run(["vvp", "-n", str(program)], work / "simulation.log", 1800)
    if result.returncode != 0:
        fail(f"simulation stopped with code {result.returncode}, see {work / 'simulation.log'}")

    # RESULTS
    outputs = {}
    summary = None
    in_reset = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["OUTPUT"] and len(fields) == 8:
            outputs[fields[1]] = (int(fields[3]), float(fields[5]), fields[7])
        elif fields[:1] == ["SAMPLES"] and len(fields) == 6:
            summary = (int(fields[1]), float(fields[3]), float(fields[5]))
        elif fields[:1] == ["IN_RESET"]:
            in_reset.append(fields[1])
    missing = [name for name in CONTROL_OUTPUTS if name not in outputs]
    if summary is None or missing:
        fail(f"could not read the simulation's summary (missing: {', '.join(missing) or 'SAMPLES'}), "
             f"see {work / 'simulation.log'}")

    samples, start, end = summary
    for name in CONTROL_OUTPUTS:
        count, first, final = outputs[name]
        state = f"unknown in {count} samples from {first:.1f} ns" if count else "known"
        say(f"{name:<16} {state}, {final} at the end")
    if in_reset:
        say(f"note: unknown while rst_n was low: {', '.join(in_reset)}")
    unknown = [name for name in CONTROL_OUTPUTS if outputs[name][0] > 0]
    figures = (f"{samples} samples every 0.5 ns from the release of rst_n at {start:.0f} ns to {end:.0f} ns, "
               f"all registers unknown at time 0 [{source}, {arguments.design_file}]")
    if unknown:
        fail(f"{len(unknown)} of {len(CONTROL_OUTPUTS)} control outputs unknown after reset "
             f"({', '.join(unknown)}); {figures}")
    say(f"PASS {len(CONTROL_OUTPUTS)} control outputs known after reset; {figures}")
    write_report()


# SELF-TEST
# A copy of the RTL loses the TAP's power-on reset (the case of review finding R7): the TAP's reset
# synchronizer is fed a constant 1, so the instruction register keeps its unknown start and the check must fail.
def selftest(arguments):
    design = read_design(arguments)
    work = Path(arguments.work)
    work = (work if work.is_absolute() else ROOT / work) / "selftest"
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    for name in design["files"]:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, copy / name)
    tap = copy / "rtl/jtag_tap.sv"
    text, count = re.subn(r"(reset_synchronizer\s+u_tck_reset\s*\(.*?\.rst_n\s*\()\s*rst_n\s*(\))",
                          r"\g<1>1'b1\g<2>", tap.read_text(), count=1, flags=re.S)
    if count != 1:
        fail("selftest could not find the reset input of u_tck_reset in rtl/jtag_tap.sv")
    tap.write_text(text)

    command = [sys.executable, str(Path(__file__).resolve()), "--design-file", arguments.design_file,
               "--rtl-folder", str(copy), "--work", str(work / "run")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.rstrip().splitlines():
        REPORT_LINES.append(line.removeprefix(f"{NAME}: "))
        print(line)
    verdict = [line for line in result.stdout.splitlines() if line.startswith(f"{NAME}: FAIL")]
    if result.returncode == 0 or not verdict or "unknown after reset" not in verdict[0]:
        fail("selftest: the check did not fail on RTL whose TAP has no power-on reset")
    say("SELFTEST PASS the check failed as expected on RTL whose TAP reset synchronizer is tied to 1")
    write_report()


def main():
    global REPORT
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the chip in Icarus.")
    parser.add_argument("--netlist", help="simulate this gate-level Verilog instead of the RTL")
    parser.add_argument("--direct", action="store_true", help="compile the RTL files in Icarus as written")
    parser.add_argument("--design-file", default=os.environ.get("DESIGN_JSON", "design.json"),
                        help="design file of the top, its files and defines (default DESIGN_JSON or design.json)")
    parser.add_argument("--rtl-folder", help="folder that holds the files of the design file (default: the project)")
    build = os.environ.get("BUILD", f"build/{os.environ.get('DESIGN_NAME', 'velvetleaf')}")
    parser.add_argument("--work", default=f"{build}/own_checks/four_state_reset")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--selftest", action="store_true",
                        help="remove the TAP's power-on reset in a copy of the RTL and expect the check to fail")
    arguments = parser.parse_args()
    if arguments.report:
        REPORT = Path(arguments.report).resolve()
    if arguments.selftest:
        selftest(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
