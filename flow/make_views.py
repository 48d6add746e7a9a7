#!/usr/bin/env python3
"""Run-time copies of the SRAM views, written under build/views."""

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"


def kit_paths(pdk_root):
    base = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    return (os.path.join(base, "lef", MACRO + ".lef"),
            os.path.join(base, "lib", MACRO + "_TT_1p8V_25C.lib"))


def add_antenna(lef_text):
    # The kit LEF gives no gate area on the SRAM inputs, so the antenna
    # checker would never see the long nets into them.
    out = []
    pin = None
    direction = None
    added = 0
    for line in lef_text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, direction = words[1], None
        elif pin and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif pin and words[:1] == ["ANTENNAGATEAREA"]:
            raise SystemExit(f"{pin} already has an antenna gate area")
        elif pin and words[:1] == ["PORT"] and direction == "INPUT":
            out.append(ANTENNA_LINE)
            added += 1
        elif words[:2] == ["END", pin]:
            pin = None
        out.append(line)
    return "".join(out), added


def drop_slew_limit(lib_text):
    # The 0.04 ns input limit is below what any cell drives; the pins are
    # held to the SDC's max_transition instead.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    text, removed = pattern.subn("", lib_text)
    return text, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    lef_path, lib_path = kit_paths(args.pdk_root)
    with open(lef_path) as handle:
        lef_text, added = add_antenna(handle.read())
    with open(lib_path) as handle:
        lib_text, removed = drop_slew_limit(handle.read())

    inputs = len(re.findall(r"DIRECTION INPUT", lef_text))
    if added == 0 or added != inputs:
        sys.exit(f"antenna area added to {added} of {inputs} input pins")
    if removed == 0 or re.search(r"max_transition\s*:\s*0\.04", lib_text):
        sys.exit("the 0.04 ns limit is still in the Liberty copy")

    os.makedirs(args.out, exist_ok=True)
    lef_out = os.path.join(args.out, MACRO + ".lef")
    lib_out = os.path.join(args.out, MACRO + "_TT_1p8V_25C.lib")
    with open(lef_out, "w") as handle:
        handle.write(lef_text)
    with open(lib_out, "w") as handle:
        handle.write(lib_text)
    print(f"{lef_out}: antenna gate area on {added} input pins")
    print(f"{lib_out}: {removed} max_transition limits of 0.04 ns removed")


if __name__ == "__main__":
    main()
