#!/usr/bin/env python3
"""Four-state reset check of a shimoni gate-level netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
TESTBENCH = ROOT / "tests/four_state_tb.v"
SRAM_MODEL = ROOT / "tests/sram_4state.v"


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found on PATH")
    return path


def netlist_from(design, work, timeout):
    if not design.is_file():
        raise CheckError(f"no such file {design}")
    if design.suffix != ".odb":
        return design
    netlist = work / (design.stem + ".v")
    netlist.unlink(missing_ok=True)
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{design.resolve()}}}\nwrite_verilog {{{netlist.resolve()}}}\n")
    run([tool("openroad"), "-no_splash", "-exit", "-threads", "1", str(script)],
        work / "write_netlist.log", timeout)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise CheckError(f"openroad wrote no netlist from {design}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="database (.odb) or netlist (.v)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    parser.add_argument("--tlast-with-tvalid", action="store_true",
                        help="sample m_axis_tlast only while m_axis_tvalid is high")
    parser.add_argument("--stitched", action="store_true",
                        help="scan chains are stitched, so scan_out shows data flops and is not sampled")
    parser.add_argument("--testbench", type=Path, default=TESTBENCH,
                        help="four-state testbench, such as a revision's patched copy")
    parser.add_argument("--id", type=lambda text: int(text, 0),
                        help="ID word that the read after reset must return, in place of the testbench's")
    args = parser.parse_args()

    started = time.time()
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        for path in (CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v", args.testbench, SRAM_MODEL):
            if not path.is_file():
                raise CheckError(f"no such file {path}")
        iverilog, vvp = tool("iverilog"), tool("vvp")
        netlist = netlist_from(args.design, args.work, args.timeout)

        image = args.work / "four_state.vvp"
        image.unlink(missing_ok=True)
        identity = [] if args.id is None else [f"-Pfour_state_tb.ID_VALUE=32'h{args.id:08x}"]
        run([iverilog, "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "four_state_tb", *identity,
             "-o", str(image), str(CELLS / "primitives.v"), str(CELLS / "sky130_fd_sc_hd.v"),
             str(SRAM_MODEL), str(netlist), str(args.testbench)],
            args.work / "compile.log", args.timeout)
        plusargs = ["+tlast_with_tvalid"] if args.tlast_with_tvalid else []
        if args.stitched:
            plusargs.append("+stitched")
        output = run([vvp, "-n", str(image)] + plusargs, args.work / "simulate.log", args.timeout)

        for line in output.splitlines():
            if line.startswith("four_state:"):
                print(line)
        summary = re.search(r"^four_state: samples (\d+) unknown (\d+) read (\w+)$", output, re.M)
        if summary is None:
            raise CheckError(f"no summary line in {args.work / 'simulate.log'}")
        samples, unknowns, read = int(summary.group(1)), int(summary.group(2)), summary.group(3)
        if samples == 0:
            raise CheckError("the simulation sampled no outputs")
        if unknowns or read != "ok":
            raise CheckError(f"{unknowns} of {samples} samples unknown, ID read {read}")
    except CheckError as error:
        print(f"four_state: FAIL {error} ({time.time() - started:.0f} s)")
        return 1

    print(f"four_state: PASS {samples} samples known through and after reset, ID read ok "
          f"({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
