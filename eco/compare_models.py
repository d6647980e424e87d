#!/usr/bin/env python3
# Timing model comparison of two releases

import re
import sys


# fields that a timing group names before its tables
FIELDS = {
    "related": r'\s*related_pin : "([^"]+)"',
    "kind": r'\s*timing_type : (\w+)',
    "sense": r'\s*timing_sense : (\w+)',
    "table": r'\s*(\w+)\s*\(\w+\)\s*\{',
}


def arcs(path):
    # Map (pin, related pin, timing type, sense, table) to the table's values, in ns.
    found = {}
    pin = ""
    current = dict.fromkeys(FIELDS, "")
    for line in open(path):
        match = re.match(r'\s*pin\s*\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r'\s*timing\s*\(\)', line):
            current = dict.fromkeys(FIELDS, "")
            continue
        for field, pattern in FIELDS.items():
            match = re.match(pattern, line)
            if match:
                current[field] = match.group(1)
        match = re.match(r'\s*values\("([^"]*)"\)', line)
        if match and pin:
            numbers = [float(value) for value in match.group(1).split(",")]
            found[(pin, current["related"], current["kind"], current["sense"], current["table"])] = numbers
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: eco/compare_models.py OLD.lib NEW.lib")
        return 2
    old = arcs(sys.argv[1])
    new = arcs(sys.argv[2])
    if not old or not new:
        print("compare_models: FAIL, no timing arcs read")
        return 1
    missing = sorted(set(old) ^ set(new))
    for key in missing:
        print("compare_models: arc only in %s: %s" % ("the old model" if key in old else "the new model", " ".join(key)))
    resized = []
    groups = {}
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            print("compare_models: table sizes differ: %s" % " ".join(key))
            resized.append(key)
            continue
        group = re.sub(r'\[\d+\]$', '', key[0])
        change = max(abs(a - b) for a, b in zip(old[key], new[key]))
        groups[group] = max(groups.get(group, 0.0), change)
    for group in sorted(groups):
        print("compare_models: %-16s largest change %.1f ps" % (group, 1000 * groups[group]))
    print("compare_models: %d arcs in both models, %d of them with tables of another size, %d in one model only" % (
        len(set(old) & set(new)), len(resized), len(missing)))
    return 1 if missing or resized else 0


if __name__ == "__main__":
    sys.exit(main())
