"""Gate-level simulation of a placed netlist with the kit's cell models."""
import glob
import os
import re
import shlex
import subprocess
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
OUR_MODELS = ["tb/models/fakeram_256x64.v"]


def cell_models(folder):
    """Cell model files for all three Vt flavours.

    The kit ships models of its RVT cells only, and every file repeats the same primitives. We write one
    file a flavour, the LVT and SLVT ones with the module names renamed, and keep one copy of each primitive.
    """
    kit = sorted(path for path in glob.glob(os.path.join(KIT_MODELS, "*.v")) if os.path.basename(path) != "dff.v")
    if not kit:
        sys.exit("no cell models in %s" % KIT_MODELS)
    text = "".join(open(path).read() for path in kit)
    primitives = {}
    for match in re.finditer(r"\nprimitive (\w+).*?\nendprimitive", text, flags=re.S):
        primitives.setdefault(match.group(1), match.group(0))
    cells = re.sub(r"\nprimitive .*?\nendprimitive", "", text, flags=re.S)
    paths = []
    for vt in ("R", "L", "SL"):
        path = os.path.join(folder, "cells_%s.v" % vt)
        with open(path, "w") as out:
            if vt == "R":
                out.write("".join(primitives.values()) + "\n")
            out.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_%s" % vt, cells))
        paths.append(path)
    return paths


def check(folder, netlists, name, shown, verdict):
    """Runs the testbench checks/NAME_tb.sv on the netlists with the simulator of GATE_SIM.

    Prints the lines for which shown() is true and the final verdict line, and exits 1 unless the
    simulator ended well and the last line says VERDICT PASS.
    """
    command = os.environ.get("GATE_SIM")
    if not command:
        print("GATE_SIM is not set: no simulator to run")
        print("%s FAIL" % verdict)
        sys.exit(1)
    libraries = cell_models(folder) + OUR_MODELS
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "%s_tb.sv" % name)
    file_list = os.path.join(folder, "%s.f" % name)
    with open(file_list, "w") as out:
        out.write("+incdir+%s\n" % folder)
        out.writelines("-v %s\n" % path for path in libraries)
        out.writelines("%s\n" % path for path in netlists + [testbench])
    log = os.path.join(folder, "%s.log" % name)
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(command) + [file_list], stdout=out, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    ending = [line for line in lines if line.startswith(verdict + " ")]
    print("\n".join(line for line in lines if shown(line)))
    if status == 0 and ending and ending[-1] == verdict + " PASS":
        print(ending[-1])
        return
    if not ending:
        print("\n".join(lines[-20:]))
    print("%s FAIL" % verdict)
    sys.exit(1)
