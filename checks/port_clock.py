"""Clock arrival at the registers on both sides of every lane group's ports, read flat at each corner.

The lane group's port budgets count from its own mean clock arrival, so the top's registers that launch into a
group's inputs or capture its outputs must be clocked near the mean arrival of that group's port registers. Each
level's sign-off judges its own registers only. The arrivals come from the flat timing run, one file a corner.
"""
import argparse
import os
import sys
from collections import defaultdict
from statistics import mean


def read(path):
    """{corner: {(inside, facing): {pin: ps}}} of one arrivals file."""
    if not os.path.isfile(path):
        sys.exit("no arrivals %s; the flat timing run makes them" % path)
    found = defaultdict(lambda: defaultdict(dict))
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            corner, inside, facing, pin, arrival = fields
            found[corner][(inside, facing)][pin] = float(arrival)
        except ValueError:
            sys.exit("%s:%d: unreadable line %r" % (path, number, line))
    if not found:
        sys.exit("%s holds no arrival" % path)
    return found


def spread(times):
    return "%4d %8.1f %8.1f %8.1f" % (len(times), mean(times), min(times), max(times)) if times else "%4d" % 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", help="arrivals of each corner from the flat timing run")
    parser.add_argument("--limit", type=float, required=True, help="largest offset in ps of a top register on a "
                        "group's ports from the mean of that group's port registers")
    args = parser.parse_args()

    failed = []
    for path in args.arrivals:
        for corner, sets in sorted(read(path).items()):
            blocks = sorted({facing for _, facing in sets if facing not in ("port", "clock")})
            levels = sorted({inside for inside, _ in sets})
            top = [name for name in levels if name not in blocks]
            if len(top) != 1:
                sys.exit("%s: levels %s, not one top and its blocks" % (path, ", ".join(levels)))
            top = top[0]

            print("%s corner, clock arrival in ps" % corner)
            print("%-30s %4s %8s %8s %8s" % ("registers", "n", "mean", "min", "max"))
            print("%-30s %s" % ("%s on its own ports" % top, spread(list(sets[(top, "port")].values()))))
            if not blocks:
                failed.append("%s: no lane group in the arrivals, so nothing is judged across the levels" % corner)
            for block in blocks:
                inner = list(sets[(block, block)].values())
                outer = sets[(top, block)]
                clock = list(sets[(block, "clock")].values())
                print("%-30s %s" % ("%s clk pin" % block, spread(clock)))
                print("%-30s %s" % ("%s port registers" % block, spread(inner)))
                print("%-30s %s" % ("%s registers facing it" % top, spread(list(outer.values()))))
                if not inner or not outer or not clock:
                    failed.append("%s %s: a set of registers or the clock pin is missing" % (corner, block))
                    continue
                centre = mean(inner)
                pin, worst = max(outer.items(), key=lambda item: abs(item[1] - centre))
                print("%-30s %+8.1f at %s" % ("  worst offset", worst - centre, pin))
                if abs(worst - centre) > args.limit:
                    over = sum(abs(time - centre) > args.limit for time in outer.values())
                    failed.append("%s %s: %d of %d registers facing it over %g ps, the worst %+.1f ps at %s"
                                  % (corner, block, over, len(outer), args.limit, worst - centre, pin))

    for reason in failed:
        print("fail: %s" % reason)
    if failed:
        print("PORT CLOCK FAIL")
        sys.exit(1)
    print("PORT CLOCK PASS: the top's registers on every group's ports within %g ps of its mean" % args.limit)


if __name__ == "__main__":
    main()
