# Makes deliberately bad copies of a routed database, for the release 2.0 frozen and change checks.
#
#   openroad -python -no_splash -exit tests/eco2_bad_layouts.py --start START.odb --out OUT.odb \
#       --revision SYNTH/1_synth.odb --change sinks [--change cones] [--change tree] [--change unrelated]
#
# sinks adds every register of the revision's synthesis that the start lacks, on an existing leaf
# clock net of its section, and cones removes logic cells of the APB registers, as the intended
# ECO does; the checks must accept both for this revision. tree moves a clock-tree buffer and
# unrelated moves a logic cell outside the clock tree and the changed cones, each by ten sites,
# and both must fail. The copies are for these checks only: nothing is rerouted or legalised.

import argparse
import os
import sys

import odb

SITES = 10

# a register of each section whose leaf clock net the new registers join
LEAF_OWNERS = {"u_apb_registers/": "u_apb_registers/prdata\\[15\\]$_DFFE_PN0P_",
               "u_fade_counter/": "u_unwrapper/"}
CHANGED_CONES = ("u_apb_registers/",)


def clock_cells(block):
    names = set()
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            names.update(term.getInst().getName() for term in net.getITerms())
    return names


def leaf_net(block, owner):
    for inst in block.getInsts():
        if inst.getName() == owner or (owner.endswith("/") and inst.getName().startswith(owner)):
            clock = inst.findITerm("CLK")
            if clock is not None and clock.getNet() is not None:
                return clock.getNet()
    sys.exit(f"eco2_bad_layouts: no clocked cell {owner}")


def add_sinks(db, block, revision):
    source = odb.dbDatabase.create()
    if not os.path.isfile(revision) or odb.read_db(source, revision) is None:
        sys.exit(f"eco2_bad_layouts: can't read {revision}")
    leaves = {}
    for register in source.getChip().getBlock().getInsts():
        name = register.getName()
        if not register.getMaster().isSequential() or block.findInst(name) is not None:
            continue
        section = next((prefix for prefix in LEAF_OWNERS if name.startswith(prefix)), None)
        if section is None:
            sys.exit(f"eco2_bad_layouts: new register {name} outside the expected sections")
        if section not in leaves:
            leaves[section] = leaf_net(block, LEAF_OWNERS[section])
        clock = leaves[section]
        inst = odb.dbInst_create(block, db.findMaster(register.getMaster().getName()), name)
        inst.setLocation(*clock.getITerms()[0].getInst().getLocation())
        inst.setPlacementStatus("PLACED")
        # The tree's nets are dont_touch, which connect() refuses.
        held = clock.isDoNotTouch()
        clock.setDoNotTouch(False)
        inst.findITerm("CLK").connect(clock)
        clock.setDoNotTouch(held)
        print(f"added {name} on {clock.getName()}")


def shift(block, inst, width):
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + SITES * width, y)
    inst.setPlacementStatus(status)
    print(f"moved {inst.getName()} ({inst.getMaster().getName()}) {SITES} sites from ({x}, {y})")


def move_tree_buffer(block, width):
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        for term in net.getITerms():
            inst = term.getInst()
            if term.isOutputSignal() and "clkbuf" in inst.getMaster().getName():
                shift(block, inst, width)
                return
    sys.exit("eco2_bad_layouts: no clock buffer found")


def remove_cone_cells(block, count=20):
    tree = clock_cells(block)
    doomed = [inst for inst in block.getInsts()
              if inst.getName().startswith(CHANGED_CONES) and inst.getName() not in tree
              and any(kind in inst.getMaster().getName() for kind in ("nand2_", "nor2_", "a21oi_", "o21ai_"))]
    if len(doomed) < count:
        sys.exit("eco2_bad_layouts: too few logic cells in the changed cones")
    for inst in doomed[:count]:
        odb.dbInst_destroy(inst)
    print(f"removed {count} logic cells under {', '.join(CHANGED_CONES)}")


def move_unrelated(block, width):
    tree = clock_cells(block)
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        if name in tree or name.startswith(CHANGED_CONES) or inst.getMaster().isBlock():
            continue
        if any(kind in master for kind in ("nand2_", "nor2_", "a21oi_")):
            shift(block, inst, width)
            return
    sys.exit("eco2_bad_layouts: no logic cell found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--revision", help="the revision's synthesised database, for sinks")
    parser.add_argument("--change", action="append", required=True, choices=["sinks", "cones", "tree", "unrelated"])
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if not os.path.isfile(args.start) or odb.read_db(db, args.start) is None:
        sys.exit(f"eco2_bad_layouts: can't read {args.start}")
    block = db.getChip().getBlock()
    width = block.getRows()[0].getSite().getWidth()

    if "sinks" in args.change:
        add_sinks(db, block, args.revision or "")
    if "cones" in args.change:
        remove_cone_cells(block)
    if "tree" in args.change:
        move_tree_buffer(block, width)
    if "unrelated" in args.change:
        move_unrelated(block, width)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    odb.write_db(db, args.out)
    print(f"wrote {args.out}")


main()
