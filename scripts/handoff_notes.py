# ----------------------------------------------------------------------
# handoff_notes.py  Notes on the hand-off views of the block
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--tolerance", required=True)
parser.add_argument("--slope-load", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

STEM = "navelwort_trc"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

VIEWS = [("GDS", STEM + ".gds", "gds"),
         ("LEF", STEM + ".lef", "lef"),
         ("netlist", STEM + ".v", "netlist"),
         ("netlist with supplies", STEM + ".pg.v", "netlist")]
VIEWS += [("SPEF, %s" % corner.upper(), "%s.%s.spef" % (STEM, corner), "spef" if corner == "tt" else None)
          for corner in CORNERS]
VIEWS += [("Liberty, %s, %s" % (corner.upper(), side), "%s.%s.%s.lib" % (STEM, corner, side),
           "lib_" + corner if side == "early" else "")
          for corner in CORNERS for side in ("early", "late")]
VIEWS += [("SDC, %s" % mode, "%s.%s.sdc" % (STEM, mode), "sdc_" + mode) for mode in MODES]

CHECKS = [("LEF pins, ports and labels", ["check_lef"])]
CHECKS += [("SDC %s read back" % mode, ["check_sdc_" + mode]) for mode in MODES]
CHECKS += [("Liberty %s against flat" % corner.upper(),
            ["check_lib_%s_flat" % corner, "check_lib_%s_model" % corner, "check_lib_" + corner])
           for corner in CORNERS]


def fail(message):
    sys.exit("handoff_notes.py: " + message)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


times = {}
for line in read(os.path.join(arguments.work, "times.txt")).splitlines():
    match = re.match(r"^(\S+) (\d+) s$", line)
    if not match:
        fail("times.txt: unparsed line: %s" % line)
    times[match.group(1)] = int(match.group(2))


def duration(steps):
    if steps == [None]:
        return "copy of TT"
    if steps == [""]:
        return "with the early model"
    if any(step not in times for step in steps):
        fail("no time for %s" % ", ".join(step for step in steps if step not in times))
    seconds = sum(times[step] for step in steps)
    return "%d min %02d s" % divmod(seconds, 60) if seconds >= 60 else "%d s" % seconds


def size(path):
    try:
        count = os.path.getsize(path)
    except OSError as error:
        fail(str(error))
    return "%.1f MB" % (count / 1e6) if count >= 1e5 else "%.1f kB" % (count / 1e3)


def verdict(step):
    lines = [line for line in read(os.path.join(arguments.work, step + ".log")).splitlines()
             if line.startswith("PASS ") or line.startswith("FAIL ")]
    if not lines or not lines[-1].startswith("PASS "):
        fail("%s did not pass" % step)
    return lines[-1]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


# Worst port slacks and macro port paths, from the Liberty checks' logs
slacks = []
differences = {}
macro_paths = {}
for corner in CORNERS:
    text = read(os.path.join(arguments.work, "check_lib_%s.log" % corner))
    found = {}
    for kind, flat, model in re.findall(r"^worst port (\w+) at \w+: flat (\S+) ps \(\S+\), model (\S+) ps", text, re.M):
        found[kind] = (flat, model)
    if set(found) != {"setup", "hold"}:
        fail("check_lib_%s.log has no worst port slacks" % corner)
    slacks.append((corner.upper(), found["setup"][0], found["setup"][1], found["hold"][0], found["hold"][1]))
    for direction, kind, low, high in re.findall(r"^difference (\w+) (\w+) at \w+: model less flat (\S+) to (\S+) ps", text, re.M):
        differences.setdefault((direction, kind), []).extend([float(low), float(high)])
    for kind, count in re.findall(r"^macro_paths (\w+) (\d+)$", read(os.path.join(arguments.work, "flat.%s.txt" % corner)), re.M):
        macro_paths.setdefault(kind, []).append(int(count))
if set(macro_paths) != {"setup", "hold"}:
    fail("the flat tables do not count the port paths through a register file")
through_macros = max(macro_paths["setup"] + macro_paths["hold"])

if set(differences) != {(direction, kind) for direction in ("input", "output") for kind in ("setup", "hold")}:
    fail("the Liberty checks' logs give no spread of the port slacks")
spread_rows = [(direction, kind, "%+.1f to %+.1f" % (min(values) + 0.0, max(values) + 0.0))
               for (direction, kind), values in sorted(differences.items())]

view_rows = [(view, name, size(os.path.join(arguments.folder, name)), duration([step]))
             for view, name, step in VIEWS]
check_rows = [(check, verdict(steps[-1])[5:], duration(steps)) for check, steps in CHECKS]

if through_macros:
    macro_sentence = ("In the flat timing of %s, %d port paths pass through a register file, and their"
                      " arcs in the Liberty models are estimates too." % (arguments.run, through_macros))
else:
    macro_sentence = ("In the flat timing of %s no port path passes through a register file, so the"
                      " Liberty models' port arcs do not rest on the macros' models." % arguments.run)

text = """.. ----------------------------------------------------------------------
.. notes.rst  Hand-off views of navelwort_trc
.. ----------------------------------------------------------------------

.. Written by scripts/handoff_notes.py

============================
Navelwort-TRC hand-off views
============================

1 Views
=======

The views of the routed block ``navelwort_trc`` were built by ``make
handoff`` from %(run)s (%(source)s). The table gives each file, its size
and the wall time of its build.

%(views)s

The GDS is the flow's own 6_final.gds. The LEF is OpenROAD's abstract,
with obstructions on M1 to M7 and the VDD and VSS pins on the M8 and M9
straps. The netlist with supplies keeps the fill, decap and tap cells for
LVS, and the plain netlist leaves them out. The kit's RCX rules hold a
single model, so the three SPEF files are one OpenRCX extraction, and the
corners differ only in the cells' Liberty. Each corner has an early and
a late Liberty model, which the chip reads with ``read_liberty -min`` and
``read_liberty -max``. Both come from one OpenSTA session of their corner,
with that SPEF and the functional SDC without its driving cell and
derates. OpenSTA's model is written first. Then each clock-to-output table
is moved to meet the flat latest or earliest arrival at the port's pin
capacitance plus the SDC's port load, and given a slope in load to meet
the flat arrival with a port load of %(slope_load)s fF as well, and its
transitions are scaled to the flat slew at the SDC's load. The early model also takes each pin's smallest
capacitance from the cells' Liberty ranges. The SDC files are the block's constraints of
the func and shift modes, with the reference register of each port budget
named in place of the sign-off helper that chooses it.

2 Checks
========

Each view was checked once after it was built, as the table shows.

%(checks)s

The LEF check compares the LEF's pins with the ports of both netlists
and with the GDS's pin labels, and each pin's layer with its edge (M5 or
M7 north, M4 or M6 west). The SDC check reads each file into OpenSTA on
the final netlist and fails on any warning. The Liberty check times every
port of the block flat, with its netlist and SPEF, and through the model
in a wrapper under the same port budgets, without derates. It fails where
a model's setup or hold slack at any port lies above the flat slack,
read to 0.1 ps, or more than %(tolerance)s ps below it. The worst port slacks
are given below, in ps.

%(slacks)s

The models' slack less the flat slack lay in the ranges below, in ps,
over the three corners.

%(spread)s

A positive figure would be optimistic. The check times the ports with the
SDC's port load only.

trace_rst_n, apb_presetn and scan_out are bounded by set_max_delay
without a clock, which a timing model does not carry, so flat timing alone
covers them. No Liberty model of the shift mode was built.

3 Estimates
===========

The ten register-file macros are the platform's fakeregfile models, which
have a typical Liberty view only and no layout. Every figure that rests
on them is an estimate:

- the timing of every path to or from a macro, in these views and in any
  timing of the netlist with its SPEF
- the power of the macros, and the block's power that includes them
- the static IR drop, which takes the macros' power from the integration
  notes, section 8

%(macro)s The Liberty models carry no derate, so the 10%% that sign-off
adds to the macros' delays and checks is not in them.

4 Rebuilding
============

Every view is rebuilt from the flow's final database by ``make handoff``,
which builds the flow to 6_final.gds first when its inputs have changed.
A view or check alone is rebuilt by naming its file, for example ``make
$PWD/build/handoff/navelwort_trc.ss.late.lib``. Views of another results folder
are built, without the flow, by ``make handoff BUILD=folder
HANDOFF_DB_DIR=results``. ``make handoff-fault`` shows each check failing
on a broken copy of its view.
""" % {"run": arguments.run, "source": arguments.source, "tolerance": arguments.tolerance,
       "slope_load": arguments.slope_load,
       "spread": table(("ports", "check", "model less flat"), spread_rows),
       "views": table(("view", "file", "size", "build time"), view_rows),
       "checks": table(("check", "result", "time"), check_rows),
       "slacks": table(("corner", "setup, flat", "setup, model", "hold, flat", "hold, model"), slacks),
       "macro": macro_sentence}

# Paragraphs with figures filled in are wrapped again, tables are not
blocks = []
for block in text.split("\n\n"):
    if block.startswith("=") or block.startswith("..") or block.startswith("- ") or "\n=" in block:
        blocks.append(block)
    else:
        blocks.append(textwrap.fill(" ".join(block.split()), 74))

with open(arguments.output, "w") as output:
    output.write("\n\n".join(blocks).rstrip("\n") + "\n")
