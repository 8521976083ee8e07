"""Static drop of a routed level at its feed, from the instance powers of its sign-off run.

We use it where sign-off gives no drop figure: the top, fed at the bump array that the specification assumes,
with each lane group drawing its own run's power. On the lane group, fed over its M6 pins, it can be held
against sign-off's own figure. Each supply net is solved in one session, and the worst drop at any instance
pin is taken against the limit, and against the chip's limit once the lane group's own drop is added.
"""
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))


def die_area(path):
    """The die's corners in microns, from the DEF's header."""
    units, area = None, None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                area = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                break
    if units is None or area is None or len(area) != 4:
        sys.exit("ir: %s has no UNITS or DIEAREA line ahead of its components" % path)
    return [value / units for value in area]


def block_instances(path, master):
    """Names of the DEF's instances of a master."""
    pattern = re.compile(r"^\s*- (\S+) %s\b" % re.escape(master))
    names = []
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    names.append(match.group(1).replace("\\", ""))
    return names


def powers(table, blocks, macros, def_path, out):
    """The powers file for the session: every instance's watts, each macro's added power on top of its own, and
    each block instance at its own run's power."""
    rows = {}
    with open(table) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            sys.exit("ir: %s has no instance and total_w columns" % table)
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit("ir: %s: unreadable power in %s" % (table, row))
            rows[row["instance"]] = watts

    block_watts = 0.0
    for master, report in blocks:
        figures = json.load(open(report)).get("figures", {})
        if not isinstance(figures.get("power_mw"), (int, float)):
            sys.exit("ir: %s has no power_mw" % report)
        names = block_instances(def_path, master)
        if not names:
            sys.exit("ir: no instance of %s in %s" % (master, def_path))
        for name in names:
            rows[name] = figures["power_mw"] / 1000.0
            block_watts += rows[name]
        print("ir: %d instances of %s at %.2f mW each (%s)" % (len(names), master, figures["power_mw"], report))

    for master, milliwatts in macros:
        names = block_instances(def_path, master)
        if not names:
            print("ir: no instance of %s in this layout, so its %s mW count in the level that holds it" %
                  (master, milliwatts))
        else:
            print("ir: %d instances of %s draw %s mW more each" % (len(names), master, milliwatts))
        for name in names:
            rows[name] = rows.get(name, 0.0) + float(milliwatts) / 1000.0

    path = os.path.join(out, "powers.tsv")
    with open(path, "w") as sink:
        for name, watts in sorted(rows.items()):
            sink.write("%s\t%.6g\n" % (name, watts))
    total = sum(rows.values())
    print("ir: total power %.1f mW, of which %.1f mW in hardened blocks" % (total * 1e3, block_watts * 1e3))
    return path


def bumps(area, pitch, size, out, volts):
    """Source files of both rails: each rail's bumps on a square grid of the pitch, the other rail's grid shifted
    by half a pitch in x and y, and only pads wholly inside the die."""
    files = {}
    x_low, y_low, x_high, y_high = area
    for net, offset, level in (("VDD", pitch / 2.0, volts), ("VSS", pitch, 0.0)):
        lines = []
        y = y_low + offset
        while y + size / 2.0 <= y_high:
            x = x_low + offset
            while x + size / 2.0 <= x_high:
                if x - size / 2.0 >= x_low and y - size / 2.0 >= y_low:
                    lines.append("%.3f, %.3f, %g, %g" % (x, y, size, level))
                x += pitch
            y += pitch
        if not lines:
            sys.exit("ir: no %g um bump of %s fits the die" % (size, net))
        files[net] = os.path.join(out, "%s.bumps" % net)
        with open(files[net], "w") as sink:
            sink.write("\n".join(lines) + "\n")
        print("ir: %s fed at %d bumps of %g um, %g um apart" % (net, len(lines), size, pitch))
    return files


def resistances(settings, tech_lef):
    """Ohms a square of each metal and ohms a cut of each via layer.

    The platform's wire settings give kilohms a micron at each metal's minimum width in the technology LEF, and
    kilohms a cut. They stop at M7, so M8 and M9 take M7's figure, which is higher than the extraction rules give
    either of them.
    """
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
    ohms = {}
    text = open(settings).read()
    for name, value in re.findall(r"^set_layer_rc -layer (M\d+) -resistance (\S+)", text, re.M):
        if name not in widths:
            sys.exit("ir: no width of %s in %s" % (name, tech_lef))
        ohms[name] = float(value) * widths[name] * 1e3
    for name, value in re.findall(r"^set_layer_rc -via (V\d+) -resistance (\S+)", text, re.M):
        ohms[name] = float(value) * 1e3
    if "M7" in ohms:
        ohms.setdefault("M8", ohms["M7"])
        ohms.setdefault("M9", ohms["M7"])
    wanted = ["M%d" % n for n in range(1, 10)] + ["V%d" % n for n in range(1, 9)]
    missing = [name for name in wanted if name not in ohms]
    if missing:
        sys.exit("ir: no resistance for %s in %s" % (" ".join(missing), settings))
    print("ir: ohms " + " ".join("%s %.3g" % (name, ohms[name]) for name in wanted))
    return " ".join("%s %.6g" % (name, ohms[name]) for name in wanted)


