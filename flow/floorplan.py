"""Floorplan of shimoni, derived from the synthesised netlist.

Run inside OpenROAD on the synthesis database:

    openroad -python -exit flow/floorplan.py --db 1_synth.odb --out DIR

It writes DIR/floorplan.mk (die, core, halos, grid pitches), DIR/macros.tcl
(macro placement and channel blockages), DIR/pins.tcl (pin sides, for
place_pins after the first global placement) and
DIR/floorplan_report.txt with the derivation.
"""

import argparse
import json
import math
import os
import re
import sys

import odb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
TIE = "sky130_fd_sc_hd__conb_1"

# Rows of macros, west to east. Port 0 (bottom and left edge in R0) faces the
# band between the rows, and the control pins of the two right-hand macros of
# each row face one shared channel.
NORTH_ROW = [("u_base_even", "R0"), ("u_base_odd", "MY"), ("u_unwrap_even", "R0")]
SOUTH_ROW = [("u_prev_even", "MX"), ("u_prev_odd", "R180"), ("u_unwrap_odd", "MX")]

# Pin groups by port name. The test group enters through the south channel
# nearer the die's centre, the APB group through the other one.
PIN_GROUPS = [
    ("stream_in", "west", re.compile(r"s_axis_")),
    ("stream_out", "east", re.compile(r"m_axis_")),
    ("apb", "channel", re.compile(r"apb_")),
    ("test", "channel", re.compile(r"(scan_|test_mode$|clk$|rst_n$)")),
]

TARGET_UTILISATION = 0.45
DIE_MARGIN = 10.0          # core to die, for the port-1 pins on the outer edges
HALO = 6.0                 # around every macro, rows are cut there
CHANNEL_MIN, CHANNEL_MAX = 40.0, 60.0
TRACKS_PER_UM = 2.2        # met2 and met4 across a channel, after adjustments and straps
PIN_SPACING = 0.69         # on met2, one and a half tracks
GCELL = 6.9                # 15 met2 tracks
EDGE_OFFSET = 0.8          # pin edge of a macro this far inside a GCell boundary

# power grid
MET4_STRAP = (1.6, 27.6)   # width, pitch (30 met4 tracks)
MET5_STRAP = (1.6, 54.4)   # width, pitch (20 rows, 16 met5 tracks)
SUPPLY = 1.8
SRAM_POWER = 5.0e-3        # W, the specification's figure for each SRAM
SWITCHED_CAP = 4.0e-15     # F per cell per cycle, clock and data together
FREQUENCY = 81.92e6


def um(value, dbu):
    return value / dbu


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def scan_twin(db, name):
    match = re.match(r"(sky130_fd_sc_hd__)(e?df\w+)$", name)
    if not match:
        return None
    twin = db.findMaster(match.group(1) + "s" + match.group(2))
    if twin is None:
        sys.exit(f"flop {name} has no scan twin in the library")
    return twin


def cell_areas(db, block):
    dbu = block.getDbUnitsPerMicron()
    area = {"logic": 0.0, "flops": 0.0, "scan_extra": 0.0, "ties": 0.0}
    counts = {"cells": 0, "flops": 0, "plain_flops": 0, "ties": 0, "tie_loads": 0}
    tie_area = None
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = master.getName()
        size = master.getWidth() * master.getHeight() / dbu ** 2
        counts["cells"] += 1
        twin = scan_twin(db, name)
        if re.match(r"sky130_fd_sc_hd__s?e?df", name):
            counts["flops"] += 1
            area["flops"] += size
        if twin is not None:
            # not replaced yet: sized as its scan twin
            counts["plain_flops"] += 1
            area["scan_extra"] += twin.getWidth() * twin.getHeight() / dbu ** 2 - size
        elif name == TIE:
            counts["ties"] += 1
            tie_area = size
            for term in inst.getITerms():
                if term.isOutputSignal() and term.getNet() is not None:
                    counts["tie_loads"] += sum(
                        1 for load in term.getNet().getITerms() if load.isInputSignal())
        elif not re.match(r"sky130_fd_sc_hd__s?e?df", name):
            area["logic"] += size
    # The floorplan gives every tied input its own tie cell.
    if tie_area is not None:
        area["ties"] = max(counts["tie_loads"], counts["ties"]) * tie_area
    return area, counts


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        parts = inst.getName().split("/")
        names = [name for name, _ in NORTH_ROW + SOUTH_ROW if name in parts]
        if len(names) != 1:
            sys.exit(f"SRAM {inst.getName()} matches {names or 'no planned name'}")
        if names[0] in found:
            sys.exit(f"two SRAMs match {names[0]}")
        found[names[0]] = inst
    missing = [name for name, _ in NORTH_ROW + SOUTH_ROW if name not in found]
    if missing:
        sys.exit(f"no SRAM found for {', '.join(missing)}")
    return found


