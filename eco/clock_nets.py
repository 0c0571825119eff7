#!/usr/bin/env python3
"""Clock nets of revision B against revision A: routing, pins, wire length,
capacitance and coupling entries.

Usage: clock_nets.py A.def B.def A.spef B.spef

A clock net is one whose name starts with clknet_ (the tree builder's nets)
or sram_clock_ (the SRAM branch).  For each it compares, between the two
routed DEFs, the pin list and the routed wires (wire length in um), and,
between the two SPEF files of one corner, the total capacitance and the
number of coupling entries.  It reports and does not judge; it fails when a
file has no clock net, or the two revisions do not have the same clock nets.
"""
import re
import sys

PREFIXES = ("clknet_", "sram_clock_")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wire_length(routed, units):
    """Length in um of the wire segments of a ROUTED section."""
    total = 0
    for segment in re.split(r"\bNEW\b", routed):
        previous = None
        for x, y in POINT.findall(segment):
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x),
                           previous[1] if y == "*" else int(y))
                total += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            previous = current
    return total / units


def def_clock_nets(path):
    """name -> (pins, routed text, wire length) for every clock net."""
    nets = {}
    units = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                break
        if units is None:
            sys.exit(f"{path}: no UNITS line before NETS")
        text = []
        name = None
        for line in stream:
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                if name.startswith(PREFIXES):
                    joined = " ".join(text)
                    pins = joined.split("+", 1)[0]
                    routed = joined.split("+ ROUTED", 1)[1] if "+ ROUTED" in joined else ""
                    nets[name] = (pins, routed, wire_length(routed, units))
                name = None
        else:
            sys.exit(f"{path}: NETS section has no end")
    if not nets:
        sys.exit(f"{path}: no clock net")
    return nets


def spef_clock_nets(path):
    """The capacitance unit; name -> (total capacitance, coupling entries,
    coupling capacitance by neighbour for the SRAM branch); every net's name."""
    names = {}
    nets = {}
    every = set()
    unit = None
    with open(path) as stream:
        in_map = False
        current = None
        section = None
        for line in stream:
            if line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, capacitance = line.split()
                name = names.get(key, key).replace("\\", "")
                every.add(name)
                current = name if name.startswith(PREFIXES) else None
                if current:
                    nets[current] = [float(capacitance), 0, {}]
                section = None
            elif current:
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES") or line.startswith("*END"):
                    section = None
                elif section == "cap" and len(line.split()) == 4:
                    nets[current][1] += 1
                    if current.startswith("sram_clock_"):
                        other = line.split()[2].split(":")[0]
                        neighbours = nets[current][2]
                        neighbours[other] = neighbours.get(other, 0.0) + float(line.split()[3])
    if unit is None or not nets:
        sys.exit(f"{path}: no *C_UNIT or no clock net")
    for entry in nets.values():
        entry[2] = {names.get(key, key).replace("\\", ""): value for key, value in entry[2].items()}
    return unit, nets, every


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    def_a, def_b, spef_a, spef_b = sys.argv[1:]
    a = def_clock_nets(def_a)
    b = def_clock_nets(def_b)
    if set(a) != set(b):
        sys.exit(f"clock nets differ: {len(set(a) ^ set(b))} in one revision only")
    unit_a, cap_a, a_nets = spef_clock_nets(spef_a)
    unit_b, cap_b, _ = spef_clock_nets(spef_b)
    if unit_a != unit_b:
        sys.exit(f"capacitance units differ: {unit_a} and {unit_b}")
    missing = [name for name in a if name not in cap_a or name not in cap_b]
    unrouted = [name for name in a if not a[name][1]]
    pins_changed = [name for name in a if a[name][0] != b[name][0]]
    rerouted = [name for name in a if a[name][1] != b[name][1]]
    print(f"clock nets: {len(a)} in each revision, {len(unrouted)} without wires, "
          f"{len(missing)} not in both SPEF files")
    print(f"pins changed: {len(pins_changed)}")
    print(f"wires changed: {len(rerouted)}, "
          f"{sum(a[n][2] for n in rerouted):.1f} um in A, {sum(b[n][2] for n in rerouted):.1f} um in B")
    both = [name for name in a if name in cap_a and name in cap_b]
    changed = [name for name in both if abs(cap_b[name][0] - cap_a[name][0]) > 0.001]
    print(f"capacitance ({unit_a}): {sum(cap_a[n][0] for n in both):.4f} in A, "
          f"{sum(cap_b[n][0] for n in both):.4f} in B; {len(changed)} nets changed by over 0.001, "
          f"{sum(1 for n in changed if n not in rerouted)} of them with unchanged wires")
    print()
    print(f"{'net':58s} {'wires':>7s} {'um A':>8s} {'um B':>8s} {'cap A':>8s} {'cap B':>8s} "
          f"{'change':>8s} {'cc A':>5s} {'cc B':>5s}")
    order = sorted(both, key=lambda n: (not n.startswith("sram_clock_"), -abs(cap_b[n][0] - cap_a[n][0])))
    shown = [n for n in order if n.startswith("sram_clock_")] + \
        [n for n in order if not n.startswith("sram_clock_")][:20]
    for name in shown:
        print(f"{name:58s} {'changed' if name in rerouted else 'same':>7s} "
              f"{a[name][2]:8.1f} {b[name][2]:8.1f} {cap_a[name][0]:8.4f} {cap_b[name][0]:8.4f} "
              f"{cap_b[name][0] - cap_a[name][0]:+8.4f} {cap_a[name][1]:5d} {cap_b[name][1]:5d}")

    print()
    print("SRAM branch nets changed by over 0.001: the neighbour whose coupling grew most")
    for name in [n for n in shown if n.startswith("sram_clock_") and abs(cap_b[n][0] - cap_a[n][0]) > 0.001]:
        neighbours_a = cap_a[name][2]
        neighbours_b = cap_b[name][2]
        growth = {n: neighbours_b.get(n, 0.0) - neighbours_a.get(n, 0.0)
                  for n in set(neighbours_a) | set(neighbours_b)}
        neighbour = max(growth, key=growth.get)
        print(f"{name:58s} {neighbour:40s} {neighbours_a.get(neighbour, 0.0):8.4f} "
              f"{neighbours_b.get(neighbour, 0.0):8.4f} {'new in B' if neighbour not in a_nets else ''}")


if __name__ == "__main__":
    main()
