#!/usr/bin/env python3
"""Splices the metal fix's routed nets into the edited DEF.

usage: splice_nets.py EDIT.def SCRATCH.def NETS.txt OUT.def

EDIT.def holds every net with its 1.0 wiring but the fix's nets; the router's
scratch DEF (eco/metal_route.tcl) holds the fix's nets with their new
wiring and every other net special and without wires. Each fix net's block
in NETS is taken from the scratch DEF, after checking that both blocks name
the same pins; every other line of EDIT.def is copied as it is. Fails on a
net that is missing or whose pins differ, and on a fix net left unrouted."""
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_blocks(path):
    """Blocks of the NETS section by net name, in the order of the file."""
    blocks = {}
    lines = open(path).read().split("\n")
    inside = False
    current = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            current = line.split()[1]
            blocks[current] = [line]
        elif current is not None:
            blocks[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return blocks


def pins(block):
    head = []
    for line in block:
        text = line.split("+")[0] if "+" in line else line
        head.append(text)
        if "+" in line:
            break
    return sorted(PIN.findall(" ".join(head)))


def main(edit_path, scratch_path, list_path, out_path):
    names = [line.strip() for line in open(list_path) if line.strip()]
    edit = net_blocks(edit_path)
    scratch = net_blocks(scratch_path)
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in edit else name
        if key not in edit or key not in scratch:
            sys.exit(f"splice_nets: net {name} missing from the edited or the scratch DEF")
        if pins(edit[key]) != pins(scratch[key]):
            sys.exit(f"splice_nets: net {name} has other pins in the scratch DEF")
        if len(pins(edit[key])) > 1 and not any("ROUTED" in line for line in scratch[key]):
            sys.exit(f"splice_nets: net {name} is not routed in the scratch DEF")
    replace = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in edit else name
        replace[key] = scratch[key]
    out = []
    inside = False
    skipping = False
    replaced = 0
    for line in open(edit_path).read().split("\n"):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and line.startswith("    - "):
            name = line.split()[1]
            skipping = name in replace
            if skipping:
                out.extend(replace[name])
                replaced += 1
                if replace[name][-1].rstrip().endswith(";") and line.rstrip().endswith(";"):
                    skipping = False
                    continue
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        out.append(line)
    if replaced != len(names):
        sys.exit(f"splice_nets: {replaced} of {len(names)} nets replaced")
    open(out_path, "w").write("\n".join(out))
    print(f"splice_nets: {replaced} nets taken from the router's scratch DEF into {out_path}")


if __name__ == "__main__":
    main(*sys.argv[1:5])
