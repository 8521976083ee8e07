"""Sequential equivalence of one RTL module and a mutated copy of it, from reset, by gatesyn and eqcheck."""
import argparse
import hashlib
import json
import os
import shutil
import signal
import subprocess
import sys
import time

VERDICTS = {0: "EQUAL", 1: "DIFFERENT"}


def run(command, log, folder=None, timeout=None):
    """Runs a command into its log; returns the exit code, or None when the time-out was reached."""
    with open(log, "w") as out:
        out.write("$ %s\n" % " ".join(command))
        out.flush()
        child = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=folder, start_new_session=True)
        try:
            return child.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(child.pid, signal.SIGKILL)
            child.wait()
            return None


def reference(args, files, target, log):
    command = ["gatesyn", "ref", "--top", args.top, "-o", target, "--findings", target + ".found"]
    command += [word for lib in args.lib for word in ("--lib", lib)]
    command += [word for box in args.blackbox for word in ("--blackbox", box)]
    return run(command + files, log)


def netlist(args, files, target, log):
    # Registers keep their RTL names and polarity, as in synthesis of the levels, so that the proof can pair them.
    boxes = "".join(" -blackbox %s" % box for box in args.blackbox)
    script = [
        "set_thread_count %d" % args.threads,
        "read_liberty %s" % " ".join(args.lib),
        "read_rtl -top %s%s %s" % (args.top, boxes, " ".join(files)),
        "set_register_policy keep",
        "set_keep_registers",
        "set_design_rules -same_polarity",
        "synthesize",
        "write_netlist -flat %s" % target,
    ]
    return run(["gatesyn", "-e"] + script, log)


def quoted(items):
    return "[%s]" % ", ".join("'%s'" % item for item in items)


def prove(args, folder, golden, candidate):
    """eqcheck in the real folder, inputs one folder below; returns (verdict, reason, seconds)."""
    resets = ", ".join("%s: 0" % name for name in args.reset)
    constants = ", ".join("%s: %s" % tuple(pair.split("=")) for pair in args.hold)
    lines = [
        "input_paths:",
        "  - ['in/%s', 'in/%s.boxes']" % (golden, golden),
        "  - ['in/%s', 'in/%s.boxes']" % (candidate, golden),
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(args.lib),
        "mode: reset",
        "reset: {%s}" % resets,
        "reset_cycles: %d" % args.reset_cycles,
        "unset_registers: coupled",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['%s']" % args.clock,
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.timeout,
        "budget_rss_gb: %g" % args.mem_gb,
        "budget_steps: %d" % args.bound,
        "report_json: 'report.json'",
        "trace_vcd: 'trace.vcd'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        lines.insert(lines.index("golden_x: free"), "constants: {%s}" % constants)
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    for name in ("report.json", "trace.vcd"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    start = time.time()
    # The budget stops the search; the kill is for a run that overstays it.
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "eqcheck.out"), folder,
                 args.timeout + 120)
    seconds = time.time() - start
    if status is None:
        return "UNDECIDED", "killed after %d s" % (args.timeout + 120), seconds
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
    except (OSError, ValueError):
        return "UNDECIDED", "exit %d and no report (eqcheck.out)" % status, seconds
    why = report.get("why") or report.get("verdict", "")
    used = report.get("resources") or {}
    if used.get("steps") is not None:
        why += " (%.2g steps, peak %.1f GB)" % (used["steps"], used.get("peak_rss_mb", 0) / 1024)
    if status in VERDICTS and report.get("exit_code") == status:
        if status == 1 and not os.path.exists(os.path.join(folder, "trace.vcd")):
            return "UNDECIDED", "a difference without a trace: %s" % why, seconds
        return VERDICTS[status], why, seconds
    return "UNDECIDED", "%s (exit %d): %s" % (report.get("verdict", "?"), status, why), seconds


def fingerprint(args, files):
    digest = hashlib.sha256()
    for path in files:
        digest.update(open(path, "rb").read())
    digest.update(repr((args.top, args.lib, args.blackbox, args.reset, args.hold, args.reset_cycles, args.clock,
                        args.bound, args.timeout)).encode())
    return digest.hexdigest()


def base(args):
    """The module's own netlist, proven equal to its RTL; kept while the inputs are the same."""
    folder = os.path.realpath(args.out)
    stamp = os.path.join(folder, "inputs.sha256")
    key = fingerprint(args, args.files)
    verdict_file = os.path.join(folder, "verdict.txt")
    if os.path.exists(stamp) and open(stamp).read() == key and os.path.exists(verdict_file):
        return finish(*open(verdict_file).read().split("\t", 2))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    if reference(args, args.files, os.path.join(folder, "in", "ref.v"), os.path.join(folder, "ref.log")) != 0:
        return finish("UNDECIDED", "0", "the module's reference was not written (ref.log)")
    if netlist(args, args.files, os.path.join(folder, "in", "net.v"), os.path.join(folder, "synth.log")) != 0:
        return finish("UNDECIDED", "0", "the module was not synthesized (synth.log)")
    verdict, why, seconds = prove(args, folder, "ref.v", "net.v")
    with open(verdict_file, "w") as out:
        out.write("%s\t%.0f\t%s" % (verdict, seconds, why))
    with open(stamp, "w") as out:
        out.write(key)
    return finish(verdict, "%.0f" % seconds, why)


def mutant(args):
    """The mutant's reference against the original module's netlist from base."""
    folder = os.path.realpath(args.out)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    if reference(args, args.files, os.path.join(folder, "in", "ref.v"), os.path.join(folder, "ref.log")) != 0:
        return finish("UNDECIDED", "0", "the mutant's reference was not written (ref.log)")
    shutil.copyfile(os.path.join(args.base, "in", "net.v"), os.path.join(folder, "in", "net.v"))
    verdict, why, seconds = prove(args, folder, "ref.v", "net.v")
    if verdict == "DIFFERENT":
        why += "; trace %s" % os.path.join(args.out, "trace.vcd")
    return finish(verdict, "%.0f" % seconds, why)


def finish(verdict, seconds, why):
    print("PROOF %s %s s: %s" % (verdict, seconds, why))
    return {"EQUAL": 0, "DIFFERENT": 1}.get(verdict, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("base", "mutant"))
    parser.add_argument("files", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--base", help="the base step's folder (mutant step)")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", action="append", default=[], help="an active-low reset input")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held throughout")
    parser.add_argument("--reset-cycles", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600, help="seconds of the search")
    parser.add_argument("--bound", type=int, default=10 ** 9, help="steps of the search")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mem-gb", type=float, default=3.0)
    args = parser.parse_args()
    if not args.reset:
        print("PROOF UNDECIDED 0 s: no reset input named")
        return 2
    if args.step == "mutant" and not args.base:
        parser.error("the mutant step needs --base")
    return base(args) if args.step == "base" else mutant(args)


if __name__ == "__main__":
    sys.exit(main())
