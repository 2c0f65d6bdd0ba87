# ----------------------------------------------------------------------
# handoff_check_lef.py  LEF pins against netlist ports and GDS labels
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--pg-netlist", required=True)
parser.add_argument("--gds", required=True)
arguments = parser.parse_args()

CELL = "navelwort_trc"

# Ports lie on two edges, each with its pair of layers
EDGE_LAYERS = {"north": {"M5", "M7"}, "west": {"M4", "M6"}}
SUPPLY_LAYERS = {"M8", "M9"}
OBSTRUCTION_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}

# Pin text of the platform's GDS map: datatype 2 on each metal
GDS_LABEL_LAYERS = {(19, 2): "M1", (20, 2): "M2", (30, 2): "M3", (40, 2): "M4", (50, 2): "M5",
                    (60, 2): "M6", (70, 2): "M7", (80, 2): "M8", (90, 2): "M9"}

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    print("FAIL " + message)
    sys.exit(1)


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop("LEF: %s" % error)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        stop("LEF: no macro in %s" % path)
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        stop("LEF: macro %s has no SIZE" % name)
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    stop("LEF: pin %s: unparsed line: %s" % (pin, line.strip()))
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        pins[pin] = {"direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    obstruction_layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return name, (float(size.group(1)), float(size.group(2))), pins, obstruction_layers


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

def read_ports(path):
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;")
    ports = {}
    inside = False
    try:
        for line in open(path):
            if re.match(r"^\s*module\s+%s\b" % CELL, line):
                inside = True
                continue
            if not inside:
                continue
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(low) <= int(high) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports["%s[%d]" % (name, bit)] = direction
            elif re.match(r"^\s*(wire|endmodule)\b|^\s*[A-Za-z_]\w*\s+\S+\s*\(", line):
                break
    except OSError as error:
        stop("netlist: %s" % error)
    if not ports:
        stop("netlist: no ports of %s in %s" % (CELL, path))
    return ports


# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop("GDS: %s" % error)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [CELL]:
        stop("GDS: top cells %s, expected %s" % (tops, CELL))
    top = layout.cell(CELL)
    box = top.bbox()
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = GDS_LABEL_LAYERS.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((layer, text.x * layout.dbu, text.y * layout.dbu))
    return (box.width() * layout.dbu, box.height() * layout.dbu), labels


lef_name, size, pins, obstruction_layers = read_lef(arguments.lef)
ports = read_ports(arguments.netlist)
pg_ports = read_ports(arguments.pg_netlist)
gds_size, labels = read_gds(arguments.gds)
width, height = size

# ----------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------

if lef_name != CELL:
    fail("LEF macro is %s, not %s" % (lef_name, CELL))
if abs(gds_size[0] - width) > 0.001 or abs(gds_size[1] - height) > 0.001:
    fail("LEF size %.3f x %.3f um, GDS %.3f x %.3f um" % (width, height, gds_size[0], gds_size[1]))
if obstruction_layers != OBSTRUCTION_LAYERS:
    fail("obstructions on %s, expected %s" % (sorted(obstruction_layers), sorted(OBSTRUCTION_LAYERS)))

# ----------------------------------------------------------------------
# Pins against ports
# ----------------------------------------------------------------------

signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

for name in sorted(set(signals) - set(ports)):
    fail("LEF pin %s is no port of the netlist" % name)
for name in sorted(set(ports) - set(signals)):
    fail("netlist port %s has no LEF pin" % name)
for name in sorted(set(signals) & set(ports)):
    if (signals[name]["direction"] or "").lower() != ports[name]:
        fail("pin %s is %s in the LEF, %s in the netlist" % (name, signals[name]["direction"], ports[name]))

supply_ports = {name: direction for name, direction in pg_ports.items() if name not in ports}
if set(pg_ports) - set(supply_ports) != set(ports):
    fail("the netlists' signal ports differ")
if set(supplies) != set(supply_ports):
    fail("LEF supply pins %s, supply ports %s" % (sorted(supplies), sorted(supply_ports)))
if not supplies:
    fail("LEF has no supply pin")

# ----------------------------------------------------------------------
# Edges and layers
# ----------------------------------------------------------------------

edges = {"north": 0, "west": 0}
for name, pin in sorted(signals.items()):
    if len(pin["shapes"]) != 1:
        fail("pin %s has %d shapes" % (name, len(pin["shapes"])))
        continue
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    if abs(y2 - height) < 0.001:
        edge = "north"
    elif abs(x1) < 0.001:
        edge = "west"
    else:
        fail("pin %s at %.3f %.3f %.3f %.3f is on neither the north nor the west edge" % (name, x1, y1, x2, y2))
        continue
    edges[edge] += 1
    if layer not in EDGE_LAYERS[edge]:
        fail("pin %s on the %s edge is on %s, not %s" % (name, edge, layer, " or ".join(sorted(EDGE_LAYERS[edge]))))

for name, pin in sorted(supplies.items()):
    layers = {layer for layer, _ in pin["shapes"]}
    if not layers or layers - SUPPLY_LAYERS:
        fail("supply pin %s is on %s, not only %s" % (name, sorted(layers), sorted(SUPPLY_LAYERS)))

# ----------------------------------------------------------------------
# Pins against GDS labels
# ----------------------------------------------------------------------

def inside(point, rect):
    x, y = point
    x1, y1, x2, y2 = rect
    return x1 - 0.0005 <= x <= x2 + 0.0005 and y1 - 0.0005 <= y <= y2 + 0.0005


for name in sorted(set(labels) - set(pins)):
    fail("GDS label %s is no LEF pin" % name)
for name, pin in sorted(pins.items()):
    if name not in labels:
        fail("LEF pin %s has no GDS label" % name)
        continue
    for layer, x, y in labels[name]:
        if not any(layer == shape_layer and inside((x, y), rect) for shape_layer, rect in pin["shapes"]):
            fail("GDS label %s on %s at %.3f %.3f lies on no LEF shape of the pin" % (name, layer, x, y))

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

for failure in failures[:30]:
    print("FAIL " + failure)
if len(failures) > 30:
    print("FAIL ... %d more" % (len(failures) - 30))
if failures:
    sys.exit(1)
print("PASS %d signal pins (%d north, %d west) and %d supply pins match %d netlist ports and %d GDS labels"
      % (len(signals), edges["north"], edges["west"], len(supplies), len(pg_ports), sum(len(v) for v in labels.values())))
