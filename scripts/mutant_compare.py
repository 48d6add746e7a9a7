#!/usr/bin/env python3
# usage: python3 scripts/mutant_compare.py --mutants-dir build/signoff/function [--mutants 2,15] [--seeds 1,2] [--cycles 500000]
"""Sign-off's mutants next to the unmutated RTL on one random stimulus, first output difference per run."""

import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests/compare_tb.sv"
CSV_HEADER = ["number", "draw", "verdict", "run", "change"]
VERDICTS = {"caught", "survived", "equivalent", "set aside"}
PORTS = ["clk", "rst_n", "s_axis_tdata", "s_axis_tvalid", "s_axis_tlast", "m_axis_tdata", "m_axis_tvalid",
         "m_axis_tlast", "apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr",
         "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr", "test_mode", "scan_en", "scan_in", "scan_out"]
STARTS = {"zeros": 0, "ones": 1}


class CompareError(Exception):
    pass


def mutants_folder(path):
    for folder in (path / "mutants", path):
        if (folder / "mutants.csv").is_file():
            return folder
    raise CompareError(f"no mutants.csv in {path} or {path / 'mutants'}")


def read_mutants(table):
    mutants = {}
    with open(table, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != CSV_HEADER:
        raise CompareError(f"{table}: header is not {','.join(CSV_HEADER)}")
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(CSV_HEADER) or not row[0].isdigit() or row[2] not in VERDICTS:
            raise CompareError(f"{table}:{line}: cannot read {row}")
        mutants[int(row[0])] = dict(zip(CSV_HEADER, row))
    if not mutants:
        raise CompareError(f"{table} lists no mutant")
    return mutants


def choose(text, mutants):
    chosen = []
    for item in text.split(","):
        item = item.strip()
        if item in ("survived", "caught", "equivalent"):
            chosen += [number for number, row in mutants.items() if row["verdict"] == item]
        elif item == "all":
            chosen += list(mutants)
        elif item.isdigit() and int(item) in mutants:
            chosen.append(int(item))
        else:
            raise CompareError(f"mutant {item!r} is not in mutants.csv")
    return list(dict.fromkeys(chosen))


def numbers(text, name):
    try:
        values = [int(item) for item in text.split(",")]
    except ValueError:
        raise CompareError(f"--{name} takes numbers separated by commas, not {text!r}")
    if not values or min(values) < 0:
        raise CompareError(f"--{name} {text!r} gives no usable number")
    return values


# The mutant netlist is renamed so that it can stand beside the RTL's own shimoni.
def renamed_netlist(folder, out):
    netlist = (folder / "mutated.v").read_text()
    header = re.search(r"^module shimoni\(([^)]*)\);", netlist, re.M)
    select = re.search(r"^module signoff_select\(output \[(\d+):0\] on\);", netlist, re.M)
    if not header or not select:
        raise CompareError(f"{folder / 'mutated.v'} has no module shimoni or signoff_select")
    ports = [port.strip() for port in header.group(1).split(",")]
    if ports != PORTS:
        raise CompareError(f"{folder / 'mutated.v'}: ports {ports} differ from the comparison bench's")

    netlist = netlist.replace("module shimoni(", "module shimoni_mutant(", 1)
    netlist = re.sub(r"\bsignoff_select\b", "shimoni_mutant_select", netlist)
    out.write_text(netlist)
    return int(select.group(1)) + 1


def design_sources(design):
    try:
        settings = json.loads(design.read_text())
        files = [ROOT / name for name in settings["files"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CompareError(f"cannot read the RTL list of {design}: {error}")
    if settings.get("language", "systemverilog").lower() not in ("systemverilog", "verilog"):
        raise CompareError(f"{design}: language {settings['language']} is not supported here")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CompareError(f"{design} names missing files: {' '.join(missing)}")
    options = [f"-I{ROOT / folder}" for folder in settings.get("inc") or []]
    for name, value in (settings.get("defines") or {}).items():
        options.append(f"-D{name}" if value is None else f"-D{name}={value}")
    return files, options


def build(folder, design, work, jobs):
    work.mkdir(parents=True, exist_ok=True)
    count = renamed_netlist(folder, work / "mutant.v")
    files, options = design_sources(design)
    models = folder / "models.v"
    if not models.is_file():
        raise CompareError(f"no models.v in {folder}")

    # Both designs start from the same all-zero or all-one state that the
    # run selects, because a random start differs between RTL and netlist.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "-Wno-TIMESCALEMOD",
               "-Wwarn-PINMISSING", "-Werror-PINMISSING", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "compare_tb", "--Mdir", str(work / "obj"), "-o", "compare",
               *options, str(models), *map(str, files), str(work / "mutant.v"), str(TESTBENCH)]
    # A build over an earlier one fails in make, so the object folder starts empty.
    shutil.rmtree(work / "obj", ignore_errors=True)
    log = work / "build.log"
    (work / "build.log.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    started = time.monotonic()
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CompareError(f"verilator exited with {result.returncode}, see {log}")
    print(f"built {work / 'obj/compare'} in {time.monotonic() - started:.0f} s")
    return work / "obj/compare", count


def simulate(binary, work, mutant, select, seed, args):
    name = f"{mutant}_seed{seed}"
    command = [str(binary), f"+seed={seed}", f"+cycles={args.cycles}", f"+profile={args.profile}",
               f"+signoff_mutant={select}", "+verilator+seed+1", f"+verilator+rand+reset+{STARTS[args.start]}"]
    log = work / "runs" / f"{name}.log"
    (work / "runs" / f"{name}.log.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    timeout = 120 + args.cycles / 1000
    started = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return dict(mutant=mutant, seed=seed, result="error", detail=f"timed out after {timeout:.0f} s", log=log)
    seconds = time.monotonic() - started

    lines = log.read_text().splitlines()
    difference = [line for line in lines if line.startswith("DIFFERENCE ")]
    same = [line for line in lines if line == f"SAME {args.cycles} cycles"]
    stimulus = [line.removeprefix("STIMULUS ") for line in lines if line.startswith("STIMULUS ")]
    if result.returncode != 0 or len(difference) + len(same) != 1 or len(stimulus) != 1:
        return dict(mutant=mutant, seed=seed, result="error", seconds=seconds, log=log,
                    detail=f"exit {result.returncode}, no single verdict line")
    if difference:
        return dict(mutant=mutant, seed=seed, result="differs", seconds=seconds, log=log,
                    detail=difference[0].removeprefix("DIFFERENCE "), stimulus=stimulus[0])
    return dict(mutant=mutant, seed=seed, result="same", seconds=seconds, log=log,
                detail=f"no difference in {args.cycles} clk cycles", stimulus=stimulus[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants-dir", type=Path, default=ROOT / "build/signoff/function",
                        help="sign-off's out folder, or its mutants folder")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design.json whose RTL is the unmutated side")
    parser.add_argument("--mutants", default="survived",
                        help="numbers, or survived, caught, equivalent, all, separated by commas")
    parser.add_argument("--seeds", default="1,2,3,4")
    parser.add_argument("--cycles", type=int, default=500000, help="clk cycles per run")
    parser.add_argument("--profile", choices=["mixed", "config_reset", "core_reset"], default="mixed",
                        help="config_reset: APB resets after half the THRESHOLD and SCALE writes; "
                             "core_reset: core resets 150 to 800 cycles apart, with 4000 to 12000 after one in six")
    parser.add_argument("--start", choices=sorted(STARTS), default="ones",
                        help="state of every register and memory bit before the first reset")
    parser.add_argument("--no-control", action="store_true",
                        help="skip the run of the netlist with no mutant on")
    parser.add_argument("--work", type=Path, default=ROOT / "build/mutant_compare")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--csv", type=Path, help="results table to write")
    args = parser.parse_args()

    try:
        if args.cycles < 1000:
            raise CompareError("--cycles must be 1000 or more")
        seeds = numbers(args.seeds, "seeds")
        args.work = args.work.resolve()
        folder = mutants_folder(args.mutants_dir.resolve())
        mutants = read_mutants(folder / "mutants.csv")
        chosen = choose(args.mutants, mutants)
        print(f"mutants from {folder}, RTL from {args.design}")
        if not chosen:
            print(f"no mutant matches {args.mutants!r}, nothing to compare")
            return 0
        binary, count = build(folder, args.design.resolve(), args.work, args.jobs)
        if max(chosen) >= count:
            raise CompareError(f"mutant {max(chosen)} is beyond the {count} of {folder / 'mutated.v'}")
    except (CompareError, OSError) as error:
        print(f"mutant_compare: {error}", file=sys.stderr)
        return 2

    # The control run has no mutant on, so any difference there is the bench's or the flow's.
    runs = [("none", count, seed) for seed in seeds if not args.no_control]
    runs += [(number, number, seed) for number in chosen for seed in seeds]
    (args.work / "runs").mkdir(exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: simulate(binary, args.work, *run, args), runs))

    for row in results:
        row["verdict"] = mutants[row["mutant"]]["verdict"] if row["mutant"] != "none" else "no mutant"
        seconds = f"{row['seconds']:.1f} s" if "seconds" in row else "-"
        print(f"mutant {row['mutant']} ({row['verdict']}) seed {row['seed']}: {row['result']}, {seconds}, {row['detail']}")
        if row["result"] != "error":
            print(f"    {row['stimulus']}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            table = csv.writer(handle)
            table.writerow(["mutant", "verdict", "seed", "cycles", "profile", "start", "result", "seconds", "detail"])
            for row in results:
                table.writerow([row["mutant"], row["verdict"], row["seed"], args.cycles, args.profile, args.start,
                                row["result"], f"{row.get('seconds', 0):.1f}", row["detail"]])

    failed = [row for row in results if row["result"] == "error"]
    control = [row for row in results if row["mutant"] == "none" and row["result"] != "same"]
    for row in failed:
        print(f"mutant_compare: mutant {row['mutant']} seed {row['seed']} did not run: {row['detail']}, "
              f"see {row['log']}", file=sys.stderr)
    for row in control:
        print(f"mutant_compare: the netlist with no mutant on differs from the RTL (seed {row['seed']})",
              file=sys.stderr)
    return 2 if failed or control else 0


if __name__ == "__main__":
    sys.exit(main())
