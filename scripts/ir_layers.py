# ----------------------------------------------------------------------
# ir_layers.py  Worst static drop of each rail, split by layer
# ----------------------------------------------------------------------

import argparse
import re
import sys

import numpy
import scipy.sparse
import scipy.sparse.linalg

parser = argparse.ArgumentParser()
parser.add_argument("network", help="folder with NET.sp decks and macros.txt")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--run", default="", help="run named in the report")
arguments = parser.parse_args()

# Drop budget of the specification's power section, mV
BUDGET = [
    ("bump entry and spreading", 10.0),
    ("strap to rail", 0.5),
    ("via stacks", 0.5),
    ("rails", 1.0),
    ("macro straps and rails", 1.5),
]
MARGIN = 2.0
SUPPLY = 0.7
LIMIT = 0.02 * SUPPLY * 1e3

NODE = re.compile(r"^(ITermNode|Node|BPinNode)_(M\d)_(-?\d+)_(-?\d+)$")


def fail(message):
    print("IR LAYERS FAIL: " + message)
    sys.exit(1)


def read_macros(path):
    boxes = []
    dbu = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "dbu":
                dbu = int(fields[1])
            elif len(fields) == 5:
                boxes.append((fields[0], *map(int, fields[1:])))
            else:
                fail(f"{path}: unparsed line '{line.strip()}'")
    if dbu is None or not boxes:
        fail(f"{path}: no units or no macros")
    return dbu, boxes


def read_deck(path):
    index = {}
    branches = []
    sinks = {}
    sources = {}
    sink_names = {}
    sink_name = None

    def node(name):
        if name not in index:
            if not NODE.match(name):
                fail(f"{path}: node '{name}' has no layer and place")
            index[name] = len(index)
        return index[name]

    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*":
                if fields[1:3] == ["Sink", "for"]:
                    sink_name = fields[3]
                continue
            kind = fields[0][0]
            if kind == "R" and len(fields) == 4 and fields[3].startswith("R="):
                branches.append((node(fields[1]), node(fields[2]), float(fields[3][2:])))
            elif kind == "I" and len(fields) == 5 and fields[2] == "0":
                where = node(fields[1])
                sinks[where] = sinks.get(where, 0.0) + float(fields[4])
                sink_names[where] = sink_name
            elif kind == "V" and len(fields) == 5 and fields[2] == "0":
                sources[node(fields[1])] = float(fields[4])
            elif fields[0].upper() not in (".OPTION", ".OP", ".SAVE", ".END"):
                fail(f"{path}: unparsed line '{line.strip()}'")
    if not branches or not sinks or not sources:
        fail(f"{path}: {len(branches)} resistors, {len(sinks)} sinks, {len(sources)} sources")
    return index, branches, sinks, sources, sink_names


def part_of(layer_a, layer_b, kind_a, kind_b, inside_macro):
    low = min(int(layer_a[1]), int(layer_b[1]))
    high = max(int(layer_a[1]), int(layer_b[1]))
    if "BPinNode" in (kind_a, kind_b) or low >= 6:
        return "bump entry and spreading"
    if "ITermNode" in (kind_a, kind_b) and high == 4:
        return "macro straps and rails"
    if inside_macro and low >= 4 and high <= 5:
        return "macro straps and rails"
    if low == 5:
        return "strap to rail"
    if high >= 3:
        return "via stacks"
    return "rails"


def layer_name(layer_a, layer_b):
    if layer_a == layer_b:
        return layer_a
    return "V" + str(min(int(layer_a[1]), int(layer_b[1])))


lines_out = []


def say(line=""):
    print(line)
    lines_out.append(line)


dbu, macros = read_macros(f"{arguments.network}/macros.txt")
say(f"IR drop by layer at each rail's worst point{', ' + arguments.run if arguments.run else ''}")
say(f"supply {SUPPLY} V, limit {LIMIT:.1f} mV a rail with {MARGIN:.1f} mV margin; a macro's part takes the place of the three below the straps")

