#!/usr/bin/env python3
"""Structural comparison of two flat gate-level Verilog netlists.

The netlists are equal when they have the same ports with the same
directions and widths, the same instances with the same cell masters, and
on each instance pin and port bit the same net, up to a one-to-one renaming
of nets. Nets joined by 'assign' count as one net, and the constants 1'b0
and 1'b1 must meet on the same pins. A net with no pin and no port is not
compared. This is an isomorphism with instances matched by name, so two
netlists that pass are the same circuit.

usage: compare_netlists.py VIEW.v LAYOUT.v
"""

import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
BIT = rf"{IDENTIFIER}(?:\s*\[\d+\])?"
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*({IDENTIFIER})\s*;$")
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*;$", re.S)
PIN = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(\{{[^}}]*\}}|[^()]*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(rf"^assign\s+({BIT})\s*=\s*({BIT}|1'b[01])\s*;$")
CONSTANT = re.compile(r"^1'b[01]$")


class NetlistError(Exception):
    pass


def plain(name):
    """Identifier without the escape and its closing blank."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def statements(path):
    """The module's statements, split at semicolons outside comments."""
    try:
        text = open(path, encoding="ascii").read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    parts = []
    current = []
    escaped = False
    for character in text:
        current.append(character)
        if escaped:
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character == ";":
            parts.append("".join(current).strip())
            current = []
    rest = "".join(current).strip()
    if rest != "endmodule":
        raise NetlistError(f"{path}: text after the last statement: {rest[:80]!r}")
    return parts


def read_netlist(path):
    parts = statements(path)
    header = re.match(rf"^module\s+({IDENTIFIER})\s*\((.*)\)\s*;$", parts[0], re.S) if parts else None
    if not header:
        raise NetlistError(f"{path}: no module header")
    if any(part.startswith("module") for part in parts[1:]):
        raise NetlistError(f"{path}: more than one module")
    ports = {}
    bits = []
    instances = {}
    aliases = []
    for part in parts[1:]:
        part = " ".join(part.split())
        declaration = DECLARATION.match(part)
        if declaration:
            kind, high, low, name = declaration.groups()
            name = plain(name)
            if kind in ("input", "output", "inout"):
                if name in ports:
                    raise NetlistError(f"{path}: port {name} declared twice")
                width = (int(high), int(low)) if high is not None else None
                ports[name] = (kind, width)
                if width is None:
                    bits.append(name)
                else:
                    step = 1 if width[1] >= width[0] else -1
                    bits.extend(f"{name}[{index}]" for index in range(width[0], width[1] + step, step))
            continue
        assign = ASSIGN.match(part)
        if assign:
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = INSTANCE.match(part)
        if instance:
            master, name, body = instance.groups()
            name = plain(name)
            if name in instances:
                raise NetlistError(f"{path}: instance {name} written twice")
            pins = {}
            position = 0
            body = body.strip()
            while position < len(body):
                pin = PIN.match(body, position)
                if not pin:
                    raise NetlistError(f"{path}: unparsed connection in {name}: {body[position:position + 80]!r}")
                pin_name = plain(pin.group(1))
                if pin_name in pins:
                    raise NetlistError(f"{path}: pin {name}/{pin_name} connected twice")
                net = pin.group(2)
                if net.startswith("{") and net.endswith("}"):
                    # a bus pin, its elements from the most significant down:
                    # element k counts from the least significant end
                    elements = [element.strip() for element in net[1:-1].split(",")]
                    for position_from_end, element in enumerate(reversed(elements)):
                        if not re.fullmatch(rf"{BIT}|1'b[01]", element):
                            raise NetlistError(f"{path}: unparsed net on {name}/{pin_name}: {element[:80]!r}")
                        pins[f"{pin_name}#{position_from_end}"] = net_name(element)
                elif net:
                    if not re.fullmatch(rf"{BIT}|1'b[01]", net):
                        raise NetlistError(f"{path}: unparsed net on {name}/{pin_name}: {net[:80]!r}")
                    pins[pin_name] = net_name(net)
                position = pin.end()
                while position < len(body) and body[position].isspace():
                    position += 1
            instances[name] = (plain(master), pins)
            continue
        raise NetlistError(f"{path}: unparsed statement: {part[:100]!r}")
    return ports, bits, instances, aliases


