"""Runs every unit testbench in tb/unit (a file list NAME.f with top module NAME) in the simulator."""
import glob
import os
import re
import subprocess
import sys

threads = os.environ.get("UNIT_THREADS", "2")
lists = sorted(glob.glob("tb/unit/*_tb.f"))
if not lists:
    sys.exit("unit benches: no file lists in tb/unit")

failed = []
for file_list in lists:
    top = os.path.basename(file_list)[:-2]
    command = ["poppy", "sim", "--threads", threads, "--timescale", "1ns/1ps", "-f", file_list, "--top", top, "--seed", "1"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("FAIL %s: no end in 600 s" % top)
        failed.append(top)
        continue
    lines = run.stdout.splitlines() + run.stderr.splitlines()
    passed = [line for line in lines if re.search(r"\bPASS\b", line)]
    failures = [line for line in lines if re.search(r"\bFAIL\b|%Error|error:", line)]
    ok = run.returncode == 0 and passed and not failures
    print("%s %s %s" % ("pass" if ok else "FAIL", top, passed[-1].strip() if passed else ""))
    if not ok:
        print("\n".join(lines[-15:]))
        failed.append(top)

print("unit benches: %d passed, %d failed%s" % (len(lists) - len(failed), len(failed), (": " + " ".join(failed)) if failed else ""))
sys.exit(1 if failed else 0)
