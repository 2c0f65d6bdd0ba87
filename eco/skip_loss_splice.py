# ----------------------------------------------------------------------
# skip_loss_splice.py  Routed wires of the changed nets into the block
# ----------------------------------------------------------------------

import json
import os
import shutil
import sys

import odb

results = os.environ['RESULTS_DIR']

database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(results, 'skip_loss_placed.odb'))
block = database.getChip().getBlock()
tech = database.getTech()

with open(os.path.join(results, 'skip_loss_wires.json')) as source:
    routed = json.load(source)
if routed['violations']:
    sys.exit(f"skip-loss splice: the route left {routed['violations']} violations")


def layer(name):
    found = tech.findLayer(name)
    if found is None:
        sys.exit(f'skip-loss splice: no layer {name}')
    return found


# ----------------------------------------------------------------------
# Encoding
# ----------------------------------------------------------------------

# The steps replay the router's wire with this block's layers, vias and
# pins. Junctions refer to points by the identifier that the encoder gives
# them here.
for name, steps in routed['nets'].items():
    net = block.findNet(name)
    if net is None:
        sys.exit(f'skip-loss splice: no net {name} in the block')
    if net.getWire() is not None and name in routed['neighbours']:
        odb.dbWire_destroy(net.getWire())
    if net.getWire() is not None:
        sys.exit(f'skip-loss splice: net {name} still has a wire')
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    points = {}
    for step in steps:
        kind = step[0]
        if kind == 'path':
            encoder.newPath(layer(step[1]), step[2])
        elif kind == 'junction':
            encoder.newPath(points[step[1]], step[2])
        elif kind == 'short':
            encoder.newPathShort(points[step[1]], layer(step[2]), step[3])
        elif kind == 'virtual':
            encoder.newPathVirtualWire(points[step[1]], layer(step[2]), step[3])
        elif kind == 'point':
            points[step[1]] = encoder.addPoint(step[2], step[3])
        elif kind == 'point_ext':
            points[step[1]] = encoder.addPoint(step[2], step[3], step[4])
        elif kind == 'tech_via':
            via = tech.findVia(step[2])
            if via is None:
                sys.exit(f'skip-loss splice: no technology via {step[2]}')
            points[step[1]] = encoder.addTechVia(via)
        elif kind == 'via':
            via = block.findVia(step[2])
            if via is None:
                sys.exit(f'skip-loss splice: no block via {step[2]}, which the route generated')
            points[step[1]] = encoder.addVia(via)
        elif kind == 'rect':
            encoder.addRect(*step[1:])
        elif kind == 'iterm':
            inst = block.findInst(step[1])
            iterm = inst.findITerm(step[2]) if inst is not None else None
            if iterm is None:
                sys.exit(f'skip-loss splice: no pin {step[1]}/{step[2]}')
            encoder.addITerm(iterm)
        elif kind == 'bterm':
            encoder.addBTerm(block.findBTerm(step[1]))
        else:
            sys.exit(f'skip-loss splice: unknown step {kind}')
    encoder.end()

unrouted = [line.strip() for line in open(os.path.join(results, 'skip_loss_rerouted.txt'))
            if line.strip() and block.findNet(line.strip()).getWire() is None]
if unrouted:
    sys.exit(f'skip-loss splice: {len(unrouted)} nets have no wire, first {unrouted[0]}')
print(f"skip-loss splice: {len(routed['nets'])} wires encoded, "
      f"{len(routed['neighbours'])} of them of held nets that blocked the route")

# Every net routed again, for the wire check
with open(os.path.join(results, 'skip_loss_rerouted_all.txt'), 'w') as listing:
    listing.write(''.join(name + '\n' for name in sorted(routed['nets'])))

# ----------------------------------------------------------------------
# Filler cells where cells were removed
# ----------------------------------------------------------------------

# The sites of the removed cells lie empty, and an empty site breaks the
# row's n-well between taps, so they get filler cells, widest first
base = odb.dbDatabase.create()
odb.read_db(base, os.environ['SKIP_BASE_DB'])
base_block = base.getChip().getBlock()
with open(os.path.join(results, 'skip_loss_cells.txt')) as listing:
    removed = [line.split()[1] for line in listing if line.startswith('removed ')]
holes = {}
for name in removed:
    inst = base_block.findInst(name)
    box = inst.getBBox()
    holes.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getOrient()))

taken = {y: [] for y in holes}
for inst in block.getInsts():
    box = inst.getBBox()
    for y in holes:
        if box.yMin() <= y < box.yMax():
            taken[y].append((box.xMin(), box.xMax()))

site_width = block.getRows()[0].getSite().getWidth()
fillers = sorted(((database.findMaster(name).getWidth() // site_width, database.findMaster(name))
                  for name in os.environ['FILL_CELLS'].split()), key=lambda entry: -entry[0])
placed = 0
for y, spans in holes.items():
    for start, end, orient in spans:
        free = [(start, end)]
        for x0, x1 in taken[y]:
            pieces = []
            for low, high in free:
                if x1 <= low or x0 >= high:
                    pieces.append((low, high))
                    continue
                if x0 > low:
                    pieces.append((low, x0))
                if x1 < high:
                    pieces.append((x1, high))
            free = pieces
        for low, high in free:
            sites = (high - low) // site_width
            while sites > 0:
                width, master = next(entry for entry in fillers if entry[0] <= sites)
                inst = odb.dbInst_create(block, master, 'skip_loss_FILLER_hole_%d' % placed)
                inst.setOrient(orient)
                inst.setLocation(low, y)
                inst.setPlacementStatus('PLACED')
                placed += 1
                low += width * site_width
                sites -= width
print(f'skip-loss splice: {placed} filler cells in the sites of {len(removed)} removed cells')

odb.write_db(database, os.path.join(results, '6_1_fill.odb'))
shutil.copyfile(os.environ['SKIP_BASE_SDC'], os.path.join(results, '6_1_fill.sdc'))
