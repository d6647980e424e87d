#!/usr/bin/env python3
# Net activity onto cell pins

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
NET = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")
PORT = re.compile(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# The timer takes a dot or a dollar sign in a SAIF name as it stands, and only brackets and the divider escaped.
def escaped(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite a simulator's SAIF, which lists the nets of the flat netlist, as activity on the pins "
                    "of its cells, which is what the timer reads.")
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("saif", help="SAIF of the bench, with the design at bench/dut")
    parser.add_argument("out", help="SAIF to write")
    parser.add_argument("--scope", default="sliven_tb/dut", help="instance path of the design in the SAIF")
    arguments = parser.parse_args()

    # Read the activity of every net in the design's scope
    scope = arguments.scope.split("/")
    stack = []
    duration = None
    activity = {}
    with open(arguments.saif) as file:
        for line in file:
            line = line.strip()
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
            elif line.startswith("(INSTANCE "):
                stack.append(plain(line.split()[1]))
            elif line == "(NET":
                stack.append(None)
            elif line == ")" and stack:
                stack.pop()
            else:
                match = NET.match(line)
                if match and [name for name in stack if name] == scope:
                    activity[plain(match.group(1))] = match.group(2)
    if duration is None or not activity:
        print(f"power_loads: no nets of {arguments.scope} in {arguments.saif}")
        return 1
    print(f"power_loads: {len(activity)} nets over {duration} ps in {arguments.saif}")

    # Give every cell pin the activity of its net
    text = open(arguments.netlist).read()
    cells = 0
    pins = 0
    missing = set()
    with open(arguments.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for name in scope:
            out.write(f"(INSTANCE {name}\n")
        out.write("(NET\n")
        for port in PORT.findall(text):
            for net in activity:
                if net == port or (net.startswith(port + "[") and net.endswith("]")):
                    out.write(f"({escaped(net)} {activity[net]})\n")
        out.write(")\n")
        for cell_type, instance, connections in INSTANCE.findall(text):
            if cell_type in ("module", "input", "output", "wire", "assign"):
                continue
            lines = []
            for pin, net in CONNECTION.findall(connections):
                net = plain(net)
                if net in activity:
                    lines.append(f"({pin} {activity[net]})\n")
                elif not net.startswith(("1'b", "0'b")):
                    missing.add(net)
            if lines:
                cells += 1
                pins += len(lines)
                out.write(f"(INSTANCE {escaped(plain(instance))}\n(NET\n{''.join(lines)}))\n")
        out.write(")\n" * (len(scope) + 1))
    print(f"power_loads: {pins} pins of {cells} cells written to {arguments.out}, {len(missing)} nets without activity")
    if missing:
        print("power_loads: for example " + ", ".join(sorted(missing)[:5]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