def pin_sides(master, dbu):
    """Signal pins of the master in R0 by edge: {name: side}."""
    width, height = master.getWidth(), master.getHeight()
    sides = {}
    for term in master.getMTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        box = term.getBBox()
        distances = {"left": box.xMin(), "right": width - box.xMax(),
                     "bottom": box.yMin(), "top": height - box.yMax()}
        sides[term.getName()] = min(distances, key=distances.get)
    return sides


ORIENT_SIDES = {
    "R0": {"left": "left", "right": "right", "bottom": "bottom", "top": "top"},
    "MY": {"left": "right", "right": "left", "bottom": "bottom", "top": "top"},
    "MX": {"left": "left", "right": "right", "bottom": "top", "top": "bottom"},
    "R180": {"left": "right", "right": "left", "bottom": "top", "top": "bottom"},
}


def routed_pins(inst, sides, orient):
    """Connected signal pins of a placed macro by the side they face."""
    counts = {"left": 0, "right": 0, "bottom": 0, "top": 0}
    for term in inst.getITerms():
        name = term.getMTerm().getName()
        if name in sides and term.getNet() is not None:
            counts[ORIENT_SIDES[orient][sides[name]]] += 1
    return counts


def channel_width(routes, pins, halos):
    strap_width, strap_pitch = MET4_STRAP
    # every row segment in a channel must meet a strap of each net
    need = strap_pitch + strap_width + 1.0 + halos * HALO
    need = max(CHANNEL_MIN, need, routes / TRACKS_PER_UM, pins * PIN_SPACING)
    return need


def gcell_error(y, sign):
    """How far an edge lies from EDGE_OFFSET inside a GCell boundary."""
    offset = (sign * y - EDGE_OFFSET) % GCELL
    return min(offset, GCELL - offset)


