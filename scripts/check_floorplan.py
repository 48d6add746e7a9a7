"""Hold a placed shimoni layout and the flow's settings to the floorplan and scan targets.

    openroad -python -exit scripts/check_floorplan.py --db placed.odb --settings flow/config.mk
    openroad -python -exit scripts/check_floorplan.py --def placed.def --lef tech.lef --lef cells.lef ...

--chains adds the scan chain checks, which the flow's stitching step turns on.
Every item prints PASS, FAIL or OPEN; the exit code is 1 when any item fails.
"""

import argparse
import os
import re
import sys

import odb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
NORTH_ROW = [("u_base_even", "R0"), ("u_base_odd", "MY"), ("u_unwrap_even", "R0")]
SOUTH_ROW = [("u_prev_even", "MX"), ("u_prev_odd", "R180"), ("u_unwrap_odd", "MX")]
UTILISATION = (43.5, 46.5)          # percent, around the 45 % target
CHANNEL = (40.0, 60.0)              # um between macros in a row
HALO_MIN = 5.0                      # um from a macro to the nearest row
BLOCKAGE_COVER = 0.9                # share of each channel under a soft blockage
TOP_SIGNAL_LAYER = "met4"
CONTROL_PINS = re.compile(r"(csb0|clk0|web0|addr0\[[2-8]\])$")
DATA_PINS = re.compile(r"(din0|dout0)\[")
CHAINS = 9
CORE_CHAINS = 8
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, status, name, text):
        if status == "FAIL":
            self.failed += 1
        print(f"{status:<5} {name:<22} {text}")

    def check(self, good, name, text):
        self.item("PASS" if good else "FAIL", name, text)


def load(args):
    db = odb.dbDatabase.create()
    if args.db:
        if odb.read_db(db, args.db) is None:
            sys.exit(f"can't read {args.db}")
    else:
        if not args.lef:
            sys.exit("a DEF needs --lef files, the technology first")
        first = odb.read_lef(db, args.lef[0])
        libs = [odb.read_lef(db, path) for path in args.lef[1:]]
        if first is None or None in libs:
            sys.exit("can't read the LEF files")
        if odb.read_def(db.getTech(), args.def_file) is None:
            sys.exit(f"can't read {args.def_file}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("no design in the input")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def find_macros(block, report):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        parts = inst.getName().split("/")
        names = [name for name, _ in NORTH_ROW + SOUTH_ROW if name in parts]
        if len(names) == 1 and names[0] not in found:
            found[names[0]] = inst
        else:
            report.check(False, "macros", f"{inst.getName()} matches {names or 'no planned name'}")
    return found


def check_macros(block, report):
    core = box_um(block, block.getCoreArea())
    macros = find_macros(block, report)
    wanted = [name for name, _ in NORTH_ROW + SOUTH_ROW]
    report.check(sorted(macros) == sorted(wanted), "macros",
                 f"{len(macros)} of {len(wanted)} SRAMs found by name")
    boxes = {}
    for row, edge in ((NORTH_ROW, "north"), (SOUTH_ROW, "south")):
        placed = [(name, orient) for name, orient in row if name in macros]
        for name, orient in placed:
            inst = macros[name]
            box = box_um(block, inst.getBBox())
            boxes[name] = box
            report.check(inst.getOrient() == orient, f"orient/{name}",
                         f"{inst.getOrient()}, planned {orient}")
            flush = abs(box[3] - core[3]) < 1e-3 if edge == "north" else abs(box[1] - core[1]) < 1e-3
            report.check(flush, f"edge/{name}", f"flush with the core's {edge} edge" if flush
                         else f"{box[1]:.2f}-{box[3]:.2f}, core {core[1]:.2f}-{core[3]:.2f}")
            report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"fixed/{name}",
                         inst.getPlacementStatus())
        xs = [boxes[name][0] for name, _ in placed]
        report.check(xs == sorted(xs), f"order/{edge}", "west to east " + ", ".join(n for n, _ in placed))
        for (left, _), (right, _) in zip(placed, placed[1:]):
            width = boxes[right][0] - boxes[left][2]
            report.check(CHANNEL[0] <= width <= CHANNEL[1], f"channel/{left}",
                         f"{width:.2f} um to {right} (allowed {CHANNEL[0]:.0f}-{CHANNEL[1]:.0f})")
    for (north, _), (south, _) in zip(NORTH_ROW, SOUTH_ROW):
        if north in boxes and south in boxes:
            report.check(abs(boxes[north][0] - boxes[south][0]) < 1e-3, f"column/{north}",
                         f"above {south}")
    return macros, boxes


