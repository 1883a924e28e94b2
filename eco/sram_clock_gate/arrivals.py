#!/usr/bin/env python3
"""Macro clock arrivals and macro path slacks of 1.1 against 1.2"""

import collections
import os
import re
import sys

folder = sys.argv[1]
clock = collections.defaultdict(dict)
paths = collections.defaultdict(dict)
for release in ("1.1", "1.2"):
    for mode in ("func", "bist", "shift"):
        for corner in ("slow", "fast"):
            path = os.path.join(folder, f"{release}_{mode}_{corner}.log")
            if not os.path.exists(path):
                sys.exit(f"arrivals: {path} not found")
            found = 0
            for line in open(path):
                fields = line.split()
                if line.startswith("macro_clock ") and mode == "func":
                    _, _, _, pin, _, early, _, late, _, slew, _, driver, master = fields
                    clock[pin][(release, corner)] = (float(early), float(late), float(slew), master)
                    found += 1
                elif line.startswith("macro_paths "):
                    _, _, _, delay, inst, label, slack = fields[:7]
                    if slack == "none":
                        sys.exit(f"arrivals: no {delay} path {label} {inst} in {path}")
                    paths[(inst, label, delay, mode)][(release, corner)] = float(slack)
                    found += 1
            if not found:
                sys.exit(f"arrivals: nothing read from {path}")

# arrival change at each pin
print("arrivals: pin, 1.2 driver, change of rise arrival in ps (SS early/late, FF early/late), slew at SS in 1.1 and 1.2")
worst = 0.0
for pin in sorted(clock):
    changes = []
    for corner in ("slow", "fast"):
        before, after = clock[pin][("1.1", corner)], clock[pin][("1.2", corner)]
        changes += [after[0] - before[0], after[1] - before[1]]
    worst = max(worst, max(abs(value) for value in changes))
    print(f"arrivals: {pin:36s} {clock[pin][('1.2', 'slow')][3]:24s} SS {changes[0]:+5.1f}/{changes[1]:+5.1f} "
          f"FF {changes[2]:+5.1f}/{changes[3]:+5.1f} slew {clock[pin][('1.1', 'slow')][2]:5.1f} -> {clock[pin][('1.2', 'slow')][2]:5.1f}")
print(f"arrivals: worst change {worst:.1f} ps, {sum(1 for pin in clock if max(abs(clock[pin][('1.2', c)][i] - clock[pin][('1.1', c)][i]) for c in ('slow', 'fast') for i in (0, 1)) > 5.0)} of {len(clock)} pins beyond 5 ps")

# worst slack into and out of the macros, and at the gates' enables
for mode in ("func", "bist", "shift"):
    for delay, corner in (("max", "slow"), ("min", "slow"), ("max", "fast"), ("min", "fast")):
        for label in ("into", "from", "enable"):
            rows = [values for (inst, lab, dly, mod), values in paths.items() if lab == label and dly == delay and mod == mode]
            before = [values[("1.1", corner)] for values in rows if ("1.1", corner) in values]
            after = [values[("1.2", corner)] for values in rows if ("1.2", corner) in values]
            if not after:
                continue
            kind = "setup" if delay == "max" else "hold"
            text = f"{min(before):.1f} ps in 1.1" if before else "no gate in 1.1"
            print(f"arrivals: {mode} {kind} {corner} {label} the macros: worst {text}, {min(after):.1f} ps in 1.2")
