#!/usr/bin/env python3
"""Two revisions' SRAM clock stages side by side.

Usage: compare_stages.py A.tsv B.tsv

Each file is a table of eco/sram_clock_stages.tcl.  For each pin, in the
order of revision A's arrivals: the arrival in A and B, its change, and the
change of the stage's own delay (the arrival less that of the pin that
drives the net feeding the stage; the clock port counts as zero).  It
reports and does not judge; it fails when a line does not parse or the two
tables do not hold the same pins.
"""
import sys


def read(path):
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: not five fields: {line.strip()}")
            pin, net, fed_by, late, slew = fields
            rows[pin] = (net, fed_by, float(late), float(slew))
    if not rows:
        sys.exit(f"{path}: no stage")
    return rows


def stage_delays(rows):
    driver = {net: late for pin, (net, fed_by, late, slew) in rows.items() if not fed_by == net}
    delays = {}
    for pin, (net, fed_by, late, slew) in rows.items():
        if fed_by == net:
            # an SRAM clock pin: its stage is the wire from its driver
            delays[pin] = late - driver[net]
        elif fed_by == "core_clk":
            delays[pin] = late
        else:
            delays[pin] = late - driver[fed_by]
    return delays


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    a = read(sys.argv[1])
    b = read(sys.argv[2])
    if set(a) != set(b):
        sys.exit(f"the tables differ in {len(set(a) ^ set(b))} pins")
    delay_a = stage_delays(a)
    delay_b = stage_delays(b)
    print(f"{'pin':58s} {'A':>7s} {'B':>7s} {'change':>7s} {'stage':>7s} {'slew A':>7s} {'slew B':>7s}")
    for pin in sorted(a, key=lambda p: a[p][2]):
        print(f"{pin:58s} {a[pin][2]:7.4f} {b[pin][2]:7.4f} {b[pin][2] - a[pin][2]:+7.4f} "
              f"{delay_b[pin] - delay_a[pin]:+7.4f} {a[pin][3]:7.4f} {b[pin][3]:7.4f}")


if __name__ == "__main__":
    main()
