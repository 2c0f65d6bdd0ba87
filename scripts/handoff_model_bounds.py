# ----------------------------------------------------------------------
# handoff_model_bounds.py  Early and late timing models from flat figures
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model", help="Liberty written by write_timing_model")
parser.add_argument("figures", help="flat arrivals, slews and capacitances at the ports")
parser.add_argument("--early", required=True)
parser.add_argument("--late", required=True)
arguments = parser.parse_args()

SIDES = (("late", "max"), ("early", "min"))


def fail(message):
    sys.exit("handoff_model_bounds.py: " + message)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


# Flat figures
arrivals = {}
slews = {}
capacitances = {}
for number, line in enumerate(read(arguments.figures).splitlines(), 1):
    words = line.split()
    try:
        if words[0] == "arrival" and len(words) == 7 and words[2] in ("max", "min") and words[3] in ("rise", "fall"):
            arrivals.setdefault((words[1], words[2], words[3]), {})[float(words[5])] = (words[4], float(words[6]))
        elif words[0] == "slew" and len(words) == 5 and words[2] in ("max", "min") and words[3] in ("rise", "fall"):
            slews[words[1], words[2], words[3]] = float(words[4])
        elif words[0] == "capacitance" and len(words) == 5:
            capacitances[words[1]] = tuple(float(word) for word in words[2:])
        else:
            raise ValueError("unparsed line")
    except (IndexError, ValueError):
        fail("%s:%d: unparsed line: %s" % (arguments.figures, number, line))
if not arrivals or not capacitances:
    fail("%s: no arrivals or no capacitances" % arguments.figures)

# Liberty groups
text = read(arguments.model)
if not re.search(r'time_unit\s*:\s*"1ps"', text) or not re.search(r"capacitive_load_unit\s*\(1,\s*fF\)", text):
    fail("%s is not in ps and fF" % arguments.model)


