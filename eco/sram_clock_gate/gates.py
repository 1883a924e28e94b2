#!/usr/bin/env python3
"""Macro clock gates of a synthesized netlist, as a list for the ECO script"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "ahb_error"))
from cone import parse  # noqa: E402

ENABLE_PIN = {"wclk": "wen_in", "rclk": "ren_in", "clk": "ce_in"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--test-enable", default="test_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"gates: reading {args.netlist}")
    _, _, cells = parse(args.netlist)
    by_output = {}
    for name, (master, pins) in cells.items():
        if master.startswith("ICG"):
            by_output[pins.get("GCLK")] = name

    # each macro clock pin must hang on a gate of its own that the macro's enable opens
    entries = []
    errors = []
    for name, (master, pins) in sorted(cells.items()):
        if not master.startswith("fake"):
            continue
        for pin, enable in ENABLE_PIN.items():
            if pin not in pins:
                continue
            net = pins[pin]
            gate = by_output.get(net)
            if gate is None:
                errors.append(f"{name}/{pin} is on {net}, which no clock gate drives")
                continue
            gate_pins = cells[gate][1]
            if gate_pins.get("ENA") != pins.get(enable):
                errors.append(f"{gate} is enabled by {gate_pins.get('ENA')}, {name}/{enable} by {pins.get(enable)}")
            if gate_pins.get("CLK") != args.clock or gate_pins.get("SE") != args.test_enable:
                errors.append(f"{gate} has CLK {gate_pins.get('CLK')} and SE {gate_pins.get('SE')}")
            loads = [other for other, (_, other_pins) in cells.items() if net in other_pins.values() and other != gate]
            if loads != [name]:
                errors.append(f"{gate} drives {', '.join(sorted(loads))}, not {name} alone")
            entries.append((name, pin, gate, enable, net))
    for error in errors:
        print(f"gates: {error}")
    if errors or not entries:
        sys.exit(f"gates: {len(errors)} errors, {len(entries)} gates")

    with open(args.out, "w") as handle:
        handle.write(f"# Macro clock gates of {args.netlist}, written by eco/sram_clock_gate/gates.py; do not edit\n")
        handle.write("# macro, clock pin, gate, enable pin of the macro, gated clock net\n")
        handle.write("set gate_list {\n")
        for entry in entries:
            handle.write("    {" + " ".join("{" + field + "}" for field in entry) + "}\n")
        handle.write("}\n")
    print(f"gates: {len(entries)} gates in {args.out}")


if __name__ == "__main__":
    main()
