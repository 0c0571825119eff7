#!/usr/bin/env python3
"""Copies a DEF with instance pins moved from their nets to others.

usage: move_pins.py IN.def OUT.def INSTANCE PIN NET [INSTANCE PIN NET ...]

Each pin leaves the net that holds it in the NETS section and joins NET,
named as in the fix's spare list (without DEF escapes). Wiring is left as
it is: the copy serves checks that read connections, not routing. Fails on
a pin or net that the DEF does not hold."""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main(source, target, moves):
    pins = {(instance, pin): plain(net) for instance, pin, net in moves}
    removed = set()
    added = set()
    inside = False
    head = False
    current = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if not inside:
                writer.write(line)
                continue
            if line.startswith("    - "):
                current = line.split()[1]
                head = True
            if head:
                connections, plus, rest = line.partition(" + ")
                for (instance, pin), net in pins.items():
                    token = re.compile(r" \( " + re.escape(instance) + " " + re.escape(pin) + r" \)")
                    if token.search(connections):
                        connections = token.sub("", connections, count=1)
                        removed.add((instance, pin))
                if line.startswith("    - "):
                    for (instance, pin), net in pins.items():
                        if plain(current) == net:
                            name = "    - " + current
                            connections = name + f" ( {instance} {pin} )" + connections[len(name):]
                            added.add((instance, pin))
                line = connections + plus + rest
                if plus or line.rstrip().endswith(";"):
                    head = False
            writer.write(line)
    for key in pins:
        if key not in removed:
            sys.exit(f"move_pins: {key[0]}/{key[1]} is on no net of {source}")
        if key not in added:
            sys.exit(f"move_pins: no net {pins[key]} in {source}")


if __name__ == "__main__":
    arguments = sys.argv[3:]
    if len(sys.argv) < 6 or len(arguments) % 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], [arguments[i:i + 3] for i in range(0, len(arguments), 3)])