def worst(path, net, volts):
    """The worst drop of a net in volts, from the session's voltage file."""
    if not os.path.isfile(path):
        sys.exit("ir: the session wrote no %s" % path)
    values = []
    with open(path) as source:
        for row in csv.reader(source):
            if not row or not row[-1].strip():
                continue
            try:
                values.append(float(row[-1]))
            except ValueError:
                if values:
                    sys.exit("ir: %s: unparsed line %s" % (path, row))
    if not values:
        sys.exit("ir: %s holds no voltage" % path)
    return volts - min(values) if net == "VDD" else max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the routed level's DEF")
    parser.add_argument("--lefs", required=True, help="technology, cell, macro and block LEFs")
    parser.add_argument("--libs", required=True, help="Liberty of the power corner")
    parser.add_argument("--powers", required=True, help="instance powers of the level's sign-off run (power/instances.tsv)")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="a hardened block and the report.json of its own sign-off run")
    parser.add_argument("--limits", required=True,
                        help="the level's limits file: its ir_drop_pct and the power added to each macro")
    parser.add_argument("--feed", choices=("bumps", "full"), required=True,
                        help="bumps: the bump array; full: every node of the grid's top layer")
    parser.add_argument("--bump-pitch", type=float, default=50.0, help="pitch of each rail's bumps in um")
    parser.add_argument("--bump-size", type=float, default=16.0, help="bump pad width in um")
    parser.add_argument("--volts", type=float, default=0.7, help="supply of the power corner")
    parser.add_argument("--below", metavar="REPORT", help="report.json of the level below, whose own drop adds")
    parser.add_argument("--total-limit", type=float, default=3.0, help="the drop of all levels together, in percent")
    parser.add_argument("--wires", required=True, help="the platform's wire settings (set_layer_rc lines)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    command = shlex.split(os.environ.get("IR_SESSION", ""))
    if not command:
        sys.exit("ir: IR_SESSION is not set; it names the session's command")
    for path in [args.def_path, args.powers] + args.lefs.split() + args.libs.split():
        if not os.path.isfile(path):
            sys.exit("ir: no %s" % path)
    os.makedirs(args.out, exist_ok=True)
    ohms = resistances(args.wires, args.lefs.split()[0])
    blocks = [entry.split("=", 1) for entry in args.block]
    limits = tomllib.load(open(args.limits, "rb"))
    args.limit = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(args.limit, (int, float)):
        sys.exit("ir: %s has no [limits] ir_drop_pct" % args.limits)
    macros = sorted(limits.get("power", {}).get("macro_mw", {}).items())
    powers_file = powers(args.powers, blocks, macros, args.def_path, args.out)
    sources = bumps(die_area(args.def_path), args.bump_pitch, args.bump_size, args.out, args.volts) \
        if args.feed == "bumps" else {"VDD": "full", "VSS": "full"}

    drops = {}
    for net in ("VDD", "VSS"):
        log = os.path.join(args.out, "%s.log" % net)
        voltages = os.path.join(args.out, "%s.voltage.csv" % net)
        if os.path.exists(voltages):
            os.remove(voltages)
        env = dict(os.environ, LEFS=args.lefs, LIBS=args.libs, DEF=args.def_path, POWERS=powers_file, NET=net, OHMS=ohms,
                   VOLTS=str(args.volts), SOURCES=sources[net], VOLTAGES=voltages)
        with open(log, "w") as sink:
            status = subprocess.run(command + [os.path.join(HERE, "ir_drop.tcl")], env=env,
                                    stdout=sink, stderr=subprocess.STDOUT).returncode
        lines = open(log).read().splitlines()
        if status != 0 or "ir: done" not in lines:
            print("\n".join(lines[-15:]))
            sys.exit("ir: the %s session failed (exit %d), see %s" % (net, status, log))
        drops[net] = worst(voltages, net, args.volts)

    failed = []
    print("%-6s %10s %8s %8s" % ("net", "drop mV", "drop %", "limit %"))
    for net, drop in drops.items():
        percent = 100.0 * drop / args.volts
        print("%-6s %10.2f %8.3f %8.2f" % (net, drop * 1e3, percent, args.limit))
        if percent > args.limit:
            failed.append("%s %.3f%% over %g%%" % (net, percent, args.limit))

    own = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.powers))), "report.json")
    figures = json.load(open(own)).get("figures", {}) if os.path.isfile(own) else {}
    if isinstance(figures.get("ir_drop_pct"), (int, float)):
        print("sign-off's own drop of this level: %.3f%% (%s)" % (figures["ir_drop_pct"], own))

    if args.below:
        figures = json.load(open(args.below)).get("figures", {}) if os.path.isfile(args.below) else {}
        below = figures.get("ir_drop_pct")
        if not isinstance(below, (int, float)):
            failed.append("%s has no ir_drop_pct" % args.below)
        else:
            total = 100.0 * max(drops.values()) / args.volts + below
            print("levels added up: %.3f%% here and %.3f%% below, %.3f%% of at most %g%%" %
                  (total - below, below, total, args.total_limit))
            if total > args.total_limit:
                failed.append("levels added up %.3f%% over %g%%" % (total, args.total_limit))

    if failed:
        print("IR DROP FAIL: %s" % "; ".join(failed))
        sys.exit(1)
    print("IR DROP PASS")


if __name__ == "__main__":
    main()
