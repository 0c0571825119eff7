#!/usr/bin/env python3
"""Judgement of a flow's last layout stage, from the reports that the stage wrote.

    judge_layout.py LEVEL --slack FILE --electrical FILE --drc FILE --def FILE
                    [--pending signoff/pending] [--scenes func_slow,...]

LEVEL is the sign-off name of the level (rs_frame_dec, rs_frame_dec-b,
rs_frame_dec-a1, rs_frame_dec-b1). Seven judgements, one line each:

  setup, hold    the worst setup and hold slack of every scene in the slack
                 table (flow/scenes.tcl, report_slack_table) is at least 0
  slew, capacitance, fanout
                 no violator in the electrical report (report_check_types
                 -violators with the limits that the stage's session held)
  markers        no marker left in the detailed router's report
  unrouted       every signal net of the DEF with two or more connections
                 has wiring

A judgement that fails passes as 'listed' when signoff/pending holds a row
with the key layout/LEVEL/KIND (no colon: a row of the project's own), and
such a row under a judgement that passes is a failure, as it would be stale.
A missing report, a line that the script does not read, a scene missing
from the slack table or a net count that differs from the DEF's header is
a failure that no row covers. The last line is 'JUDGE PASS' or 'JUDGE FAIL';
the exit status is 0 or 1.
"""
import argparse
import math
import re
import sys

KINDS = ["setup", "hold", "slew", "capacitance", "fanout", "markers", "unrouted"]
NUMBER = r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class Unread(Exception):
    """A report that is missing or holds a line that is not read."""


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise Unread(f"{what}: cannot read {path}: {error.strerror}")


def read_slack(path, scenes):
    """Worst setup and hold slack of each scene: {scene: (setup, hold)}."""
    lines = read_lines(path, "slack table")
    table = {}
    header = False
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if not header:
            if fields != ["scene", "setup", "WNS", "setup", "TNS", "hold", "WNS", "hold", "TNS"]:
                raise Unread(f"slack table {path}, line {number}: no header: {line!r}")
            header = True
            continue
        if line.startswith("ns;"):
            continue
        if len(fields) == 5 and all(re.fullmatch(NUMBER, field) for field in fields[1:]):
            if fields[0] in table:
                raise Unread(f"slack table {path}, line {number}: scene {fields[0]} again")
            table[fields[0]] = (float(fields[1]), float(fields[3]))
            continue
        raise Unread(f"slack table {path}, line {number}: unread line {line!r}")
    if not header:
        raise Unread(f"slack table {path}: empty")
    missing = [scene for scene in scenes if scene not in table]
    extra = [scene for scene in table if scene not in scenes]
    if missing or extra:
        raise Unread(f"slack table {path}: scenes missing {missing}, not expected {extra}")
    return table


def read_electrical(path):
    """Violators by kind: {kind: [(pin, limit, value, slack)]}."""
    lines = read_lines(path, "electrical report")
    violators = {"slew": [], "capacitance": [], "fanout": []}
    section = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        match = re.fullmatch(r"max (slew|capacitance|fanout)", text)
        if match:
            section = match.group(1)
            continue
        if re.fullmatch(r"-+", text):
            continue
        if section and re.fullmatch(r"Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack", text):
            continue
        match = re.fullmatch(rf"(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+\(VIOLATED\)", text)
        if section and match:
            violators[section].append((match.group(1), *map(float, match.group(2, 3, 4))))
            continue
        raise Unread(f"electrical report {path}, line {number}: unread line {line!r}")
    return violators


def read_markers(path):
    """The detailed router's markers: [(type, bbox text)]."""
    text = "\n".join(read_lines(path, "router marker report"))
    types = re.findall(r"violation type:\s*(\S.*)", text)
    boxes = re.findall(rf"bbox = \(\s*{NUMBER},\s*{NUMBER}\s*\) - \(\s*{NUMBER},\s*{NUMBER}\s*\)", text)
    if text.strip() and not types:
        raise Unread(f"router marker report {path}: text but no marker read")
    if len(boxes) != len(types):
        raise Unread(f"router marker report {path}: {len(types)} markers, {len(boxes)} boxes read")
    return [type_.strip() for type_ in types]


