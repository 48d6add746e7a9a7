"""Changes of an ECO against its start database.

    openroad -python -no_splash -exit scripts/check_eco_changes.py \
        --base BASE/6_final.odb --eco ECO/6_final.odb [--count-removed]

Counted instances are the placed standard cells without fill, taps and
decaps, so antenna diodes count and macros don't. Exit 1
when the ECO removes a cell, adds or resizes more than the share, moves or
changes a macro or a cell of the clock tree, or moves any other cell further
than the allowed sites and rows. A functional ECO replaces the cells of the
cones that change: with --count-removed, removed cells count into the share
instead, and only a removed macro or clock-tree cell fails. Exit 2 when a
database can't be read.
"""

import argparse
import os
import re
import sys

import odb

NOT_COUNTED = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)")


def load(path):
    if not os.path.isfile(path):
        print(f"check_eco_changes: {path} is missing", file=sys.stderr)
        sys.exit(2)
    db = odb.dbDatabase.create()
    try:
        read = odb.read_db(db, path)
    except Exception as error:
        print(f"check_eco_changes: can't read {path} ({error})", file=sys.stderr)
        sys.exit(2)
    if read is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"check_eco_changes: can't read {path}", file=sys.stderr)
        sys.exit(2)
    return db, db.getChip().getBlock()


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if NOT_COUNTED.match(master.getName()):
            continue
        found[inst.getName()] = (master.getName(), *inst.getLocation(), inst.getOrient(),
                                 master.isBlock())
    return found


def clock_tree(block):
    names = set()
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            names.update(pin.getInst().getName() for pin in net.getITerms())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--max-share", type=float, default=3.0, help="percent of the counted base cells")
    parser.add_argument("--max-sites", type=int, default=5)
    parser.add_argument("--max-rows", type=int, default=1)
    parser.add_argument("--count-removed", action="store_true",
                        help="count removed cells into the share rather than failing on them")
    args = parser.parse_args()

    base_db, base = load(args.base)
    eco_db, eco = load(args.eco)
    before, after = cells(base), cells(eco)
    if not before:
        print("check_eco_changes: no counted cells in the base", file=sys.stderr)
        sys.exit(2)
    rows = base.getRows()
    if not rows:
        print("check_eco_changes: the base has no rows", file=sys.stderr)
        sys.exit(2)
    site = rows[0].getSite()
    width, height = site.getWidth(), site.getHeight()
    tree = clock_tree(base)

    failures = []
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    resized = [name for name in before if name in after and after[name][0] != before[name][0]]
    counted = sum(not cell[4] for cell in before.values())
    changed = len(added) + len(resized) + (len(removed) if args.count_removed else 0)
    share = 100.0 * changed / counted
    if removed and not args.count_removed:
        failures.append(f"{len(removed)} cells removed, first {removed[0]}")
    if share > args.max_share:
        failures.append(f"{share:.2f} % of the cells changed (at most {args.max_share} %)")

    fixed_moved = []
    moved = 0
    for name, (master, x, y, orient, block) in before.items():
        if name not in after:
            if block or name in tree:
                fixed_moved.append(name)
            continue
        new_master, new_x, new_y, new_orient, _ = after[name]
        if block or name in tree:
            if (new_master, new_x, new_y, new_orient) != (master, x, y, orient):
                fixed_moved.append(name)
            continue
        if (new_x, new_y) == (x, y):
            continue
        moved += 1
        sites, lines = abs(new_x - x) / width, abs(new_y - y) / height
        if sites > args.max_sites or lines > args.max_rows:
            failures.append(f"{name} moved {sites:g} sites and {lines:g} rows "
                            f"(at most {args.max_sites} and {args.max_rows})")
    if fixed_moved:
        failures.append(f"{len(fixed_moved)} macros or clock-tree cells changed, moved or removed, "
                        f"first {fixed_moved[0]}")

    largest = max(((abs(after[name][1] - before[name][1]) / width,
                    abs(after[name][2] - before[name][2]) / height, name)
                   for name in before if name in after and not before[name][4] and name not in tree),
                  key=lambda move: (move[1], move[0]), default=(0, 0, "none"))
    print(f"counted base cells {counted:,}, of which {len(tree):,} in the clock tree or its sinks; "
          f"macros {len(before) - counted}")
    counted_as = "added, resized or removed" if args.count_removed else "added or resized"
    print(f"added {len(added)}, resized {len(resized)}, removed {len(removed)}: "
          f"{share:.2f} % of the base {counted_as} (at most {args.max_share} %)")
    print(f"other cells moved {moved}; largest move {largest[0]:g} sites and {largest[1]:g} rows "
          f"({largest[2]}), at most {args.max_sites} sites and {args.max_rows} rows")
    print(f"macros and clock-tree cells changed, moved or removed: {len(fixed_moved)}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print("FAIL eco changes" if failures else "PASS eco changes")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
