# ----------------------------------------------------------------------
# skip_loss_route.py  Route of the changed nets around held wires
# ----------------------------------------------------------------------

import json
import os
import sys

import odb
from openroad import Design, Tech

results = os.environ['RESULTS_DIR']
reports = os.environ['REPORTS_DIR']

# The router rips up any wire it meets at a violation, so this session
# works on a copy read from the placed DEF, in which every held net is a
# special net with its shapes as special wires. The router never touches
# a special net, and only the changed nets are left for it.
tech = Tech()
tech.readLef(os.environ['TECH_LEF'])
for lef in os.environ['SC_LEF'].split() + os.environ.get('ADDITIONAL_LEFS', '').split():
    tech.readLef(lef)

# The reader refuses the soft placement blockages that the writer gives,
# and the route has no use for placement blockages
scratch = os.path.join(results, 'skip_loss_route.def')
with open(os.path.join(results, 'skip_loss_placed.def')) as source, open(scratch, 'w') as target:
    lines = [line for line in source if not line.lstrip().startswith('- PLACEMENT')]
    for index, line in enumerate(lines):
        if line.startswith('BLOCKAGES '):
            end = lines.index('END BLOCKAGES\n', index)
            lines[index] = 'BLOCKAGES %d ;\n' % (end - index - 1)
    target.writelines(lines)
design = Design(tech)
design.readDef(scratch)
block = design.getBlock()

with open(os.path.join(results, 'skip_loss_rerouted.txt')) as listing:
    rerouted = [line.strip() for line in listing if line.strip()]
if not rerouted:
    sys.exit('skip-loss route: no nets to route')

# Held nets that blocked an earlier attempt are routed with the changed ones
neighbour_file = os.path.join(results, 'skip_loss_neighbours.txt')
neighbours = []
if os.path.exists(neighbour_file):
    with open(neighbour_file) as listing:
        neighbours = [line.strip() for line in listing if line.strip()]

# ----------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------

# Only the part of the block around the changed nets is kept, with a
# margin for detours, and obstructions outside it keep the router inside
micron = block.getDbUnitsPerMicron()
margin = int(float(os.environ.get('SKIP_ROUTE_MARGIN', '12')) * micron)
boxes = []
for name in rerouted:
    net = block.findNet(name)
    if net is None:
        sys.exit(f'skip-loss route: no net {name}')
    for iterm in net.getITerms():
        boxes.append(iterm.getInst().getBBox())
    for bterm in net.getBTerms():
        boxes.append(bterm.getBBox())
die = block.getDieArea()
window = (max(min(box.xMin() for box in boxes) - margin, die.xMin()),
          max(min(box.yMin() for box in boxes) - margin, die.yMin()),
          min(max(box.xMax() for box in boxes) + margin, die.xMax()),
          min(max(box.yMax() for box in boxes) + margin, die.yMax()))
print('skip-loss route: window %.2f %.2f %.2f %.2f um' % tuple(value / micron for value in window))


def inside(x_min, y_min, x_max, y_max):
    return x_min < window[2] and x_max > window[0] and y_min < window[3] and y_max > window[1]


pins_before = {net.getName(): len(net.getITerms()) + len(net.getBTerms()) for net in block.getNets()}
outside = [inst for inst in block.getInsts()
           if not inside(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())]
for inst in outside:
    odb.dbInst_destroy(inst)
for inst in block.getInsts():
    inst.setPlacementStatus('FIRM')

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

changed = set(rerouted) | set(neighbours)
held = 0
shapes_held = 0
for net in list(block.getNets()):
    if net.getSigType() in ('POWER', 'GROUND'):
        for swire in net.getSWires():
            for sbox in list(swire.getWires()):
                if not inside(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()):
                    odb.dbSBox_destroy(sbox)
        continue
    if net.getName() in changed:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        continue
    shapes = []
    wire = net.getWire()
    # A wire rarely strays far from its pins, so a net whose pins lie well
    # clear of the window is dropped without reading its shapes
    terms = net.getTermBBox()
    reach = 10 * micron
    if wire is not None and not inside(terms.xMin() - reach, terms.yMin() - reach,
                                       terms.xMax() + reach, terms.yMax() + reach):
        odb.dbWire_destroy(wire)
        wire = None
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if inside(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        shapes.append(('via', via) + tuple(shape.getViaXY()))
                    else:
                        shapes.append(('box', shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                       shape.xMax(), shape.yMax()))
        odb.dbWire_destroy(wire)
    if not shapes and not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)
        continue
    net.setSpecial()
    swire = odb.dbSWire_create(net, 'ROUTED')
    for shape in shapes:
        if shape[0] == 'via':
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], 'NONE')
        else:
            odb.dbSBox_create(swire, *shape[1:], 'NONE')
    held += 1
    shapes_held += len(shapes)
print(f'skip-loss route: {len(outside)} instances outside the window removed, '
      f'{held} nets held with {shapes_held} shapes, {len(rerouted)} nets to route')

# Fence
layers = [tech.getDB().getTech().findLayer('M%d' % index) for index in range(1, 8)]
fence = [(die.xMin(), die.yMin(), window[0], die.yMax()), (window[2], die.yMin(), die.xMax(), die.yMax()),
         (window[0], die.yMin(), window[2], window[1]), (window[0], window[3], window[2], die.yMax())]
