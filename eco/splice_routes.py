#!/usr/bin/env python3
# Splice the change's routes into the start layout

import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"splice: FAIL {message}")
    sys.exit(1)


def read_def(path, kind="NETS"):
    """The file's lines, and each net of a nets section as (pins, properties, routing)."""
    lines = open(path).read().split("\n")
    start = next((number for number, line in enumerate(lines) if line.startswith(kind + " ")), None)
    end = next((number for number, line in enumerate(lines) if line.startswith("END " + kind)), None)
    if start is None or end is None:
        fail(f"no {kind} section in {path}")
    nets = {}
    raw = {}
    order = []
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(entry)
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                fail(f"unparsed net entry in {path}: {entry[0][:60]}")
            name = match.group(1)
            head, _, routing = text.partition("+ ROUTED")
            head = head.rstrip().rstrip(";").rstrip()
            properties = head[head.index("+"):] if "+" in head else ""
            pins = PIN.findall(head[:head.index("+")] if "+" in head else head)
            routing = ("+ ROUTED" + routing).rstrip().rstrip(";").rstrip() if routing else ""
            nets[name] = (pins, properties, routing)
            raw[name] = text
            order.append(name)
            entry = []
    if entry and any(line.strip() for line in entry):
        fail(f"unterminated net entry in {path}")
    return lines, start, end, nets, order, raw


def section(lines, name):
    start = next(number for number, line in enumerate(lines) if line.startswith(name + " "))
    end = next(number for number, line in enumerate(lines) if line.startswith("END " + name))
    return lines[start:end + 1]


def entry_text(name, pins, properties, routing):
    text = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins)
    if properties:
        text += " " + properties
    if routing:
        text += "\n      " + routing
    return text + " ;"


def main():
    if len(sys.argv) != 5:
        print("usage: splice_routes.py START_DEF SCRATCH_DEF NETS_LIST OUT_DEF", file=sys.stderr)
        sys.exit(2)
    start_path, scratch_path, list_path, out_path = sys.argv[1:]
    start_lines, nets_start, nets_end, start_nets, start_order, start_raw = read_def(start_path)
    scratch_lines, _, _, scratch_nets, _, _ = read_def(scratch_path)
    held_nets = read_def(scratch_path, "SPECIALNETS")[3]
    print(f"splice: {len(start_nets)} nets in {start_path}, {len(scratch_nets)} routed and {len(held_nets)} held "
          f"in {scratch_path}")

    # The scratch session may move no cell.
    if section(start_lines, "COMPONENTS") != section(scratch_lines, "COMPONENTS"):
        fail("the components of the two layouts differ")

    new, rerouted, branches = [], [], {}
    for line in open(list_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "new" and len(words) == 2:
            new.append(words[1])
        elif words[0] == "rerouted" and len(words) == 2:
            rerouted.append(words[1])
        elif words[0] == "branch" and len(words) == 3:
            branches[words[2]] = words[1]
        else:
            fail(f"unparsed line in {list_path}: {line.strip()}")

    # Every other net must keep its pins.
    changed = set(new) | set(rerouted) | set(branches) | set(branches.values())
    for name, (pins, _, _) in start_nets.items():
        if name in changed:
            continue
        if name not in held_nets or sorted(held_nets[name][0]) != sorted(pins):
            fail(f"{name} changed its pins outside the list")
    extra = set(scratch_nets) - changed
    if extra:
        fail(f"{len(extra)} nets of the scratch layout are not listed, first {sorted(extra)[0]}")

    # write each changed net
    out = dict(start_nets)
    for name in new + rerouted:
        if name not in scratch_nets:
            fail(f"{name} is not in {scratch_path}")
        out[name] = scratch_nets[name]
    for net, branch in branches.items():
        pins, properties, routing = start_nets[net]
        branch_pins, _, branch_routing = scratch_nets[branch]
        if not branch_routing:
            fail(f"the branch {branch} of {net} has no route")
        added = [pin for pin in branch_pins if pin not in pins]
        kept = held_nets[net][0]
        if sorted(kept + [pin for pin in branch_pins if pin in pins]) != sorted(pins):
            fail(f"{net} and its branch {branch} do not share the driver alone")
        out[net] = (pins + added, properties, routing + "\n      NEW" + branch_routing[len("+ ROUTED"):])
        print(f"splice: {net} gains {len(added)} loads by {branch}")
    for name in rerouted:
        print(f"splice: {name} routed again with {len(out[name][0])} pins")
    for name in new:
        print(f"splice: {name} new with {len(out[name][0])} pins")

    order = start_order + [name for name in new if name not in start_nets]
    body = [entry_text(name, *out[name]) if name in changed else start_raw[name] for name in order]
    lines = start_lines[:nets_start] + [f"NETS {len(order)} ;"] + body + start_lines[nets_end:]
    with open(out_path, "w") as target:
        target.write("\n".join(lines))
    print(f"splice: wrote {out_path}, {len(new)} new nets, {len(rerouted)} routed again, {len(branches)} with a branch")


if __name__ == "__main__":
    main()
