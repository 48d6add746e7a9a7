#!/usr/bin/env python3
"""Holds an ECO revision's SDCs to its hold uncertainty, transition limit and crossings.

    check_eco_sdc.py --config signoff/shimoni_eco.toml --db ECO/6_final.odb
    check_eco_sdc.py --config signoff/shimoni_eco2.toml --netlist SYNTH/1_2_yosys.v \\
        --crossing clk 'u_apb_registers/u_fade_toggle_sync/*/D'

Each mode's SDC files, as the configuration lists them, are read in one
OpenROAD session on the layout or the linked netlist, and the constraints as
the timer holds them (write_sdc) are compared: every clock needs a hold
uncertainty of at least 0.060 ns, and the design a maximum transition of at
most 1.0 ns, with no looser value on a port, pin or clock. Each --crossing
names a launching clock and the D pins of a crossing. These pins must exist,
and each must carry the crossing bound of 12.2 ns (-ignore_clock_latency)
and a hold false path from that clock in every mode. A warning while the SDC
is read fails too. Exit 1 on a miss, 2 when a mode, a file, a tool or a line
of the written SDC can't be read.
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
CROSSING_NS = 12.2

SESSION = """
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty {views}/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
{design}
unset -nocomplain ::env(SHIMONI_FLOW_SDC)
set ::clock_tree_built 1
utl::teeStringBegin
foreach file {{{sdc}}} {{ source $file }}
set log [utl::teeStringEnd]
foreach line [regexp -all -inline -line {{^\\[(?:WARNING|ERROR) STA-\\d+\\].*$}} $log] {{
  puts "sdc warning: $line"
}}
puts "clocks: [lmap clock [all_clocks] {{ get_name $clock }}]"
{crossings}
write_sdc -no_timestamp -digits 6 {out}
puts "written"
"""

DATABASE = "read_db {db}"

NETLIST = """
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_lef {views}/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_verilog {netlist}
link_design {top}
"""

CROSSING_PINS = """
foreach pin [get_pins -quiet {{{patterns}}}] {{ puts "crossing {index} [get_full_name $pin]" }}
"""

UNCERTAINTY = re.compile(r"set_clock_uncertainty\s+(?P<sides>(?:-(?:setup|hold|rise|fall)\s+)*)"
                         r"(?P<value>[-0-9.e]+)\s+(?P<target>.*)$")
TRANSITION = re.compile(r"set_max_transition\s+(?:-(?:clock_path|data_path|rise|fall)\s+)*"
                        r"(?P<value>[-0-9.e]+)\s+(?P<target>.*)$")
CLOCKS = re.compile(r"\[get_clocks\s+\{?([^\]}]+)\}?\]")
PINS = re.compile(r"\[get_pins\s+(?:\{([^}]*)\}|([^\]\s]+))\]")
OPTION = re.compile(r"\s+(?=-[a-z_]+(?:\s|$))")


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


def written(mode, files, design, views, crossings, openroad):
    for file in files:
        if not Path(file).is_file():
            could_not_run(f"mode {mode}: {file} is missing")
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / f"{mode}.sdc"
        script = Path(folder) / "session.tcl"
        queries = "".join(CROSSING_PINS.format(index=index, patterns=" ".join(patterns))
                          for index, (_clock, patterns) in enumerate(crossings))
        script.write_text(SESSION.format(views=views, design=design, sdc=" ".join(files),
                                         crossings=queries, out=out))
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
        warnings = re.findall(r"^sdc warning: (.*)$", result.stdout, re.M)
        pins = [set() for _ in crossings]
        for index, name in re.findall(r"^crossing (\d+) (.*)$", result.stdout, re.M):
            pins[int(index)].add(name.strip())
        return match.group(1).split(), warnings, pins, out.read_text().splitlines()


def statements(lines):
    """The written SDC's commands, each joined from its continued lines."""
    joined = []
    current = ""
    for line in lines:
        current += line.rstrip()
        if current.endswith("\\"):
            current = current[:-1] + " "
            continue
        if current.strip():
            joined.append(current.strip())
        current = ""
    if current.strip():
        joined.append(current.strip())
    return joined


