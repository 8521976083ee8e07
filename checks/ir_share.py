"""Static drop of the levels added up, from each level's sign-off report, against the chip's limit."""
import argparse
import json
import os
import sys


def figure(path, name):
    """A figure of a sign-off report, or None with the reason."""
    if not os.path.isfile(path):
        return None, "no report %s" % path
    try:
        report = json.load(open(path))
    except ValueError as error:
        return None, "%s: %s" % (path, error)
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        state = report.get("checks", {}).get("ir", {}).get("status", "not run")
        return None, "%s has no %s (ir: %s)" % (path, name, state)
    return float(value), ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="sign-off report.json of each level, the top first")
    parser.add_argument("--limit", type=float, required=True, help="highest drop of all levels together, in percent")
    args = parser.parse_args()

    total = 0.0
    missing = []
    print("%-40s %8s %8s" % ("report", "drop %", "drop mV"))
    for path in args.reports:
        percent, reason = figure(path, "ir_drop_pct")
        millivolts, _ = figure(path, "ir_drop_mv")
        if percent is None:
            missing.append(reason)
            print("%-40s %8s %8s" % (path, "-", "-"))
            continue
        total += percent
        print("%-40s %8.2f %8s" % (path, percent, "-" if millivolts is None else "%.1f" % millivolts))
    print("%-40s %8.2f" % ("levels added up", total))

    for reason in missing:
        print("missing: %s" % reason)
    if missing or total > args.limit:
        print("IR SHARE FAIL: %s" % ("a level's drop is missing" if missing else "%.2f%% over %g%%" % (total, args.limit)))
        sys.exit(1)
    print("IR SHARE PASS: %.2f%% of at most %g%%" % (total, args.limit))


if __name__ == "__main__":
    main()
