# ----------------------------------------------------------------------
# eco_wires.py  Routed wires kept by the ECO stage
# ----------------------------------------------------------------------

import argparse
import sys

import odb


def patches(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    code = decoder.next()
    while code != odb.dbWireDecoder.END_DECODE:
        count += code == odb.dbWireDecoder.RECT
        code = decoder.next()
    return count


def read_wires(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL eco wires: no block in {path}")
    wires = {}
    patch_count = 0
    for net in chip.getBlock().getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            wires[net.getName()] = None
            continue
        wires[net.getName()] = tuple(
            (wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))
        patch_count += patches(wire)
    return wires, patch_count


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--rerouted", required=True)
arguments = parser.parse_args()

with open(arguments.rerouted) as listing:
    rerouted = {line.strip() for line in listing if line.strip()}
before, before_patches = read_wires(arguments.before)
after, after_patches = read_wires(arguments.after)
if not before:
    sys.exit(f"FAIL eco wires: no signal nets in {arguments.before}")

# Every net that the stage did not route again keeps its wire exactly
kept = [name for name in before if name in after and name not in rerouted]
changed = [name for name in kept if before[name] != after[name]]
unrouted = [name for name in after if after[name] is None and name in rerouted]

print(f"compared {len(kept)} nets kept, {len(rerouted)} routed again, "
      f"{len(before) - len(kept) - len(rerouted & before.keys())} removed")
print(f"patches {before_patches} before, {after_patches} after")
for name in changed[:10]:
    print(f"changed: {name}")
if changed:
    print(f"FAIL eco wires: {len(changed)} of {len(kept)} kept nets have other wires")
    sys.exit(1)
if unrouted:
    print(f"FAIL eco wires: {len(unrouted)} nets routed again have no wire, first {unrouted[0]}")
    sys.exit(1)
print(f"PASS eco wires: all {len(kept)} kept nets have their routed wires")
