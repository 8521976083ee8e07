"""Flat timing across the levels, against the top's own sign-off slack.

The top's sign-off sees each lane group only through its timing model. Here we time the top with every
level's final netlist and parasitics from its sign-off run, each group instance annotated with the lane
group's own, in one timer session a mode and corner: setup at the slow corner and hold at the fast one.
The worst slack of each is printed beside the top's own figure, and a negative slack or a missing figure fails.
"""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ("func", "shift")
CORNERS = {"SS": ("setup", "max"), "FF": ("hold", "min")}
RESULT = re.compile(r"^flat (\w+) (\w+) (setup|hold) slack (\S+) tns (\S+) failing (\d+) from (\S+) to (\S+)$")


def level(folder, design):
    """The final netlist and parasitics of a level's sign-off run, and its report's figures once the run has ended.

    The run writes its netlist and parasitics early and its report last, so the timer sessions can start while
    the run goes on; without a report there is nothing to compare with, and the check fails.
    """
    report = os.path.join(folder, "report.json")
    found = {
        "design": design,
        "report": report,
        "figures": json.load(open(report)).get("figures", {}) if os.path.isfile(report) else None,
        "netlist": os.path.join(folder, "layout", "final.v"),
        "spef": {corner: os.path.join(folder, "parasitics", "%s.spef" % corner) for corner in CORNERS},
    }
    for path in [found["netlist"]] + list(found["spef"].values()):
        if not os.path.isfile(path):
            sys.exit("%s: no %s; the level's sign-off run has not extracted its layout" % (folder, path))
    return found


def digest(paths, settings):
    """A hash of the files' content and of the session's settings, to know when a session is still valid."""
    total = hashlib.sha256(json.dumps(settings, sort_keys=True).encode())
    for path in paths:
        with open(path, "rb") as source:
            for chunk in iter(lambda: source.read(1 << 24), b""):
                total.update(chunk)
    return total.hexdigest()


def instances(netlist, module):
    """Names of the instances of a module in a netlist."""
    pattern = re.compile(r"^\s*%s\s+\\?(\S+)\s*\(" % re.escape(module), re.M)
    return [name for name in pattern.findall(open(netlist).read())]


def liberty(files, folder):
    """The corner's Liberty, with the sequential libraries copied without the clock gates' arc conditions.

    OpenSTA passes no clock edge through an ICG whose enable or test enable is held at 1, so in shift mode the
    registers behind every clock gate would go untimed.
    """
    os.makedirs(folder, exist_ok=True)
    result = []
    for path in files:
        if "_SEQ_" not in os.path.basename(path):
            result.append(path)
            continue
        copy = os.path.join(folder, os.path.basename(path))
        with open(path) as source, open(copy, "w") as out:
            for line in source:
                out.write("" if re.match(r'\s*when : "\(ENA\) \+ \(!ENA \* SE\)";', line) else line)
        result.append(copy)
    return result