def net_name(text):
    text = text.strip()
    if CONSTANT.match(text):
        return text
    match = re.fullmatch(rf"({IDENTIFIER})\s*(\[\d+\])?", text)
    if not match:
        raise NetlistError(f"unparsed net {text!r}")
    return plain(match.group(1)) + (match.group(2) or "")


class Joined:
    """Nets joined by assign statements."""

    def __init__(self, aliases):
        self.parent = {}
        for first, second in aliases:
            self.parent[self.find(first)] = self.find(second)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root


def terminals(netlist):
    """{(instance, pin) or ('port', bit): net}, with joined nets as one."""
    ports, bits, instances, aliases = netlist
    joined = Joined(aliases)
    found = {}
    for bit in bits:
        found[("port", bit)] = joined.find(bit)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            found[(name, pin)] = net if CONSTANT.match(net) else joined.find(net)
    return found


def compare(view, layout):
    faults = []
    view_ports, _, view_instances, _ = view
    layout_ports, _, layout_instances, _ = layout
    for name in sorted(set(view_ports) | set(layout_ports)):
        if view_ports.get(name) != layout_ports.get(name):
            faults.append(f"port {name}: {view_ports.get(name)} in the view, {layout_ports.get(name)} in the layout")
    for name in sorted(set(view_instances) - set(layout_instances)):
        faults.append(f"instance {name} ({view_instances[name][0]}) only in the view")
    for name in sorted(set(layout_instances) - set(view_instances)):
        faults.append(f"instance {name} ({layout_instances[name][0]}) only in the layout")
    for name in sorted(set(view_instances) & set(layout_instances)):
        if view_instances[name][0] != layout_instances[name][0]:
            faults.append(f"instance {name}: {view_instances[name][0]} in the view, {layout_instances[name][0]} in the layout")

    # one-to-one renaming of nets, built terminal by terminal
    view_terminals = terminals(view)
    layout_terminals = terminals(layout)
    forward = {}
    backward = {}
    for terminal in sorted(set(view_terminals) | set(layout_terminals)):
        if terminal[0] != "port" and (terminal[0] not in view_instances or terminal[0] not in layout_instances):
            continue
        view_net = view_terminals.get(terminal)
        layout_net = layout_terminals.get(terminal)
        where = "/".join(terminal) if terminal[0] != "port" else f"port {terminal[1]}"
        if view_net is None or layout_net is None:
            faults.append(f"{where}: net {view_net} in the view, {layout_net} in the layout")
            continue
        if CONSTANT.match(view_net) or CONSTANT.match(layout_net):
            if view_net != layout_net:
                faults.append(f"{where}: {view_net} in the view, {layout_net} in the layout")
            continue
        if forward.setdefault(view_net, layout_net) != layout_net:
            faults.append(f"{where}: view net {view_net} is layout net {forward[view_net]} elsewhere, {layout_net} here")
        if backward.setdefault(layout_net, view_net) != view_net:
            faults.append(f"{where}: layout net {layout_net} is view net {backward[layout_net]} elsewhere, {view_net} here")
    return faults, len(view_instances), len(forward)


def main():
    if len(sys.argv) != 3:
        print("views: rs_frame_dec.v FAIL: usage: compare_netlists.py VIEW.v LAYOUT.v")
        return 2
    try:
        view = read_netlist(sys.argv[1])
        layout = read_netlist(sys.argv[2])
        faults, instances, nets = compare(view, layout)
    except NetlistError as error:
        print(f"views: rs_frame_dec.v FAIL: {error}")
        return 1
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if faults:
        print(f"views: rs_frame_dec.v FAIL: {len(faults)} differences from the layout's netlist")
        return 1
    print(f"views: rs_frame_dec.v pass: structurally equal to the layout's netlist, {instances} instances, {nets} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
