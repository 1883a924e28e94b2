#!/usr/bin/env python3
"""Toggle rate of each gated macro clock pin against its enable, from sign-off's workload activity"""

import argparse
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run")
    parser.add_argument("gates", help="gates.tcl of the ECO")
    parser.add_argument("--clock-hz", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed relative difference")
    args = parser.parse_args()

    activity = {}
    for line in open(args.activity):
        match = ACTIVITY.match(line.strip())
        if match:
            activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"gate_activity: no activity read from {args.activity}")
    entries = re.findall(r"^\s*\{\{(\S+)\} \{(\S+)\} \{(\S+)\} \{(\S+)\} \{(\S+)\}\}$", open(args.gates).read(), re.M)
    if not entries:
        sys.exit(f"gate_activity: no gates read from {args.gates}")

    # A gated pin rises and falls once on each cycle whose enable is high.
    failed = 0
    for macro, pin, gate, enable, _ in entries:
        clock_name, enable_name = f"{macro}.{pin}", f"{macro}.{enable}"
        for name in (clock_name, enable_name):
            if name not in activity:
                sys.exit(f"gate_activity: no activity for {name}")
        density = activity[clock_name][0]
        expected = 2.0 * activity[enable_name][1] * args.clock_hz
        ok = abs(density - expected) <= args.tolerance * max(expected, args.clock_hz * 1e-3)
        failed += not ok
        print(f"gate_activity: {clock_name} {density:.4g} toggles/s, {expected:.4g} from {enable} "
              f"({100 * activity[enable_name][1]:.3f}% of cycles) {'ok' if ok else 'MISS'}")
    print(f"gate_activity: {len(entries) - failed} of {len(entries)} gated pins toggle as their enables")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
