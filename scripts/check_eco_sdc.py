#!/usr/bin/env python3
"""Holds the production revision's SDCs to its hold uncertainty and transition limit.

    check_eco_sdc.py --config signoff/shimoni_eco.toml --db ECO/6_final.odb

Each mode's SDC files, as the configuration lists them, are read in one
OpenROAD session on the layout, and the constraints as the timer holds them
(write_sdc) are compared: every clock needs a hold uncertainty of at least
0.060 ns, and the design a maximum transition of at most 1.0 ns, with no
looser value on a port, pin or clock. Exit 1 on a miss, 2 when a mode, a
file, a tool or a line of the written SDC can't be read.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

HOLD_NS = 0.060
TRANSITION_NS = 1.0

SESSION = """
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty {views}/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db {db}
unset -nocomplain ::env(SHIMONI_FLOW_SDC)
set ::clock_tree_built 1
foreach file {{{sdc}}} {{ source $file }}
puts "clocks: [lmap clock [all_clocks] {{ get_name $clock }}]"
write_sdc -no_timestamp -digits 6 {out}
puts "written"
"""

UNCERTAINTY = re.compile(r"set_clock_uncertainty\s+(?P<sides>(?:-(?:setup|hold|rise|fall)\s+)*)"
                         r"(?P<value>[-0-9.e]+)\s+(?P<target>.*)$")
TRANSITION = re.compile(r"set_max_transition\s+(?:-(?:clock_path|data_path|rise|fall)\s+)*"
                        r"(?P<value>[-0-9.e]+)\s+(?P<target>.*)$")
CLOCKS = re.compile(r"\[get_clocks\s+\{?([^\]}]+)\}?\]")


def could_not_run(text):
    print(f"check_eco_sdc: {text}", file=sys.stderr)
    sys.exit(2)


def modes(config):
    try:
        data = tomllib.loads(Path(config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        could_not_run(f"can't read {config} ({error})")
    found = [(mode.get("name"), mode.get("sdc", [])) for mode in data.get("mode", [])]
    if not found or any(not name or not files for name, files in found):
        could_not_run(f"{config} names no mode with its SDC")
    return found


def written(mode, files, db, views, openroad):
    for file in files:
        if not Path(file).is_file():
            could_not_run(f"mode {mode}: {file} is missing")
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / f"{mode}.sdc"
        script = Path(folder) / "session.tcl"
        script.write_text(SESSION.format(views=views, db=db, sdc=" ".join(files), out=out))
        try:
            result = subprocess.run([openroad, "-no_splash", "-exit", str(script)], capture_output=True,
                                    text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            could_not_run(f"mode {mode}: openroad did not finish ({error})")
        if result.returncode != 0 or "\nwritten" not in result.stdout or not out.is_file():
            tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
            could_not_run(f"mode {mode}: the session failed: " + " | ".join(tail))
        match = re.search(r"^clocks: (.*)$", result.stdout, re.M)
        if not match or not match.group(1).split():
            could_not_run(f"mode {mode}: no clock defined")
        return match.group(1).split(), out.read_text().splitlines()


def judge(mode, clocks, lines):
    failures = []
    hold = {}
    transitions = []
    for line in lines:
        line = line.strip()
        if line.startswith("set_clock_uncertainty"):
            match = UNCERTAINTY.match(line)
            if not match or "-from" in line or "-to" in line:
                could_not_run(f"mode {mode}: unread line: {line}")
            sides = match.group("sides").split()
            if "-setup" in sides and "-hold" not in sides:
                continue
            target = match.group("target")
            names = " ".join(CLOCKS.findall(target)) if "[" in target else target.strip("{} ")
            if not names or "[" in names:
                could_not_run(f"mode {mode}: uncertainty on no clock: {line}")
            for clock in names.split():
                hold[clock] = float(match.group("value"))
        elif line.startswith("set_max_transition"):
            match = TRANSITION.match(line)
            if not match:
                could_not_run(f"mode {mode}: unread line: {line}")
            transitions.append((float(match.group("value")), match.group("target")))

    for clock in clocks:
        value = hold.get(clock)
        if value is None:
            failures.append(f"{mode}: clock {clock} has no hold uncertainty")
        elif value < HOLD_NS - 1e-9:
            failures.append(f"{mode}: clock {clock} hold uncertainty {value:.3f} ns (at least {HOLD_NS:.3f})")
    design = [value for value, target in transitions if "current_design" in target]
    if not design:
        failures.append(f"{mode}: no maximum transition on the design")
    for value, target in transitions:
        if value > TRANSITION_NS + 1e-9:
            failures.append(f"{mode}: maximum transition {value:g} ns on {target} (at most {TRANSITION_NS:g})")
    summary = ", ".join(f"{clock} {hold[clock]:.3f}" for clock in clocks if clock in hold)
    print(f"{mode}: hold uncertainty {summary} ns; maximum transition "
          f"{', '.join(f'{value:g}' for value, _ in transitions) or 'none'} ns")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/shimoni_eco.toml")
    parser.add_argument("--db", required=True, help="a routed database of the design")
    parser.add_argument("--views", default="build/views", help="run-time SRAM views")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()
    if not Path(args.db).is_file():
        could_not_run(f"{args.db} is missing")
    if "PDK_ROOT" not in os.environ:
        could_not_run("PDK_ROOT is not set")

    failures = []
    for mode, files in modes(args.config):
        clocks, lines = written(mode, files, args.db, args.views, args.openroad)
        failures += judge(mode, clocks, lines)
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL eco constraints" if failures else "PASS eco constraints")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
