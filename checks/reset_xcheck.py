"""Four-state reset check of a placed level.

The netlist starts with every flop and memory unknown, rst_n is held low for three edges as the top's
first reset stage would, and the inputs then stay idle. Every valid, ready, done and fail output that the
interface specification lists for the level must be known at every sample from the release on.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim
import netlist

CONTROL = re.compile(r"_(valid|ready|done|fail)$")


def control_outputs(interface, design):
    """Output ports of a level's port table whose names end in valid, ready, done or fail."""
    text = open(interface).read()
    section = re.search(r"\n[^\n]*\(``%s``\)\n-+\n(.*?)(?=\n[^\n]+\n-{3,}\n|\Z)" % design, text, re.S)
    if not section:
        sys.exit("%s: no port section for %s" % (interface, design))
    outputs = []
    for row in re.split(r"\n   \* - ", section.group(1))[1:]:
        cells = re.split(r"\n     - ", row)
        if len(cells) > 1 and cells[1].strip() == "out":
            outputs += [name for name in re.findall(r"``(\w+)``", cells[0]) if CONTROL.search(name)]
    return outputs


def header(path, design, top, watched):
    with open(path, "w") as out:
        for port, direction in top.direction.items():
            if port in ("clk", "rst_n"):
                continue
            width = top.buses.get(port)
            vector = "[%d:%d] " % width if width else ""
            if direction == "input":
                out.write("logic %s%s = %s;\n" % (vector, port, "'1" if port.endswith("_ready") else "'0"))
            else:
                out.write("wire %s%s;\n" % (vector, port))
        connections = ",\n    ".join(".%s(%s)" % (port, port) for port in top.direction)
        out.write("\n%s dut (\n    %s\n);\n\n" % (design, connections))
        out.write("localparam int WATCHED = %d;\n" % len(watched))
        out.write("localparam string NAMES [WATCHED] = '{%s};\n" % ", ".join('"%s"' % name for name in watched))
        out.write("function automatic logic [63:0] value(int index);\n    case (index)\n")
        for index, name in enumerate(watched):
            out.write("        %d: return 64'(%s);\n" % (index, name))
        out.write("        default: return 'x;\n    endcase\nendfunction\n")


def main():
    parser = netlist.arguments(True)
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    design = next(iter(modules))
    top = modules[design]
    watched = control_outputs(args.interface, design)
    missing = [name for name in watched if top.direction.get(name) != "output"]
    print("%s: %s" % (design, " ".join(watched)))
    if not watched or missing:
        print("not outputs of the netlist: %s" % " ".join(missing or ["(none listed)"]))
        print("RESET X FAIL")
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    header(os.path.join(args.out, "reset_ports.svh"), design, top, watched)
    netlists = [args.netlist] + ([args.group] if args.group else [])
    gatesim.check(args.out, netlists, "reset_xcheck", lambda line: line.split(":")[0] in watched, "RESET X")


if __name__ == "__main__":
    main()
