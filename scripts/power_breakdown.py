#!/usr/bin/env python3
"""Power by unit and by class from the per-instance table of power_breakdown.tcl."""

import collections
import re
import sys

# outputs of the kit's cells and the SRAM
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLASSES = ["clock tree", "register clock pins", "register data", "combinational", "SRAMs"]

# units by instance name, the first match wins
UNITS = [
    (r"^u_gain_lanes\..*u_divider\..*phase", "divider phase bits"),
    (r"^u_gain_lanes\..*\.phase[0-9]", "divider phase bits"),
    (r"^u_gain_lanes\..*u_divider\.", "divider"),
    (r"^u_gain_lanes\.", "gain lanes, other"),
    (r"^u_fdct\.g_cell_row", "forward transpose"),
    (r"^u_fdct\.", "forward transform, other"),
    (r"^u_idct\.u_transpose", "inverse transpose"),
    (r"^u_idct\.", "inverse transform, other"),
    (r"^u_line_buffer\.", "line buffer and block former"),
    (r"^u_block_former\.", "line buffer and block former"),
    (r"^u_overlap_add\.", "overlap-add"),
    (r"^u_reorder\.", "reorder"),
    (r"^u_ring\.", "ring"),
    (r"^u_frame_control\.|^u_core_reset\.|^u_line_tracker\.|^u_output_timer\.", "frame control"),
]


def unit_of(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat netlist."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def main():
    if len(sys.argv) != 3:
        print("usage: power_breakdown.py NETLIST TABLE", file=sys.stderr)
        sys.exit(2)
    netlist = read_netlist(sys.argv[1])
    rows = {}
    with open(sys.argv[2]) as table:
        header = table.readline().split()
        if header != ["instance", "cell", "internal", "switching", "leakage", "clock_internal"]:
            sys.exit(f"power_breakdown: FAIL unexpected header in {sys.argv[2]}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: FAIL unparsed line: {line.strip()}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    # Physical cells (fill, taps, antenna diodes) may be missing from the netlist, if they draw no dynamic power
    missing = [name for name in rows if name not in netlist]
    drawing = [name for name in missing if rows[name][1] + rows[name][2] > 0]
    if drawing:
        sys.exit(f"power_breakdown: FAIL {len(drawing)} instances with dynamic power are not in the netlist, "
                 f"e.g. {drawing[0]}")
    print(f"power_breakdown: {len(rows)} instances, {len(netlist)} in the netlist")

    # Find each net's driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                driver[net] = name
            else:
                loads[net].append(name)

    def is_register(cell):
        return re.match(r"sg13g2_s?df", cell) is not None

    def is_clock_cell(name, cell):
        return name.startswith("clkbuf") or name.startswith("clkload") or "_clock" in name or "slgcp" in cell

    # Give the unnamed logic the unit of the first named cell that it feeds
    unit = {}
    queue = collections.deque()
    for name, (cell, pins) in netlist.items():
        named = unit_of(name)
        if named and not is_clock_cell(name, cell) or named and "slgcp" in cell:
            unit[name] = named
            queue.append(name)
    while queue:
        name = queue.popleft()
        cell, pins = netlist[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or net not in driver:
                continue
            source = driver[net]
            source_cell = netlist[source][0]
            if source in unit or is_register(source_cell) or is_clock_cell(source, source_cell):
                continue
            unit[source] = unit[name]
            queue.append(source)

    # A clock buffer belongs to a unit when every load does
    for name, (cell, pins) in netlist.items():
        if not is_clock_cell(name, cell) or "slgcp" in cell:
            continue
        out = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        units = {unit.get(load) for net in out for load in loads[net]}
        unit[name] = units.pop() if len(units) == 1 and None not in units else "clock trunk"

    # Sum by unit and class in mW
    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    registers = collections.Counter()
    for name, (cell, internal, switching, leakage, clock_internal) in rows.items():
        owner = unit.get(name) or ("scan" if name.startswith("scan_") else "other")
        total = (internal + switching + leakage) * 1000
        if cell.startswith("RM_"):
            sums[owner]["SRAMs"] += total
        elif is_clock_cell(name, cell):
            sums[owner]["clock tree"] += total
        elif is_register(cell):
            registers[owner] += 1
            sums[owner]["register clock pins"] += clock_internal * 1000
            sums[owner]["register data"] += total - clock_internal * 1000
        else:
            sums[owner]["combinational"] += total

    # Print one line a unit, largest first
    print(f"{'unit':30s} {'flops':>6s} " + " ".join(f"{c:>14s}" for c in CLASSES) + f" {'total':>9s}")
    column = collections.defaultdict(float)
    for owner in sorted(sums, key=lambda u: -sum(sums[u].values())):
        figures = [sums[owner][c] for c in CLASSES]
        for c, f in zip(CLASSES, figures):
            column[c] += f
        print(f"{owner:30s} {registers[owner]:6d} " + " ".join(f"{f:14.2f}" for f in figures) + f" {sum(figures):9.2f}")
    print(f"{'total':30s} {sum(registers.values()):6d} " + " ".join(f"{column[c]:14.2f}" for c in CLASSES)
          + f" {sum(column.values()):9.2f}")


if __name__ == "__main__":
    main()
