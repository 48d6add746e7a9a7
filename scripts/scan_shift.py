#!/usr/bin/env python3
"""Scan shift check of a stitched shimoni netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
TESTBENCH = ROOT / "tests/scan_shift_tb.v"
SRAM_MODEL = ROOT / "tests/sram_4state.v"
CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["apb_clk"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "COUT", "SUM", "dout0", "dout1"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|bufbuf|probe_p)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e)?df\w*_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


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


def net_name(text):
    return text.strip().lstrip("\\")


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        self.cell = {}
        self.pins = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)

        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), net_name(match.group(2))
            if cell in ("module", "assign"):
                continue
            self.cell[name] = cell
            self.pins[name] = {}
            for pin, net in PIN.findall(match.group(3)):
                net = net_name(net)
                if not net or net.startswith("{"):
                    continue
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

        # An assign is kept as a buffer named after its target.
        for target, source in ASSIGN.findall(text):
            name = "assign " + net_name(target)
            self.cell[name] = "assign"
            self.pins[name] = {"A": net_name(source), "X": net_name(target)}
            self.drivers[net_name(target)].append((name, "X"))
            self.loads[net_name(source)].append((name, "A"))

        if not self.cell:
            raise CheckError(f"no cells found in {path}")

    def through(self, inst):
        """Output net and inversion of a buffer or inverter, else None."""
        cell = self.cell[inst]
        if cell == "assign" or BUFFER.match(cell):
            return self.pins[inst].get("X"), 0
        if INVERTER.match(cell):
            return self.pins[inst].get("Y"), 1
        return None

    def reach(self, net, inverted):
        """Load pins reached from a net through buffers and inverters."""
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append((net, None, None, inverted))
            for inst, pin in self.loads.get(net, []):
                onward = self.through(inst)
                if onward is not None and onward[0]:
                    stack.append((onward[0], inverted ^ onward[1]))
                else:
                    found.append((net, inst, pin, inverted))
        return found

    def clock_root(self, net):
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if not drivers:
                return net
            inst, _pin = drivers[0]
            cell = self.cell[inst]
            if cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[inst].get("A")
            elif CLOCK_GATE.match(cell):
                net = self.pins[inst].get("CLK")
            else:
                return None
            if net is None:
                return None
        return None


def trace_chains(netlist):
    """Follow scan_in[i] through SCD and Q to scan_out[i]."""
    problems = []
    chains = []
    flops = {name for name, cell in netlist.cell.items() if SCAN_FLOP.match(cell)}
    if not flops:
        raise CheckError("no scan flops in the netlist")
    chained = {}

    for index in range(CHAINS):
        out_port = f"scan_out[{index}]"
        if len(netlist.drivers.get(out_port, [])) != 1:
            drivers = ", ".join(f"{inst}/{pin}" for inst, pin in netlist.drivers.get(out_port, []))
            problems.append(f"{out_port} has {len(netlist.drivers.get(out_port, []))} drivers ({drivers})")

        chain = []
        net, inverted = f"scan_in[{index}]", 0
        ended = False
        while not ended:
            reached = netlist.reach(net, inverted)
            scan_pins = [(inst, pol) for _net, inst, pin, pol in reached
                         if pin == "SCD" and inst in flops]
            ports = [(n, pol) for n, inst, _pin, pol in reached
                     if inst is None and n.startswith("scan_out[")]
            where = chain[-1] if chain else f"scan_in[{index}]"
            if len(scan_pins) > 1:
                problems.append(f"chain {index} forks after {where} into "
                                + ", ".join(inst for inst, _ in scan_pins[:4]))
                break
            if scan_pins:
                flop, inverted = scan_pins[0]
                if flop in chained:
                    problems.append(f"chain {index} reaches {flop} again, "
                                    f"already on chain {chained[flop]}")
                    break
                chained[flop] = index
                chain.append(flop)
                if "Q" in netlist.pins[flop]:
                    net = netlist.pins[flop]["Q"]
                elif "Q_N" in netlist.pins[flop]:
                    net, inverted = netlist.pins[flop]["Q_N"], inverted ^ 1
                else:
                    problems.append(f"chain {index} stops at {flop}, which drives nothing")
                    break
                continue
            if [n for n, _ in ports] != [f"scan_out[{index}]"]:
                problems.append(f"chain {index} ends after {where} at "
                                + (", ".join(n for n, _ in ports) or "no scan_out port"))
                break
            inverted = ports[0][1]
            ended = True
        chains.append((chain, inverted, ended))

    for index, (chain, _inverted, _ended) in enumerate(chains):
        roots = {netlist.clock_root(netlist.pins[flop].get("CLK")) for flop in chain}
        if roots and roots != {CHAIN_CLOCKS[index]}:
            problems.append(f"chain {index} is clocked from {sorted(map(str, roots))}, "
                            f"expected {CHAIN_CLOCKS[index]} only")

    loose = sorted(flops - set(chained))
    if loose:
        problems.append(f"{len(loose)} of {len(flops)} scan flops are on no chain, "
                        f"first {', '.join(loose[:3])}")
    return chains, problems, len(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="stitched database (.odb) or netlist (.v)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    started = time.time()
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        for path in (CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v", TESTBENCH, SRAM_MODEL):
            if not path.is_file():
                raise CheckError(f"no such file {path}")
        iverilog, vvp = tool("iverilog"), tool("vvp")

        netlist_path = netlist_from(args.design, args.work, args.timeout)
        chains, problems, flop_count = trace_chains(Netlist(netlist_path))
        for index, (chain, inverted, ended) in enumerate(chains):
            print(f"scan_shift: chain {index} traced {len(chain)} flops"
                  + (", inverting" if inverted else "") + ("" if ended else ", incomplete"))
        print(f"scan_shift: {sum(len(c) for c, _, _ in chains)} of {flop_count} scan flops on chains")
        for problem in problems:
            print(f"scan_shift: {problem}")

        # Simulate whatever was traced, so that a structural fault still shows
        # its effect on the shift.
        if not all(ended for _, _, ended in chains):
            raise CheckError("not every chain could be traced to its scan_out port")
        chain_file = args.work / "chains.hex"
        chain_file.write_text("".join(f"{(inverted << 16) | len(chain):08x}\n"
                                      for chain, inverted, _ in chains))

        image = args.work / "scan_shift.vvp"
        image.unlink(missing_ok=True)
        run([iverilog, "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
             "-o", str(image), str(CELLS / "primitives.v"), str(CELLS / "sky130_fd_sc_hd.v"),
             str(SRAM_MODEL), str(netlist_path), str(TESTBENCH)],
            args.work / "compile.log", args.timeout)
        output = run([vvp, "-n", str(image), f"+chains={chain_file}"],
                     args.work / "simulate.log", args.timeout)

        for line in output.splitlines():
            if line.startswith("scan_shift:"):
                print(line)
        summary = re.search(r"^scan_shift: chains (\d+) checked (\d+) mismatches (\d+)$", output, re.M)
        if summary is None:
            raise CheckError(f"no summary line in {args.work / 'simulate.log'}")
        checked, mismatches = int(summary.group(2)), int(summary.group(3))
        if checked == 0:
            raise CheckError("the simulation checked no bits")
        if mismatches or problems:
            raise CheckError(f"{mismatches} of {checked} shifted bits wrong, "
                             f"{len(problems)} structural problems")
    except CheckError as error:
        print(f"scan_shift: FAIL {error} ({time.time() - started:.0f} s)")
        return 1

    print(f"scan_shift: PASS {checked} bits through {CHAINS} chains "
          f"({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