for layer in layers:
    for box in fence:
        if box[2] > box[0] and box[3] > box[1]:
            odb.dbObstruction_create(block, layer, *box)

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

design.evalTclString(f'set_thread_count {os.environ.get("NUM_CORES", "4")}')
design.evalTclString(f'source {os.environ["FASTROUTE_TCL"]}')


report = os.path.join(reports, 'skip_loss_route_drc.rpt')
design.evalTclString('global_route -congestion_report_file %s' % os.path.join(reports, 'skip_loss_congestion.rpt'))
design.evalTclString(' '.join([
    'detailed_route', '-output_drc', report,
    '-droute_end_iter', os.environ.get('SKIP_ROUTE_PASSES', '8'),
    '-or_seed 1 -or_k 1 -verbose 1']))
violations = int(design.evalTclString('detailed_route_num_drvs'))
routed_names = rerouted + neighbours
print(f'skip-loss route: {len(routed_names)} nets routed, {len(neighbours)} of them held nets, '
      f'{violations} violations')

# A new cell can sit under a held wire that covers every access to its
# pins, and the router then leaves a short that it cannot mend. The held
# signal nets at such violations are routed in the next attempt, if all
# their pins lie in the window, and the stage runs this script again. A
# clock net is routed again only at a leaf of the tree, where it has the
# default rule, and the clock report then shows what its new wire gives.
if violations:
    blocking = set()
    with open(report) as markers:
        for line in markers:
            if line.strip().startswith('srcs:'):
                blocking.update(word[4:] for word in line.split() if word.startswith('net:'))
    added_now = []
    for name in sorted(blocking - set(routed_names)):
        net = block.findNet(name)
        if net is None or not net.isSpecial() or net.getSigType() not in ('SIGNAL', 'CLOCK'):
            continue
        if net.getSigType() == 'CLOCK' and ('leaf' not in name or net.getNonDefaultRule() is not None):
            print(f'skip-loss route: clock net {name} blocks the route')
            continue
        if len(net.getITerms()) + len(net.getBTerms()) != pins_before.get(name):
            print(f'skip-loss route: net {name} blocks the route and has pins outside the window')
            continue
        added_now.append(name)
    if added_now:
        with open(neighbour_file, 'w') as listing:
            listing.write(''.join(name + '\n' for name in neighbours + added_now))
        print(f'skip-loss route: {len(added_now)} held nets at violations for the next attempt: '
              f'{" ".join(added_now)}')
        sys.exit(3)
    sys.exit(f'skip-loss route: {violations} violations remain and no held signal net can give way')

# ----------------------------------------------------------------------
# Wires of the routed nets
# ----------------------------------------------------------------------

# Each wire is written as the decoder reads it, so that the block's
# session can encode it again with its own layers, vias and pins
RECT_OPCODE = 14
design.evalTclString('write_db %s' % os.path.join(results, 'skip_loss_route.odb'))
dump = {}
for name in routed_names:
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        sys.exit(f'skip-loss route: net {name} has no wire after the route')
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    patch = 0
    code = decoder.next()
    while code != odb.dbWireDecoder.END_DECODE:
        if code == odb.dbWireDecoder.PATH:
            steps.append(['path', decoder.getLayer().getName(), decoder.getWireType()])
        elif code == odb.dbWireDecoder.JUNCTION:
            steps.append(['junction', decoder.getJunctionValue(), decoder.getWireType()])
        elif code == odb.dbWireDecoder.SHORT:
            steps.append(['short', decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()])
        elif code == odb.dbWireDecoder.VWIRE:
            steps.append(['virtual', decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()])
        elif code == odb.dbWireDecoder.POINT:
            steps.append(['point', decoder.getJunctionId()] + list(decoder.getPoint()))
        elif code == odb.dbWireDecoder.POINT_EXT:
            steps.append(['point_ext', decoder.getJunctionId()] + list(decoder.getPoint_ext()))
        elif code == odb.dbWireDecoder.TECH_VIA:
            steps.append(['tech_via', decoder.getJunctionId(), decoder.getTechVia().getName()])
        elif code == odb.dbWireDecoder.VIA:
            steps.append(['via', decoder.getJunctionId(), decoder.getVia().getName()])
        elif code == odb.dbWireDecoder.RECT:
            # The binding cannot return a patch's offsets, so they are read
            # from the wire's own entries, the next patch in order
            while wire.getOpcode(patch) & 0x1f != RECT_OPCODE:
                patch += 1
            steps.append(['rect'] + [wire.getData(patch + offset) for offset in range(4)])
            patch += 1
        elif code == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            steps.append(['iterm', iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif code == odb.dbWireDecoder.BTERM:
            steps.append(['bterm', decoder.getBTerm().getName()])
        else:
            sys.exit(f'skip-loss route: net {name} has wire code {code}, which the dump does not handle')
        code = decoder.next()
    dump[name] = steps

vias = {via.getName(): None for via in block.getVias()}
with open(os.path.join(results, 'skip_loss_wires.json'), 'w') as output:
    json.dump({'violations': violations, 'nets': dump, 'neighbours': neighbours,
               'block_vias': sorted(vias)}, output)
print(f'skip-loss route: {len(dump)} wires written')
