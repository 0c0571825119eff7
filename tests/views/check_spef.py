#!/usr/bin/env python3
"""Every loaded net of the layout netlist must be annotated, with its loads, in each SPEF corner."""

import argparse
import glob
import os
import re
import sys
import time

STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib"


class ReadError(Exception):
    pass


# Liberty: pin directions and bus ranges

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path, cells):
    """Add {cell: {pin: (direction, bits)}} from one Liberty file; bits is None for a scalar pin."""
    text = open(path).read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    types = {}
    stack = []
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if not stack:
                raise ReadError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group["kind"] == "type":
                types[group["name"]] = group
            elif group["kind"] in ("pin", "bus") and stack and stack[-1]["kind"] == "cell":
                cell = stack[-1]
                direction = group["attributes"].get("direction")
                if group["kind"] == "bus":
                    bus_type = types.get(group["attributes"].get("bus_type"))
                    if bus_type is None:
                        raise ReadError(f"{path}: bus {group['name']} of {cell['name']} has no known bus_type")
                    bits = (int(bus_type["attributes"]["bit_from"]), int(bus_type["attributes"]["bit_to"]))
                else:
                    bits = None
                cells.setdefault(cell["name"], {})[group["name"]] = (direction, bits)
            elif group["kind"] == "cell":
                cells.setdefault(group["name"], {})
            position += 1
            continue
        if position + 1 >= count:
            raise ReadError(f"{path}: file ends inside a statement")
        following = tokens[position + 1]
        if following == ":":
            value = tokens[position + 2]
            if stack:
                stack[-1]["attributes"][token] = value.strip('"')
            position += 3
            if position < count and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            close = tokens.index(")", position + 2)
            arguments = [argument.strip('"') for argument in tokens[position + 2:close] if argument != ","]
            position = close + 1
            if position < count and tokens[position] == "{":
                name = arguments[0] if arguments else ""
                # a bus group may hold pin groups of its bits; they add nothing here
                kind = token
                if token == "pin" and stack and stack[-1]["kind"] == "bus":
                    kind = "bus_bit"
                stack.append({"kind": kind, "name": name, "attributes": {}})
                position += 1
            elif position < count and tokens[position] == ";":
                position += 1
            continue
        if token == ";":
            position += 1
            continue
        raise ReadError(f"{path}: token '{token[:40]}' not read")
    if stack:
        raise ReadError(f"{path}: file ends inside group {stack[-1]['kind']}")


# Layout netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = open(path).read()
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule" and not current:
            statements.append([token])
        else:
            current.append(token)
    if current:
        raise ReadError(f"{path}: text after the last statement")
    modules = [statement for statement in statements if statement and statement[0] == "module"]
    if len(modules) != 1:
        raise ReadError(f"{path}: {len(modules)} modules, a flat netlist has one")
    ports = {}
    vectors = {}
    nets = set()
    instances = []
    assigns = []

    def declare(statement, kind):
        position = 1
        bits = None
        if statement[position] == "[":
            if statement[position + 2] != ":" or statement[position + 4] != "]":
                raise ReadError(f"{path}: range of '{' '.join(statement[:8])}' not read")
            bits = (int(statement[position + 1]), int(statement[position + 3]))
            position += 5
        for token in statement[position:]:
            if token == ",":
                continue
            name = verilog_name(token)
            if bits is None:
                members = [name]
            else:
                step = -1 if bits[0] > bits[1] else 1
                members = [f"{name}[{bit}]" for bit in range(bits[0], bits[1] + step, step)]
                vectors[name] = members
            for member in members:
                nets.add(member)
                if kind != "wire":
                    ports[member] = kind

    for statement in statements:
        head = statement[0] if statement else ""
        if head in ("module", "endmodule"):
            continue
        if head in ("input", "output", "inout", "wire"):
            declare(statement, head)
        elif head == "assign":
            if "=" not in statement:
                raise ReadError(f"{path}: assign '{' '.join(statement)}' not read")
            split = statement.index("=")
            assigns.append((statement[1:split], statement[split + 1:]))
        elif len(statement) >= 3 and statement[2] == "(" and statement[-1] == ")":
            instances.append((head, verilog_name(statement[1]), statement[3:-1]))
        else:
            raise ReadError(f"{path}: statement '{' '.join(statement[:8])}' not read")
    return ports, vectors, nets, instances, assigns


