"""SLVT share of the standard cells of a placed level, and of the whole chip with the lane groups counted in."""
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FLAVOURS = ("R", "L", "SL")


def count(module):
    """Logic cells of a module by Vt, and its instances of other modules by name."""
    cells = Counter()
    blocks = Counter()
    for master, _ in module.instances.values():
        cell = netlist.cell_name(master)
        if cell is None:
            blocks[master] += 1
        elif not netlist.PHYSICAL.match(cell[0]):
            cells[cell[1]] += 1
    return cells, blocks


def main():
    parser = netlist.arguments(False)
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    args = parser.parse_args()

    rows = []
    modules = netlist.read(args.netlist)
    design = next(iter(modules))
    cells, blocks = count(modules[design])
    rows.append((design, cells))
    if args.group:
        group_cells, _ = count(netlist.read(args.group)["lane_group"])
        copies = blocks["lane_group"]
        rows.append(("lane_group", group_cells))
        whole = cells + Counter({vt: copies * number for vt, number in group_cells.items()})
        rows.append(("%s with %d lane groups" % (design, copies), whole))

    print("%-26s %9s %9s %9s %9s %7s" % ("level", "cells", "RVT", "LVT", "SLVT", "SLVT %"))
    over = []
    for name, counts in rows:
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total if total else 100.0
        print("%-26s %9d %9d %9d %9d %7.1f" % (name, total, *(counts[vt] for vt in FLAVOURS), share))
        if share > args.limit:
            over.append(name)
    if over:
        print("VT SHARE FAIL: %s above %g%%" % (", ".join(over), args.limit))
        sys.exit(1)
    print("VT SHARE PASS: at most %g%% SLVT" % args.limit)


if __name__ == "__main__":
    main()
