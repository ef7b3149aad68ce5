#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SITES = Path(__file__).resolve().parent / "bist_defect_sites.sv"


def fail(message, report):
    print(f"bist_defects: FAIL {message}")
    report.write_text(f"FAIL {message}\n")
    sys.exit(1)


def project_path(value):
    path = Path(value)
    return path if path.is_absolute() else ROOT / path


# DEFECT SITES
# Every RAM model must take at least one stuck cell inside its own words, and one envelope RAM must take its
# last word, so that the sweep is shown to reach the top row at the design's envelope depth.
def site_problems(text, defines):
    models = {}
    for match in re.finditer(r"^DEFECT_MODEL ram (-?\d+) words (\d+) path (\S+)", text, flags=re.M):
        models[int(match.group(1))] = (int(match.group(2)), match.group(3))
    site_lines = re.finditer(r"^DEFECT_SITE ram (\d+) address (-?\d+) bit (\d+) words (\d+)", text, flags=re.M)
    sites = [tuple(map(int, match.groups())) for match in site_lines]
    problems = []
    if not models or -1 in models:
        problems.append(f"{len(models)} RAM models logged, or one without a RAM number")
    envelope = {ram: words for ram, (words, path) in models.items() if ".g_envelope[" in path}
    if not envelope:
        problems.append("no envelope RAM among the logged models")
    depth = defines.get("ENV_DEPTH")
    wrong_depth = sorted(ram for ram, words in envelope.items() if depth is not None and words != int(depth))
    if wrong_depth:
        problems.append(f"envelope RAMs {wrong_depth} have {envelope[wrong_depth[0]]} words, ENV_DEPTH is {depth}")
    outside = [site for site in sites if not 0 <= site[1] < site[3]]
    if outside:
        problems.append(f"{len(outside)} defects outside their RAM, first RAM {outside[0][0]} address {outside[0][1]} "
                        f"of {outside[0][3]} words")
    untouched = sorted(set(models) - {site[0] for site in sites if 0 <= site[1] < site[3]})
    if untouched:
        problems.append(f"RAMs {untouched} had no defect inside their words")
    last_rows = sorted({(ram, address) for ram, address, _, words in sites if ram in envelope and address == words - 1})
    if not last_rows:
        problems.append("no envelope RAM had a defect in its last word")
    return problems, len(sites), last_rows


def main():
    parser = argparse.ArgumentParser(description="BIST run of the bench with a stuck cell in each SRAM in turn")
    parser.add_argument("--design-file", default=os.environ.get("DESIGN_JSON", "design.json"),
                        help="design file with the top, files, defines and bench (default DESIGN_JSON or design.json)")
    build = os.environ.get("BUILD", f"build/{os.environ.get('DESIGN_NAME', 'velvetleaf')}")
    parser.add_argument("--work", type=Path, default=ROOT / build / "own_checks/work/bist_defects")
    parser.add_argument("--report", type=Path, default=ROOT / build / "own_checks/bist_defects.txt")
    parser.add_argument("--rtl", type=Path, default=ROOT, help="folder that holds the design's rtl/ (for a bad copy)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    arguments.report.parent.mkdir(parents=True, exist_ok=True)

    # DESIGN
    design_file = project_path(arguments.design_file)
    if not design_file.is_file():
        fail(f"missing design file {design_file}", arguments.report)
    design = json.loads(design_file.read_text())
    bench = design["bench"]
    defines = {**design.get("defines", {}), **bench.get("defines", {})}
    missing = [name for name in bench.get("data", []) if not project_path(name).exists()]
    if missing:
        fail(f"missing bench data {', '.join(missing)} of {arguments.design_file}", arguments.report)

    # MODELS
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    models = [kit / f"sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
    models += [kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
    for path in models:
        if not path.exists():
            fail(f"missing model {path} (is PDK_ROOT set?)", arguments.report)

    # The kit's pad models have inout pins that Verilator cannot drive from a port, so the pads are
    # written here as plain buffers, and the supply pads as empty modules.
    pads = arguments.work / "pads.v"
    pads.write_text(
        "module sg13g2_IOPadIn(output wire p2c, input wire pad);\n  assign p2c = pad;\nendmodule\n"
        + "".join(f"module sg13g2_IOPad{kind}(output wire pad, input wire c2p);\n  assign pad = c2p;\nendmodule\n"
                  for kind in ("Out16mA", "Out30mA"))
        + "".join(f"module sg13g2_IOPad{kind}();\nendmodule\n" for kind in ("Vdd", "Vss", "IOVdd", "IOVss")))
    models.append(pads)
    sources = [arguments.rtl / name for name in design["files"]]
    testbench = [project_path(name) for name in bench["files"]] + [ROOT / "tb/memory_defect.sv", SITES]

    # BUILD
    # The bench's largest generated file (21 MB) took over half an hour at -O1 once the ring run grew, past the
    # hour that the build is given. At -O0 build and run take under two minutes.
    command = ["verilator", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "-DMEMORY_DEFECTS", "--Mdir", str(arguments.work / "obj"), "--binary",
               "-j", str(arguments.threads), "--output-groups", "4", "--output-split-cfuncs", "1000",
               "--top-module", bench["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique"]
    command += [f"-I{project_path(folder)}" for folder in bench.get("inc", [])]
    command += [f"-I{arguments.rtl / 'rtl'}", "-CFLAGS", "-O0"]
    command += [f"-D{name}={value}" for name, value in defines.items()]
    command += [str(path) for path in models + sources + testbench]
    log = arguments.work / "build.log"
    with open(log, "w") as out:
        if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=3600).returncode:
            fail(f"the bench did not build, see {log}", arguments.report)

    # RUN
    log = arguments.work / "run.log"
    with open(log, "w") as out:
        result = subprocess.run([str(arguments.work / "obj/bench"), "+verilator+seed+1", "+test=bist",
                                 f"+period_ns={design['clocks'][0]['period_ns']}"],
                                stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=1800)
    text = log.read_text()
    misses = [line for line in text.splitlines() if "BENCH FAIL" in line]
    if result.returncode or "BENCH PASS" not in text or misses:
        fail(f"{len(misses)} misses, first: {misses[0] if misses else 'no BENCH PASS'}; see {log}", arguments.report)
    problems, count, last_rows = site_problems(text, defines)
    if problems:
        fail(f"{'; '.join(problems)}; see {log}", arguments.report)
    verdict = (f"PASS every RAM's fail bit is set alone by its stuck cell, and clear again without it; {count} defect "
               f"sites, the last word of envelope RAM {last_rows[0][0]} (row {last_rows[0][1]}) among them "
               f"[{arguments.design_file}]")
    arguments.report.write_text(verdict + "\n")
    print(f"bist_defects: {verdict}")


if __name__ == "__main__":
    main()