def pin_boxes(block, inst, pattern):
    return [box_um(block, term.getBBox()) for term in inst.getITerms()
            if pattern.match(term.getMTerm().getName())]


def check_pin_faces(block, macros, boxes, report):
    # port 0 data towards the band, control pins of the two eastern macros of
    # each row into the channel between them
    for row, side in ((NORTH_ROW, "bottom"), (SOUTH_ROW, "top")):
        for name, _ in row:
            if name not in macros:
                continue
            box = boxes[name]
            pins = pin_boxes(block, macros[name], DATA_PINS)
            edge = box[1] if side == "bottom" else box[3]
            good = pins and all(abs((p[1] if side == "bottom" else p[3]) - edge) < 1e-3 for p in pins)
            report.check(bool(good), f"data_pins/{name}", f"{len(pins)} on the {side} edge, facing the band")
        names = [name for name, _ in row[1:] if name in macros]
        if len(names) == 2:
            west, east = names
            west_pins = pin_boxes(block, macros[west], CONTROL_PINS)
            east_pins = pin_boxes(block, macros[east], CONTROL_PINS)
            good = (west_pins and east_pins
                    and all(abs(p[2] - boxes[west][2]) < 1e-3 for p in west_pins)
                    and all(abs(p[0] - boxes[east][0]) < 1e-3 for p in east_pins))
            report.check(bool(good), f"control_pins/{west}",
                         f"{len(west_pins)} + {len(east_pins)} pins of {west} and {east} face one channel")


def rows(block):
    return [box_um(block, row.getBBox()) for row in block.getRows()]


def check_halos(block, boxes, report):
    row_boxes = rows(block)
    for name, box in boxes.items():
        grown = (box[0] - HALO_MIN, box[1] - HALO_MIN, box[2] + HALO_MIN, box[3] + HALO_MIN)
        hits = sum(1 for row in row_boxes if overlap(row, grown) > 0)
        report.check(hits == 0, f"halo/{name}", f"no row within {HALO_MIN} um" if hits == 0
                     else f"{hits} rows within {HALO_MIN} um")


