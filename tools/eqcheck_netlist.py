"""Copy a netlist without the given output ports, for the equivalence job."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    name = re.escape(port)
    text, header = re.subn(r",\s*" + name + r"\s*\)\s*;", ");", text, count=1)
    if not header:
        text, header = re.subn(r"\b" + name + r",\s*", "", text, count=1)
    text, declared = re.subn(r"^\s*output\s*(\[[^\]]*\])?\s*" + name + r"\s*;\n", "", text, count=1, flags=re.M)
    text = re.sub(r"^\s*assign\s+" + name + r"(\[\d+\])?\s*=.*;\n", "", text, flags=re.M)
    if not header or not declared:
        sys.exit(f"{source}: no output port {port}")
open(target, "w").write(text)
