#!/usr/bin/env python3
"""Picture of the metal fix's region, drawn with KLayout from the DEF.

usage: $PYTHON_EXE patch_image.py FIXED.def SPARES_USED.tsv PATCH_NETS.txt OUT.png

Draws, within 40 um of the used spares: the outline of every placed cell
(grey), the used spares filled (red), and the wires of the fix's nets on
Metal1 to Metal4 (one colour per layer); tie nets are left out. Cell sizes
come from the flow platform's cell LEF."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARGIN_UM = 40.0
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")


def macro_sizes():
    sizes = {}
    name = None
    for path in ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"):
        for line in open(os.path.join(PLATFORM, path)):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main(def_path, spares_path, nets_path, out_path):
    spares = {}
    for line in open(spares_path):
        if line.startswith("#") or line.startswith("gate\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        spares[fields[1]] = (float(fields[4]), float(fields[5]))
    xs = [x for x, _ in spares.values()]
    ys = [y for _, y in spares.values()]
    box = (min(xs) - MARGIN_UM, max(0.0, min(ys) - MARGIN_UM), max(xs) + MARGIN_UM, max(ys) + MARGIN_UM)
    nets = {line.strip() for line in open(nets_path) if line.strip() and "_tie_" not in line}
    sizes = macro_sizes()
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("patch")
    cells = layout.layer(1, 0)
    used = layout.layer(2, 0)
    wires = {name: layout.layer(10 + index, 0) for index, name in enumerate(("Metal1", "Metal2", "Metal3", "Metal4"))}

    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        name, master, x, y, orient = match.groups()
        x = int(x) / units
        y = int(y) / units
        if master not in sizes or not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = db.DBox(x, y, x + width, y + height)
        if name in spares:
            top.shapes(used).insert(shape)
        else:
            top.shapes(cells).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + width, y), db.DPoint(x + width, y + height),
                                               db.DPoint(x, y + height), db.DPoint(x, y)], 0.05))

    nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for block in re.split(r"\n    - ", nets_section)[1:]:
        name = block.split()[0]
        if name not in nets:
            continue
        if "+ ROUTED" not in block:
            continue
        routed = block[block.index("+ ROUTED") + 8:]
        for path in re.split(r"\s+NEW\s+", routed):
            words = path.split()
            if not words or words[0] not in wires:
                continue
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                last = (x, y)
                points.append(db.DPoint(x, y))
            if len(points) >= 2:
                top.shapes(wires[words[0]]).insert(db.DPath(points, 0.4 if words[0] != "Metal1" else 0.3))

    gds = out_path + ".gds"
    layout.write(gds)
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    styles = {(1, 0): 0x909090, (2, 0): 0xd01010, (10, 0): 0x2060ff, (11, 0): 0x10a040, (12, 0): 0xe08000, (13, 0): 0x9020c0}
    for props_iter in [view.begin_layers()]:
        while not props_iter.at_end():
            props = props_iter.current()
            key = (props.source_layer, props.source_datatype)
            if key in styles:
                props.fill_color = styles[key]
                props.frame_color = styles[key]
                props.dither_pattern = 0 if key != (1, 0) else 1
                view.set_layer_properties(props_iter, props)
            props_iter.next()
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(*box))
    width = 1000
    height = int(width * (box[3] - box[1]) / (box[2] - box[0]))
    view.save_image(out_path, width, max(height, 200))
    os.remove(gds)
    print(f"patch_image: {len(spares)} spares, region {box[0]:.0f},{box[1]:.0f} to {box[2]:.0f},{box[3]:.0f} um, {out_path}")


if __name__ == "__main__":
    main(*sys.argv[1:5])
