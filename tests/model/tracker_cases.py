# ----------------------------------------------------------------------
# tracker_cases.py  Loader of the tracker case files
# ----------------------------------------------------------------------

import json
import pathlib

from trc_model import INBOUND, OUTBOUND, Latency, Tracker
from trc_tlp import RX, TX, tlp

CASES = pathlib.Path(__file__).resolve().parents[1] / 'cases'

TAPS   = {'rx': RX, 'tx': TX}
TABLES = {'outbound': OUTBOUND, 'inbound': INBOUND}
FLAGS  = ('freed', 'mismatch', 'unsuccessful', 'lost', 'unexpected', 'saturated')
SLOT_FIELDS = ('tag', 'length', 'requester', 'completer', 'first_be', 'last_be', 'address',
               'attributes', 'status', 'byte_count', 'lower_address', 'payload')


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def load(name):
    """Cycles of (slot, passed), dropped positions per cycle, and the expectation."""
    case = json.loads((CASES / name).read_text())
    cycles = []
    for cycle in case['cycles']:
        entries, drops = [], set()
        for item in cycle['slots']:
            fields = {key: number(item[key]) for key in SLOT_FIELDS if key in item}
            slot = tlp(item['tlp'], TAPS[item['tap']], item['slot'], cycle['time'], **fields)
            entries.append((slot, item.get('passed', True)))
            if item.get('dropped', False):
                drops.add(slot.position)
        cycles.append((entries, drops))

    records = []
    for item in case['records']:
        records.append(Latency(table=TABLES[item['table']], tag=number(item['tag']),
                               requester=number(item['requester']),
                               remaining=item['remaining'], latency=item['latency'],
                               **{flag: flag in item['flags'] for flag in FLAGS}))
    return cycles, records, case['counters']


def run(cycles):
    tracker = Tracker()
    records = []
    for entries, drops in cycles:
        records += tracker.cycle(entries, drops)
    return records, vars(tracker.counters)


def names(prefix=''):
    return sorted(path.name for path in CASES.glob(prefix + '*.json'))
