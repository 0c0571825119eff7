#!/usr/bin/env python3
"""Hand-off views of a release 1.1 level against release 1.0's: LEF abstract, Liberty, insertion delay."""

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "views"))
from check_lef import ReadError, lef_statements  # noqa: E402

# Tolerance on each Liberty table value and each mean insertion delay, ns
#
# The metal fix keeps every cell, port net and clock-tree cell of release
# 1.0, and adds and reroutes wires on Metal1 to Metal4 in the south band
# (out_unit, wb_arbiter, frame_ctrl). A port arc can move only where a new
# wire runs beside a net of the arc's data path or of its register's clock
# branch, through the coupling capacitance that the extraction gives it;
# elsewhere the extraction and the timer give the same figures. The floor is what
# writing and reading add: table values carry five decimals (0.01 ps), and
# where a slew axis of 1.1 differs from 1.0's we interpolate linearly onto
# 1.0's points, under 1 ps on these near-linear tables.
# The ceiling is the chip's. A chip that keeps release 1.0's views for a 1.1
# level sees every arc off by its difference, and the smallest margin that
# it was given at the ports is the +0.061 ns port hold at the fast corner
# (integration notes, Port timing). 10 ps keeps 51 ps of it, is under half
# of revision B's worst hold (+0.021 ns), the least slack that a shifted
# register clock could take inside the block, and is ten times the floor.
# A larger move means the chip must time with the new views.
TOLERANCE_NS = 0.010

# Tolerance on port capacitance, pF: the time tolerance at the chip's assumed
# input driver, sg13g2_buf_2, whose delay grows by 2.4 ps a fF at the slow
# corner (kit Liberty, first load segment at 0.0186 ns input slew).
TOLERANCE_PF = 0.004

TIME_ATTRIBUTES = {"max_transition", "min_transition"}
CAPACITANCE_ATTRIBUTES = {"capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance",
                          "min_capacitance", "rise_capacitance_range", "fall_capacitance_range"}
TABLE_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
                "fall_constraint", "retaining_rise", "retaining_fall"}
LIBRARY_UNITS = ("time_unit", "capacitive_load_unit", "voltage_unit")


# LEF abstract

