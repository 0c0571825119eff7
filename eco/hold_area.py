"""Hold cells of revision B against its standard-cell area, read two ways.

python3 eco/hold_area.py REVISION_A.def REVISION_B.def [--limit PERCENT]

The target "hold buffers under 2% of cell area" is read for the ECO's own
cells: an instance of revision B that revision A lacks and that hold repair
put in, a delay cell or a cell named hold* by the repair. The second figure
takes every hold cell in revision B's database, revision A's included: every
cell named hold*, and every delay cell but the clock trees' (named
<clock port>_delay_<n> by the tree stage). Fill cells are left out of all
counts. Exits 1 when either figure reaches the limit (2% of the cell area by
default), and 2 when a file cannot be read in full.
"""
import argparse
import os
import re
import sys

CLOCK_DELAY = re.compile(r"^\w+_clk_delay_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    cells = {}
    with open(path) as def_file:
        lines = iter(def_file)
        count = None
        for line in lines:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                count = int(match.group(1))
                break
        if count is None:
            raise ValueError(f"{path}: no COMPONENTS section")
        statement = ""
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            statement += line.rstrip("\n") + " "
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise ValueError(f"{path}: unread component: {statement.strip()}")
            name, master = match.group(1), match.group(2)
            cells[name] = master
            statement = ""
        else:
            raise ValueError(f"{path}: no END COMPONENTS")
    if len(cells) != count:
        raise ValueError(f"{path}: {len(cells)} components read, {count} declared")
    return cells


def read_sizes(path):
    sizes = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"^MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
            if match and macro:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
    if not sizes:
        raise ValueError(f"{path}: no cell sizes")
    return sizes


def is_fill(master):
    return master.startswith("sg13g2_fill_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_a")
    parser.add_argument("revision_b")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the cell area")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        start = read_components(arguments.revision_a)
        final = read_components(arguments.revision_b)
    except (OSError, ValueError) as error:
        print(f"hold area: {error}")
        return 2

    cell_area = 0.0
    hold_area = 0.0
    hold_cells = 0
    all_hold_area = 0.0
    all_hold_cells = 0
    added = 0
    for name, master in final.items():
        if is_fill(master) or master.startswith("RM_IHPSG13_"):
            continue
        if master not in sizes:
            print(f"hold area: no size for {master} ({name})")
            return 2
        cell_area += sizes[master]
        if name.startswith("hold") or (master.startswith("sg13g2_dlygate") and not CLOCK_DELAY.match(name)):
            all_hold_cells += 1
            all_hold_area += sizes[master]
        if name in start:
            continue
        added += 1
        if master.startswith("sg13g2_dlygate") or name.startswith("hold"):
            hold_cells += 1
            hold_area += sizes[master]

    share = 100.0 * hold_area / cell_area
    all_share = 100.0 * all_hold_area / cell_area
    print(f"hold area: {added} cells added, {hold_cells} of them hold cells")
    print(f"hold area: {hold_area:.1f} um2 of {cell_area:.1f} um2 of standard cells, {share:.3f}% against {arguments.limit}%")
    print(f"hold area: every hold cell in revision B, revision A's included: {all_hold_cells} cells, "
          f"{all_hold_area:.1f} um2, {all_share:.3f}% against {arguments.limit}%")
    if share >= arguments.limit or all_share >= arguments.limit:
        print("HOLD AREA FAIL")
        return 1
    print("HOLD AREA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
