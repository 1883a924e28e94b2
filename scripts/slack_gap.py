# Endpoint slack gap between two timing views

import argparse
import sys


def read_slacks(path):
    print(f"slack_gap: reading {path}")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"slack_gap: {path}:{number}: {len(fields)} fields, 7 expected")
            side, role, bound, clock, slack, end, start = fields
            # an endpoint checked twice (setup and recovery, two clocks) keeps its worst
            entry = (float(slack), role, bound, clock, start)
            if (side, end) not in slacks or entry[0] < slacks[(side, end)][0]:
                slacks[(side, end)] = entry
    if not slacks:
        sys.exit(f"slack_gap: {path} holds no endpoint")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


parser = argparse.ArgumentParser(description="Slack of every endpoint in a view against a reference view")
parser.add_argument("view")
parser.add_argument("reference")
parser.add_argument("--side", choices=["max", "min"], required=True)
parser.add_argument("--window", type=float, default=50.0, help="reference slacks below this (ps) are compared")
parser.add_argument("--clock", default="clk_core", help="capturing clock of the compared endpoints")
parser.add_argument("--worst", type=int, default=5, help="endpoints listed with the largest gap")
arguments = parser.parse_args()

view = read_slacks(arguments.view)
reference = read_slacks(arguments.reference)

# endpoints that both views time on this side
keys = [key for key in reference if key[0] == arguments.side]
shared = [key for key in keys if key in view]
print(f"slack_gap: {len(keys)} endpoints in the reference, {len(shared)} of them in the view")
if not shared:
    sys.exit("slack_gap: no endpoint in common")


def worst(slacks, side):
    values = [entry[0] for key, entry in slacks.items() if key[0] == side]
    return min(values), sum(1 for value in values if value < 0)


view_worst, view_failing = worst(view, arguments.side)
reference_worst, reference_failing = worst(reference, arguments.side)
print(f"slack_gap: worst {view_worst:.2f} ps in the view, {reference_worst:.2f} ps in the reference")
print(f"slack_gap: {view_failing} failing in the view, {reference_failing} in the reference")

# gap of each endpoint near the limit, positive where the view is optimistic
near = [key for key in shared if reference[key][0] < arguments.window and reference[key][3] == arguments.clock
        and reference[key][2] == "clocked"]
if not near:
    sys.exit(f"slack_gap: no {arguments.clock} endpoint below {arguments.window} ps in the reference")
gaps = sorted(((view[key][0] - reference[key][0], key) for key in near), reverse=True)
values = [gap for gap, _ in gaps]
print(f"slack_gap: {len(near)} {arguments.clock} endpoints below {arguments.window:.0f} ps: gap max {values[0]:+.2f}, "
      f"99% {percentile(values, 0.99):+.2f}, 90% {percentile(values, 0.90):+.2f}, "
      f"mean {sum(values) / len(values):+.2f}, min {values[-1]:+.2f} ps")
for gap, key in gaps[:arguments.worst]:
    print(f"slack_gap:   {gap:+7.2f} ps  {key[1]} (view {view[key][0]:.2f}, reference {reference[key][0]:.2f}, "
          f"from {reference[key][4]})")
