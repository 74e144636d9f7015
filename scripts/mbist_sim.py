#!/usr/bin/env python3
"""MBIST runs of nardoo_chip through the TAP in Verilator, on the RTL or on a netlist: a clean run, one run
per macro with a stuck cell in its model, runs whose status capture meets rst_n, then a clean run again."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/mbist/mbist_tb.sv"
CLOCK_GATE = ROOT / "tests/mbist/sg13g2_slgcp_1.v"
BUILD = ROOT / "build/netsim/mbist"
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
THREADS = 4
BOND_PAD = "module bondpad_70x70 (pad);\n  input pad;\nendmodule\n"


def fail(message):
    print(f"MBIST FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    # A process group of its own, so that a time-out also stops the compilers it started
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True,
                                       env=dict(os.environ, TMPDIR="/tmp"))
        except FileNotFoundError as error:
            fail(f"{command[0]} could not be started: {error}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{command[0]} ran past {timeout} s, see {log}")


def build_cells(folder, timeout):
    """Cell models from the kit's Liberty. The kit's Verilog clocks its UDPs from the delayed nets of
    $setuphold, which Verilator ignores, so its flops never change."""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2/libs.ref"
    stdcell = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    io = kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
    io_dummy = kit / "sg13g2_io/lib/sg13g2_io_dummy.lib"
    srams = [kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    srams += [kit / f"sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    for path in [stdcell, io, io_dummy, CLOCK_GATE] + srams:
        if not path.is_file():
            fail(f"{path} not found")

    # The dummy pad library adds the corner and filler cells that the other one lacks
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "sg13g2_liberty_cells.v"
    cells.unlink(missing_ok=True)
    script = (f"read_liberty -ignore_miss_func {stdcell}; read_liberty {io}; "
              f"read_liberty -ignore_redef {io_dummy}; write_verilog -noattr {cells}")
    log = folder / "yosys.log"
    if run(["yosys", "-q", "-p", script], log, timeout) != 0 or not cells.is_file():
        fail(f"yosys could not convert the Liberty, see {log}")
    modules = set(re.findall(r"^module\s+(\w+)", cells.read_text(), flags=re.M))
    for name in ("sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1", "sg13g2_mux2_2", "sg13g2_IOPadIn", "sg13g2_IOPadOut30mA"):
        if name not in modules:
            fail(f"{name} is missing from {cells}")

    # The platform's bond pad has a layout view only
    bond_pad = folder / "bondpad_70x70.v"
    bond_pad.write_text(BOND_PAD)

    return [cells, bond_pad, CLOCK_GATE] + srams


def design_sources(source):
    design = json.loads((ROOT / "design.json").read_text())
    includes = [ROOT / path for path in design.get("inc") or []]
    if source == "rtl":
        files = [ROOT / path for path in design["files"]]
    else:
        files = [Path(source).resolve()]
    for path in files:
        if not path.is_file():
            fail(f"{path} not found")
    return files, includes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="'rtl' for the files of design.json, or a netlist of nardoo_chip")
    parser.add_argument("--build", type=Path, help=f"build folder (default {BUILD}/NAME)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start of flops and memories")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    parser.add_argument("--faults", default="all",
                        help="macros to run with a stuck cell: all (default), none, or digits such as 08")
    parser.add_argument("--jobs", type=int, default=THREADS, help=f"compile jobs (default {THREADS})")
    args = parser.parse_args()

    if args.faults == "all":
        faulty = "0123456789"
    elif args.faults == "none":
        faulty = ""
    elif re.fullmatch(r"[0-9]+", args.faults) and len(set(args.faults)) == len(args.faults):
        faulty = args.faults
    else:
        fail(f"--faults {args.faults}: give all, none or distinct macro digits")

    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    if not BENCH.is_file():
        fail(f"{BENCH} not found")

    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.splitlines()
    print(version[0] if version else "verilator gave no version")

    name = "rtl" if args.source == "rtl" else Path(args.source).stem
    folder = args.build or BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    files, includes = design_sources(args.source)
    cells = build_cells(folder / "cells", args.timeout)

    # Build
    objects = folder / "obj"
    binary = objects / "Vmbist_tb"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "mbist_tb",
               "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(objects)]
    if args.source != "rtl":
        command.append("-DNETLIST")
    command += [f"-I{path}" for path in includes]
    command += [str(BENCH)] + [str(path) for path in files] + [str(path) for path in cells]
    build_log = folder / "build.log"
    if run(command, build_log, args.timeout) != 0 or not binary.is_file():
        print(build_log.read_text()[-3000:])
        fail(f"verilator failed, see {build_log}")

    # Simulate from random flop and memory contents
    sim_log = folder / "sim.log"
    code = run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", f"+faults={args.faults}"],
               sim_log, args.timeout)
    lines = sim_log.read_text().splitlines()
    for line in lines:
        print(line)
    verdicts = [line for line in lines if line.startswith("MBIST PASS") or line.startswith("MBIST FAIL")]
    if not verdicts:
        fail(f"the testbench gave no verdict (exit code {code}), see {sim_log}")
    if code != 0 or verdicts != ["MBIST PASS"]:
        sys.exit(1)

    # Every faulty macro had its run, and the pair of faults in the first one its own
    expected = f"MBIST runs: 1 clean, {len(faulty) + 1} with faults, 1 clean after them" if faulty else \
        "MBIST runs: 1 clean, 0 with faults"
    if expected not in lines:
        fail(f"the testbench did not report '{expected}', see {sim_log}")

    # The runs with rst_n at a status capture follow the faulty ones
    captures = (r"MBIST reset captures: 3 runs, 20 ns before the capture edge read (result|zeros), "
                r"at the edge read (result|zeros), fourth edge read zeros")
    if faulty and not any(re.fullmatch(captures, line) for line in lines):
        fail(f"the testbench did not report its captures at rst_n, see {sim_log}")


if __name__ == "__main__":
    main()
