#!/usr/bin/env python3
# Wiring of two layouts, layer by layer

import re
import sys
from collections import Counter

HELD_LAYERS = {"Metal4", "Metal5", "TopMetal1", "TopMetal2"}
HELD_VIAS = re.compile(r"^(Via3|Via4|TopVia1|TopVia2)$")
CUT_OF_VIA = re.compile(r"^(Via\d|TopVia\d|via\d_\d)", re.IGNORECASE)


def cut_name(via):
    """The cut layer of a via, from the kit's names or the generated ones."""
    generated = re.match(r"via(\d)_\d", via)
    if generated:
        level = int(generated.group(1))
        return f"Via{level}" if level < 5 else f"TopVia{level - 4}"
    return via.split("_")[0]


def statements(path):
    """Every wiring statement of every net, as (net, mask, text), from both nets sections."""
    found = []
    kind = None
    entry = []
    for line in open(path):
        if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
            kind = line.split()[0]
            continue
        if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            kind = None
            continue
        if kind is None:
            continue
        entry.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(entry)
        entry = []
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            print(f"compare_layers: FAIL unparsed entry in {path}: {text[:60]}")
            sys.exit(1)
        net = match.group(1)
        for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\+ SHIELD \S+ |\bNEW ", text)[1:]:
            part = part.split(" + ")[0].rstrip(" ;")
            words = part.split()
            if not words:
                continue
            layer = words[0]
            via = next((word for word in words[1:] if CUT_OF_VIA.match(word)), None)
            mask = cut_name(via) if via else layer
            found.append((net, mask, " ".join(words)))
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: compare_layers.py START_DEF CHANGED_DEF", file=sys.stderr)
        sys.exit(2)
    before = Counter(statements(sys.argv[1]))
    after = Counter(statements(sys.argv[2]))
    if not before or not after:
        print("compare_layers: FAIL no wiring read")
        sys.exit(1)
    removed = before - after
    added = after - before
    print(f"compare_layers: {sum(before.values())} wiring statements before, {sum(after.values())} after")

    # changes by mask
    masks = sorted({mask for _, mask, _ in removed} | {mask for _, mask, _ in added})
    for mask in masks:
        nets = {net for net, name, _ in list(removed) + list(added) if name == mask}
        print(f"compare_layers: {mask}: {sum(n for (_, name, _), n in removed.items() if name == mask)} removed, "
              f"{sum(n for (_, name, _), n in added.items() if name == mask)} added, on {len(nets)} nets")

    # held layers keep every shape
    held = [(net, mask, text) for net, mask, text in list(removed) + list(added)
            if mask in HELD_LAYERS or HELD_VIAS.match(mask)]
    if held:
        for net, mask, text in held[:10]:
            print(f"compare_layers: FAIL {net} changed on {mask}: {text}")
        print(f"compare_layers: FAIL {len(held)} statements changed on held layers")
        sys.exit(1)
    print(f"compare_layers: PASS, masks changed: {', '.join(masks) if masks else 'none'}")


if __name__ == "__main__":
    main()
