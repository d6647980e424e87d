#!/usr/bin/env python3
# Open items of the layout checks

import argparse
import re
import sys

# A row of the layout checks has a key without a colon, then the worst slack
# and the count of failing endpoints or pins that it holds open:
#   route/setup/func/slow  -0.413 ns on 2 endpoints, cause and run
# Rows with a colon are sign-off's, and a bare '*' is the lock's; neither holds
# a layout check open.
ROW = re.compile(r"^(?P<key>[a-z]+(?:/[a-z]+)+)\s+(?P<worst>-\d+\.\d+)\s+(?P<unit>ns|pF)\s+on\s+(?P<count>\d+)\s+(?:endpoints?|pins?)\b")
OWN_KEY = re.compile(r"^[a-z]+/")


def read_rows(path):
    """Return the layout checks' rows as {key: (worst, unit, count)}."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for number, line in enumerate(lines, 1):
        if not OWN_KEY.match(line):
            continue
        match = ROW.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: no worst slack and count in '{line}'")
        if match["key"] in rows:
            raise ValueError(f"{path}:{number}: second row for {match['key']}")
        rows[match["key"]] = (float(match["worst"]), match["unit"], int(match["count"]))
    return rows


def judge(rows, key, worst, count, unit, path):
    """Print the verdict on one figure and return True unless it fails."""
    if worst >= 0:
        print(f"PASS  {key}: {worst:.3f} {unit}")
        return True
    if key not in rows:
        print(f"FAIL  {key}: {worst:.3f} {unit} on {count}, no row in {path}")
        return False
    listed_worst, listed_unit, listed_count = rows[key]
    if listed_unit != unit:
        print(f"FAIL  {key}: the row in {path} is in {listed_unit}, the figure in {unit}")
        return False
    if round(worst, 3) < listed_worst or count > listed_count:
        print(f"FAIL  {key}: {worst:.3f} {unit} on {count}, worse than its row's {listed_worst:.3f} {unit} on {listed_count}")
        return False
    print(f"OPEN  {key}: {worst:.3f} {unit} on {count}, within its row's {listed_worst:.3f} {unit} on {listed_count}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--key", required=True)
    parser.add_argument("--worst", type=float, required=True, help="worst slack, negative for a miss")
    parser.add_argument("--count", type=int, required=True, help="failing endpoints or pins")
    parser.add_argument("--unit", required=True, choices=["ns", "pF"])
    arguments = parser.parse_args()
    try:
        rows = read_rows(arguments.pending)
    except ValueError as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    sys.exit(0 if judge(rows, arguments.key, arguments.worst, arguments.count, arguments.unit, arguments.pending) else 1)


if __name__ == "__main__":
    main()
