#!/usr/bin/env python3
"""Counts what the production ECO must fix, from the TSVs of eco/measure.tcl.

    size.py build/eco/e0

Nets over the transition limit at ss are classed by their source through
buffers and inverters and by their loads. Exit 2 when a TSV is missing or
holds a line that can't be read.
"""

import collections
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
SLOW = "ss_100C_1v60"
FAST = ("ff_n40C_1v95", "tt_025C_1v80")
CLASSES = ("scan enable", "resets", "CORDIC control", "clock", "others")


def net_class(name, signal, root, loads):
    pins = collections.Counter()
    for pin, count in zip(loads.split()[::2], loads.split()[1::2]):
        pins[pin] += int(count)
    total = sum(count for pin, count in pins.items() if pin != "DIODE") or 1
    if signal == "CLOCK" or re.match(r"port (apb_)?clk$", root) or pins["CLK"] + pins["GATE_N"] > total / 2:
        return "clock"
    if root == "port scan_en" or pins["SCE"] > total / 2:
        return "scan enable"
    if re.match(r"port (apb_)?rst_n$", root) or re.match(r"u_(core|apb)_reset/", root) \
            or pins["RESET_B"] + pins["SET_B"] > total / 2:
        return "resets"
    if name.startswith("u_cordic_") and (re.search(r"/valid", root) or pins["DE"] > total / 2):
        return "CORDIC control"
    return "others"


def read(path):
    if not path.is_file():
        raise SystemExit(f"size: {path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] in ("worst", "hold", "setup") and len(fields) >= 3:
            rows.append(fields)
        elif fields[0] == "slew" and len(fields) == 10:
            rows.append(fields)
        else:
            print(f"size: {path}:{number} can't be read", file=sys.stderr)
            sys.exit(2)
    return rows


def main():
    if len(sys.argv) != 2:
        print("usage: size.py FOLDER", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])
    print(f"transition over the limit at {SLOW}, nets (pins)")
    for mode in MODES:
        nets = {}
        for fields in read(folder / f"{mode}.{SLOW}.tsv"):
            if fields[0] != "slew":
                continue
            _, pin, slew, limit, name, signal, driver, count, loads, root = fields
            entry = nets.setdefault(name, {"pins": set(), "worst": 0.0, "fanout": int(count),
                                           "class": net_class(name, signal, root, loads)})
            entry["pins"].add(pin)
            entry["worst"] = max(entry["worst"], float(slew))
        by_class = collections.Counter(entry["class"] for entry in nets.values())
        pins = collections.Counter()
        for entry in nets.values():
            pins[entry["class"]] += len(entry["pins"])
        worst = max((entry["worst"] for entry in nets.values()), default=0.0)
        cells = ", ".join(f"{kind} {by_class[kind]} ({pins[kind]})" for kind in CLASSES)
        print(f"  {mode}: {len(nets)} nets, worst {worst:.3f} ns: {cells}")
        for name, entry in sorted(nets.items(), key=lambda item: -item[1]["fanout"])[:8]:
            print(f"    {entry['class']:15} {name} fanout {entry['fanout']} worst {entry['worst']:.3f}")

    print("hold endpoints below 0 with the revised uncertainty")
    for mode in MODES:
        for corner in FAST + (SLOW,):
            rows = read(folder / f"{mode}.{corner}.tsv")
            worst = {fields[1]: float(fields[2]) for fields in rows if fields[0] == "worst"}
            failing = [fields for fields in rows if fields[0] == "hold" and float(fields[1]) < 0]
            near = [fields for fields in rows if fields[0] == "hold" and float(fields[1]) >= 0]
            setup = [fields for fields in rows if fields[0] == "setup"]
            print(f"  {mode} {corner}: {len(failing)} failing, {len(near)} within 50 ps, "
                  f"worst hold {worst['hold']:+.3f} ns, worst setup {worst['setup']:+.3f} ns "
                  f"({len(setup)} setup endpoints below 0)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