for net in arguments.nets:
    index, branches, sinks, sources, sink_names = read_deck(f"{arguments.network}/{net}.sp")
    count = len(index)
    names = [None] * count
    for name, number in index.items():
        names[number] = name
    parsed = [NODE.match(name).groups() for name in names]

    first = numpy.array([b[0] for b in branches])
    second = numpy.array([b[1] for b in branches])
    ohms = numpy.array([b[2] for b in branches])
    if (ohms <= 0).any():
        fail(f"{net}: {(ohms <= 0).sum()} resistors of zero or less")
    conductance = 1.0 / ohms

    # Nodal equations, with the bump nodes held at the supply
    matrix = scipy.sparse.coo_matrix(
        (numpy.concatenate([conductance, conductance, -conductance, -conductance]),
         (numpy.concatenate([first, second, first, second]),
          numpy.concatenate([first, second, second, first]))),
        shape=(count, count)).tocsr()
    fixed = numpy.zeros(count, dtype=bool)
    fixed[list(sources)] = True
    free = numpy.flatnonzero(~fixed)
    held = numpy.flatnonzero(fixed)
    level = numpy.array([sources[n] for n in held])
    if numpy.ptp(level) != 0:
        fail(f"{net}: sources at different voltages")

    # Sinks draw current from VDD and return it into VSS, so the drop
    # field takes the sink currents with the sources at zero in both
    drawn = numpy.zeros(count)
    for where, amps in sinks.items():
        drawn[where] = amps
    solver = scipy.sparse.linalg.splu(matrix[free][:, free].tocsc())
    drop = numpy.zeros(count)
    drop[free] = solver.solve(drawn[free])

    worst = int(numpy.argmax(drop))
    unit = numpy.zeros(count)
    injection = numpy.zeros(count)
    injection[worst] = 1.0
    unit[free] = solver.solve(injection[free])

    # Each branch's drop times the share of the worst point's own current
    # that it carries; the shares sum to the drop at that point
    share = (drop[first] - drop[second]) * (unit[first] - unit[second]) * conductance
    residual = share.sum() - drop[worst]
    if abs(residual) > 1e-6 * max(drop[worst], 1e-12):
        fail(f"{net}: branch shares sum to {share.sum():.6g} V against {drop[worst]:.6g} V")

    inside = numpy.zeros(count, dtype=bool)
    xs = numpy.array([int(p[2]) for p in parsed])
    ys = numpy.array([int(p[3]) for p in parsed])
    for _, x0, y0, x1, y1 in macros:
        inside |= (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)

    parts = {name: 0.0 for name, _ in BUDGET}
    layers = {}
    for number in numpy.flatnonzero(numpy.abs(share) > 0):
        a = parsed[first[number]]
        b = parsed[second[number]]
        both_inside = inside[first[number]] and inside[second[number]]
        part = part_of(a[1], b[1], a[0], b[0], both_inside)
        parts[part] += share[number]
        layer = layer_name(a[1], b[1])
        layers[layer] = layers.get(layer, 0.0) + share[number]

    total_current = sum(sinks.values())
    where = parsed[worst]
    say()
    say(f"{net}: {count} nodes, {len(branches)} resistors, {len(sinks)} sinks drawing {total_current * 1e3:.1f} mA")
    say(f"{net}: worst drop {drop[worst] * 1e3:.2f} mV ({drop[worst] / SUPPLY * 100:.2f}%) at "
        f"{where[1]} ({int(where[2]) / dbu:.3f}, {int(where[3]) / dbu:.3f}) um, sink {sink_names.get(worst, 'none')}")
    say(f"{'part':<28}{'budget':>8}{net + ' mV':>10}")
    for name, budget in BUDGET:
        say(f"{name:<28}{budget:>8.1f}{parts[name] * 1e3:>10.2f}")
    say(f"{'margin':<28}{MARGIN:>8.1f}")
    say(f"{'total':<28}{LIMIT:>8.1f}{drop[worst] * 1e3:>10.2f}")
    order = sorted(layers, key=lambda n: (int(n[1]), n[0] == "V"))
    say(f"{net} by layer, mV: " + ", ".join(f"{n} {layers[n] * 1e3:.2f}" for n in order))

with open(f"{arguments.network}/ir_layers.txt", "w") as report:
    report.write("\n".join(lines_out) + "\n")