def micro_units(text, where):
    try:
        value = Decimal(text) * 1000
    except InvalidOperation:
        raise ReadError(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise ReadError(f"{where}: {text} is off the 0.001 um grid")
    return int(value)


def read_lef(path):
    """Return the macro's header statements, each pin's statements and shapes, and the obstructions."""
    macro = None
    header = []
    pins = {}
    obstructions = {}
    state = "top"
    pin = None
    layer = None
    shapes = None
    for number, tokens in lef_statements(path):
        where = f"{path}:{number}"
        word = tokens[0]
        if state == "top":
            if word == "MACRO":
                if macro is not None:
                    raise ReadError(f"{where}: a second MACRO {tokens[1]}")
                macro = tokens[1]
                state = "macro"
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "NAMESCASESENSITIVE"):
                header.append(" ".join(tokens))
            elif tokens in (["END", "UNITS"], ["END", "LIBRARY"]):
                pass
            else:
                raise ReadError(f"{where}: statement not read: {' '.join(tokens)}")
        elif state == "macro":
            if word == "PIN":
                pin = {"statements": [], "shapes": {}}
                pins[tokens[1]] = pin
                state = "pin"
            elif word == "OBS":
                shapes = obstructions
                layer = None
                state = "obs"
            elif tokens == ["END", macro]:
                state = "top"
            else:
                header.append(" ".join(tokens))
        elif state == "pin":
            if word == "PORT":
                shapes = pin["shapes"]
                layer = None
                state = "port"
            elif word == "END" and len(tokens) == 2:
                state = "macro"
            else:
                pin["statements"].append(" ".join(tokens))
        elif state in ("port", "obs"):
            if tokens == ["END"]:
                state = "pin" if state == "port" else "macro"
            elif word == "LAYER" and len(tokens) == 2:
                layer = tokens[1]
            elif word == "RECT" and layer is not None:
                values = tokens[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise ReadError(f"{where}: RECT not read: {' '.join(tokens)}")
                x1, y1, x2, y2 = (micro_units(value, where) for value in values)
                shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                # polygons, paths and vias are not compared by this script
                raise ReadError(f"{where}: shape statement not compared: {' '.join(tokens)}")
    if macro is None:
        raise ReadError(f"{path}: no MACRO")
    if state != "top":
        raise ReadError(f"{path}: file ends inside {state.upper()}")
    return {"macro": macro, "header": header, "pins": pins, "obs": obstructions}


def region(rects):
    import klayout.db as db
    shapes = db.Region()
    for x1, y1, x2, y2 in rects:
        shapes.insert(db.Box(x1, y1, x2, y2))
    return shapes.merged()


def shape_difference(old_rects, new_rects):
    """Areas (um2) covered in 1.0 only and in 1.1 only, and the bounding box (um) of both; None where equal."""
    if sorted(old_rects) == sorted(new_rects):
        return None
    old_region = region(old_rects)
    new_region = region(new_rects)
    difference = old_region ^ new_region
    if difference.is_empty():
        return (0.0, 0.0, None, len(old_rects), len(new_rects))
    box = difference.bbox()
    return ((old_region - new_region).area() / 1e6, (new_region - old_region).area() / 1e6,
            (box.left / 1e3, box.bottom / 1e3, box.right / 1e3, box.top / 1e3), len(old_rects), len(new_rects))


def compare_lef(old_path, new_path):
    old = read_lef(old_path)
    new = read_lef(new_path)
    faults = []
    notes = []
    if old["macro"] != new["macro"]:
        faults.append(f"MACRO {old['macro']} in 1.0, {new['macro']} in 1.1")
    for statement in sorted(set(old["header"]) - set(new["header"])):
        faults.append(f"'{statement}' only in 1.0")
    for statement in sorted(set(new["header"]) - set(old["header"])):
        faults.append(f"'{statement}' only in 1.1")
    for name in sorted(set(old["pins"]) - set(new["pins"])):
        faults.append(f"PIN {name} only in 1.0")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        faults.append(f"PIN {name} only in 1.1")
    pin_shapes = 0
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        old_pin, new_pin = old["pins"][name], new["pins"][name]
        if old_pin["statements"] != new_pin["statements"]:
            removed = [s for s in old_pin["statements"] if s not in new_pin["statements"]]
            added = [s for s in new_pin["statements"] if s not in old_pin["statements"]]
            faults.append(f"PIN {name}: statements differ, 1.0 '{'; '.join(removed[:3]) or 'order'}', "
                          f"1.1 '{'; '.join(added[:3]) or 'order'}'")
        for layer in sorted(set(old_pin["shapes"]) | set(new_pin["shapes"])):
            old_rects = old_pin["shapes"].get(layer, [])
            new_rects = new_pin["shapes"].get(layer, [])
            pin_shapes += len(new_rects)
            difference = shape_difference(old_rects, new_rects)
            if difference is not None:
                faults.append(f"PIN {name} {layer}: {describe(difference)}")
    obstruction_shapes = 0
    for layer in sorted(set(old["obs"]) | set(new["obs"])):
        old_rects = old["obs"].get(layer, [])
        new_rects = new["obs"].get(layer, [])
        obstruction_shapes += len(new_rects)
        difference = shape_difference(old_rects, new_rects)
        if difference is not None:
            faults.append(f"OBS {layer}: {describe(difference)}")
    summary = (f"{len(new['pins'])} pins with {pin_shapes} shapes, obstructions on {len(new['obs'])} layers "
               f"with {obstruction_shapes} shapes")
    return faults, notes, summary


def describe(difference):
    only_old, only_new, box, old_count, new_count = difference
    if box is None:
        return f"rectangles differ ({old_count} in 1.0, {new_count} in 1.1), the same area covered"
    return (f"{only_old:.4f} um2 covered in 1.0 only and {only_new:.4f} um2 in 1.1 only, within "
            f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f}); {old_count} rectangles in 1.0, {new_count} in 1.1")


