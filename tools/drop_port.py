"""Copy a flat netlist with one output port turned into a wire, for the equivalence job."""
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
header_end = text.index(";")
header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), "", text[:header_end], count=1)
header = re.sub(r",(\s*\))$", r"\1", header)
body = re.sub(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text[header_end:], count=1, flags=re.M)
if body == text[header_end:]:
    sys.exit("no output %s in %s" % (port, source))
open(target, "w").write(header + body)
