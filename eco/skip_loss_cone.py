#!/usr/bin/env python3
# ----------------------------------------------------------------------
# skip_loss_cone.py  Changed registers and their cones for the ECO
# ----------------------------------------------------------------------

import argparse
import fnmatch
import glob
import hashlib
import json
import re
import sys

# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

INSTANCE = re.compile(r'^\s+(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\((.*?)\)(?:,|\s*$)', re.S)
PORT = re.compile(r'^  (input|output) (?:\[(\d+):(\d+)\] )?(\\\S+ |\S+);', re.M)


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    if re.fullmatch(r"\d+'[hb]0+", text):
        return '<0>'
    if re.fullmatch(r"\d+'[hb]1", text):
        return '<1>'
    return text


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            expression = expression.strip()
            if expression.startswith('{'):
                bits = [bit for bit in expression[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins['%s[%d]' % (pin, index)] = net_name(bit)
            elif expression:
                pins[pin] = net_name(expression)
        cells[net_name(name)] = (master, pins)
    ports = {'input': set(), 'output': set()}
    for direction, high, low, name in PORT.findall(text):
        name = net_name(name)
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[direction].add('%s[%d]' % (name, bit))
        else:
            ports[direction].add(name)
    return cells, ports


def read_directions(lefs):
    outputs = {}
    for path in lefs:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                master = words[1]
                outputs[master] = set()
            elif len(words) >= 2 and words[0] == 'PIN':
                pin = words[1]
            elif len(words) >= 2 and words[0] == 'DIRECTION' and words[1] == 'OUTPUT':
                outputs[master].add(pin)
    return outputs


def is_boundary(master):
    return any(key in master for key in ('DFF', 'SDF', 'DLL', 'DHL', 'ICG', 'fakeregfile'))


def output_pin(master, pin, outputs):
    base = pin.split('[')[0]
    return base in outputs.get(master, ())


# ----------------------------------------------------------------------
# Structural hashes
# ----------------------------------------------------------------------

class Design:
    def __init__(self, path, outputs):
        self.cells, self.ports = read_netlist(path)
        self.outputs = outputs
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if output_pin(master, pin, outputs):
                    self.driver[net] = (name, pin)
        self.digests = {}

    def digest(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.digests:
                stack.pop()
                continue
            if current in ('<0>', '<1>') or current in self.ports['input']:
                self.digests[current] = self._hash('leaf', current)
                stack.pop()
                continue
            if current not in self.driver:
                self.digests[current] = self._hash('undriven', current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            if is_boundary(master):
                self.digests[current] = self._hash('register', name, pin)
                stack.pop()
                continue
            if master.startswith('TIE'):
                self.digests[current] = self._hash('constant', master[:5])
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if not output_pin(master, p, self.outputs))
            waiting = [n for _, n in inputs if n not in self.digests]
            if waiting:
                stack.extend(waiting)
                continue
            self.digests[current] = self._hash(master, pin, *('%s=%s' % (p, self.digests[n]) for p, n in inputs))
            stack.pop()
        return self.digests[net]

    @staticmethod
    def _hash(*parts):
        return hashlib.sha1('|'.join(parts).encode()).hexdigest()

    def registers(self):
        return {name: pins.get('D') for name, (master, pins) in self.cells.items()
                if is_boundary(master) and 'D' in pins}


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the frozen RTL')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--routed', required=True, help='netlist of the routed block')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--registers', nargs='+', required=True, help='registers that the patch changes')
    parser.add_argument('--prefix', default='skip_loss_')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in glob.glob(pattern)]
    outputs = read_directions(lefs)
    old = Design(args.old, outputs)
    new = Design(args.new, outputs)
    routed = Design(args.routed, outputs)

    # The registers that the patch gives a new next state. Synthesis of
    # the patched RTL maps other logic differently too, so structure alone
    # cannot name them, and the equivalence check of the result against
    # the patched netlist proves the choice.
    old_registers = old.registers()
    new_registers = new.registers()
    if set(old_registers) != set(new_registers):
        print('cone: registers differ: added %s, removed %s' % (
            sorted(set(new_registers) - set(old_registers))[:10],
            sorted(set(old_registers) - set(new_registers))[:10]))
        return 1
    changed = sorted(name for name in new_registers
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not changed:
        print('cone: no register matches %s' % args.registers)
        return 1
    restructured = sum(1 for name, net in new_registers.items()
                       if name not in changed and new.digest(net) != old.digest(old_registers[name]))

    # Nets of the frozen netlist by function, kept where the routed block
    # still has their driver
    old_by_digest = {}
    for net in old.driver:
        old_by_digest.setdefault(old.digest(net), net)

    def routed_net(old_net):
        if old_net in old.ports['input']:
            return old_net
        if old_net not in old.driver:
            return None
        name, pin = old.driver[old_net]
        if name not in routed.cells:
            return None
        return routed.cells[name][1].get(pin)

    # Cone of each changed register, down to nets that the block has
    cells = {}
    nets = {}
    reused = {}
    stack = [new_registers[name] for name in changed]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        digest = new.digest(net)
        existing = routed_net(old_by_digest[digest]) if digest in old_by_digest else None
        if net in new.ports['input']:
            existing = net
        if existing is None and net in ('<0>', '<1>'):
            nets[net] = {'constant': int(net == '<1>')}
            continue
        if existing is not None:
            nets[net] = {'block': existing}
            reused[net] = existing
            continue
        if net not in new.driver:
            print('cone: net %s has no driver and no match in the block' % net)
            return 1
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if is_boundary(master):
            print('cone: register output %s/%s has no match in the block' % (name, pin))
            return 1
        nets[net] = {'new': args.prefix + 'net_%d' % len(nets)}
        cells[name] = (master, pins)
        stack.extend(n for p, n in pins.items() if not output_pin(master, p, outputs))

    # Records for the database script
    def reference(net):
        return nets[net]

    report = {
        'registers': [{'name': name, 'pin': 'D', 'net': reference(new_registers[name])} for name in changed],
        'cells': [{'name': args.prefix + 'cell_%d' % index, 'synth_name': name, 'master': master,
                   'pins': {pin: reference(net) for pin, net in sorted(pins.items()) if net in nets}}
                  for index, (name, (master, pins)) in enumerate(sorted(cells.items()))],
        'new_nets': sorted(entry['new'] for entry in nets.values() if 'new' in entry),
        'reused_nets': sorted(set(reused.values())),
    }
    for cell in report['cells']:
        master, pins = cells[cell['synth_name']]
        missing = [pin for pin in pins if pins[pin] not in nets]
        if missing:
            print('cone: cell %s has unresolved pins %s' % (cell['synth_name'], missing))
            return 1
    json.dump(report, open(args.out, 'w'), indent=1)
    print('cone: %d changed registers, %d cells to add, %d new nets, %d nets of the block reused' % (
        len(changed), len(report['cells']), len(report['new_nets']), len(report['reused_nets'])))
    print('cone: %d other registers have a cone of another structure in the patched netlist' % restructured)
    for name in changed[:40]:
        print('cone: changed register %s' % name)
    return 0


if __name__ == '__main__':
    sys.exit(main())
