"""Structural reader for the flow's written netlists."""
import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CELL = re.compile(r"(.+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP")


def arguments(simulated):
    """Command line of a check: a level's netlist, the lane group's for the top and, for a simulation, a build folder."""
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("--group", help="the lane group's netlist, for the top")
    if simulated:
        parser.add_argument("--out", required=True, help="build folder")
    return parser


def cell_name(master):
    """Splits a kit cell name into its function and its Vt, or returns None for anything else."""
    match = CELL.match(master)
    return (match.group(1), match.group(2)) if match else None


class Module:
    def __init__(self, name):
        self.name = name
        self.buses = {}
        self.direction = {}
        self.instances = {}
        self.loads = defaultdict(list)

    def bits(self, name):
        """Bit names of a port or wire, most significant first, as a concatenation lists them."""
        width = self.buses.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def read(path):
    """Returns the modules of a netlist by name."""
    if not os.path.isfile(path):
        sys.exit("no netlist %s" % path)
    text = COMMENT.sub(" ", open(path).read())
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if statement[1] == "[":
                    width = (int(statement[2]), int(statement[4]))
                for name in statement[(6 if width else 1):]:
                    if name == ",":
                        continue
                    if width:
                        module.buses[name] = width
                    if keyword != "wire":
                        module.direction[name] = keyword
            elif keyword == "assign":
                sys.exit("%s: assign statements are not read (%s)" % (path, " ".join(statement)))
            elif keyword not in ("supply0", "supply1"):
                _read_instance(module, statement)
        modules[module.name] = module
        position += 1
    return modules


def _read_instance(module, statement):
    master, name = statement[0], statement[1]
    pins = {}
    index = 3
    while index < len(statement) - 1:
        if statement[index] != ".":
            index += 1
            continue
        pin = statement[index + 1]
        depth = 0
        start = index + 3
        index += 2
        while True:
            token = statement[index]
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                break
            index += 1
        pins[pin] = [bit for net in _nets(statement[start:index]) for bit in (module.bits(net) if net else [None])]
    module.instances[name] = (master, pins)
    for pin, nets in pins.items():
        for bit, net in enumerate(nets):
            if net is not None:
                module.loads[net].append((name, pin, bit))


def _nets(tokens):
    """Net names of a connection, most significant first; constants and open bits are None."""
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
        elif "'" in token or token.isdigit():
            nets.append(None)
            index += 1
        elif index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            nets.append("%s[%s]" % (token, tokens[index + 2]))
            index += 4
        else:
            nets.append(token)
            index += 1
    return nets