def session(mode, corner, top, block, blocks, libraries, command, args):
    """Runs the timer on one mode and corner; returns what parse() reads from its log, and the log's path."""
    log = os.path.join(args.out, "%s_%s.log" % (mode, corner))
    env = dict(os.environ)
    env.update({
        "DESIGN": top["design"],
        "MODE": mode,
        "CORNER": corner,
        "LIBS": " ".join(libraries[corner]),
        "NETLISTS": " ".join(([block["netlist"]] if block else []) + [top["netlist"]]),
        "SPEF": top["spef"][corner],
        "SDC": os.path.join(args.sdc_dir, "%s_%s.sdc" % (top["design"], mode)),
    })
    if block:
        env.update({"BLOCKS": " ".join(blocks), "BLOCK_SPEF": block["spef"][corner], "BLOCK_SDC": " ".join(args.block_sdc)})
    if mode == "func":
        env["ARRIVALS"] = os.path.join(args.out, "arrivals_%s.tsv" % corner)
    # A session is run again only when its inputs' content has changed.
    script = os.path.join(HERE, "flat_timing.tcl")
    inputs = [script] + env["LIBS"].split() + env["NETLISTS"].split() + [env["SPEF"], env["SDC"]]
    inputs += [env["BLOCK_SPEF"]] + env["BLOCK_SDC"].split() if block else []
    settings = {key: env[key] for key in ("DESIGN", "MODE", "CORNER", "BLOCKS") if key in env}
    settings["COMMAND"] = command
    stamp = os.path.join(args.out, "%s_%s.inputs" % (mode, corner))
    wanted = digest(inputs, settings)
    done = os.path.isfile(stamp) and open(stamp).read() == wanted and parse(log)[0] is not None
    if done and "ARRIVALS" in env and not os.path.isfile(env["ARRIVALS"] + ".done"):
        done = False
    if done:
        print("%s %s: inputs unchanged, the session's log is kept" % (mode, corner))
        return parse(log), log
    for path in (stamp, env.get("ARRIVALS", "") + ".done"):
        if os.path.isfile(path):
            os.remove(path)
    if "ARRIVALS" in env and os.path.exists(env["ARRIVALS"]):
        os.remove(env["ARRIVALS"])
    with open(log, "w") as out:
        status = subprocess.run(command + [script], env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    result = parse(log) if status == 0 else (None, None)
    if result[0] is not None:
        if "ARRIVALS" in env:
            open(env["ARRIVALS"] + ".done", "w").close()
        with open(stamp, "w") as out:
            out.write(wanted)
    return result, log


def parse(log):
    """The result line of a session's log and the register that its port budgets count from."""
    lines = open(log).read().splitlines()
    results = [match for match in map(RESULT.match, lines) if match]
    if "flat done" not in lines or len(results) != 1:
        return None, None
    references = [line.split()[-1] for line in lines if line.startswith("flat reference ")]
    return results[0], references[0] if references else "the ideal clock edge"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's sign-off folder")
    parser.add_argument("--design", required=True, help="the top's module")
    parser.add_argument("--block-design", default="lane_group", help="the hardened block's module")
    parser.add_argument("--block", help="the sign-off folder of the hardened block placed in the top")
    parser.add_argument("--block-sdc", nargs="*", default=[], help="the block's constraints on its own cells, read flat too")
    parser.add_argument("--libs", nargs=2, action="append", required=True, metavar=("CORNER", "FILES"),
                        help="Liberty files of the SS and the FF corner")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=1, help="timer sessions side by side")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("FLAT_STA", ""))
    if not command:
        sys.exit("FLAT_STA is not set: no timer to run (make flat-timing sets it from tools/tools.mk)")

    missing = [path for path in args.block_sdc if not os.path.isfile(path)]
    if missing:
        sys.exit("no constraints %s" % " ".join(missing))
    top = level(args.top, args.design)
    block = level(args.block, args.block_design) if args.block else None
    blocks = instances(top["netlist"], block["design"]) if block else []
    if block and not blocks:
        sys.exit("%s holds no instance of %s" % (top["netlist"], block["design"]))
    files = dict(args.libs)
    if set(files) != set(CORNERS):
        sys.exit("Liberty is needed for exactly the corners %s" % ", ".join(CORNERS))
    os.makedirs(args.out, exist_ok=True)
    libraries = {corner: liberty(files[corner].split(), os.path.join(args.out, "liberty", corner)) for corner in CORNERS}
    print("%s flat with %d instances of %s" % (top["design"], len(blocks), block["design"]) if block
          else "%s alone" % top["design"])

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run: pool.submit(session, *run, top, block, blocks, libraries, command, args) for run in runs}
        results = {run: future.result() for run, future in futures.items()}

    failed = []
    print("%-6s %-6s %-3s %10s %10s %8s %12s %10s" % ("mode", "check", "", "flat ps", "tns ps", "failing", "own ps", "flat-own"))
    for mode, corner in runs:
        check, side = CORNERS[corner]
        (match, reference), log = results[(mode, corner)]
        figure = "%s_slack_%s_%s_ns" % (check, mode, corner)
        own = top["figures"].get(figure) if top["figures"] is not None else None
        if match is None:
            failed.append("%s %s did not finish, see %s" % (mode, corner, log))
            continue
        slack = float(match.group(4))
        own_text = difference = "-"
        if isinstance(own, (int, float)):
            own_text = "%.1f" % (own * 1000)
            difference = "%+.1f" % (slack - own * 1000)
        elif top["figures"] is None:
            failed.append("no sign-off report %s to compare %s %s with; the run has not ended" % (top["report"], mode, corner))
        else:
            failed.append("%s has no figure %s" % (args.top, figure))
        print("%-6s %-6s %-3s %10.1f %10.1f %8s %12s %10s" % (mode, check, corner, slack, float(match.group(5)),
                                                             match.group(6), own_text, difference))
        print("       worst from %s to %s" % (match.group(7), match.group(8)))
        print("       port budgets from %s" % reference)
        if slack < 0:
            failed.append("%s %s at %s: %.1f ps" % (mode, check, corner, slack))

    for reason in failed:
        print("fail: %s" % reason)
    if failed:
        print("FLAT TIMING FAIL")
        sys.exit(1)
    print("FLAT TIMING PASS")


if __name__ == "__main__":
    main()
