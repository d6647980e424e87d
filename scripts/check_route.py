#!/usr/bin/env python3
# Routed design check

import argparse
import re
import sys

from pending import judge, read_rows

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--checks", nargs="+", required=True,
                        help="figures of scripts/route_checks.tcl, scripts/route_timing.tcl and the ECO stage")
    parser.add_argument("--setup", required=True, help="check_setup report")
    parser.add_argument("--drc", required=True, help="router violation report")
    parser.add_argument("--log", required=True, help="log of the check session, for constraint warnings")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of the session")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    arguments = parser.parse_args()

    figures = {}
    unloaded = set()
    for path in arguments.checks:
        for line in open(path):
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

    # Judge each slack and the capacitance left by the ECO stage against its
    # row in the list of open items. A row that holds nothing open fails too.
    try:
        rows = read_rows(arguments.pending)
    except ValueError as error:
        rows = {}
        check("list of open items", False, str(error))
    held = set()
    items = [(f"route/{kind}/{mode}/{corner}", f"{kind}_worst_{corner}_{mode}", f"{kind}_count_{corner}_{mode}", "ns")
             for kind in ("setup", "hold") for mode in ("func", "shift") for corner in ("slow", "fast")]
    items.append(("eco/capacitance", "capacitance_worst", "capacitance_count", "pF"))
    for key, worst, count, unit in items:
        if worst not in figures or count not in figures:
            check(key, False, f"no figure {worst} or {count} in {' '.join(arguments.checks)}")
            continue
        if not judge(rows, key, figures[worst], int(figures[count]), unit, arguments.pending):
            failures.append(key)
        if figures[worst] < 0:
            held.add(key)
    for key in sorted(set(rows) - held):
        check(key, False, f"the row in {arguments.pending} holds nothing open, so it must go")

    if failures:
        print(f"route check FAILED: {len(failures)} checks")
        sys.exit(1)
    print("route check passed")


if __name__ == "__main__":
    main()
