#!/usr/bin/env python3
"""Hold moves between two timings of one database"""
import argparse
import csv
import statistics
import sys

# Each endpoint's loss is the first table's slack minus the second's. It splits into the launch
# clock, the data path from the launch clock pin, the capture clock and the hold check (the
# required time less the capture clock, which holds the library's hold time and the uncertainty).
PARTS = ("launch", "data", "capture", "check")


def read_table(path):
    rows = {}
    columns = {"corner", "class", "endpoint", "slack", "launch_clock", "capture_clock", "arrival", "required"}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not columns <= set(reader.fieldnames or ()):
            sys.exit(f"hold compare: {path} lacks the columns {sorted(columns - set(reader.fieldnames or ()))}")
        for row in reader:
            if row["launch_clock"] == "-" or row["capture_clock"] == "-":
                continue
            values = {key: float(row[key]) for key in
                      ("slack", "launch_clock", "capture_clock", "arrival", "required")}
            values["class"] = row["class"]
            rows[(row["corner"], row["endpoint"])] = values
    if not rows:
        sys.exit(f"hold compare: no register endpoint in {path}")
    return rows


def parts(row):
    return {"launch": row["launch_clock"], "data": row["arrival"] - row["launch_clock"],
            "capture": row["capture_clock"], "check": row["required"] - row["capture_clock"]}


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


parser = argparse.ArgumentParser()
parser.add_argument("before", help="endpoint table of the estimate")
parser.add_argument("after", help="endpoint table of the extraction")
parser.add_argument("--corner", default="fast")
parser.add_argument("--window", type=float, default=40.0,
                    help="only endpoints whose first slack is under this many ps")
arguments = parser.parse_args()

before = read_table(arguments.before)
after = read_table(arguments.after)
missing = sum(1 for key in before if key[0] == arguments.corner and key not in after)
print(f"hold compare: {missing} register endpoints of the first table are not in the second")

# Collect the changes by class
changes = {}
for key, first in before.items():
    corner, endpoint = key
    if corner != arguments.corner or key not in after or first["slack"] >= arguments.window:
        continue
    second = after[key]
    old, new = parts(first), parts(second)
    change = {part: new[part] - old[part] for part in PARTS}
    change["loss"] = first["slack"] - second["slack"]
    change["endpoint"] = endpoint
    changes.setdefault(first["class"], []).append(change)
if not changes:
    sys.exit("hold compare: no endpoint in the window")

# Report the loss and the mean change of each part
print(f"hold compare: corner {arguments.corner}, endpoints under {arguments.window:.0f} ps in the first table, ps")
print(f"{'class':<9} {'count':>6} {'loss mean':>9} {'p90':>7} {'p99':>7} {'max':>7}"
      + "".join(f" {part:>8}" for part in PARTS))
for name in sorted(changes):
    rows = changes[name]
    losses = [row["loss"] for row in rows]
    print(f"{name:<9} {len(rows):>6} {statistics.mean(losses):>9.2f} {percentile(losses, 0.9):>7.2f}"
          f" {percentile(losses, 0.99):>7.2f} {max(losses):>7.2f}"
          + "".join(f" {statistics.mean(row[part] for row in rows):>+8.2f}" for part in PARTS))

# Show the endpoints that lost most
every = [dict(row, kind=name) for name, rows in changes.items() for row in rows]
for row in sorted(every, key=lambda row: -row["loss"])[:12]:
    print(f"  loss {row['loss']:6.2f}" + "".join(f"  {part} {row[part]:+6.2f}" for part in PARTS)
          + f"  {row['kind']:<8} {row['endpoint']}")
