#!/usr/bin/env python3
# Spare cells out of a layout netlist

import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")
TIE_CELL = re.compile(r"tie(lo|hi)$")
LISTED = 20


def fail(message):
    print(f"drop_spares: FAIL {message}")
    sys.exit(1)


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
            declared[text.split(None, 1)[1].rstrip().rstrip(";").strip()] = first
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
        fail(f"no cell named {prefix}* in {source}")

    def in_design(net):
        return net in design_nets or net in ports or re.sub(r"\[\d+\]$", "", net) in ports

    # Every net of a spare tie cell is a tie net.
    tie_nets = set()
    for _, _, cell, nets in spares.values():
        if TIE_CELL.search(cell):
            tie_nets.update(nets)

    # Find the used spares: a spare is used when one of its nets, a tie net
    # aside, reaches a design cell or a port, directly or through other spares.
    cells_on_net = {}
    for name, (_, _, _, nets) in spares.items():
        for net in nets - tie_nets:
            cells_on_net.setdefault(net, []).append(name)
    used = set()
    pending = [name for net, names in cells_on_net.items() if in_design(net) for name in names]
    while pending:
        name = pending.pop()
        if name in used:
            continue
        used.add(name)
        for net in spares[name][3] - tie_nets:
            pending.extend(other for other in cells_on_net[net] if other not in used)

    # A tie net must stay among the unused spares. On the design, a port or a
    # used spare it would be a constant that the layout does not show as one.
    for net in sorted(tie_nets):
        if in_design(net):
            fail(f"tie net {net} reaches the design")
    for name in sorted(used):
        tied = sorted(spares[name][3] & tie_nets)
        if tied:
            fail(f"used spare {name} has a pin left on tie net {tied[0]}")

    # write the netlist without the unused spares and their nets
    kept_nets = design_nets | ports
    for name in used:
        kept_nets |= spares[name][3]
    dropped = set()
    dropped_nets = set()
    for name, (first, last, _, nets) in spares.items():
        if name in used:
            continue
        dropped.update(range(first, last + 1))
        dropped_nets |= nets - kept_nets
    for net in dropped_nets:
        if net in declared:
            dropped.add(declared[net])
    with open(target, "w") as out:
        out.write("\n".join(line for number, line in enumerate(lines) if number not in dropped))

    # report what was kept and left out
    left = len(spares) - len(used)
    flops = sum(1 for name, (_, _, cell, _) in spares.items()
                if name not in used and re.match(r"sg13g2_s?df", cell))
    print(f"drop_spares: {len(used)} of {len(spares)} spare cells used, kept in {target}")
    if used:
        names = sorted(used)
        more = f" and {len(names) - LISTED} more" if len(names) > LISTED else ""
        print(f"drop_spares: used {', '.join(names[:LISTED])}{more}")
    print(f"drop_spares: {left} spare cells ({flops} flops) and their {len(dropped_nets)} nets left out of "
          f"{source}; no tie net reaches the design or a used spare")


if __name__ == "__main__":
    main()
