#!/usr/bin/env python3
# ============================================================================
# bumps.py : supply feed points for the sign-off configuration
# ============================================================================
"""Prints the [power] sources of signoff/mca.toml from a routed DEF.

The feed points are the crossings of a 6 by 4 grid over the core, with VDD
and VSS alternating like a checkerboard, each moved sideways onto the nearest
M9 stripe of its own net so that it lies on the net's wires."""

import re
import sys
from pathlib import Path

COLUMNS = 6
ROWS = 4
LAYER = "M9"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if len(sys.argv) != 2:
    sys.exit("usage: bumps.py DEF")
text = Path(sys.argv[1]).read_text()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M)
section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
if not (units and rows and section):
    sys.exit("bumps.py: no units, rows or special nets in the DEF")
scale = int(units[1])

# The core is the extent of the rows. Row heights and site widths come from
# the kit's LEF, so the top and right edges are taken from the die's margin.
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
if not die:
    sys.exit("bumps.py: no DIEAREA")
core_x0 = min(int(x) for x, _ in rows)
core_y0 = min(int(y) for _, y in rows)
core_x1 = int(die[3]) - core_x0
core_y1 = int(die[4]) - core_y0

stripes = {}
net = None
for line in section[1].splitlines():
    start = re.match(r"^\s*- (\S+)", line)
    if start:
        net = start[1]
    shape = re.search(rf"\b{LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if shape and net:
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        if x0 != x1:
            sys.exit(f"bumps.py: {LAYER} stripe of {net} is not vertical")
        stripes.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
for name in ("VDD", "VSS"):
    if not stripes.get(name):
        sys.exit(f"bumps.py: no {LAYER} stripes of {name}")

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
points = {"VDD": [], "VSS": []}
for column in range(COLUMNS):
    for row in range(ROWS):
        name = "VDD" if (column + row) % 2 == 0 else "VSS"
        x = core_x0 + (column + 0.5) * (core_x1 - core_x0) / COLUMNS
        y = core_y0 + (row + 0.5) * (core_y1 - core_y0) / ROWS
        stripe_x, low, high = min(stripes[name], key=lambda stripe: abs(stripe[0] - x))
        if not low <= y <= high:
            sys.exit(f"bumps.py: feed point at y = {y / scale} is off the {name} stripe")
        points[name].append((stripe_x / scale, y / scale))

print("# Written by flow/bumps.py from the routed DEF.")
for name, entries in points.items():
    body = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in entries)
    print(f"sources.{name} = [{body}]")
