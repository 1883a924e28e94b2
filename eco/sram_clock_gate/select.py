#!/usr/bin/env python3
"""Gate size and site of each macro clock pin, from the trial's arrivals at SS, FF and TT"""

import argparse
import collections
import re
import sys

TRIAL = re.compile(r"^trial (\S+) (\S+) (\S+) early (\S+) \((\S+)\) late (\S+) \((\S+)\) slew (\S+)$")
SITE = re.compile(r"^site (\S+) (\S+) (-?\d+) (-?\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--max-slew-ps", type=float, required=True, help="clock slew bound at the pin, typical corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # arrival change (ps) and slew of every size at every pin, and the sites
    trial = collections.defaultdict(lambda: collections.defaultdict(dict))
    sites = {}
    for corner, path in (("slow", args.slow), ("fast", args.fast), ("typical", args.typical)):
        count = 0
        for line in open(path):
            line = line.strip()
            match = TRIAL.match(line)
            if match:
                _, master, pin = match.group(1, 2, 3)
                trial[pin][master][corner] = tuple(float(match.group(i)) for i in (5, 7, 8))
                count += 1
                continue
            match = SITE.match(line)
            if match:
                pin, gate, x, y = match.groups()
                if sites.setdefault(pin, (gate, x, y)) != (gate, x, y):
                    sys.exit(f"select: the trial sessions placed {gate} apart")
        if not count:
            sys.exit(f"select: no trial lines in {path}")
    if set(sites) != set(trial):
        sys.exit("select: the trial gave sites and arrivals for different pins")

    # One size for every pin of a macro, so that a register file's two pins
    # stay matched: the least worst change at SS and FF within the slew bound.
    by_macro = collections.defaultdict(list)
    for pin in trial:
        by_macro[pin.split("/")[0]].append(pin)
    choice = {}
    for macro, pins in sorted(by_macro.items()):
        best = None
        for master in sorted(trial[pins[0]]):
            values = [trial[pin][master] for pin in pins]
            if any(set(corners) != {"slow", "fast", "typical"} for corners in values):
                sys.exit(f"select: {master} at {macro} lacks a corner")
            if max(corners["typical"][2] for corners in values) > args.max_slew_ps:
                continue
            worst = max(abs(value) for corners in values for corner in ("slow", "fast") for value in corners[corner][:2])
            if best is None or worst < best[0]:
                best = (worst, master)
        if best is None:
            sys.exit(f"select: no gate size meets {args.max_slew_ps} ps of slew at {macro}")
        for pin in sorted(pins):
            choice[pin] = best
            slow, fast, typical = (trial[pin][best[1]][corner] for corner in ("slow", "fast", "typical"))
            print(f"select: {pin} {best[1]}, SS {slow[0]:+.1f}/{slow[1]:+.1f} ps, FF {fast[0]:+.1f}/{fast[1]:+.1f} ps "
                  f"(early/late), TT slew {typical[2]:.1f} ps")

    with open(args.out, "w") as handle:
        handle.write("# Gate size and site of each macro clock pin, written by eco/sram_clock_gate/select.py; do not edit\n")
        handle.write("set gate_master {\n")
        for pin, (worst, master) in sorted(choice.items()):
            handle.write(f"    {pin} {master}\n")
        handle.write("}\nset gate_site {\n")
        for pin, (gate, x, y) in sorted(sites.items()):
            handle.write(f"    {gate} {{{x} {y}}}\n")
        handle.write("}\n")
    print(f"select: {len(choice)} pins, worst change {max(worst for worst, _ in choice.values()):.1f} ps")


if __name__ == "__main__":
    main()
