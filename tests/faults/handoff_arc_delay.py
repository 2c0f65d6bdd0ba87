# ----------------------------------------------------------------------
# handoff_arc_delay.py  Timing model with trace_valid's arc slower
# ----------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: handoff_arc_delay.py LIBERTY FAULT_LIBERTY PS")
source, target = sys.argv[1:3]
try:
    EXTRA = float(sys.argv[3])
except ValueError:
    sys.exit("handoff_arc_delay.py: %s is no number of ps" % sys.argv[3])

PIN = "trace_valid"

text = open(source).read()
if not re.search(r'time_unit\s*:\s*"1ps"', text):
    sys.exit("handoff_arc_delay.py: %s is not in ps" % source)

# First timing group of the pin: its clock-to-output arc
start = text.find('pin("%s") {' % PIN)
if start < 0:
    sys.exit("handoff_arc_delay.py: no pin %s in %s" % (PIN, source))
group = text.find("timing()", start)
end = text.find("\n    pin(", group)
arc = text[group:end]
if "related_pin" not in arc:
    sys.exit("handoff_arc_delay.py: pin %s has no arc" % PIN)


def slower(match):
    values = ",".join("%.5f" % (float(value) + EXTRA) for value in match.group(2).split(","))
    return '%svalues("%s")' % (match.group(1), values)


changed, count = re.subn(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', slower, arc)
if count != 2:
    sys.exit("handoff_arc_delay.py: %d delay tables in the arc of %s, expected 2" % (count, PIN))

open(target, "w").write(text[:group] + changed + text[end:])
print("handoff_arc_delay.py: %s arc of %s %.0f ps slower" % (re.search(r'related_pin : "(\w+)"', arc).group(1), PIN, EXTRA))
