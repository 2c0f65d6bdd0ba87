# ----------------------------------------------------------------------
# handoff_port_sdc.py  Port budgets of a hand-off SDC for its model
# ----------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: handoff_port_sdc.py HANDOFF_SDC PORT_SDC")
source, target = sys.argv[1:]

# Statements on clocks and ports carry over to the model's wrapper. The
# rest name the block's own cells, or give settings that the model does
# not see: derates, design rules, the driving cell and the bounds without
# a clock.
keep = ("create_clock", "set_clock_uncertainty", "set_propagated_clock",
        "set_case_analysis", "set_load")
drop = ("set_driving_cell", "set_timing_derate", "set_max_transition",
        "set_max_fanout", "set_max_delay", "set_false_path")
reference = re.compile(r"^set (\w+)\s+\[list -clock (\w+) -reference_pin \[get_pins \{[^}]+\}\]\]$")

# A budget counts from its reference register's clock arrival, which has
# no pin in the wrapper. The model's arcs count from the clock port, so
# each input delay grows by that arrival and each output delay shrinks by
# it, late for -max and early for -min as OpenSTA takes it. The session
# sets ::reference(clock,max) and ::reference(clock,min) first.
port_delay = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$")
port_list = re.compile(r"^set (\w+)\s+\[get_ports .+\]$")
cell_list = re.compile(r"^set (\w+)\s+\[get_cells .+\]$")

try:
    lines = open(source).read().split("\n")
except OSError as error:
    sys.exit("handoff_port_sdc.py: %s" % error)

written = ["# Written by scripts/handoff_port_sdc.py from %s" % source.split("/")[-1]]
depth = 0
references = 0
clocks = {}
for number, line in enumerate(lines, 1):
    text = line.strip()
    opened = text.count("{") - text.count("}")
    if depth:
        depth += opened
        continue
    if not text or text.startswith("#"):
        continue
    if text.startswith("if "):
        # The only block is the bound on the chain outputs, without a clock
        if "scan_outputs" not in text:
            sys.exit("handoff_port_sdc.py: %s:%d: unexpected block: %s" % (source, number, text))
        depth = opened
        continue
    command = text.split()[0]
    match = reference.match(text)
    delay = port_delay.match(text)
    if match:
        clocks[match.group(1)] = match.group(2)
        written.append("set %s [list -clock %s]" % match.groups())
        references += 1
    elif delay:
        command, variable, side, value, objects = delay.groups()
        if variable not in clocks:
            sys.exit("handoff_port_sdc.py: %s:%d: $%s names no reference register" % (source, number, variable))
        sign = "+" if command == "set_input_delay" else "-"
        written.append("%s {*}$%s -%s [expr {%s %s $::reference(%s,%s)}] %s"
                       % (command, variable, side, value, sign, clocks[variable], side, objects))
    elif command in keep or port_list.match(text):
        written.append(text)
    elif command in drop or cell_list.match(text):
        continue
    else:
        sys.exit("handoff_port_sdc.py: %s:%d: unparsed statement: %s" % (source, number, text))

if depth:
    sys.exit("handoff_port_sdc.py: %s: unbalanced braces" % source)
if not references:
    sys.exit("handoff_port_sdc.py: %s: no reference register" % source)

with open(target, "w") as output:
    output.write("\n".join(written) + "\n")