def plan(db, block, target):
    dbu = block.getDbUnitsPerMicron()
    site = next(s for lib in db.getLibs() for s in lib.getSites() if s.getName() == "unithd")
    site_w, row_h = um(site.getWidth(), dbu), um(site.getHeight(), dbu)
    macros = find_macros(block)
    master = db.findMaster(SRAM)
    macro_w, macro_h = um(master.getWidth(), dbu), um(master.getHeight(), dbu)
    sides = pin_sides(master, dbu)
    tap = db.findMaster(TAP)
    tap_area = um(tap.getWidth(), dbu) * um(tap.getHeight(), dbu)

    # pin groups
    groups = {name: [] for name, _, _ in PIN_GROUPS}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        group = next((g for g, _, pattern in PIN_GROUPS if pattern.match(name)), None)
        if group is None:
            sys.exit(f"port {name} has no side in the floorplan")
        groups[group].append(name)

    # pins of the macros facing each vertical channel
    north, south = dict(NORTH_ROW), dict(SOUTH_ROW)
    facing = {"west": 0, "a": 0, "b": 0}
    for row in (NORTH_ROW, SOUTH_ROW):
        counts = [routed_pins(macros[name], sides, orient) for name, orient in row]
        facing["west"] += counts[0]["left"]
        facing["a"] += counts[0]["right"] + counts[1]["left"]
        facing["b"] += counts[1]["right"] + counts[2]["left"]

    west = snap_up(channel_width(facing["west"], 0, 1), site_w)

    def layout(test_channel):
        widths = {}
        for channel in ("a", "b"):
            pins = len(groups["test"] if channel == test_channel else groups["apb"])
            widths[channel] = snap_up(channel_width(facing[channel] + pins, pins, 2), site_w)
        core_w = west + 3 * macro_w + widths["a"] + widths["b"]
        # The east edge carries the port-1 pins of the east macros, so it sits
        # EDGE_OFFSET inside a GCell too.
        margins = [snap_up(DIE_MARGIN, site_w) + step * site_w
                   for step in range(math.ceil(GCELL / site_w))]
        x0 = min(margins, key=lambda x: gcell_error(x + core_w, 1))
        die_w = snap_up(x0 + core_w + DIE_MARGIN, site_w)
        centre = die_w / 2
        starts = [x0 + west, x0 + west + macro_w + widths["a"],
                  x0 + west + 2 * macro_w + widths["a"] + widths["b"]]
        mouths = {"a": (starts[0] + macro_w, starts[1]), "b": (starts[1] + macro_w, starts[2])}
        distance = {c: abs((lo + hi) / 2 - centre) for c, (lo, hi) in mouths.items()}
        return widths, x0, core_w, die_w, starts, mouths, distance

    choice = None
    for test_channel in ("a", "b"):
        candidate = layout(test_channel)
        other = "b" if test_channel == "a" else "a"
        if candidate[6][test_channel] <= candidate[6][other]:
            choice = (test_channel, candidate)
            break
    if choice is None:
        sys.exit("neither south channel is nearer the centre with the test pins in it")
    test_channel, (widths, x0, core_w, die_w, starts, mouths, distance) = choice
    apb_channel = "b" if test_channel == "a" else "a"

    # area to place: logic, scan flops, ties and taps
    area, counts = cell_areas(db, block)
    cells = area["logic"] + area["flops"] + area["scan_extra"] + area["ties"]
    tap_density = tap_area / (2 * 14.0 * row_h)    # tapcell -distance 14, checkerboard
    segments_per_row_beside = 3
    free_needed = cells / (target - tap_density)

    # Blocked area inside the core: each macro and its halo, clipped to the
    # core (the rows are flush with the north and south edges, and the east
    # macros with the east edge).
    halo_sides_w = [2, 2, 1]
    blocked = 0.0
    for index in range(3):
        width = macro_w + halo_sides_w[index] * HALO
        blocked += 2 * width * (macro_h + HALO)
    core_h_needed = (free_needed + blocked) / core_w
    # rows beside the macros have three segments, each with an extra tap
    rows_beside = 2 * (macro_h + HALO) / row_h
    free_needed += rows_beside * segments_per_row_beside * tap_area / target
    core_h_needed = (free_needed + blocked) / core_w

    # Vertical grid: the core is on whole rows; the pin edges of the macros
    # (south row top, north row bottom, and the north edge with the port-1
    # pins) sit EDGE_OFFSET inside a GCell.
    best = None
    for k in range(math.ceil(8.0 / row_h), math.ceil(8.0 / row_h) + 6):
        y0 = k * row_h
        error = gcell_error(y0 + macro_h, 1)
        score = error + 0.05 * abs(y0 - DIE_MARGIN)
        if best is None or score < best[0]:
            best = (score, y0, error)
    _, y0, south_error = best
    rows_needed = core_h_needed / row_h
    best = None
    for rows in range(math.floor(rows_needed) - 3, math.ceil(rows_needed) + 4):
        y1 = y0 + rows * row_h
        error = gcell_error(y1 - macro_h, -1) + gcell_error(y1, 1)
        score = error + 0.5 * abs(rows - rows_needed)
        if best is None or score < best[0]:
            best = (score, y1, error)
    _, y1, north_error = best
    core_h = y1 - y0
    die_h = snap_up(y1 + DIE_MARGIN, row_h)
    band = core_h - 2 * macro_h

    core_area = core_w * core_h
    free = core_area - blocked
    taps = free * tap_density + rows_beside * segments_per_row_beside * tap_area
    utilisation = (cells + taps) / free

    placements = []
    for row, y in ((NORTH_ROW, y1 - macro_h), (SOUTH_ROW, y0)):
        for (name, orient), x in zip(row, starts):
            placements.append({"name": name, "inst": macros[name].getName(), "orient": orient,
                               "x": round(x, 3), "y": round(y, 3)})

    blockages = []
    for channel, (lo, hi) in mouths.items():
        blockages.append((lo, y0, hi, y0 + macro_h))
        blockages.append((lo, y1 - macro_h, hi, y1))

    # The west strip carries the routes to the west macros' left-edge pins.
    # With logic placed in it, flops 300 um south of the band sent their nets
    # over the macro, and global routing overflowed (first build of R3).
    blockages.append((x0, y0, starts[0], y0 + macro_h))
    blockages.append((x0, y1 - macro_h, starts[0], y1))

    band_lo, band_hi = y0 + macro_h + HALO, y1 - macro_h - HALO
    inset = 2.0
    regions = {
        "stream_in": f"left:{band_lo:.2f}-{band_hi:.2f}",
        "stream_out": f"right:{band_lo:.2f}-{band_hi:.2f}",
        "apb": "bottom:{:.2f}-{:.2f}".format(mouths[apb_channel][0] + inset, mouths[apb_channel][1] - inset),
        "test": "bottom:{:.2f}-{:.2f}".format(mouths[test_channel][0] + inset, mouths[test_channel][1] - inset),
    }

    # static drop, fed over the met5 straps
    power_logic = counts["cells"] * SWITCHED_CAP * SUPPLY ** 2 * FREQUENCY
    power = power_logic + 6 * SRAM_POWER
    tech = db.getTech()
    sheet = {name: tech.findLayer(name).getResistance() for name in ("met1", "met4")}
    density = power_logic / SUPPLY / free                       # A per um2
    rail = density * row_h * sheet["met1"] / 0.48 * MET4_STRAP[1] ** 2 / 8
    strap = density * MET4_STRAP[1] * sheet["met4"] / MET4_STRAP[0] * MET5_STRAP[1] ** 2 / 8
    drop = {"rail_v": rail, "strap_v": strap, "power_w": power, "logic_w": power_logic}

    return {
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "core": [round(x0, 3), round(y0, 3), round(x0 + core_w, 3), round(y1, 3)],
        "macro": [macro_w, macro_h], "halo": HALO,
        "channels": {"west": west, "a": widths["a"], "b": widths["b"]},
        "test_channel": test_channel, "apb_channel": apb_channel,
        "distance": distance, "band": band, "facing": facing,
        "area": area, "counts": counts, "cells_area": cells, "taps_area": taps,
        "free": free, "blocked": blocked, "core_area": core_area,
        "utilisation": utilisation, "aspect": core_w / core_h,
        "gcell_error": {"south_top": south_error, "north_edges": north_error,
                        "east_edge": gcell_error(x0 + core_w, 1)},
        "placements": placements, "blockages": blockages,
        "groups": groups, "regions": regions, "drop": drop,
    }