def exception(mode, statement):
    """Command, flags, launching clocks and target pins of a path exception."""
    parts = OPTION.split(statement)
    command, options = parts[0], {}
    for part in parts[1:]:
        name, _, rest = part.partition(" ")
        options[name] = rest.strip()
    value = None
    if command == "set_max_delay":
        last = statement.split()[-1]
        try:
            value = float(last)
        except ValueError:
            could_not_run(f"mode {mode}: unread line: {statement[:200]}")
    launch = options.get("-from", "")
    clocks = set() if "get_pins" in launch or "get_cells" in launch or "get_ports" in launch \
        else {name for names in CLOCKS.findall(launch) for name in names.split()}
    pins = {braced or plain for braced, plain in PINS.findall(options.get("-to", ""))}
    return command, set(options), value, clocks, pins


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


def judge_crossings(mode, crossings, found, lines):
    failures = []
    exceptions = [exception(mode, statement) for statement in statements(lines)
                  if statement.startswith(("set_max_delay", "set_false_path"))]
    for (clock, patterns), pins in zip(crossings, found):
        label = f"{mode}: crossing from {clock} to {' '.join(patterns)}"
        if not pins:
            failures.append(f"{label} matches no pin")
            continue
        bounded, held, cut = set(), set(), set()
        for command, flags, value, launch, targets in exceptions:
            if clock not in launch or flags & {"-through", "-rise_through", "-fall_through"}:
                continue
            if flags & {"-rise_to", "-fall_to", "-rise_from", "-fall_from"}:
                continue
            if command == "set_max_delay" and "-ignore_clock_latency" in flags \
                    and abs(value - CROSSING_NS) < 1e-6 and not flags & {"-rise", "-fall"}:
                bounded |= targets
            elif command == "set_false_path" and flags & {"-hold"} and "-setup" not in flags:
                held |= targets
            elif command == "set_false_path" and not flags & {"-hold", "-setup"}:
                cut |= targets
        unbounded = sorted(pins - bounded)
        unheld = sorted(pins - held)
        freed = sorted(pins & cut)
        if unbounded:
            failures.append(f"{label}: {len(unbounded)} of {len(pins)} pins lack the {CROSSING_NS:g} ns "
                            f"bound, first {unbounded[0]}")
        if unheld:
            failures.append(f"{label}: {len(unheld)} of {len(pins)} pins lack the hold false path, "
                            f"first {unheld[0]}")
        if freed:
            failures.append(f"{label}: {len(freed)} pins are on a full false path, first {freed[0]}")
        print(f"{mode}: crossing from {clock} to {' '.join(patterns)}: {len(pins)} pins, "
              f"{len(pins) - len(unbounded)} bounded, {len(pins) - len(unheld)} with hold false path")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/shimoni_eco.toml")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--db", help="a routed database of the design")
    design.add_argument("--netlist", help="a synthesised netlist of the design, linked flat")
    parser.add_argument("--top", default="shimoni", help="top module of --netlist")
    parser.add_argument("--crossing", nargs=2, action="append", default=[], metavar=("CLOCK", "PINS"),
                        help="launching clock and D pin patterns of a crossing that needs the bound")
    parser.add_argument("--views", default="build/views", help="run-time SRAM views")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()
    source = args.db or args.netlist
    if not Path(source).is_file():
        could_not_run(f"{source} is missing")
    if "PDK_ROOT" not in os.environ:
        could_not_run("PDK_ROOT is not set")
    if args.db:
        session = DATABASE.format(db=args.db)
    else:
        session = NETLIST.format(views=args.views, netlist=args.netlist, top=args.top)
    crossings = [(clock, pins.split()) for clock, pins in args.crossing]
    if any(not patterns for _clock, patterns in crossings):
        could_not_run("a --crossing names no pins")

    failures = []
    for mode, files in modes(args.config):
        clocks, warnings, found, lines = written(mode, files, session, args.views, crossings, args.openroad)
        failures += [f"{mode}: {warning}" for warning in warnings]
        failures += judge(mode, clocks, lines)
        failures += judge_crossings(mode, crossings, found, lines)
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL eco constraints" if failures else "PASS eco constraints")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
