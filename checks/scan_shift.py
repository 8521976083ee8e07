"""Scan shift of a placed level through every chain, at gate level.

We trace each chain in the netlist from its scan_in bit to the scan_out bit that it reaches, through
buffers, inverters and, at the top, the lane group's own chains, and count its flops and inversions.
The testbench then holds scan_en high, shifts a pseudo-random pattern longer than the longest chain
into every chain at once, and compares each scan_out with its pattern delayed and inverted by those counts.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim
import netlist

PASS_THROUGH = re.compile(r"BUF|HB|INV|CKINV")
INVERTING = re.compile(r"INV|CKINV")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.end = None
        self.error = None
        self.macros = []


def successor(module, net, macros):
    """The next chain element after a net: a flop's SI, a macro's scan input or an output port.

    Returns the element and the inversions on the way, through buffers and inverters only.
    """
    found = []
    seen = set()
    waiting = [(net, 0)]
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and module.direction.get("scan_out") == "output":
            found.append((("port", net), inversions))
        for instance, pin, bit in module.loads[net]:
            master = module.instances[instance][0]
            if master in macros and pin == "scan_in":
                found.append((("macro", instance, macros[master].bits(pin)[bit]), inversions))
                continue
            cell = netlist.cell_name(master)
            if not cell:
                continue
            if cell[0].startswith("SDF") and pin == "SI":
                found.append((("flop", instance), inversions))
            elif PASS_THROUGH.match(cell[0]) and pin == "A":
                output = module.instances[instance][1]["Y"][0]
                waiting.append((output, inversions + bool(INVERTING.match(cell[0]))))
    return found


def trace(module, chains, macros, macro_chains):
    """Follows chains scan_in[0] to scan_in[chains-1] of a module."""
    traced = []
    for index in range(chains):
        chain = Chain(index)
        net = "scan_in[%d]" % index
        visited = set()
        while chain.end is None and chain.error is None:
            found = successor(module, net, macros)
            if len(found) != 1:
                names = ", ".join(" ".join(element[1:]) for element, _ in found) or "nothing"
                chain.error = "after %d flops, net %s reaches %s" % (len(chain.flops), net, names)
                break
            element, inversions = found[0]
            chain.inversions += inversions
            if element[0] == "port":
                chain.end = element[1]
            elif element[0] == "flop":
                if element[1] in visited:
                    chain.error = "loop at %s" % element[1]
                    break
                visited.add(element[1])
                chain.flops.append(element[1])
                chain.inversions += 1
                net = module.instances[element[1]][1]["QN"][0]
            else:
                instance, pin = element[1], element[2]
                master, pins = module.instances[instance]
                inner = macro_chains[master][int(pin.split("[")[1][:-1])]
                if inner.error or inner.end is None:
                    chain.error = "through %s %s, which is broken" % (instance, pin)
                    break
                if (instance, pin) in visited:
                    chain.error = "loop at %s %s" % (instance, pin)
                    break
                visited.add((instance, pin))
                chain.macros.append("%s %s" % (instance, pin))
                chain.flops += ["%s/%s" % (instance, flop) for flop in inner.flops]
                chain.inversions += inner.inversions
                net = pins["scan_out"][macros[master].bits("scan_out").index(inner.end)]
        if chain.end and chain.end != "scan_out[%d]" % index:
            chain.error = "ends at %s" % chain.end
        elif chain.end and not chain.flops:
            chain.error = "holds no flop"
        traced.append(chain)
    return traced


def report(module, chains):
    """Prints a module's chains in brief, with every broken chain and every scan flop left off; True if none."""
    scan_flops = {name for name, (master, _) in module.instances.items()
                  if (netlist.cell_name(master) or ("",))[0].startswith("SDF")}
    unchained = sorted(scan_flops - {flop for chain in chains for flop in chain.flops})
    lengths = [len(chain.flops) for chain in chains]
    print("%s: %d chains, %d to %d flops, %d scan flops off every chain"
          % (module.name, len(chains), min(lengths), max(lengths), len(unchained)))
    broken = [chain for chain in chains if chain.error]
    for chain in broken:
        print("chain %d: %s" % (chain.index, chain.error))
    for flop in unchained[:10]:
        print("off the chains: %s" % flop)
    return not broken and not unchained


def header(path, design, chains):
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverts = ", ".join(str(chain.inversions % 2) for chain in chains)
    with open(path, "w") as out:
        out.write("`define SCAN_DESIGN %s\n" % design)
        out.write("localparam int CHAINS = %d;\n" % len(chains))
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        out.write("localparam bit INVERT [CHAINS] = '{%s};\n" % inverts)


def main():
    args = netlist.arguments(True).parse_args()

    modules = netlist.read(args.netlist)
    design = next(iter(modules))
    top = modules[design]
    macros = {}
    macro_chains = {}
    netlists = [args.netlist]
    healthy = True
    if args.group:
        macros = netlist.read(args.group)
        group = macros["lane_group"]
        macro_chains["lane_group"] = trace(group, len(group.bits("scan_in")), {}, {})
        healthy = report(group, macro_chains["lane_group"])
        netlists.append(args.group)

    chains = trace(top, len(top.bits("scan_in")), macros, macro_chains)

    # chains 16g to 16g+15 run through u_group<g>, the rest through the top's own flops
    if macros:
        per_group = len(group.bits("scan_in"))
        groups = sum(master == "lane_group" for master, _ in top.instances.values())
        for chain in chains:
            group_index, inner = divmod(chain.index, per_group)
            expected = ["u_group%d scan_in[%d]" % (group_index, inner)] if group_index < groups else []
            if not chain.error and chain.macros != expected:
                chain.error = "runs through %s" % (", ".join(chain.macros) or "no lane group")

    if not report(top, chains) or not healthy:
        print("SCAN SHIFT FAIL")
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    header(os.path.join(args.out, "scan_chains.svh"), design, chains)
    gatesim.check(args.out, netlists, "scan_shift", lambda line: line.startswith("chain "), "SCAN SHIFT")

if __name__ == "__main__":
    main()
