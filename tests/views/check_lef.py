#!/usr/bin/env python3
"""Read the block's LEF abstract back against the routed DEF and the pin table of the integration notes."""

import argparse
import re
import sys
import time
from decimal import Decimal, InvalidOperation

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGES = ("West", "East", "South", "North")


class ReadError(Exception):
    pass


# LEF abstract

def lef_statements(path):
    """Yield (line number, tokens) per LEF statement; comments are dropped."""
    tokens = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for token in line.split():
                if start is None:
                    start = number
                if token == ";":
                    yield start, tokens
                    tokens = []
                    start = None
                    continue
                tokens.append(token)
                # statements that end without a semicolon
                if tokens[0] in ("MACRO", "PIN") and len(tokens) == 2:
                    yield start, tokens
                    tokens = []
                    start = None
                elif tokens[0] in ("PORT", "OBS", "UNITS") and len(tokens) == 1:
                    yield start, tokens
                    tokens = []
                    start = None
                elif tokens[0] == "END" and len(tokens) == 2:
                    yield start, tokens
                    tokens = []
                    start = None
            # a bare END closes a PORT or OBS at the end of its line
            if tokens == ["END"]:
                yield start, tokens
                tokens = []
                start = None
    if tokens:
        raise ReadError(f"{path}: statement at line {start} is not closed: {' '.join(tokens)}")