def expression_bits(tokens, vectors, where):
    """Bits of a connection expression, most significant first; a constant is ('const', text)."""
    bits = []
    position = 0
    if tokens and tokens[0] == "{":
        if tokens[-1] != "}":
            raise ReadError(f"{where}: concatenation not closed")
        tokens = tokens[1:-1]
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if re.match(r"\d+'", token):
            width = token.split("'", 1)[0]
            bits.extend([("const", token)] * int(width))
            position += 1
            continue
        name = verilog_name(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == "]":
                bits.append(f"{name}[{tokens[position + 1]}]")
                position += 3
            elif tokens[position + 2] == ":" and tokens[position + 4] == "]":
                first, last = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if first > last else 1
                bits.extend(f"{name}[{bit}]" for bit in range(first, last + step, step))
                position += 5
            else:
                raise ReadError(f"{where}: select of {name} not read")
        elif name in vectors:
            bits.extend(vectors[name])
        else:
            bits.append(name)
    return bits


def loaded_nets(netlist_path, cells):
    """Return ({net: set of load pins}, alias map, declared nets, notes)."""
    ports, vectors, nets, instances, assigns = read_netlist(netlist_path)
    parent = {}

    def find(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    constant_loads = []
    for left, right in assigns:
        left_bits = expression_bits(left, vectors, netlist_path)
        right_bits = expression_bits(right, vectors, netlist_path)
        if len(left_bits) != len(right_bits):
            raise ReadError(f"{netlist_path}: assign widths differ: {' '.join(left)}")
        for target, source in zip(left_bits, right_bits):
            if isinstance(source, tuple):
                constant_loads.append(f"assign {target} = {source[1]}")
                continue
            root_target, root_source = find(target), find(source)
            if root_target != root_source:
                # keep a wire's name as the root; the SPEF names the net after the wire
                if root_source in ports and root_target not in ports:
                    parent[root_source] = root_target
                else:
                    parent[root_target] = root_source

    loads = {}
    unknown_cells = set()
    unknown_pins = set()
    instance_count = 0
    for cell, instance, connections in instances:
        instance_count += 1
        pins = cells.get(cell)
        if pins is None:
            unknown_cells.add(cell)
            continue
        position = 0
        while position < len(connections):
            if connections[position] == ",":
                position += 1
                continue
            if connections[position] != "." or connections[position + 2] != "(":
                raise ReadError(f"{netlist_path}: connection of {instance} not read")
            pin = verilog_name(connections[position + 1])
            depth = 0
            end = position + 2
            while True:
                if connections[end] == "(":
                    depth += 1
                elif connections[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = connections[position + 3:end]
            position = end + 1
            if not expression:
                continue
            if pin not in pins:
                unknown_pins.add(f"{cell}.{pin}")
                continue
            direction, bus = pins[pin]
            if direction is None:
                unknown_pins.add(f"{cell}.{pin} (no direction)")
                continue
            bits = expression_bits(expression, vectors, f"{netlist_path}: {instance}.{pin}")
            if bus is None:
                if len(bits) != 1:
                    raise ReadError(f"{netlist_path}: {instance}.{pin} is one bit, connected to {len(bits)}")
                pin_bits = [pin]
            else:
                step = -1 if bus[0] > bus[1] else 1
                pin_bits = [f"{pin}[{bit}]" for bit in range(bus[0], bus[1] + step, step)]
                if len(bits) != len(pin_bits):
                    raise ReadError(f"{netlist_path}: {instance}.{pin} has {len(pin_bits)} bits, connected to {len(bits)}")
            if direction != "input":
                continue
            for net, pin_bit in zip(bits, pin_bits):
                if isinstance(net, tuple):
                    constant_loads.append(f"{instance}:{pin_bit} = {net[1]}")
                    continue
                loads.setdefault(find(net), set()).add(f"{instance}:{pin_bit}")
    for port, direction in ports.items():
        if direction == "output":
            loads.setdefault(find(port), set()).add(port)
    problems = []
    if unknown_cells:
        problems.append(f"cells without Liberty: {', '.join(sorted(unknown_cells))}")
    if unknown_pins:
        problems.append(f"pins not in their cell's Liberty: {', '.join(sorted(unknown_pins)[:10])}")
    if constant_loads:
        problems.append(f"{len(constant_loads)} loads tied to a constant with no net, first {constant_loads[0]}")
    declared = {find(net) for net in nets}
    return loads, find, declared, problems, instance_count


# SPEF

SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}


def spef_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_spef(path, find, loads, declared):
    """Stream one SPEF; return (counts, failure messages)."""
    failures = []
    name_map = {}
    section = "header"
    delimiter = ":"
    cap_unit = None
    annotated = {}
    duplicated = set()
    unknown_nets = set()
    net = None
    net_pins = None
    net_cap = None
    net_line = 0
    nets_seen = 0

    def resolve(token):
        if token.startswith("*"):
            mapped = name_map.get(token[1:])
            if mapped is None:
                raise ReadError(f"{path}:{number}: name {token} is not in *NAME_MAP")
            return mapped
        return spef_name(token)

    def pin_name(token):
        instance, separator, pin = token.rpartition(delimiter)
        if not separator:
            return resolve(token)
        return f"{resolve(instance)}:{spef_name(pin)}"

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            word = words[0]
            if section == "net_conn":
                if word == "*I" or word == "*P":
                    if len(words) < 3:
                        raise ReadError(f"{path}:{number}: *CONN line not read")
                    net_pins.add(pin_name(words[1]) if word == "*I" else resolve(words[1]))
                    continue
                if word == "*CAP":
                    section = "net_cap"
                    continue
                if word == "*END":
                    section = "net_cap"
            if section in ("net_cap", "net_res"):
                if word.isdigit():
                    if len(words) not in (3, 4):
                        raise ReadError(f"{path}:{number}: parasitic line not read")
                    continue
                if word == "*RES" and section == "net_cap":
                    section = "net_res"
                    continue
                if word == "*END":
                    if net in annotated:
                        duplicated.add(net)
                    annotated[net] = (net_cap, net_pins, net_line)
                    section = "nets"
                    continue
            elif section == "header":
                if word in SPEF_HEADER:
                    if word == "*DELIMITER":
                        delimiter = words[1]
                    if word == "*C_UNIT":
                        if len(words) != 3 or words[2] not in ("PF", "FF") or not float(words[1]) > 0:
                            raise ReadError(f"{path}:{number}: *C_UNIT not read: {line.strip()}")
                        cap_unit = f"{words[1]} {words[2]}"
                    continue
                if word == "*NAME_MAP":
                    section = "name_map"
                    continue
                if word == "*PORTS":
                    section = "ports"
                    continue
                if word == "*D_NET":
                    section = "nets"
            elif section == "name_map":
                if word.startswith("*") and word[1:].isdigit() and len(words) == 2:
                    name_map[word[1:]] = spef_name(words[1])
                    continue
                if word == "*PORTS":
                    section = "ports"
                    continue
                if word == "*D_NET":
                    section = "nets"
            elif section == "ports":
                if len(words) >= 2 and not word.startswith("*") and words[1] in ("I", "O", "B"):
                    continue
                if word.startswith("*") and not word.startswith("*D_NET") and word[1:].isdigit():
                    continue
                if word == "*D_NET":
                    section = "nets"
            if section == "nets" and word == "*D_NET":
                if len(words) != 3:
                    raise ReadError(f"{path}:{number}: *D_NET line not read")
                net = resolve(words[1])
                net_cap = float(words[2])
                net_pins = set()
                net_line = number
                nets_seen += 1
                if net not in declared and find(net) not in declared:
                    unknown_nets.add(net)
                net = find(net)
                section = "net_header"
                continue
            if section == "net_header" and word == "*CONN":
                section = "net_conn"
                continue
            raise ReadError(f"{path}:{number}: line not read in section {section}: {line.strip()[:80]}")
    if section != "nets":
        raise ReadError(f"{path}: file ends in section {section}")
    if cap_unit is None:
        raise ReadError(f"{path}: no *C_UNIT")

    missing_nets = []
    zero_cap = []
    missing_pins = []
    for loaded, pins in loads.items():
        entry = annotated.get(loaded)
        if entry is None:
            missing_nets.append(loaded)
            continue
        cap, listed, line = entry
        if not cap > 0:
            zero_cap.append(f"{loaded} ({cap} at line {line})")
        for pin in sorted(pins - listed):
            missing_pins.append(f"{loaded}: {pin} (net at line {line})")
    for label, items in (("loaded nets without *D_NET", sorted(missing_nets)),
                         ("loaded nets with total capacitance not above 0", sorted(zero_cap)),
                         ("load pins missing from their net's *CONN", missing_pins),
                         ("*D_NET given twice", sorted(duplicated)),
                         ("*D_NET of a net the netlist does not declare", sorted(unknown_nets))):
        if items:
            shown = ", ".join(items[:5])
            failures.append(f"{len(items)} {label}: {shown}{' ...' if len(items) > 5 else ''}")
    counts = {"d_nets": nets_seen, "loaded": len(loads), "annotated": len(loads) - len(missing_nets),
              "load_pins": sum(len(pins) for pins in loads.values()), "missing_pins": len(missing_pins),
              "cap_unit": cap_unit}
    return counts, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--liberty", action="append", help="Liberty files instead of the kit's typical ones")
    args = parser.parse_args()
    started = time.time()

    try:
        libraries = args.liberty
        if not libraries:
            root = os.environ.get("PDK_ROOT")
            if not root:
                raise ReadError("PDK_ROOT is not set, so the kit's Liberty can't be found")
            libraries = [os.path.join(root, STDCELL_LIBERTY)] + sorted(glob.glob(os.path.join(root, SRAM_LIBERTY)))
            if len(libraries) < 2:
                raise ReadError(f"no SRAM Liberty under {os.path.join(root, SRAM_LIBERTY)}")
        cells = {}
        for library in libraries:
            read_liberty(library, cells)
        loads, find, declared, problems, instance_count = loaded_nets(args.netlist, cells)
    except (OSError, ReadError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        for spef in args.spef:
            print(f"views: SPEF {spef}: FAIL (netlist or Liberty not read)")
        return 1
    print(f"netlist {args.netlist}: {instance_count} instances, {len(loads)} loaded nets, "
          f"{sum(len(pins) for pins in loads.values())} load pins ({time.time() - started:.0f} s)")
    for problem in problems:
        print(f"FAIL: {problem}")
    status = 1 if problems or not loads else 0
    if not loads:
        print("FAIL: the netlist has no loaded net")

    for spef in args.spef:
        begun = time.time()
        try:
            counts, failures = read_spef(spef, find, loads, declared)
        except (OSError, ReadError, ValueError, IndexError) as error:
            print(f"FAIL: {error}")
            print(f"views: SPEF {spef}: FAIL (not read, {time.time() - begun:.0f} s)")
            status = 1
            continue
        for message in failures:
            print(f"FAIL: {spef}: {message}")
        verdict = "FAIL" if failures or problems or not loads else "PASS"
        if verdict == "FAIL":
            status = 1
        print(f"views: SPEF {spef}: {verdict} ({counts['d_nets']} D_NETs, {counts['annotated']} of "
              f"{counts['loaded']} loaded nets annotated, {counts['load_pins'] - counts['missing_pins']} of "
              f"{counts['load_pins']} load pins in *CONN, C_UNIT {counts['cap_unit']}, {len(failures)} failures, {time.time() - begun:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