# Liberty

def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = []
    position = 0
    pattern = re.compile(r'\s+|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
    while position < len(text):
        match = pattern.match(text, position)
        if match is None:
            raise ReadError(f"{path}: character {position} not read: {text[position:position + 40]!r}")
        token = match.group(0)
        if not token.isspace():
            tokens.append(token)
        position = match.end()
    return tokens


def parse_liberty(path):
    """Return the top group as (name, args, statements); a statement is
    ('group', name, args, statements), ('simple', name, value) or ('complex', name, args)."""
    tokens = liberty_tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ReadError(f"{path}: file ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ReadError(f"{path}: '{expected}' expected at token {position}, found '{token}'")
        position += 1
        return token

    def arguments():
        values = []
        take("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body():
        statements = []
        while True:
            if position >= len(tokens):
                raise ReadError(f"{path}: file ends inside a group")
            if tokens[position] == "}":
                take("}")
                return statements
            name = take()
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                take(":")
                value = []
                while tokens[position] != ";":
                    if tokens[position] in ("{", "}"):
                        raise ReadError(f"{path}: attribute {name} not closed by ';'")
                    value.append(take().strip('"'))
                take(";")
                statements.append(("simple", name, " ".join(value)))
            elif following == "(":
                args = arguments()
                if tokens[position] == "{":
                    take("{")
                    statements.append(("group", name, args, body()))
                elif tokens[position] == ";":
                    take(";")
                    statements.append(("complex", name, args))
                else:
                    raise ReadError(f"{path}: '{name}(...)' followed by '{tokens[position]}'")
            else:
                raise ReadError(f"{path}: statement '{name}' followed by '{following}'")

    name = take()
    args = arguments()
    take("{")
    statements = body()
    if position != len(tokens):
        raise ReadError(f"{path}: text after the library group")
    return (name, args, statements)


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise ReadError(f"{where}: '{text[:60]}' is not a list of numbers")


def read_liberty(path):
    name, args, statements = parse_liberty(path)
    if name != "library":
        raise ReadError(f"{path}: top group is {name}, not library")
    library = {"attributes": {}, "templates": {}, "types": {}, "cell": None}
    for statement in statements:
        if statement[0] == "simple":
            library["attributes"][statement[1]] = statement[2]
        elif statement[0] == "complex":
            library["attributes"].setdefault(statement[1], []).append(" ".join(statement[2]))
        elif statement[1] == "lu_table_template":
            template = {}
            for item in statement[3]:
                if item[0] == "simple":
                    template[item[1]] = item[2]
                elif item[0] == "complex" and item[1] in ("index_1", "index_2", "index_3"):
                    template[item[1]] = numbers(" ".join(item[2]), f"{path}: template {statement[2]}")
            library["templates"][statement[2][0]] = template
        elif statement[1] == "type":
            library["types"][statement[2][0]] = sorted(item[1:] for item in statement[3])
        elif statement[1] == "cell":
            if library["cell"] is not None:
                raise ReadError(f"{path}: more than one cell")
            library["cell"] = read_cell(path, statement, library["templates"])
        else:
            library["attributes"].setdefault(statement[1], []).append(repr(statement[2:]))
    if library["cell"] is None:
        raise ReadError(f"{path}: no cell")
    return library


def read_cell(path, statement, templates):
    cell = {"name": statement[2][0], "attributes": {}, "pins": {}, "buses": {}}

    def walk(statements, bus):
        for item in statements:
            if item[0] == "simple":
                if bus is None:
                    cell["attributes"][item[1]] = item[2]
                else:
                    cell["buses"][bus][item[1]] = item[2]
            elif item[0] == "complex":
                raise ReadError(f"{path}: complex attribute {item[1]} in cell or bus not read")
            elif item[1] == "bus":
                cell["buses"][item[2][0]] = {}
                walk(item[3], item[2][0])
            elif item[1] in ("pin", "pg_pin"):
                name = item[2][0]
                if name in cell["pins"]:
                    raise ReadError(f"{path}: pin {name} given twice")
                cell["pins"][name] = read_pin(path, item, templates)
            else:
                raise ReadError(f"{path}: group {item[1]} in cell not read")

    walk(statement[3], None)
    return cell


def read_pin(path, statement, templates):
    pin = {"kind": statement[1], "attributes": {}, "arcs": {}}
    where = f"{path}: pin {statement[2][0]}"
    for item in statement[3]:
        if item[0] == "simple":
            pin["attributes"][item[1]] = item[2]
        elif item[0] == "complex":
            pin["attributes"][item[1]] = " ".join(item[2])
        elif item[1] == "timing":
            key_parts = {}
            tables = {}
            for entry in item[3]:
                if entry[0] == "simple":
                    key_parts[entry[1]] = entry[2]
                elif entry[0] == "group" and entry[1] in TABLE_GROUPS:
                    tables[entry[1]] = read_table(f"{where} {entry[1]}", entry, templates)
                else:
                    raise ReadError(f"{where}: '{entry[1]}' in a timing group not read")
            key = " ".join(f"{name}={key_parts[name]}" for name in sorted(key_parts))
            count = 1
            while f"{key} #{count}" in pin["arcs"]:
                count += 1
            pin["arcs"][f"{key} #{count}"] = tables
        else:
            raise ReadError(f"{where}: group {item[1]} not read")
    return pin


def read_table(where, group, templates):
    template_name = group[2][0] if group[2] else "scalar"
    template = templates.get(template_name)
    if template is None and template_name != "scalar":
        raise ReadError(f"{where}: template {template_name} not defined")
    axes = {}
    variables = []
    if template is not None:
        for number in (1, 2, 3):
            if f"variable_{number}" in template:
                variables.append(template[f"variable_{number}"])
                if f"index_{number}" not in template:
                    raise ReadError(f"{where}: template {template_name} has no index_{number}")
                axes[number] = template[f"index_{number}"]
    values = None
    for entry in group[3]:
        if entry[0] == "complex" and entry[1] in ("index_1", "index_2", "index_3"):
            axes[int(entry[1][-1])] = numbers(" ".join(entry[2]), where)
        elif entry[0] == "complex" and entry[1] == "values":
            values = [numbers(row, where) for row in entry[2]]
        else:
            raise ReadError(f"{where}: '{entry[1]}' in a table not read")
    if values is None:
        raise ReadError(f"{where}: no values")
    if len(variables) > 2:
        raise ReadError(f"{where}: tables of three variables are not compared")
    if len(variables) == 2:
        if len(values) != len(axes[1]) or any(len(row) != len(axes[2]) for row in values):
            raise ReadError(f"{where}: values do not fit the {len(axes[1])} x {len(axes[2])} axes")
    elif len(variables) == 1:
        if len(values) != 1 or len(values[0]) != len(axes[1]):
            raise ReadError(f"{where}: values do not fit the axis of {len(axes[1])}")
    elif len(values) != 1 or len(values[0]) != 1:
        raise ReadError(f"{where}: a scalar table with more than one value")
    return {"variables": variables, "axes": [axes[number] for number in range(1, len(variables) + 1)],
            "values": values}


def interpolate(axis, point):
    """Segment index and weight for linear interpolation, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def table_at(table, first, second):
    values = table["values"]
    if len(table["variables"]) == 0:
        return values[0][0]
    if len(table["variables"]) == 1:
        index, weight = interpolate(table["axes"][0], first)
        row = values[0]
        return row[index] if len(row) == 1 else row[index] + weight * (row[index + 1] - row[index])
    i, wi = interpolate(table["axes"][0], first)
    j, wj = interpolate(table["axes"][1], second)
    low = values[i][j] + wj * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + wj * (values[i + 1][j + 1] - values[i + 1][j])
    return low + wi * (high - low)


def same_axes(old, new):
    return len(old) == len(new) and all(
        len(a) == len(b) and all(abs(x - y) <= 1e-9 + 1e-6 * abs(x) for x, y in zip(a, b)) for a, b in zip(old, new))


def compare_table(old, new):
    """Differences (1.1 - 1.0) at each of 1.0's points, and whether 1.1 was interpolated."""
    if old["variables"] != new["variables"]:
        raise ValueError(f"variables {old['variables']} in 1.0, {new['variables']} in 1.1")
    differences = []
    if same_axes(old["axes"], new["axes"]):
        for i, (old_row, new_row) in enumerate(zip(old["values"], new["values"])):
            for j, (a, b) in enumerate(zip(old_row, new_row)):
                differences.append((b - a, i, j))
        return differences, False
    if len(old["variables"]) == 1:
        for j, point in enumerate(old["axes"][0]):
            differences.append((table_at(new, point, None) - old["values"][0][j], 0, j))
    else:
        for i, first in enumerate(old["axes"][0]):
            for j, second in enumerate(old["axes"][1]):
                differences.append((table_at(new, first, second) - old["values"][i][j], i, j))
    return differences, True


def compare_attribute(name, old_value, new_value):
    """A fault message, or None, and the numeric difference where there is one."""
    if name in TIME_ATTRIBUTES or name in CAPACITANCE_ATTRIBUTES:
        try:
            old_numbers = numbers(old_value, name)
            new_numbers = numbers(new_value, name)
        except ReadError:
            return f"{name} '{old_value}' in 1.0, '{new_value}' in 1.1, not numbers", None
        if len(old_numbers) != len(new_numbers):
            return f"{name} '{old_value}' in 1.0, '{new_value}' in 1.1", None
        difference = max((b - a for a, b in zip(old_numbers, new_numbers)), key=abs)
        limit = TOLERANCE_NS if name in TIME_ATTRIBUTES else TOLERANCE_PF
        if abs(difference) > limit:
            return f"{name} {old_value} in 1.0, {new_value} in 1.1 ({difference:+.5f}, tolerance {limit})", difference
        return None, difference
    if old_value != new_value:
        return f"{name} '{old_value}' in 1.0, '{new_value}' in 1.1", None
    return None, None


def compare_liberty(old_path, new_path, shown):
    old = read_liberty(old_path)
    new = read_liberty(new_path)
    faults = []
    notes = []
    for unit in LIBRARY_UNITS:
        if old["attributes"].get(unit) != new["attributes"].get(unit):
            faults.append(f"library {unit} {old['attributes'].get(unit)} in 1.0, {new['attributes'].get(unit)} in 1.1")
    if faults:
        return faults, notes, "units differ, values not compared"
    for name in sorted(set(old["attributes"]) | set(new["attributes"])):
        if old["attributes"].get(name) != new["attributes"].get(name):
            faults.append(f"library {name} {old['attributes'].get(name)} in 1.0, {new['attributes'].get(name)} in 1.1")
    if old["types"] != new["types"]:
        faults.append("bus types differ")
    old_cell, new_cell = old["cell"], new["cell"]
    if old_cell["name"] != new_cell["name"]:
        faults.append(f"cell {old_cell['name']} in 1.0, {new_cell['name']} in 1.1")
    for name in sorted(set(old_cell["attributes"]) | set(new_cell["attributes"])):
        message, _ = compare_attribute(name, old_cell["attributes"].get(name), new_cell["attributes"].get(name))
        if message:
            faults.append(f"cell: {message}")
    if old_cell["buses"] != new_cell["buses"]:
        faults.append("bus groups differ")
    for name in sorted(set(old_cell["pins"]) - set(new_cell["pins"])):
        faults.append(f"pin {name} only in 1.0")
    for name in sorted(set(new_cell["pins"]) - set(old_cell["pins"])):
        faults.append(f"pin {name} only in 1.1")

    worst = (0.0, "none")
    worst_capacitance = (0.0, "none")
    tables = 0
    values = 0
    interpolated = 0
    largest = []
    for name in sorted(set(old_cell["pins"]) & set(new_cell["pins"])):
        old_pin, new_pin = old_cell["pins"][name], new_cell["pins"][name]
        for attribute in sorted(set(old_pin["attributes"]) | set(new_pin["attributes"])):
            message, difference = compare_attribute(attribute, old_pin["attributes"].get(attribute),
                                                    new_pin["attributes"].get(attribute))
            if message:
                faults.append(f"pin {name}: {message}")
            if difference is not None and attribute in CAPACITANCE_ATTRIBUTES \
                    and abs(difference) > abs(worst_capacitance[0]):
                worst_capacitance = (difference, f"{name} {attribute}")
        for key in sorted(set(old_pin["arcs"]) - set(new_pin["arcs"])):
            faults.append(f"pin {name}: arc '{key}' only in 1.0")
        for key in sorted(set(new_pin["arcs"]) - set(old_pin["arcs"])):
            faults.append(f"pin {name}: arc '{key}' only in 1.1")
        for key in sorted(set(old_pin["arcs"]) & set(new_pin["arcs"])):
            old_arc, new_arc = old_pin["arcs"][key], new_pin["arcs"][key]
            for table_name in sorted(set(old_arc) ^ set(new_arc)):
                faults.append(f"pin {name} arc '{key}': table {table_name} in one side only")
            for table_name in sorted(set(old_arc) & set(new_arc)):
                where = f"{name} [{key}] {table_name}"
                try:
                    differences, moved_axes = compare_table(old_arc[table_name], new_arc[table_name])
                except ValueError as error:
                    faults.append(f"pin {where}: {error}")
                    continue
                tables += 1
                values += len(differences)
                interpolated += moved_axes
                difference, i, j = max(differences, key=lambda item: abs(item[0]))
                label = f"{where} at ({i},{j}){' interpolated' if moved_axes else ''}"
                largest.append((abs(difference), difference, label))
                if abs(difference) > abs(worst[0]):
                    worst = (difference, label)
                over = [item for item in differences if abs(item[0]) > TOLERANCE_NS]
                if over:
                    faults.append(f"pin {where}: {len(over)} of {len(differences)} values beyond "
                                  f"{TOLERANCE_NS} ns, largest {difference:+.5f} ns at ({i},{j})"
                                  f"{', 1.1 interpolated onto 1.0 axes' if moved_axes else ''}")
    if not tables:
        faults.append("no table compared")
    largest.sort(reverse=True)
    for _, difference, label in largest[:shown]:
        notes.append(f"largest {difference:+.5f} ns: {label}")
    summary = (f"{len(new_cell['pins'])} pins, {tables} tables, {values} values compared, "
               f"{interpolated} tables on moved axes interpolated, largest difference {worst[0]:+.5f} ns at "
               f"{worst[1]}, tolerance {TOLERANCE_NS} ns; largest capacitance difference {worst_capacitance[0]:+.6f} pF "
               f"at {worst_capacitance[1]}, tolerance {TOLERANCE_PF} pF")
    return faults, notes, summary


# Insertion delay report of flow/insertion_delay.tcl

def read_insertion(path):
    rows = {}
    database = None
    corner = None
    heading = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        match = re.match(r"Clock insertion delay of (\S+) at the (\S+) corner", line)
        if match:
            database, corner = match.groups()
            continue
        if not words or line.startswith("from the clock pin"):
            continue
        if words == ["clock", "sinks", "count", "least", "mean", "most"]:
            heading = True
            continue
        if not heading or len(words) != 6:
            raise ReadError(f"{path}:{number}: line not read: {line.strip()}")
        try:
            rows[(words[0], words[1])] = (int(words[2]), float(words[3]), float(words[4]), float(words[5]))
        except ValueError:
            raise ReadError(f"{path}:{number}: figures not read: {line.strip()}")
    if database is None or not heading or not rows:
        raise ReadError(f"{path}: no insertion delay table")
    for clock in ("core_clk", "demod_clk"):
        if (clock, "registers") not in rows:
            raise ReadError(f"{path}: no {clock} registers row")
    return database, corner, rows


def compare_insertion(old_path, new_path, shown):
    old_database, old_corner, old_rows = read_insertion(old_path)
    new_database, new_corner, new_rows = read_insertion(new_path)
    faults = []
    notes = [f"1.0 {old_database}, 1.1 {new_database}, corner {new_corner}"]
    if old_corner != new_corner:
        faults.append(f"corner {old_corner} in 1.0, {new_corner} in 1.1")
    for key in sorted(set(old_rows) ^ set(new_rows)):
        faults.append(f"{key[0]} {key[1]} in one report only")
    worst = (0.0, "none")
    for key in sorted(set(old_rows) & set(new_rows)):
        old_count, old_least, old_mean, old_most = old_rows[key]
        new_count, new_least, new_mean, new_most = new_rows[key]
        name = f"{key[0]} {key[1]}"
        if old_count != new_count:
            faults.append(f"{name}: {old_count} sinks in 1.0, {new_count} in 1.1")
        difference = new_mean - old_mean
        if abs(difference) > abs(worst[0]):
            worst = (difference, name)
        if abs(difference) > TOLERANCE_NS:
            faults.append(f"{name}: mean {old_mean:.3f} ns in 1.0, {new_mean:.3f} in 1.1 "
                          f"({difference:+.3f}, tolerance {TOLERANCE_NS})")
        notes.append(f"{name:20s} {new_count:6d} sinks  least {old_least:.3f} -> {new_least:.3f} "
                     f"({new_least - old_least:+.3f})  mean {old_mean:.3f} -> {new_mean:.3f} ({difference:+.3f})  "
                     f"most {old_most:.3f} -> {new_most:.3f} ({new_most - old_most:+.3f})")
    summary = (f"{len(new_rows)} rows, largest mean difference {worst[0]:+.3f} ns at {worst[1]}, "
               f"tolerance {TOLERANCE_NS} ns on the mean; least and most are reported, not judged")
    return faults, notes, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lef", "liberty", "insertion", "tolerance"])
    parser.add_argument("release_1_0", nargs="?")
    parser.add_argument("release_1_1", nargs="?")
    parser.add_argument("--shown", type=int, default=5, help="largest differences listed")
    args = parser.parse_args()
    if args.kind == "tolerance":
        print(f"{TOLERANCE_NS} {TOLERANCE_PF}")
        return 0
    if args.release_1_0 is None or args.release_1_1 is None:
        parser.error("two files are needed")
    label = f"compare: {args.kind} {args.release_1_1} against {args.release_1_0}"
    compare = {"lef": compare_lef, "liberty": compare_liberty, "insertion": compare_insertion}[args.kind]
    try:
        if args.kind == "lef":
            faults, notes, summary = compare(args.release_1_0, args.release_1_1)
        else:
            faults, notes, summary = compare(args.release_1_0, args.release_1_1, args.shown)
    except (OSError, ReadError, ValueError, IndexError, KeyError, ImportError) as error:
        print(f"FAIL: {error}")
        print(f"{label}: FAIL (not read)")
        return 1
    for note in notes:
        print(f"  {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{label}: {verdict} ({len(faults)} differences; {summary})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
