#!/usr/bin/env python3
"""Wiring of a metal fix against its start, from the two DEFs.

usage: compare_wiring.py START.def FIXED.def [NETS.txt]

Lists the nets whose NETS entry differs (their pins or their wires), with
each one's wire length by layer and its vias by type before and after; sums
the wire added and removed by layer; and names the layers and cut layers on
which some shape changed: the masks that the fix costs. With NETS.txt (the
fix's list of nets to route), fails if a net outside the list changed. Also
fails if the COMPONENTS, PINS or SPECIALNETS sections differ at all."""
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from splice_nets import net_blocks  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def section(path, name):
    text = open(path).read()
    start = text.find("\n" + name + " ")
    end = text.find("\nEND " + name, start)
    if start < 0 or end < 0:
        sys.exit(f"compare_wiring: no {name} section in {path}")
    return text[start:end]


def wiring(block):
    """Wire length in um by layer, and vias by name, of one net's entry."""
    lengths = collections.Counter()
    vias = collections.Counter()
    text = " ".join(line.strip() for line in block)
    if "+ ROUTED" not in text:
        return lengths, vias
    routed = text[text.index("+ ROUTED") + len("+ ROUTED"):]
    routed = routed.split(" + ")[0].rstrip(" ;")
    for path in routed.split(" NEW "):
        words = path.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        points = []
        last = None
        for x, y in POINT.findall(rest):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        for a, b in zip(points, points[1:]):
            lengths[layer] += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / 1000.0
        tail = re.sub(r"\([^)]*\)", " ", rest).split()
        for word in tail:
            if word.startswith("Via") or word.startswith("TopVia") or "_" in word and word[0].isupper():
                vias[word] += 1
    return lengths, vias


def main(start_path, fixed_path, list_path=None):
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section(start_path, name) != section(fixed_path, name):
            sys.exit(f"compare_wiring: the {name} section differs")
    print("COMPONENTS, PINS and SPECIALNETS: the same as the start")
    start = net_blocks(start_path)
    fixed = net_blocks(fixed_path)
    listed = None
    if list_path:
        listed = {line.strip().replace("[", "\\[").replace("]", "\\]") if "\\[" not in line else line.strip()
                  for line in open(list_path) if line.strip()}
    changed = sorted(name for name in set(start) | set(fixed) if start.get(name) != fixed.get(name))
    added = collections.Counter()
    removed = collections.Counter()
    masks = set()
    print(f"nets whose entry changed: {len(changed)} (new {len(set(fixed) - set(start))}, "
          f"removed {len(set(start) - set(fixed))})")
    print("net\tbefore_um\tafter_um\tlayers")
    for name in changed:
        before, before_vias = wiring(start.get(name, []))
        after, after_vias = wiring(fixed.get(name, []))
        for layer in set(before) | set(after):
            delta = after[layer] - before[layer]
            if delta > 0:
                added[layer] += delta
            else:
                removed[layer] -= delta
        old_shapes = set(" ".join(start.get(name, [])).split(" NEW "))
        new_shapes = set(" ".join(fixed.get(name, [])).split(" NEW "))
        for shape in old_shapes ^ new_shapes:
            words = shape.replace("+ ROUTED", " ").split()
            for word in words:
                if re.fullmatch(r"(Metal\d|TopMetal\d)", word):
                    masks.add(word)
                if re.match(r"(Via\d|TopVia\d)", word):
                    masks.add(re.match(r"(Via\d|TopVia\d)", word).group(1))
        layers = ", ".join(f"{layer} {after[layer]:.1f}" for layer in sorted(after))
        print(f"{name}\t{sum(before.values()):.1f}\t{sum(after.values()):.1f}\t{layers}")
    print("layer\tadded_um\tremoved_um")
    for layer in sorted(set(added) | set(removed)):
        print(f"{layer}\t{added[layer]:.1f}\t{removed[layer]:.1f}")
    print(f"wire added {sum(added.values()):.1f} um, removed {sum(removed.values()):.1f} um")
    print("masks with a changed shape: " + ", ".join(sorted(masks)))
    if listed is not None:
        outside = [name for name in changed if name not in listed]
        if outside:
            sys.exit("compare_wiring: nets outside the fix's list changed: " + ", ".join(outside[:10]))
        print("every changed net is on the fix's list")


if __name__ == "__main__":
    main(*sys.argv[1:4])
