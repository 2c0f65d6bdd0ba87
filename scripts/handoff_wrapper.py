# ----------------------------------------------------------------------
# handoff_wrapper.py  Wrapper netlist around the block's timing model
# ----------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: handoff_wrapper.py NETLIST WRAPPER")
netlist, wrapper = sys.argv[1:]

declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][\w$]*)\s*;")
module = re.compile(r"^\s*module\s+navelwort_trc\b")

ports = []
inside = False
try:
    for line in open(netlist):
        if module.match(line):
            inside = True
        elif inside and re.match(r"^\s*(wire|endmodule|[A-Za-z_]\w*\s+[\\A-Za-z_])", line) and not declaration.match(line):
            break
        elif inside:
            match = declaration.match(line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
except OSError as error:
    sys.exit("handoff_wrapper.py: %s" % error)
if not ports:
    sys.exit("handoff_wrapper.py: no ports of navelwort_trc in %s" % netlist)

with open(wrapper, "w") as output:
    output.write("// Written by scripts/handoff_wrapper.py from %s\n" % netlist.split("/")[-1])
    output.write("module navelwort_trc_top (%s);\n" % ", ".join(name for _, _, name in ports))
    for direction, width, name in ports:
        output.write("  %s %s%s;\n" % (direction, width + " " if width else "", name))
    output.write("  navelwort_trc u_block (%s);\n" % ", ".join(".%s(%s)" % (name, name) for _, _, name in ports))
    output.write("endmodule\n")
print("wrapper: %d port declarations" % len(ports))
