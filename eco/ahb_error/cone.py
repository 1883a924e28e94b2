#!/usr/bin/env python3
"""Fan-in cones of changed registers and ports, from a synthesized netlist"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
BOUNDARY_CELLS = ("DFF", "SDF", "ICG", "DLL", "DHL", "fake")


def parse(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"cone: no module in {path}")
    body = module.group(3)
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if direction == "input" else outputs).update(bits)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("cone: the netlist has assign statements, which this reader does not follow")
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in instance.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins.strip(), re.S):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            connections[pin] = net
        cells[name] = (master, connections)
    return inputs, outputs, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--register", action="append", default=[], help="register instance whose D cone is taken")
    parser.add_argument("--port", action="append", default=[], help="output port whose cone is taken")
    parser.add_argument("--prefix", required=True, help="prefix of the new cell and net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"cone: reading {args.netlist}")
    inputs, outputs, cells = parse(args.netlist)
    print(f"cone: {len(cells)} cells, {len(inputs)} input and {len(outputs)} output bits")

    # index the driver of every net
    driver = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                if net in driver:
                    sys.exit(f"cone: net {net} has two drivers")
                driver[net] = (name, pin)

    # walk back from each target to registers, input ports and macros
    targets = []
    work = []
    for register in args.register:
        if register not in cells:
            sys.exit(f"cone: register {register} not in the netlist")
        master, connections = cells[register]
        targets.append(("register", register, master, connections))
        work.append(connections["D"])
    for port in args.port:
        if port not in outputs:
            sys.exit(f"cone: output port {port} not in the netlist")
        targets.append(("port", port, "", {}))
        work.append(port)

    taken = {}
    boundary = {}
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            boundary[net] = ("port", net, "")
            continue
        if net not in driver:
            sys.exit(f"cone: net {net} has no driver")
        name, pin = driver[net]
        master, connections = cells[name]
        if master.startswith(BOUNDARY_CELLS):
            boundary[net] = ("instance", name, pin)
            continue
        taken[name] = (master, connections)
        for other_pin, other_net in connections.items():
            if other_pin not in OUTPUT_PINS:
                work.append(other_net)

    def new_net(net):
        return net if net in boundary else f"{args.prefix}{net}"

    # write the cone as Tcl lists for the ECO script
    with open(args.out, "w") as handle:
        handle.write(f"# Fan-in cones taken from {args.netlist} by eco/ahb_error/cone.py; generated, do not edit\n")
        handle.write("set cone_targets {\n")
        for kind, name, master, connections in targets:
            if kind == "register":
                pins = " ".join(f"{pin} {{{new_net(net) if pin == 'D' else net}}}" for pin, net in sorted(connections.items()))
                handle.write(f"    {{register {{{name}}} {master} {{{pins}}}}}\n")
            else:
                handle.write(f"    {{port {{{name}}} {{}} {{net {{{new_net(name)}}}}}}}\n")
        handle.write("}\n")
        handle.write("set cone_boundary {\n")
        for net, (kind, name, pin) in sorted(boundary.items()):
            handle.write(f"    {{{{{net}}} {kind} {{{name}}} {{{pin}}}}}\n")
        handle.write("}\n")
        handle.write("set cone_cells {\n")
        for name, (master, connections) in sorted(taken.items()):
            pins = " ".join(f"{pin} {{{new_net(net)}}}" for pin, net in sorted(connections.items()))
            handle.write(f"    {{{{{args.prefix}{name}}} {master} {{{pins}}}}}\n")
        handle.write("}\n")

    registers = [name for kind, name, _, _ in targets if kind == "register"]
    print(f"cone: {len(taken)} cells in the cones of {', '.join(registers + args.port)}")
    print(f"cone: {len(boundary)} boundary nets: "
          f"{sum(1 for v in boundary.values() if v[0] == 'port')} input ports, "
          f"{sum(1 for v in boundary.values() if v[0] == 'instance')} register or macro outputs")
    print(f"cone: wrote {args.out}")


if __name__ == "__main__":
    main()
