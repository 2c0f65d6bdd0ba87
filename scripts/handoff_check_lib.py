# ----------------------------------------------------------------------
# handoff_check_lib.py  Port slacks of the timing model against flat
# ----------------------------------------------------------------------

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("flat")
parser.add_argument("model")
parser.add_argument("--corner", required=True)
parser.add_argument("--tolerance", type=float, required=True,
                    help="ps that a model slack may lie below flat at any port")
parser.add_argument("--unclocked", nargs="*", default=[],
                    help="ports or buses that only a bound without a clock constrains")
arguments = parser.parse_args()

# A port without a timed path reads INF
UNCONSTRAINED = float("inf")


def read_table(path):
    ports = {}
    latencies = {}
    try:
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "port" and len(words) == 5 and words[2] in ("input", "output"):
                ports[words[1]] = (words[2],) + tuple(float(word.lower()) for word in words[3:])
            elif words[0] == "latency" and len(words) == 5:
                latencies[words[1]] = tuple(float(word) for word in words[3:])
            elif words[0] != "macro_paths":
                sys.exit("handoff_check_lib.py: %s:%d: unparsed line: %s" % (path, number, line.strip()))
    except (OSError, ValueError) as error:
        sys.exit("handoff_check_lib.py: %s: %s" % (path, error))
    if not ports:
        sys.exit("handoff_check_lib.py: %s: no port slacks" % path)
    return ports, latencies


flat, flat_latencies = read_table(arguments.flat)
model, model_latencies = read_table(arguments.model)
corner = arguments.corner

failures = []
if set(flat) != set(model):
    failures.append("ports differ: flat only %s, model only %s"
                    % (sorted(set(flat) - set(model))[:5], sorted(set(model) - set(flat))[:5]))
if flat_latencies != model_latencies:
    failures.append("reference latencies differ: flat %s, model %s" % (flat_latencies, model_latencies))

worst = {}
spread = {}
compared = 0
unclocked = 0
for name in sorted(set(flat) & set(model)):
    if flat[name][0] != model[name][0]:
        failures.append("%s is an %s of the block and an %s of the model" % (name, flat[name][0], model[name][0]))
        continue
    for index, kind in enumerate(("setup", "hold"), 1):
        flat_slack = flat[name][index]
        model_slack = model[name][index]
        flat_timed = flat_slack < UNCONSTRAINED
        model_timed = model_slack < UNCONSTRAINED
        if flat_timed and not model_timed and name.split("[")[0] in arguments.unclocked:
            unclocked += 1
            continue
        if flat_timed != model_timed:
            failures.append("%s %s %s: flat %s, model %s" % (corner, kind, name,
                            "%.1f ps" % flat_slack if flat_timed else "unconstrained",
                            "%.1f ps" % model_slack if model_timed else "unconstrained"))
            continue
        if not flat_timed:
            continue
        compared += 1
        for side, slack in (("flat", flat_slack), ("model", model_slack)):
            if (side, kind) not in worst or slack < worst[side, kind][0]:
                worst[side, kind] = (slack, name)
        difference = round(model_slack - flat_slack, 1) + 0.0
        spread[flat[name][0], kind] = spread.get((flat[name][0], kind), []) + [difference]
        # Read to 0.1 ps, below which the two sides differ by rounding
        if difference > 0:
            failures.append("%s %s %s: model %.1f ps, flat %.1f ps, %.1f ps optimistic"
                            % (corner, kind, name, model_slack, flat_slack, difference))
        elif difference < -arguments.tolerance:
            failures.append("%s %s %s: model %.1f ps, flat %.1f ps, %.1f ps pessimistic, over %.1f"
                            % (corner, kind, name, model_slack, flat_slack, -difference, arguments.tolerance))

if not compared:
    failures.append("no port is timed on both sides")
for direction in ("input", "output"):
    for kind in ("setup", "hold"):
        if (direction, kind) not in spread:
            failures.append("no %s check at any %s" % (kind, direction))
for kind in ("setup", "hold"):
    if ("flat", kind) in worst and ("model", kind) in worst:
        flat_worst, model_worst = worst["flat", kind], worst["model", kind]
        print("worst port %s at %s: flat %.1f ps (%s), model %.1f ps (%s)"
              % (kind, corner, flat_worst[0], flat_worst[1], model_worst[0], model_worst[1]))
    else:
        failures.append("no %s check at any port" % kind)
for (direction, kind), differences in sorted(spread.items()):
    print("difference %s %s at %s: model less flat %+.1f to %+.1f ps over %d ports"
          % (direction, kind, corner, min(differences), max(differences), len(differences)))
print("compared %d port checks at %s, %d bounds without a clock left to flat timing"
      % (compared, corner, unclocked))

for failure in failures[:20]:
    print("FAIL " + failure)
if len(failures) > 20:
    print("FAIL ... %d more" % (len(failures) - 20))
if failures:
    sys.exit(1)
print("PASS %s models never optimistic and at most %.1f ps pessimistic against flat at every port"
      % (corner, arguments.tolerance))
