#!/usr/bin/env python3
"""Spares beside the router's markers, for the next attempt of eco/metal_fix.sh.

Reads the detailed router's marker report, the nets with wiring faults
(rings of wire) and the fix's spares_used.tsv, and prints the used spare
nearest to each marker (within 20 um), and the used spares of each group
whose tie net has a wiring fault
or is a source of a marker (the tie net is routed again once a spare of its
group is used, and a marker on it means the group's place is at fault).
A report with markers that it can't read, or a fault on a net that is no
tie net, is an error."""
import re
import sys

REACH_UM = 20.0


def main(report_path, spares_path, faults_path=None):
    spares = []
    for line in open(spares_path):
        if line.startswith("#") or line.startswith("gate\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        spares.append((fields[1], float(fields[4]), float(fields[5])))
    if not spares:
        sys.exit("route_exclusions: no spares in " + spares_path)
    text = open(report_path).read()
    markers = text.count("violation type")
    boxes = re.findall(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", text)
    faults = [line.strip() for line in open(faults_path)] if faults_path else []
    faults = [net for net in faults if net]
    if (markers == 0 and not faults) or len(boxes) != markers:
        sys.exit(f"route_exclusions: {markers} markers, {len(boxes)} boxes read, {len(faults)} nets with faults")
    chosen = set()
    tie_nets = set(re.findall(r"net:(spare_\S+_tie_[ab]_low)", text))
    for net in sorted(tie_nets):
        group = net.rsplit("_tie_", 1)[0]
        chosen.update(name for name, _, _ in spares if name.startswith(group + "_"))
    for net in faults:
        match = re.fullmatch(r"(spare_.*)_tie_[ab]_low", net)
        if not match:
            sys.exit(f"route_exclusions: wiring fault on {net}, which is no tie net")
        chosen.update(name for name, _, _ in spares if name.startswith(match.group(1) + "_"))
    for box in boxes:
        x0, y0, x1, y1 = map(float, box)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, name = min((abs(sx - x) + abs(sy - y), name) for name, sx, sy in spares)
        if distance <= REACH_UM:
            chosen.add(name)
    for name in sorted(chosen):
        print(name)


if __name__ == "__main__":
    main(*sys.argv[1:4])