def check_blockages(block, boxes, report):
    soft = [box_um(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    for row in (NORTH_ROW, SOUTH_ROW):
        names = [name for name, _ in row if name in boxes]
        for left, right in zip(names, names[1:]):
            a, b = boxes[left], boxes[right]
            channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            area = (channel[2] - channel[0]) * (channel[3] - channel[1])
            covered = sum(overlap(channel, box) for box in soft)
            share = covered / area if area > 0 else 0.0
            report.check(share >= BLOCKAGE_COVER, f"blockage/{left}",
                         f"{100 * share:.0f} % of the channel to {right} under soft blockages")


def cell_area(block):
    dbu = block.getDbUnitsPerMicron()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or "__fill" in master.getName() or "__decap" in master.getName():
            continue
        area += master.getWidth() * master.getHeight() / dbu ** 2
    return area


def free_area(block, halo):
    core = box_um(block, block.getCoreArea())
    blocked = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = box_um(block, inst.getBBox())
            blocked += overlap((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), core)
    return (core[2] - core[0]) * (core[3] - core[1]) - blocked


def check_utilisation(block, floorplan, report, halo):
    # The figure is taken at the floorplan, with scan flops and taps; the
    # placed one is given for comparison.
    cells = cell_area(floorplan)
    percent = 100 * cells / free_area(floorplan, halo)
    rows_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows(floorplan))
    report.check(UTILISATION[0] <= percent <= UTILISATION[1], "utilisation",
                 f"{percent:.1f} % of the core outside macros and {halo} um halos at the floorplan "
                 f"({cells:,.0f} um2 of cells; {100 * cells / rows_area:.1f} % of the rows)")
    placed = 100 * cell_area(block) / free_area(block, halo)
    report.item("NOTE", "utilisation/placed", f"{placed:.1f} % in this layout")


def check_pins(block, report):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    centre = (die[0] + die[2]) / 2
    sram = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    south = sorted((b for b in sram if abs(b[1] - core[1]) < 1e-3), key=lambda b: b[0])
    channels = [(a[2], b[0]) for a, b in zip(south, south[1:])]
    groups = {"west": re.compile(r"s_axis_"), "east": re.compile(r"m_axis_"),
              "apb": re.compile(r"apb_"), "test": re.compile(r"(scan_|test_mode$|clk$|rst_n$)")}
    placed = {key: [] for key in groups}
    tech_layers = [layer.getName() for layer in block.getDataBase().getTech().getLayers()
                   if layer.getType() == "ROUTING"]
    top = tech_layers.index(TOP_SIGNAL_LAYER)
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        group = next((key for key, pattern in groups.items() if pattern.match(name)), None)
        shapes = [(box.getTechLayer().getName(), box_um(block, box))
                  for bpin in term.getBPins() for box in bpin.getBoxes()]
        if group is None or not shapes:
            report.check(False, f"pin/{name}", "no planned side" if group is None else "not placed")
            continue
        for layer, _ in shapes:
            if tech_layers.index(layer) > top:
                report.check(False, f"pin/{name}", f"on {layer}, above {TOP_SIGNAL_LAYER}")
        placed[group].append((name, shapes[0][1]))
    near = lambda value, edge: abs(value - edge) < 1e-3
    west = all(near(box[0], die[0]) for _, box in placed["west"])
    east = all(near(box[2], die[2]) for _, box in placed["east"])
    report.check(west and bool(placed["west"]), "pins/west", f"{len(placed['west'])} s_axis_* on the west edge")
    report.check(east and bool(placed["east"]), "pins/east", f"{len(placed['east'])} m_axis_* on the east edge")
    within = {}
    for group in ("apb", "test"):
        found = None
        for index, (low, high) in enumerate(channels):
            if placed[group] and all(near(box[1], die[1]) and low <= box[0] and box[2] <= high
                                     for _, box in placed[group]):
                found = index
        within[group] = found
        report.check(found is not None, f"pins/{group}",
                     f"{len(placed[group])} pins in south channel {found}" if found is not None
                     else "not all in one south channel")
    if within["apb"] is not None and within["test"] is not None:
        distance = [abs((low + high) / 2 - centre) for low, high in channels]
        good = within["apb"] != within["test"] and distance[within["test"]] <= distance[within["apb"]]
        report.check(good, "pins/centre", "test pins in the south channel nearer the die centre"
                     if good else "test pins not in the channel nearer the centre")


def check_layers(block, config_path, report):
    values = settings(config_path)
    report.check(values.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, "layers/flow",
                 f"MAX_ROUTING_LAYER = {values.get('MAX_ROUTING_LAYER')} in {os.path.basename(config_path)}")
    hook = values.get("PRE_GLOBAL_ROUTE_TCL", "").replace("$(PROJECT_DIR)", os.path.dirname(os.path.dirname(os.path.abspath(config_path))))
    layers = []
    if hook and os.path.exists(hook):
        with open(hook) as handle:
            layers = re.findall(r"set_routing_layers\b.*?(met\d)-(met\d)", handle.read())
    top = max((int(high[3:]) for _, high in layers), default=None)
    report.check(top is not None and top <= int(TOP_SIGNAL_LAYER[3:]), "layers/global_route",
                 f"set_routing_layers up to met{top}" if top else "no set_routing_layers in the global-route hook")
    # li1 is routing level 1 in this kit, so met4 is level 5
    top_level = block.getDb().getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    above = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    above += 1
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    above += 1
    report.check(above == 0, "layers/signals", f"{above} signal wires above {TOP_SIGNAL_LAYER}")


def load_of(net, pin_name):
    return [term for term in net.getITerms() if term.getMTerm().getName() == pin_name]


def buffered_loads(net, seen=None):
    """Input pins reached from a net through buffers."""
    seen = seen if seen is not None else set()
    loads = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if BUFFERS.match(inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    loads += buffered_loads(out.getNet(), seen)
        else:
            loads.append(term)
    return loads


def buffered_nets(net):
    """Names of the net and of the nets behind buffers that it drives."""
    names, pending = set(), [net]
    while pending:
        current = pending.pop()
        if current.getName() in names:
            continue
        names.add(current.getName())
        for term in current.getITerms():
            inst = term.getInst()
            if term.isInputSignal() and BUFFERS.match(inst.getMaster().getName()):
                pending += [out.getNet() for out in inst.getITerms()
                            if out.isOutputSignal() and out.getNet() is not None]
    return names


def is_flop(master):
    return re.match(r"sky130_fd_sc_hd__s?e?df", master.getName()) is not None


def check_scan(block, report):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(("sky130_fd_sc_hd__sdf", "sky130_fd_sc_hd__sedf"))]
    report.check(flops and not plain, "scan/flops",
                 f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                 + (f", first plain one {plain[0]}" if plain else ""))
    scan_en = block.findBTerm("scan_en")
    if scan_en is None or scan_en.getNet() is None:
        report.check(False, "scan/enable", "no scan_en port")
        return
    reached = {(t.getInst().getName(), t.getMTerm().getName()) for t in buffered_loads(scan_en.getNet())}
    pins = [(inst.getName(), "SCE") for inst in block.getInsts()
            if inst.findITerm("SCE") is not None
            and (is_flop(inst.getMaster()) or "sdlclkp" in inst.getMaster().getName())]
    loose = [f"{name}/{pin}" for name, pin in pins if (name, pin) not in reached]
    report.check(pins and not loose, "scan/enable",
                 f"{len(pins) - len(loose)} of {len(pins)} SCE pins of flops and clock gates on scan_en"
                 + (f", first loose one {loose[0]}" if loose else ""))


def clock_root(term, depth=0):
    """The port that clocks a pin, through buffers, inverters and clock gates."""
    net = term.getNet()
    if net is None or depth > 64:
        return None
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    if not drivers:
        return None
    inst = drivers[0].getInst()
    for name in ("CLK", "A"):
        source = inst.findITerm(name)
        if source is not None:
            return clock_root(source, depth + 1)
    return None


def check_chains(block, report):
    flops = {inst.getName(): inst for inst in block.getInsts() if is_flop(inst.getMaster())}
    domain = {name: clock_root(inst.findITerm("CLK")) for name, inst in flops.items()}
    chained = set()
    lengths = []
    for index in range(CHAINS):
        port_in, port_out = block.findBTerm(f"scan_in[{index}]"), block.findBTerm(f"scan_out[{index}]")
        if port_in is None or port_out is None or port_in.getNet() is None:
            report.check(False, f"chain/{index}", "scan ports missing")
            continue
        wanted = "apb_clk" if index == CORE_CHAINS else "clk"
        net, chain, ended, problem = port_in.getNet(), [], False, None
        while not ended and problem is None:
            # the output port may sit behind buffers
            if port_out.getNet() is not None and port_out.getNet().getName() in buffered_nets(net):
                ended = True
                break
            nexts = [t for t in buffered_loads(net) if t.getMTerm().getName() == "SCD"]
            if len(nexts) != 1:
                problem = f"{len(nexts)} scan inputs after {len(chain)} flops"
                break
            inst = nexts[0].getInst()
            if inst.getName() in chained:
                problem = f"{inst.getName()} is on two chains"
                break
            chained.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
            if net is None:
                problem = f"{inst.getName()} has no output"
        if problem is None:
            others = [i.getName() for i in chain if domain[i.getName()] != wanted]
            problem = f"{len(others)} flops not on {wanted}" if others else None
        if problem is None and chain:
            last = chain[-1]
            source = last.findITerm("D").getNet()
            drivers = [t.getInst() for t in (source.getITerms() if source else []) if t.isOutputSignal()]
            if drivers and drivers[0].getName() in domain and domain[drivers[0].getName()] != wanted:
                problem = f"ends on {last.getName()}, a synchroniser's first stage"
        report.check(problem is None, f"chain/{index}", f"{len(chain)} flops on {wanted}" if problem is None else problem)
        lengths.append(len(chain))
    missing = len(flops) - len(chained)
    report.check(missing == 0, "chain/all", f"{missing} flops on no chain")
    core = lengths[:CORE_CHAINS]
    if len(core) == CORE_CHAINS:
        report.check(min(core) > 0 and max(core) - min(core) <= 1, "chain/balance",
                     f"clk chains {min(core)} to {max(core)} flops")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="flow/config.mk")
    parser.add_argument("--floorplan", required=True, help="floorplan.mk written by flow/floorplan.py")
    parser.add_argument("--floorplan-db", required=True, help="the floorplan database, for the utilisation")
    parser.add_argument("--chains", action="store_true", help="check the stitched scan chains")
    args = parser.parse_args()

    db, block = load(args)
    report = Report()
    halo = float(settings(args.floorplan)["MACRO_HALO_X"])
    macros, boxes = check_macros(block, report)
    check_pin_faces(block, macros, boxes, report)
    check_halos(block, boxes, report)
    check_blockages(block, boxes, report)
    floorplan = odb.dbDatabase.create()
    if odb.read_db(floorplan, args.floorplan_db) is None:
        sys.exit(f"can't read {args.floorplan_db}")
    check_utilisation(block, floorplan.getChip().getBlock(), report, halo)
    check_pins(block, report)
    check_layers(block, args.settings, report)
    check_scan(block, report)
    if args.chains:
        check_chains(block, report)
    else:
        report.item("OPEN", "chains", "not checked: the chains are not stitched yet (--chains turns this on)")
    print(f"check_floorplan: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
