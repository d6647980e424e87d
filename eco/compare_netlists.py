#!/usr/bin/env python3
# Cell comparison of two synthesized netlists

import collections
import re
import sys


def cells(path):
    text = open(path).read()
    found = re.findall(r'\n\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\(', text)
    if not found:
        print("compare_netlists: FAIL, no cells read from %s" % path)
        sys.exit(1)
    return found


def is_register(master):
    return re.match(r'sg13g2_s?df', master) is not None


def main():
    if len(sys.argv) != 3:
        print("usage: eco/compare_netlists.py OLD.v NEW.v")
        return 2
    old = cells(sys.argv[1])
    new = cells(sys.argv[2])
    print("compare_netlists: %d cells in the old netlist, %d in the new" % (len(old), len(new)))

    # registers and clock gates by name
    for kind, test in (("registers", is_register), ("clock gates", lambda master: "lgcp" in master)):
        old_names = {name for master, name in old if test(master)}
        new_names = {name for master, name in new if test(master)}
        print("compare_netlists: %s %d and %d, %d only in the new, %d only in the old" % (
            kind, len(old_names), len(new_names), len(new_names - old_names), len(old_names - new_names)))
        for name in sorted(new_names - old_names):
            print("compare_netlists:   new %s" % name.lstrip("\\"))
        for name in sorted(old_names - new_names):
            print("compare_netlists:   gone %s" % name.lstrip("\\"))

    # the other cells by kind, whose names synthesis draws anew
    old_count = collections.Counter(master for master, name in old if not is_register(master))
    new_count = collections.Counter(master for master, name in new if not is_register(master))
    changed = sorted(master for master in set(old_count) | set(new_count) if old_count[master] != new_count[master])
    moved = sum(abs(new_count[master] - old_count[master]) for master in changed)
    print("compare_netlists: other cells %d and %d; %d kinds changed in number, by %d cells in all" % (
        sum(old_count.values()), sum(new_count.values()), len(changed), moved))
    for master in changed:
        print("compare_netlists:   %-20s %7d %7d %+6d" % (master, old_count[master], new_count[master],
                                                          new_count[master] - old_count[master]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
