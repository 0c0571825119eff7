#!/usr/bin/env python3
"""Release 1.0's synthesised netlist against release 1.1's, register by register.

usage: compare_netlists.py OLD.v NEW.v EQCHECK_REPORT.json

Lists the flip-flops of both netlists by instance name and shows that the
same registers stand in both (none added or removed), then reads the paired
equivalence check of the two netlists and lists the registers whose next
state differs. Fails if a register is added or removed, if the check did not
end NOT-EQUIVALENT with a complete list of differences, or if a difference
is not a register input."""
import json
import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_(?:s?df\w+|dl\w+))\s+(\\\S+|\w+)\s*\(", re.M)


def flops(path):
    return {name.lstrip("\\"): cell for cell, name in FLOP.findall(open(path).read())}


def main(old_path, new_path, report_path):
    old = flops(old_path)
    new = flops(new_path)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    print(f"flip-flops: 1.0 {len(old)}, 1.1 {len(new)}, added {len(added)}, removed {len(removed)}")
    for name in added:
        print(f"  added {name}")
    for name in removed:
        print(f"  removed {name}")
    resized = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    print(f"flip-flops of another drive strength (synthesis sizing): {len(resized)}")
    changed_cells = [name for name in resized
                     if re.sub(r"_\d+$", "", old[name]) != re.sub(r"_\d+$", "", new[name])]
    print(f"flip-flops of another kind: {len(changed_cells)}")
    report = json.load(open(report_path))
    comparison = report["comparison"]
    stores = report["counted"]["stores"]
    one_sided = [design["compare_points"]["one_sided"] for design in report["designs"]]
    print(f"equivalence check: {report['verdict']}, {comparison['compare_points_compared']} compare points, "
          f"stores {stores[0]} and {stores[1]}, one-sided points {one_sided}")
    differences = sorted(item["golden"] for item in comparison["differences"])
    print(f"register inputs whose logic changed: {len(differences)}")
    for name in differences:
        print(f"  {name}")
    bad = [name for name in differences if not name.endswith(":data")]
    if added or removed or changed_cells or report["verdict"] != "NOT-EQUIVALENT" \
            or comparison["differences_truncated"] or stores[0] != stores[1] or any(one_sided) \
            or not differences or bad:
        sys.exit("compare_netlists: FAIL")
    print("compare_netlists: no register added or removed; only the listed register inputs changed")


if __name__ == "__main__":
    main(*sys.argv[1:4])
