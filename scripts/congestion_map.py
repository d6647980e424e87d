#!/usr/bin/env python3
# Congestion map

import re
import sys
from collections import Counter

TILE = 100.0

report = open(sys.argv[1]).read()
overflow = Counter()
cells = Counter()
pattern = r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\)"
for match in re.finditer(pattern, report, re.S):
    direction, amount, x, y = match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4))
    tile = (direction, int(x // TILE), int(y // TILE))
    overflow[tile] += amount
    cells[tile] += 1

# list the worst tiles, then the whole map of summed overflow
print(f"congestion: {sum(cells.values())} overflowing GCells, {sum(overflow.values())} tracks over")
print(f"{'direction':<11}{'x um':>12}{'y um':>12}{'GCells':>8}{'overflow':>10}")
for (direction, column, row), amount in overflow.most_common(12):
    print(f"{direction:<11}{column * TILE:>6.0f}-{(column + 1) * TILE:<5.0f}{row * TILE:>6.0f}-{(row + 1) * TILE:<5.0f}"
          f"{cells[(direction, column, row)]:>8}{amount:>10}")

# print the map north up, one character a tile: . none, 1 to 9 tens of tracks, # more
columns = max((column for _, column, _ in overflow), default=0) + 1
rows = max((row for _, _, row in overflow), default=0) + 1
print(f"map, {TILE:.0f} um a character, north up")
for row in reversed(range(rows)):
    line = ""
    for column in range(columns):
        amount = overflow[("Horizontal", column, row)] + overflow[("Vertical", column, row)]
        line += "." if amount == 0 else (str(min(9, amount // 10 + 1)) if amount < 90 else "#")
    print(f"{row * TILE:>6.0f} {line}")
