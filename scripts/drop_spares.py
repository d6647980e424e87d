#!/usr/bin/env python3
# Spare cells out of a layout netlist

import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")


def main():
    if len(sys.argv) != 4:
        print("usage: drop_spares.py NETLIST OUT PREFIX", file=sys.stderr)
        sys.exit(2)
    source, target, prefix = sys.argv[1:]
    lines = open(source).read().split("\n")

    # Cut the module into statements, each with its first and last line.
    statements = []
    start = None
    for number, line in enumerate(lines):
        if start is None and line.strip() and not line.lstrip().startswith("//"):
            start = number
        if start is not None and (line.rstrip().endswith(";") or line.strip() == "endmodule"):
            statements.append((start, number))
            start = None

    # Sort the cell instances into spare and design cells, with the nets of each.
    spares = {}
    design_nets = set()
    declared = {}
    ports = set()
    for first, last in statements:
        text = " ".join(lines[first:last + 1])
        words = text.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.add(words[-1].rstrip(";"))
            continue
        if words[0] == "wire":
            declared[words[-1].rstrip(";")] = first
            continue
        if words[0] == "assign":
            design_nets.update(re.findall(r"\\\S+|[A-Za-z_][\w$.\[\]]*", text[len("assign"):]))
            continue
        if words[0] in KEYWORDS or "(" not in text:
            continue
        name = words[1].lstrip("\\")
        nets = {net.strip() for _, net in CONNECTION.findall(text) if net.strip()}
        if name.startswith(prefix):
            spares[name] = (first, last, words[0], nets)
        else:
            design_nets.update(nets)

    if not spares:
        print(f"drop_spares: FAIL no cell named {prefix}* in {source}")
        sys.exit(1)

    # A spare cell may share nets with other spare cells only, never with the
    # design or a port, or leaving it out could change what is compared.
    spare_nets = set().union(*(nets for _, _, _, nets in spares.values()))
    shared = sorted(net for net in spare_nets
                    if net in design_nets or re.sub(r"\[\d+\]$", "", net) in ports or net in ports)
    if shared:
        print(f"drop_spares: FAIL {len(shared)} nets of spare cells reach the design, first {shared[0]}")
        sys.exit(1)

    # write the netlist without the spare cells and their nets
    dropped = set()
    for first, last, _, _ in spares.values():
        dropped.update(range(first, last + 1))
    for net in spare_nets:
        if net in declared:
            dropped.add(declared[net])
    with open(target, "w") as out:
        out.write("\n".join(line for number, line in enumerate(lines) if number not in dropped))
    flops = sum(1 for _, _, cell, _ in spares.values() if re.match(r"sg13g2_s?df", cell))
    print(f"drop_spares: {len(spares)} spare cells ({flops} flops) and their {len(spare_nets)} nets left out of "
          f"{source} into {target}; none of their nets reaches the design")


if __name__ == "__main__":
    main()
