#!/usr/bin/env python3
# Routed design check

import argparse
import fnmatch
import re
import sys

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def pending_keys(path, design):
    keys = []
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    # A row of '*' alone holds every check of every design open.
    for line in lines:
        fields = line.split()
        if fields and (fields[0] == "*" or fields[0].startswith(design + ":")):
            keys.append(fields[0])
    return keys


def listed(keys, item):
    # a row NAME:CHECK covers every item of the check, NAME:CHECK:ITEM one item
    return any(fnmatch.fnmatchcase(item, key) or fnmatch.fnmatchcase(item, key + ":*") for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="sliven_wts")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--checks", required=True, help="figures written by scripts/route_checks.tcl")
    parser.add_argument("--setup", required=True, help="check_setup report")
    parser.add_argument("--drc", required=True, help="router violation report")
    parser.add_argument("--log", required=True, help="log of the check session, for constraint warnings")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of the session")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    arguments = parser.parse_args()

    figures = {}
    unloaded = set()
    for line in open(arguments.checks):
        name, value = line.split()
        if name == "unloaded_input":
            unloaded.add(value)
        else:
            figures[name] = float(value)

    # inputs bounded by a maximum delay from the port need no input delay
    bounded = set()
    for sdc in arguments.sdc:
        for match in re.finditer(r"set_max_delay\s.*-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", open(sdc).read()):
            bounded.update(match.group(1).split())

    # read the router's violations
    drc = open(arguments.drc).read()
    violations = len(re.findall(r"^\s*violation type", drc, re.M))

    # read constraint warnings of the session: a name that matches nothing
    log = open(arguments.log).read()
    unmatched = [line for line in log.splitlines() if re.search(r"WARNING STA-\d+.*(not found|matches nothing|no match)", line)]

    # keep the names under each check_setup warning that no reason above covers
    setup = []
    spares = 0
    warning = None
    for line in open(arguments.setup).read().splitlines():
        if line.startswith("Warning"):
            warning = line
        elif line.strip():
            name = line.strip()
            if "missing set_input_delay" in warning and name in bounded:
                continue
            if "unconstrained endpoints" in warning and name in unloaded:
                continue
            # Spare flops keep their clock pins tied low until a metal change wires them in.
            if "unclocked register" in warning and re.fullmatch(rf"{re.escape(arguments.spare_prefix)}\S+/CLK", name):
                spares += 1
                continue
            setup.append(f"{warning} {name}")

    check("unrouted nets", figures["unrouted_nets"] == 0, f"{figures['unrouted_nets']:.0f}")
    check("router violations", violations == 0, f"{violations} in {arguments.drc}")
    check("antennas", figures["antenna_nets"] == 0, f"{figures['antenna_nets']:.0f} nets over the ratio")
    check("macros", figures["illegal_macros"] == 0, f"{figures['illegal_macros']:.0f} unplaced, outside, overlapping or turned")
    check("supplies", figures["unconnected_supply"] == 0, f"{figures['unconnected_supply']:.0f} supply pins or grids unconnected")
    check("constraints", not setup and not unmatched,
          f"{len(setup)} open check_setup items, {len(unmatched)} names matching nothing, "
          f"{len(bounded)} inputs bounded by a maximum delay, {len(unloaded)} unloaded inputs, "
          f"{spares} spare flops with their clock tied")
    for line in setup[:10] + unmatched[:10]:
        print(f"      {line}")

    keys = pending_keys(arguments.pending, arguments.design)
    for check_name, figure in (("setup", "setup_wns_slow"), ("hold", "hold_whs_slow")):
        slack = figures[figure]
        item = f"{arguments.design}:slack:{check_name}/func/slow"
        if slack >= 0:
            check(f"{check_name} slack at slow", True, f"{slack:.3f} ns")
        elif listed(keys, item):
            print(f"OPEN  {check_name} slack at slow: {slack:.3f} ns, listed in {arguments.pending}")
        else:
            check(f"{check_name} slack at slow", False, f"{slack:.3f} ns, not listed in {arguments.pending}")

    if failures:
        print(f"route check FAILED: {len(failures)} checks")
        sys.exit(1)
    print("route check passed")


if __name__ == "__main__":
    main()
