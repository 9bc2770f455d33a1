"""Copies a flat netlist with the named output ports turned into wires, for the equivalence check."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
module_end = text.index(");")
header, body = text[:module_end], text[module_end:]
for port in ports:
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", header, count=1)
    body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port), r"wire \1%s;" % port, body, count=1)
    if not count:
        sys.exit("strip_ports: no output %s in %s" % (port, source))
header = re.sub(r",\s*\)?\s*$", "", header.rstrip())
open(target, "w").write(header + body)
