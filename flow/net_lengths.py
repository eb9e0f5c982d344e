#!/usr/bin/env python3
# ============================================================================
# net_lengths.py : routed length of listed nets, by layer
# ============================================================================
"""Usage: net_lengths.py DEF NET_LIST

Prints the routed wire length of every net named in NET_LIST (one name a
line) from the DEF's NETS section, in um and by layer, longest first. A
listed net that the DEF lacks is an error."""

import re
import sys


def main():
    def_path, list_path = sys.argv[1], sys.argv[2]
    names = set(open(list_path).read().split())
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]

    rows = {}
    for block in section.split(";\n"):
        block = block.strip()
        if not block.startswith("- "):
            continue
        name = block.split()[1]
        if name not in names:
            continue
        head, _, routed = block.partition("+ ROUTED")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
        layers = {}
        for part in re.split(r"\bNEW\b", routed):
            tokens = part.split()
            if not tokens:
                continue
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                layers[tokens[0]] = layers.get(tokens[0], 0.0) + step / units
                previous = point
        rows[name] = (sum(layers.values()), pins, layers)

    missing = sorted(names - set(rows))
    if missing:
        sys.exit(f"net_lengths: {len(missing)} listed nets not in {def_path}: {' '.join(missing[:5])}")

    print(f"{'net':<32} {'length um':>10} {'pins':>5}  by layer (um)")
    for name, (length, pins, layers) in sorted(rows.items(), key=lambda row: -row[1][0]):
        split = " ".join(f"{layer}:{value:.0f}" for layer, value in sorted(layers.items()))
        print(f"{name:<32} {length:>10.1f} {pins:>5}  {split}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
