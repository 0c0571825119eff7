"""Steps table of a release run, as reStructuredText.

Reads the steps.tsv that tools/timed_step.sh writes (step, exit status,
wall seconds, peak memory in GB, start time) and prints a simple table
whose columns are as wide as their longest entry. The steps tables in
runs/release_1_1.rst are made by it:

    python3 tools/steps_table.py runs/release_1_1_steps.tsv
"""
import sys


def wall_time(seconds):
    whole = float(seconds)
    minutes = int(whole // 60)
    rest = int(round(whole - 60 * minutes))
    if rest == 60:
        minutes += 1
        rest = 0
    if minutes:
        return f"{minutes} min {rest} s"
    return f"{rest} s"


def main(path):
    header = ["Step", "Exit", "Wall time", "Peak memory", "Started (UTC)"]
    rows = []
    with open(path) as steps:
        for number, line in enumerate(steps, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"steps_table: {path}:{number}: {len(fields)} fields, 5 expected")
            name, status, seconds, peak, start = fields
            rows.append([f"``{name}``", status, wall_time(seconds), f"{peak} GB",
                         start.replace("T", " ").rstrip("Z")])
    if not rows:
        sys.exit(f"steps_table: {path}: no steps")
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(5)]
    border = "  ".join("=" * width for width in widths)
    out = [border, header, border] + rows + [border]
    for entry in out:
        if isinstance(entry, str):
            print(entry)
        else:
            print("  ".join(value.ljust(width) for value, width in zip(entry, widths)).rstrip())


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: steps_table.py STEPS.tsv")
    main(sys.argv[1])
