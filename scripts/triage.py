#!/usr/bin/env python3
"""Worst setup paths of a placed shimoni database at ss, traced back to the RTL.

    scripts/triage.py --db build/flow/.../3_place.odb [--paths 20]
    scripts/triage.py --report timing.rpt       (a saved 'report_checks -format full' text)

Prints slack, start and end registers, the RTL file and line that load each,
and the module holding most of the path's delay.
"""

import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import tempfile

TCL = r"""
unset -nocomplain ::env(SHIMONI_FLOW_SDC)
read_db {db}
read_liberty {kit}/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty {sram_lib}
read_sdc {sdc}
source {flow_home}/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
puts "=== paths"
report_checks -path_delay max -group_path_count {paths} -endpoint_path_count 1 -format full -digits 3
puts "=== end"
"""


def run_timing(args):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    script = TCL.format(db=args.db, kit=kit, sdc=args.sdc, paths=args.paths,
                        sram_lib=args.sram_lib, flow_home=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["openroad", "-no_splash", "-exit", handle.name],
                            capture_output=True, text=True)
    os.unlink(handle.name)
    text = result.stdout
    if result.returncode != 0 or "=== end" not in text:
        sys.exit(f"openroad failed ({result.returncode}):\n{result.stderr[-2000:]}{text[-2000:]}")
    return text[text.index("=== paths"):text.index("=== end")]


def parse_paths(text):
    """Paths of a full report: start, end, slack and the (pin, increment) lines."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not (start and end and slack):
            continue
        steps = []
        arrival = block.split("data arrival time")[0]
        for line in arrival.splitlines():
            match = re.match(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if match:
                steps.append((match.group(3), float(match.group(1)), match.group(4)))
        paths.append({"start": start.group(1), "end": end.group(1),
                      "slack": float(slack.group(1)), "steps": steps})
    return paths


class Rtl:
    """Modules, instances and register assignments of the RTL."""

    def __init__(self, folder, top):
        self.files = {}
        self.children = collections.defaultdict(dict)
        self.top = top
        for path in sorted(glob.glob(os.path.join(folder, "*.sv"))):
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"^\s*module\s+(\w+)", text, re.M):
                self.files[match.group(1)] = path
        for module, path in self.files.items():
            with open(path) as handle:
                text = self.module_text(handle.read(), module)
            pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\("
            for match in re.finditer(pattern, text, re.M):
                kind, name = match.group(1), match.group(2)
                if kind in self.files:
                    self.children[module][name] = kind

    @staticmethod
    def module_text(text, module):
        start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
        end = text.find("endmodule", start.start())
        return text[start.start():end]

    def module_of(self, path):
        """Module type of an instance path such as u_core_control/u_sync."""
        module = self.top
        for part in path:
            part = re.sub(r"\[\d+\]$", "", part)
            if part in self.children[module]:
                module = self.children[module][part]
            else:
                break
        return module

    def locate(self, name):
        """RTL file:line that loads the register or drives the port of a name."""
        if "/" not in name:
            port = re.sub(r"\[\d+\]$", "", name)
            return self.find_line(self.top, rf"\b(input|output)\b.*\b{port}\b"), self.top
        parts = name.split("/")
        leaf = parts[-1]
        hierarchy = parts[:-1]
        module = self.module_of(hierarchy)
        if leaf in ("CLK", "D", "Q") or re.match(r"[A-Z_]+\d*$", leaf):
            leaf = parts[-2] if len(parts) > 1 else leaf
            hierarchy = parts[:-2]
            module = self.module_of(hierarchy)
        register = re.sub(r"\$.*$", "", leaf)
        register = re.sub(r"(\[\d+\])+$", "", register).split(".")[-1]
        line = self.find_line(module, rf"\b{re.escape(register)}\b(\s*\[[^\]]*\])*\s*<=")
        if line is None:
            line = self.find_line(module, rf"\b{re.escape(register)}\b")
        return line, module

    def find_line(self, module, pattern):
        path = self.files.get(module)
        if path is None:
            return None
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                if re.search(pattern, text):
                    return f"{os.path.relpath(path)}:{number}"
        return None


def hierarchy_of(pin, rtl):
    parts = pin.split("/")
    return rtl.module_of(parts[:-2]) if len(parts) > 2 else rtl.top


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--report")
    parser.add_argument("--sdc", default="constraints/shimoni_func.sdc")
    parser.add_argument("--sram-lib", default="build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="shimoni")
    parser.add_argument("--paths", type=int, default=20)
    args = parser.parse_args()

    if args.report:
        with open(args.report) as handle:
            text = handle.read()
    else:
        text = run_timing(args)
    paths = parse_paths(text)
    if not paths:
        sys.exit("no paths found in the report")
    rtl = Rtl(args.rtl, args.top)
    if not rtl.files:
        sys.exit(f"no RTL modules found in {args.rtl}")

    print(f"{'slack':>7}  {'start':<44} {'end':<44} {'start RTL':<28} {'end RTL':<28} most delay in")
    for path in sorted(paths, key=lambda p: p["slack"]):
        start_line, _ = rtl.locate(path["start"])
        end_line, _ = rtl.locate(path["end"])
        delay = collections.Counter()
        for pin, increment, _ in path["steps"]:
            delay[hierarchy_of(pin, rtl)] += increment
        module, most = delay.most_common(1)[0] if delay else ("?", 0.0)
        total = sum(delay.values())
        share = f"{module} ({most:.2f} of {total:.2f} ns)"
        print(f"{path['slack']:>7.3f}  {path['start'][:44]:<44} {path['end'][:44]:<44} "
              f"{str(start_line):<28} {str(end_line):<28} {share}")


if __name__ == "__main__":
    main()
