#!/usr/bin/env python3
# Timing model comparison of two releases

import re
import sys


def arcs(path):
    # Map (pin, related pin, timing type, sense, table) to the table's values, in ns.
    found = {}
    pin = related = kind = sense = table = ""
    for line in open(path):
        match = re.match(r'\s*pin\s*\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r'\s*timing\s*\(\)', line):
            related = kind = sense = ""
            continue
        match = re.match(r'\s*related_pin : "([^"]+)"', line)
        if match:
            related = match.group(1)
        match = re.match(r'\s*timing_type : (\w+)', line)
        if match:
            kind = match.group(1)
        match = re.match(r'\s*timing_sense : (\w+)', line)
        if match:
            sense = match.group(1)
        match = re.match(r'\s*(\w+)\s*\(\w+\)\s*\{', line)
        if match:
            table = match.group(1)
        match = re.match(r'\s*values\("([^"]*)"\)', line)
        if match and pin:
            numbers = [float(value) for value in match.group(1).split(",")]
            found[(pin, related, kind, sense, table)] = numbers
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
    groups = {}
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            print("compare_models: table sizes differ: %s" % " ".join(key))
            missing.append(key)
            continue
        group = re.sub(r'\[\d+\]$', '', key[0])
        change = max(abs(a - b) for a, b in zip(old[key], new[key]))
        groups[group] = max(groups.get(group, 0.0), change)
    for group in sorted(groups):
        print("compare_models: %-16s largest change %.1f ps" % (group, 1000 * groups[group]))
    print("compare_models: %d arcs compared, %d in one model only" % (len(set(old) & set(new)), len(missing)))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
