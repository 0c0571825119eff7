#!/usr/bin/env python3
"""Output cone of named bits in a flat design written by Yosys's write_json.

Usage: cone.py DESIGN.json TOP [--cut CELL_TYPE]... [--lane CELL_TYPE:IN:OUT]... NAME[BIT]...

Bits are Yosys's signal numbers, so a wire and every wire joined to it by an
assignment share them. From the named start bits the cone takes, through
every cell that has one of its bits on an input, all of that cell's outputs,
until nothing more is added. A cell whose port directions the file does not
give stops the check. Cells of a --cut type pass nothing. A --lane names a
memory's data lanes: bit k of input port IN of a cell of that type reaches
bit k of output port OUT only (its other inputs, such as address, enables
and clock, still reach every output). The check prints
the number of start bits and of output port bits in the cone, and exits 0
when the cone holds no output port bit, 1 when it holds some, and 2 when a
start name is not a bit of TOP or the file cannot be read.
"""
import json
import re
import sys


def main():
    args = sys.argv[1:]
    if len(args) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    path, top = args[0], args[1]
    cuts = set()
    lanes = {}
    starts = []
    index = 2
    while index < len(args):
        if args[index] == "--cut":
            cuts.add(args[index + 1])
            index += 2
        elif args[index] == "--lane":
            cell_type, port_in, port_out = args[index + 1].split(":")
            lanes.setdefault(cell_type, {})[port_in] = port_out
            index += 2
        else:
            starts.append(args[index])
            index += 1
    with open(path) as stream:
        design = json.load(stream)
    module = design["modules"].get(top)
    if module is None:
        print(f"cone: no module {top}", file=sys.stderr)
        return 2

    # start bits: NAME[BIT] of a net name of the module
    names = module["netnames"]
    start_bits = set()
    for start in starts:
        match = re.fullmatch(r"(.+)\[(\d+)\]", start)
        if not match or match.group(1) not in names:
            print(f"cone: {start} is not a bit of a net of {top}", file=sys.stderr)
            return 2
        net = names[match.group(1)]
        offset = net.get("offset", 0)
        position = int(match.group(2)) - offset
        if not 0 <= position < len(net["bits"]) or isinstance(net["bits"][position], str):
            print(f"cone: {start} is not a signal bit", file=sys.stderr)
            return 2
        start_bits.add(net["bits"][position])

    # fan-out of each bit: the outputs of every cell that reads it
    readers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None or set(directions) != set(cell["connections"]):
            print(f"cone: cell {name} of type {cell['type']} has no port directions", file=sys.stderr)
            return 2
        if cell["type"] in cuts:
            continue
        connections = cell["connections"]
        cell_lanes = lanes.get(cell["type"], {})
        for port_in, port_out in cell_lanes.items():
            if port_in not in connections or port_out not in connections \
                    or len(connections[port_in]) != len(connections[port_out]):
                print(f"cone: cell {name} has no lanes {port_in} to {port_out} of equal width", file=sys.stderr)
                return 2
        outputs = [bit for port, bits in connections.items()
                   if directions[port] in ("output", "inout") for bit in bits if not isinstance(bit, str)]
        for port, bits in connections.items():
            if directions[port] in ("input", "inout"):
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if port in cell_lanes:
                        lane_out = connections[cell_lanes[port]][position]
                        readers.setdefault(bit, []).append([] if isinstance(lane_out, str) else [lane_out])
                    else:
                        readers.setdefault(bit, []).append(outputs)

    cone = set(start_bits)
    frontier = list(start_bits)
    while frontier:
        bit = frontier.pop()
        for outputs in readers.get(bit, ()):
            for out in outputs:
                if out not in cone:
                    cone.add(out)
                    frontier.append(out)

    output_bits = {bit for port in module["ports"].values() if port["direction"] == "output"
                   for bit in port["bits"] if not isinstance(bit, str)}
    reached = cone & output_bits
    reached_ports = sorted({name for name, port in module["ports"].items()
                            if set(port["bits"]) & reached})
    print(f"cone: {len(start_bits)} start bits, {len(cone)} bits in the cone, "
          f"{len(reached)} output port bits ({', '.join(reached_ports) or 'none'})")
    return 1 if reached else 0


if __name__ == "__main__":
    sys.exit(main())