def read_unrouted(path):
    """Signal nets with two or more connections and no wiring, and the net count."""
    declared = None
    nets = 0
    unrouted = []
    statement = []
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unread(f"DEF: cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if not inside:
                match = re.fullmatch(r"NETS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text == "END NETS":
                inside = False
                break
            statement.append(text)
            if text.endswith(";"):
                body = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)\s*(.*)", body)
                if not match:
                    raise Unread(f"DEF {path}: unread net statement {body[:120]!r}")
                nets += 1
                name, rest = match.groups()
                head, _, options = rest.partition("+")
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                options = "+" + options
                use = re.search(r"\+\s*USE\s+(\w+)", options)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if len(connections) >= 2 and not re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", options):
                    unrouted.append(name)
    if declared is None:
        raise Unread(f"DEF {path}: no NETS section")
    if inside or statement:
        raise Unread(f"DEF {path}: NETS section not ended")
    if nets != declared:
        raise Unread(f"DEF {path}: {nets} nets read, {declared} declared")
    return unrouted, nets


def read_pending(path, level):
    """Own rows of this level: {kind: reason}."""
    rows = {}
    for number, line in enumerate(read_lines(path, "pending list"), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        parts = key.split("/")
        if parts[0] != "layout":
            continue
        if len(parts) != 3 or parts[2] not in KINDS:
            raise Unread(f"pending list {path}, line {number}: key {key!r} is not layout/LEVEL/KIND")
        if parts[1] == level:
            rows[parts[2]] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("level")
    parser.add_argument("--slack", required=True)
    parser.add_argument("--electrical", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--scenes", default="func_slow,func_fast,shift_slow,shift_fast")
    arguments = parser.parse_args()
    level = arguments.level
    scenes = arguments.scenes.split(",")

    try:
        slack = read_slack(arguments.slack, scenes)
        violators = read_electrical(arguments.electrical)
        markers = read_markers(arguments.drc)
        unrouted, nets = read_unrouted(arguments.def_path)
        pending = read_pending(arguments.pending, level)
    except Unread as fault:
        print(f"judge: {level}: {fault}")
        print("JUDGE FAIL")
        return 1

    results = []
    for index, kind in enumerate(["setup", "hold"]):
        worst_scene = min(scenes, key=lambda scene: slack[scene][index])
        worst = slack[worst_scene][index]
        shown = f"{worst:+.3f} ns ({worst_scene})" if math.isfinite(worst) and abs(worst) < 1e6 else "no path"
        results.append((kind, shown, "at least 0 in every scene", worst >= 0.0))
    for kind in ["slew", "capacitance", "fanout"]:
        found = violators[kind]
        if found:
            pin, limit, value, slack_value = min(found, key=lambda entry: entry[3])
            shown = f"{len(found)}, worst {pin} {value:g} over {limit:g}"
        else:
            shown = "none"
        results.append((kind, shown, "no violator", not found))
    shown = f"{len(markers)} ({', '.join(sorted(set(markers)))})" if markers else "none"
    results.append(("markers", shown, "none", not markers))
    shown = f"{len(unrouted)} of {nets} nets, first {unrouted[0]}" if unrouted else f"none of {nets} nets"
    results.append(("unrouted", shown, "none", not unrouted))

    failures = 0
    for kind, shown, limit, passed in results:
        if passed and kind in pending:
            state = "FAIL (a pending row covers a judgement that passes)"
            failures += 1
        elif passed:
            state = "pass"
        elif kind in pending:
            state = f"listed in pending as layout/{level}/{kind}"
        else:
            state = "FAIL"
            failures += 1
        print(f"judge: {level:16s} {kind:12s} {shown:50s} {limit:26s} {state}")
    print("JUDGE FAIL" if failures else "JUDGE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
