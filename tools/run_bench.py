"""Runs the top testbench of design.json in the simulator, once for each of its plusargs entries."""
import glob
import json
import os
import subprocess
import sys

design = json.load(open("design.json"))
bench = design["bench"]
files = design["files"] + sorted(glob.glob("tb/models/*.v")) + bench["files"]
options = [word for folder in design.get("inc") or [] for word in ("-I", folder)]
options += [word for folder in bench.get("inc") or [] for word in ("-I", folder)]
options += ["-D" + name for name in (design.get("defines") or []) + (bench.get("defines") or [])]
if bench.get("timescale"):
    options += ["--timescale", bench["timescale"]]
period = design["clocks"][0]["period_ns"]

passed = failed = 0
for plusargs in bench["plusargs"]:
    command = ["poppy", "sim", "--threads", os.environ.get("NUM_CORES", "8"), *options, *files, "--top", bench["top"], "--seed", "1", *plusargs.split(), "+period_ns=%s" % period]
    run = subprocess.run(command, capture_output=True, text=True)
    lines = run.stdout.strip().splitlines()
    ok = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
    figures = [line for line in lines if line.startswith("FIGURE")]
    print("%s %s %s" % ("pass" if ok else "FAIL", plusargs, " ".join(figures)))
    if not ok:
        print("\n".join((lines + run.stderr.strip().splitlines())[-15:]))
    passed += ok
    failed += not ok
print("bench: %d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