def group_end(start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if not depth:
                return position + 1
    fail("unbalanced braces after offset %d" % start)


# Linear in load and extrapolated from the end segments, as OpenSTA reads
# a table of one axis
def interpolate(index, values, load):
    if len(index) == 1:
        return values[0]
    segment = max(0, min(len(index) - 2, sum(1 for point in index if point <= load) - 1))
    low, high = index[segment], index[segment + 1]
    return values[segment] + (load - low) * (values[segment + 1] - values[segment]) / (high - low)


table = re.compile(r'((cell|\w+_transition)_?(rise|fall)?\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\(")([^"]*)"\)')
capacitance_line = re.compile(r"capacitance : ([\d.]+);")
edits = {"early": [], "late": []}
moves = {"early": [], "late": []}
slopes = {"early": [], "late": []}
scales = {"early": [], "late": []}
outputs = set()
pins = set()
for match in re.finditer(r'pin\("([^"]+)"\) \{', text):
    name = match.group(1)
    end = group_end(match.start())
    pin = text[match.start():end]
    direction = re.search(r"direction : (\w+);", pin)
    capacitance = capacitance_line.search(pin)
    if not direction or direction.group(1) not in ("input", "output") or not capacitance:
        fail("pin %s has no input or output direction or no capacitance" % name)
    if name not in capacitances:
        fail("pin %s is no port of the flat figures" % name)
    pins.add(name)

    # The model's pin capacitance is the port net's less its external
    # load, and the early model takes the net's at the Liberty minimum
    load, largest, smallest = capacitances[name]
    pin_capacitance = {"late": float(capacitance.group(1)), "early": float("%.4f" % (smallest - load))}
    if abs(pin_capacitance["late"] - (largest - load)) > 1e-3:
        fail("pin %s: model capacitance %.4f fF, flat %.4f fF" % (name, pin_capacitance["late"], largest - load))
    start = match.start() + capacitance.start(1)
    edits["early"].append((start, start + len(capacitance.group(1)), "%.4f" % pin_capacitance["early"]))
    if direction.group(1) == "input":
        continue

    arcs = [timing.start() + match.start() for timing in re.finditer(r"timing\(\) \{", pin)]
    if not arcs:
        continue
    if len(arcs) != 1:
        fail("output %s has %d arcs, expected one clock-to-output arc" % (name, len(arcs)))
    arc = text[arcs[0]:group_end(arcs[0])]
    if "timing_type : rising_edge;" not in arc:
        fail("output %s: only rising_edge arcs are handled" % name)
    clock = re.search(r'related_pin : "([^"]+)";', arc).group(1)
    tables = {}
    for found in table.finditer(arc):
        kind = "delay" if found.group(2) == "cell" else "slew"
        edge = found.group(3) or found.group(2).split("_")[0]
        tables[kind, edge] = found
    if sorted(tables) != [("delay", "fall"), ("delay", "rise"), ("slew", "fall"), ("slew", "rise")]:
        fail("output %s: tables %s, expected delay and transition of both edges" % (name, sorted(tables)))

    # OpenSTA builds each delay table as the flat late arrival plus the
    # driver's delay at the index less its delay at the pin capacitance
    # alone. That arrival was timed with the port's set_load as well, so
    # each table is moved to meet the flat arrival, late or early, at the
    # pin capacitance plus that load, where the chip reads it. A slope in
    # load is added to meet the flat arrival at the second load too, for
    # the port net's resistance. The transition tables are the driver's
    # own and are scaled to the flat slew at the port's load.
    for (kind, edge), found in sorted(tables.items()):
        index = [float(value) for value in found.group(4).split(",")]
        values = [float(value) for value in found.group(5).split(",")]
        for side, path_delay in SIDES:
            reference = pin_capacitance[side] + load
            here = interpolate(index, values, reference)
            if kind == "delay":
                timed = arrivals.get((name, path_delay, edge), {})
                if len(timed) != 2 or load not in timed:
                    fail("output %s: flat %s %s arrivals at loads %s, expected %.4f fF and one other"
                         % (name, path_delay, edge, sorted(timed), load))
                second = [other for other in timed if other != load][0]
                if any(launch != clock for launch, _ in timed.values()):
                    fail("output %s: flat %s %s path from %s, model arc from %s"
                         % (name, path_delay, edge, [launch for launch, _ in timed.values()], clock))
                move = timed[load][1] - here
                there = interpolate(index, values, pin_capacitance[side] + second)
                slope = (timed[second][1] - there - move) / (second - load)
                moves[side].append(move)
                slopes[side].append(slope)
                changed = [value + move + slope * (point - reference) for point, value in zip(index, values)]
            else:
                if (name, path_delay, edge) not in slews or here <= 0:
                    fail("output %s: no flat %s %s slew or no model slew" % (name, path_delay, edge))
                scale = slews[name, path_delay, edge] / here
                scales[side].append(scale)
                changed = [value * scale for value in values]
            start = arcs[0] + found.start(5)
            edits[side].append((start, start + len(found.group(5)), ",".join("%.5f" % value for value in changed)))
    outputs.add(name)

if set(capacitances) - pins:
    fail("%d ports have no pin in the model, such as %s" % (len(set(capacitances) - pins), sorted(set(capacitances) - pins)[:5]))
arrived = set(name for name, _, _ in arrivals)
if arrived - outputs:
    fail("%d outputs with flat arrivals have no arc in the model, such as %s" % (len(arrived - outputs), sorted(arrived - outputs)[:5]))

library = re.match(r"library \((\w+)\) \{", text)
if not library:
    fail("%s: no library group at the start" % arguments.model)
for side, path in (("early", arguments.early), ("late", arguments.late)):
    pieces = []
    last = 0
    for start, finish, replacement in sorted(edits[side]):
        pieces += [text[last:start], replacement]
        last = finish
    written = "".join(pieces) + text[last:]
    written = written.replace(library.group(0), "library (%s_%s) {" % (library.group(1), side), 1)
    try:
        with open(path, "w") as output:
            output.write(written)
    except OSError as error:
        fail(str(error))
    print("%s model: %d output arcs, delay tables moved %+.1f to %+.1f ps with a slope of %+.3f to %+.3f ps/fF,"
          " transitions scaled %.2f to %.2f" % (side, len(outputs), min(moves[side]), max(moves[side]),
                                                 min(slopes[side]), max(slopes[side]), min(scales[side]), max(scales[side])))
print("early model: %d pin capacitances at the Liberty minimum" % len(pins))
