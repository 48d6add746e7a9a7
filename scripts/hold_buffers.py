"""Hold-buffer area as a share of the standard-cell area of a shimoni database.

    openroad -python -no_splash -exit scripts/hold_buffers.py --db 6_final.odb

The resizer names the buffers that it inserts for hold hold1, hold2 and so
on. Cell area leaves out macros, taps, fill and decap. The exit code is 1
when the share is over the limit and 2 when the database can't be read.
"""

import argparse
import re
import sys

import odb

NOT_LOGIC = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--max-share", type=float, default=8.0, help="percent of the cell area")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None or db.getChip() is None:
        print(f"hold_buffers: can't read {args.db}", file=sys.stderr)
        sys.exit(2)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cells = hold = 0.0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or NOT_LOGIC.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / dbu ** 2
        cells += area
        if re.match(r"hold\d+$", inst.getName().rsplit("/", 1)[-1]):
            hold += area
            count += 1
    if cells == 0:
        print("hold_buffers: no standard cells in the database", file=sys.stderr)
        sys.exit(2)

    share = 100 * hold / cells
    verdict = "PASS" if share <= args.max_share else "FAIL"
    print(f"{verdict} hold buffers {count}, {hold:,.0f} um2 of {cells:,.0f} um2 of cells, "
          f"{share:.2f} % (limit {args.max_share} %)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