def decimal(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ReadError(f"{where}: '{text}' is not a number")


def read_lef(path):
    lef = {"macros": [], "units": None}
    macro = None
    pin = None
    shapes = None
    layer = None
    state = "top"
    for number, tokens in lef_statements(path):
        where = f"{path}:{number}"
        word = tokens[0]
        if state == "top":
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if word == "UNITS":
                state = "units"
                continue
            if word == "MACRO":
                macro = {"name": tokens[1], "origin": None, "size": None, "class": None,
                         "pins": {}, "obs": [], "line": number}
                lef["macros"].append(macro)
                state = "macro"
                continue
            if tokens == ["END", "LIBRARY"]:
                state = "end"
                continue
            raise ReadError(f"{where}: unexpected statement '{' '.join(tokens)}'")
        if state == "units":
            if tokens == ["END", "UNITS"]:
                state = "top"
            elif word == "DATABASE" and len(tokens) == 3 and tokens[1] == "MICRONS":
                lef["units"] = int(tokens[2])
            else:
                raise ReadError(f"{where}: unexpected statement in UNITS '{' '.join(tokens)}'")
            continue
        if state == "macro":
            if word == "CLASS":
                macro["class"] = tokens[1:]
            elif word in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
                pass
            elif word == "ORIGIN" and len(tokens) == 3:
                macro["origin"] = (decimal(tokens[1], where), decimal(tokens[2], where))
            elif word == "SIZE" and len(tokens) == 4 and tokens[2] == "BY":
                macro["size"] = (decimal(tokens[1], where), decimal(tokens[3], where))
            elif word == "PIN":
                if tokens[1] in macro["pins"]:
                    raise ReadError(f"{where}: PIN {tokens[1]} given twice")
                pin = {"direction": None, "use": None, "shapes": [], "line": number}
                macro["pins"][tokens[1]] = pin
                pin_name = tokens[1]
                state = "pin"
            elif word == "OBS":
                shapes = macro["obs"]
                layer = None
                state = "obs"
            elif tokens == ["END", macro["name"]]:
                state = "top"
            else:
                raise ReadError(f"{where}: unexpected statement in MACRO '{' '.join(tokens)}'")
            continue
        if state == "pin":
            if word == "DIRECTION":
                pin["direction"] = tokens[1]
            elif word == "USE":
                pin["use"] = tokens[1]
            elif word.startswith("ANTENNA") or word in ("SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY",
                                                         "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                pass
            elif word == "PORT":
                shapes = pin["shapes"]
                layer = None
                state = "port"
            elif tokens == ["END", pin_name]:
                state = "macro"
            else:
                raise ReadError(f"{where}: unexpected statement in PIN {pin_name} '{' '.join(tokens)}'")
            continue
        if state in ("port", "obs"):
            if tokens == ["END"]:
                state = "pin" if state == "port" else "macro"
            elif word == "LAYER":
                layer = tokens[1]
            elif word == "WIDTH" or word == "CLASS":
                pass
            elif word == "RECT":
                values = tokens[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise ReadError(f"{where}: RECT not read '{' '.join(tokens)}'")
                x1, y1, x2, y2 = (decimal(value, where) for value in values)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "RECT", number))
            elif word in ("POLYGON", "PATH", "VIA"):
                if layer is None and word != "VIA":
                    raise ReadError(f"{where}: {word} before any LAYER")
                shapes.append((layer, None, word, number))
            else:
                raise ReadError(f"{where}: unexpected statement in {state.upper()} '{' '.join(tokens)}'")
            continue
        raise ReadError(f"{where}: statement after END LIBRARY '{' '.join(tokens)}'")
    if state not in ("end", "top"):
        raise ReadError(f"{path}: file ends inside {state.upper()}")
    return lef


# Routed DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def def_pin(text, where):
    """Parse one '- name ... ;' statement of the PINS section."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise ReadError(f"{where}: pin statement not read")
    pin = {"name": tokens[1], "direction": None, "use": None, "ports": []}
    port = None
    position = 2
    tokens = tokens[:-1]

    def points(start, count):
        values = []
        index = start
        for _ in range(count):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise ReadError(f"{where}: point not read in pin {pin['name']}")
            values.append((int(tokens[index + 1]), int(tokens[index + 2])))
            index += 4
        return values, index

    while position < len(tokens):
        if tokens[position] != "+":
            raise ReadError(f"{where}: unexpected '{tokens[position]}' in pin {pin['name']}")
        key = tokens[position + 1]
        position += 2
        if key == "NET":
            pin["net"] = tokens[position]
            position += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin["direction"] = tokens[position]
            position += 1
        elif key == "USE":
            pin["use"] = tokens[position]
            position += 1
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[position]
            position += 1
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            (first, second), position = points(position, 2)
            port["shapes"].append((layer, first, second))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            (point,), position = points(position, 1)
            orientation = tokens[position]
            position += 1
            if orientation not in ORIENTATIONS:
                raise ReadError(f"{where}: orientation '{orientation}' of pin {pin['name']}")
            port["place"] = (point, orientation)
        else:
            raise ReadError(f"{where}: '+ {key}' of pin {pin['name']} is not read by this check")
    for port in pin["ports"]:
        if port["place"] is None and port["shapes"]:
            raise ReadError(f"{where}: pin {pin['name']} has shapes without a placement")
    return pin


def pin_rects(pin):
    """Absolute rectangles (layer, x1, y1, x2, y2) of a DEF pin, in DEF units."""
    rects = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        (px, py), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (ax, ay), (bx, by) in port["shapes"]:
            ax, ay = turn(ax, ay)
            bx, by = turn(bx, by)
            rects.append((layer, min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py))
    return rects


ROUTE_LAYER = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD|RECT|POLYGON)|\bNEW) (\S+)")


def read_def(path):
    design = {"units": None, "die": None, "pins": {}, "routed_layers": set(), "name": None}
    section = None
    statement = []
    statement_line = None
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design["name"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(values) == 4:
                        xs, ys = values[0::2], values[1::2]
                    elif len(values) == 8:
                        xs, ys = values[0::2], values[1::2]
                        if len(set(xs)) != 2 or len(set(ys)) != 2:
                            raise ReadError(f"{path}:{number}: DIEAREA is not a rectangle")
                    else:
                        raise ReadError(f"{path}:{number}: DIEAREA not read")
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("PINS "):
                    section = "PINS"
                    seen.add(section)
                elif stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                    section = stripped.split()[0]
                    seen.add(section)
                continue
            if stripped == f"END {section}":
                if statement:
                    raise ReadError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "PINS":
                if not statement:
                    statement_line = number
                statement.append(stripped)
                if stripped.endswith(";"):
                    pin = def_pin(" ".join(statement), f"{path}:{statement_line}")
                    if pin["name"] in design["pins"]:
                        raise ReadError(f"{path}:{statement_line}: pin {pin['name']} given twice")
                    design["pins"][pin["name"]] = pin
                    statement = []
                continue
            if "NEW" in stripped or "+ " in stripped:
                for layer in ROUTE_LAYER.findall(stripped):
                    design["routed_layers"].add(layer)
    if section is not None:
        raise ReadError(f"{path}: file ends inside {section}")
    for key in ("units", "die", "name"):
        if design[key] is None:
            raise ReadError(f"{path}: no {key.upper()} statement")
    for key in ("PINS", "NETS", "SPECIALNETS"):
        if key not in seen:
            raise ReadError(f"{path}: no {key} section")
    return design


# Pin table of the integration notes

def section_lines(path, title):
    lines = open(path).read().split("\n")
    underline = re.compile(r"^([=\-~^\"'`#*+.])\1+\s*$")
    start = None
    for index in range(len(lines) - 1):
        heading = lines[index].strip()
        if heading == title and underline.match(lines[index + 1]) and len(lines[index + 1].strip()) >= len(heading):
            start = index + 2
            break
    if start is None:
        raise ReadError(f"{path}: no heading '{title}'")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        heading = lines[index].strip()
        if heading and not underline.match(lines[index]) and underline.match(lines[index + 1]) \
                and len(lines[index + 1].strip()) >= len(heading):
            end = index
            break
    return lines[start:end], start


def expand(name, where):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)(?:\[(\d+)(?::(\d+))?\])?", name)
    if not match:
        raise ReadError(f"{where}: pin name '{name}' not read")
    base, first, last = match.groups()
    if first is None:
        return [base]
    if last is None:
        return [f"{base}[{first}]"]
    first, last = int(first), int(last)
    step = -1 if first > last else 1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_table(path):
    """Return {pin: (edge, layer)} from the table under 'Outline and pins'."""
    lines, offset = section_lines(path, "Outline and pins")
    border = re.compile(r"^=+( +=+)+\s*$")
    borders = [index for index, line in enumerate(lines) if border.match(line)]
    if len(borders) < 3:
        raise ReadError(f"{path}: no simple table under 'Outline and pins'")
    top, middle, bottom = borders[0], borders[1], borders[2]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[top])]

    def cells(line):
        values = []
        for column, (begin, end) in enumerate(spans):
            stop = None if column == len(spans) - 1 else spans[column + 1][0]
            outside = line[end:stop] if stop is not None else ""
            if outside.strip():
                raise ReadError(f"{path}:{offset + index + 1}: text between table columns")
            values.append(line[begin:stop].strip())
        return values

    index = top + 1
    header = cells(lines[index])
    if [value.lower() for value in header] != ["edge", "layer", "pins"] or middle != top + 2:
        raise ReadError(f"{path}:{offset + top + 2}: table columns are {header}, not Edge, Layer, Pins")
    rows = []
    for index in range(middle + 1, bottom):
        if not lines[index].strip():
            continue
        edge, layer, names = cells(lines[index])
        if edge:
            rows.append([edge, layer, names, offset + index + 1])
        elif layer or not rows:
            raise ReadError(f"{path}:{offset + index + 1}: continuation line with a Layer cell, or before any row")
        else:
            rows[-1][2] += " " + names
    table = {}
    for edge, layer, names, line in rows:
        where = f"{path}:{line}"
        if edge not in EDGES:
            raise ReadError(f"{where}: edge '{edge}' is not one of {', '.join(EDGES)}")
        if not re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", layer):
            raise ReadError(f"{where}: layer '{layer}' not read")
        remains = re.sub(r"\([^()]*\)", " ", names)
        found = re.findall(r"``([^`]+)``", remains)
        leftover = re.sub(r"``[^`]+``", " ", remains)
        if leftover.replace(",", " ").strip():
            raise ReadError(f"{where}: text '{leftover.replace(',', ' ').split()[0]}' in the Pins cell is neither a pin nor a remark")
        if not found:
            raise ReadError(f"{where}: no pins on the {edge} row")
        for name in found:
            for bit in expand(name, where):
                if bit in table:
                    raise ReadError(f"{where}: {bit} is given twice")
                table[bit] = (edge, layer)
    return table


# Checks

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("notes")
    args = parser.parse_args()
    started = time.time()
    failures = []

    def fail(message):
        failures.append(message)

    try:
        lef = read_lef(args.lef)
        table = read_pin_table(args.notes)
        design = read_def(args.def_file)
    except (OSError, ReadError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        print(f"views: LEF {args.lef}: FAIL (not read)")
        return 1

    dbu = design["units"]
    die = tuple(Decimal(value) / dbu for value in design["die"])

    def to_units(value, where):
        scaled = value * dbu
        if scaled != scaled.to_integral_value():
            fail(f"{where}: {value} um is not on the DEF grid of 1/{dbu} um")
        return int(scaled.to_integral_value())

    if len(lef["macros"]) != 1:
        fail(f"LEF holds {len(lef['macros'])} macros, not one")
        print(f"views: LEF {args.lef}: FAIL (not read)")
        return 1
    macro = lef["macros"][0]
    if macro["name"] != design["name"]:
        fail(f"MACRO {macro['name']} is not the DEF design {design['name']}")
    if macro["class"] != ["BLOCK"]:
        fail(f"MACRO CLASS is {macro['class']}, not BLOCK")

    # outline
    if macro["size"] is None:
        fail("MACRO has no SIZE")
    else:
        origin = macro["origin"]
        origin_text = "ORIGIN"
        if origin is None:
            origin = (Decimal(0), Decimal(0))
            origin_text = "ORIGIN (absent, 0 0 by default)"
        outline = (-origin[0], -origin[1], -origin[0] + macro["size"][0], -origin[1] + macro["size"][1])
        if outline != die:
            fail(f"SIZE {macro['size'][0]} BY {macro['size'][1]} and {origin_text} {origin[0]} {origin[1]} "
                 f"give the outline ({outline[0]} {outline[1]}) ({outline[2]} {outline[3]}), "
                 f"DEF DIEAREA is ({die[0]} {die[1]}) ({die[2]} {die[3]}) um; "
                 f"expected SIZE {die[2] - die[0]} BY {die[3] - die[1]} ; ORIGIN {-die[0]} {-die[1]}")

    # signal pins
    def_signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(def_signals) - set(table)):
        fail(f"DEF port {name} is not in the pin table of {args.notes}")
    for name in sorted(set(table) - set(def_signals)):
        fail(f"pin table names {name}, which is no DEF signal port")
    for name in sorted(set(def_signals) - set(macro["pins"])):
        fail(f"DEF port {name} has no LEF PIN")
    for name in sorted(set(macro["pins"]) - set(def_signals) - set(SUPPLIES)):
        fail(f"LEF PIN {name} is neither a DEF signal port nor a supply")
    die_units = design["die"]
    edge_checks = {
        "West": lambda r: r[0] == die_units[0],
        "East": lambda r: r[2] == die_units[2],
        "South": lambda r: r[1] == die_units[1],
        "North": lambda r: r[3] == die_units[3],
    }
    signal_count = 0
    for name in sorted(set(def_signals) & set(macro["pins"])):
        pin = macro["pins"][name]
        port = def_signals[name]
        signal_count += 1
        if (pin["direction"] or "").split()[:1] != [port["direction"]]:
            fail(f"PIN {name}: LEF DIRECTION {pin['direction']}, DEF {port['direction']}")
        if (pin["use"] or "SIGNAL") != (port["use"] or "SIGNAL"):
            fail(f"PIN {name}: LEF USE {pin['use']}, DEF {port['use']}")
        if not pin["shapes"]:
            fail(f"PIN {name} has no shape")
        lef_rects = []
        for layer, rect, kind, line in pin["shapes"]:
            where = f"{args.lef}:{line}"
            if rect is None:
                fail(f"{where}: PIN {name} has a {kind} shape, which this check does not read")
                continue
            lef_rects.append((layer,) + tuple(to_units(value, where) for value in rect))
        def_rects = pin_rects(port)
        if sorted(lef_rects) != sorted(def_rects):
            fail(f"PIN {name}: LEF shapes {sorted(lef_rects)} are not the DEF pin's {sorted(def_rects)} (DEF units)")
        if name not in table:
            continue
        edge, layer = table[name]
        for rect in lef_rects:
            if rect[0] != layer:
                fail(f"PIN {name}: shape on {rect[0]}, the pin table gives {layer}")
            box = rect[1:]
            inside = die_units[0] <= box[0] and box[2] <= die_units[2] and die_units[1] <= box[1] and box[3] <= die_units[3]
            if not inside or not edge_checks[edge](box):
                fail(f"PIN {name}: shape {box} (DEF units) is not on the {edge} edge of the die {die_units}")

    # supplies
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            fail(f"LEF has no supply PIN {name}")
            continue
        if pin["use"] != use:
            fail(f"PIN {name}: USE {pin['use']}, not {use}")
        if not pin["shapes"]:
            fail(f"PIN {name} has no shape")
        for layer, rect, kind, line in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                fail(f"{args.lef}:{line}: PIN {name} has a shape on {layer}, not {SUPPLY_LAYER}")
        port = def_supplies.get(name)
        if port is None or port["use"] != use:
            fail(f"DEF has no {use} pin {name}")
            continue
        lef_rects = sorted((layer,) + tuple(to_units(value, f"{args.lef}:{line}") for value in rect)
                           for layer, rect, kind, line in pin["shapes"] if rect is not None)
        if lef_rects != sorted(pin_rects(port)):
            fail(f"PIN {name}: {len(lef_rects)} LEF shapes are not the DEF pin's {len(pin_rects(port))} shapes")
    for name in sorted(set(def_supplies) - set(SUPPLIES)):
        fail(f"DEF supply pin {name} is neither VDD nor VSS")

    # obstructions
    obs_layers = {layer for layer, rect, kind, line in macro["obs"]}
    for layer in SIGNAL_LAYERS:
        if layer not in design["routed_layers"]:
            print(f"note: the DEF has no routing on {layer}, so no OBS is required there")
        elif layer not in obs_layers:
            fail(f"OBS has no shape on {layer}, where the DEF is routed")
    all_layers = obs_layers | {layer for pin in macro["pins"].values() for layer, rect, kind, line in pin["shapes"]}
    if CHIP_LAYER in all_layers:
        fail(f"the LEF has shapes on {CHIP_LAYER}, which is the chip's")

    for message in failures[:60]:
        print(f"FAIL: {message}")
    if len(failures) > 60:
        print(f"FAIL: ... {len(failures) - 60} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"views: LEF {args.lef}: {verdict} ({signal_count} signal pins against {args.def_file} and the pin table, "
          f"{sum(1 for name in SUPPLIES if name in macro['pins'])} supplies, "
          f"OBS on {','.join(sorted(obs_layers))}, DEF routed on {','.join(sorted(design['routed_layers']))}, "
          f"{len(failures)} failures, {time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