def write_outputs(result, out, source):
    os.makedirs(out, exist_ok=True)
    header = f"# Written by flow/floorplan.py from {source}; edit the generator, not this file\n"
    die, core = result["die"], result["core"]
    with open(os.path.join(out, "floorplan.mk"), "w") as handle:
        handle.write(header.replace("# ", "# ", 1))
        handle.write(f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n")
        handle.write(f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
        handle.write(f"export MACRO_HALO_X = {result['halo']}\n")
        handle.write(f"export MACRO_HALO_Y = {result['halo']}\n")
        handle.write(f"export MACRO_PLACE_HALO = {result['halo']} {result['halo']}\n")
        handle.write(f"export PDN_MET4_STRAP = {MET4_STRAP[0]} {MET4_STRAP[1]}\n")
        handle.write(f"export PDN_MET5_STRAP = {MET5_STRAP[0]} {MET5_STRAP[1]}\n")

    with open(os.path.join(out, "macros.tcl"), "w") as handle:
        handle.write(header)
        handle.write("set block [ord::get_db_block]\n\n# SRAMs, flush with the north and south core edges\n")
        for place in result["placements"]:
            handle.write(f"place_macro -macro_name {{{place['inst']}}} -location {{{place['x']:.3f} {place['y']:.3f}}}"
                         f" -orientation {place['orient']} -exact\n")
            handle.write(f"[$block findInst {{{place['inst']}}}] setPlacementStatus FIRM\n")
        handle.write("\n# soft blockages over the channels between macros and the west strip\n")
        dbu = 1000
        for box in result["blockages"]:
            coords = " ".join(str(int(round(v * dbu))) for v in box)
            handle.write(f"[odb::dbBlockage_create $block {coords}] setSoft\n")

    with open(os.path.join(out, "pins.tcl"), "w") as handle:
        handle.write(header)
        for group, region in result["regions"].items():
            names = " ".join("{" + name + "}" for name in sorted(result["groups"][group]))
            handle.write(f"\n# {group}\nset_io_pin_constraint -region {region} -pin_names [list {names}]\n")

    with open(os.path.join(out, "floorplan.json"), "w") as handle:
        json.dump(result, handle, indent=1, default=str)

    area, counts, channels = result["area"], result["counts"], result["channels"]
    drop = result["drop"]
    macro_w, macro_h = result["macro"]
    lines = [
        "Floorplan derivation (flow/floorplan.py)",
        "",
        f"Synthesised cells          {counts['cells']:>10,d}   flops {counts['flops']:,d} "
        f"({counts['plain_flops']:,d} without scan), tie loads {counts['tie_loads']:,d}",
        f"Logic area                 {area['logic']:>10,.0f} um2",
        f"Flop area, scan flops      {area['flops']:>10,.0f} um2",
        f"Scan, still to add         {area['scan_extra']:>10,.0f} um2",
        f"Tie cells, one per load    {area['ties']:>10,.0f} um2",
        f"Taps (estimate)            {result['taps_area']:>10,.0f} um2",
        f"Standard-cell area         {result['cells_area'] + result['taps_area']:>10,.0f} um2",
        "",
        f"SRAM {macro_w} x {macro_h} um, six: {6 * macro_w * macro_h:,.0f} um2; halo {result['halo']} um",
        f"Macros and halos in core   {result['blocked']:>10,.0f} um2",
        f"Core outside them          {result['free']:>10,.0f} um2",
        f"Utilisation                {100 * result['utilisation']:>10.1f} %  (target {100 * TARGET_UTILISATION:.0f} %)",
        "",
        f"Pins facing the channels   west {result['facing']['west']}, A {result['facing']['a']}, B {result['facing']['b']}",
        f"West strip                 {channels['west']:.2f} um",
        f"Channel A (between even and odd)   {channels['a']:.2f} um",
        f"Channel B (shared control pins)    {channels['b']:.2f} um",
        f"Test pins in channel {result['test_channel'].upper()} "
        f"({result['distance'][result['test_channel']]:.1f} um from the die centre), "
        f"APB pins in channel {result['apb_channel'].upper()} ({result['distance'][result['apb_channel']]:.1f} um)",
        "",
        f"Core {result['core'][2] - result['core'][0]:.2f} x {result['core'][3] - result['core'][1]:.2f} um, "
        f"band between the rows {result['band']:.2f} um, aspect {result['aspect']:.2f}:1",
        f"Die  {result['die'][2]:.2f} x {result['die'][3]:.2f} um, core at ({result['core'][0]:.2f}, {result['core'][1]:.2f})",
        f"Pin edges from a GCell offset of {EDGE_OFFSET} um: south row {result['gcell_error']['south_top']:.2f}, "
        f"north row {result['gcell_error']['north_edges']:.2f} (both edges), "
        f"east edge {result['gcell_error']['east_edge']:.2f}",
        "",
        f"Power: {counts['cells']:,d} cells x {SWITCHED_CAP * 1e15:.0f} fF x ({SUPPLY} V)^2 x {FREQUENCY / 1e6:.2f} MHz"
        f" = {drop['logic_w'] * 1e3:.1f} mW, with 6 x {SRAM_POWER * 1e3:.0f} mW of SRAM {drop['power_w'] * 1e3:.1f} mW",
        f"Static drop inside the grid: met1 rail {drop['rail_v'] * 1e6:.1f} uV over a {MET4_STRAP[1]} um strap pitch, "
        f"met4 strap {drop['strap_v'] * 1e6:.1f} uV over a {MET5_STRAP[1]} um met5 pitch "
        f"(limit {0.02 * SUPPLY * 1e3:.0f} mV a rail)",
    ]
    for place in result["placements"]:
        lines.append(f"  {place['name']:<14} {place['orient']:<5} at ({place['x']:.2f}, {place['y']:.2f})")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "floorplan_report.txt"), "w") as handle:
        handle.write(text)
    print(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilisation", type=float, default=TARGET_UTILISATION)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None:
        sys.exit(f"can't read {args.db}")
    block = db.getChip().getBlock()
    result = plan(db, block, args.utilisation)
    write_outputs(result, args.out, os.path.basename(args.db))


if __name__ == "__main__":
    main()
