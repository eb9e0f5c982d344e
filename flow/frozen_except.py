#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : the except list of a revision's [frozen] table
# ============================================================================
"""Writes the except list of the [frozen] table in a revision's sign-off
configuration from the lists that the revision's layout stage leaves in
its final folder:

  removed_cells.txt  start cells that are gone: gates that the patch left
                     without a load, spare flip-flops that took a new
                     register's name, and fillers under new cells
  added_flops.txt    the new flip-flops on existing clock leaves

Fillers are left out: the frozen check does not count them as changes, and
it refuses an entry that matches no change. New flip-flops are listed
by the patterns already in the list (a name such as gen_bank[0]... holds
brackets, which a pattern reads as a set), and each new flip-flop must match
one of them. Every other entry is replaced by the removed cells, sorted.

  frozen_except.py --config signoff/REV.toml --final build/REV/final [--check]

With --check the configuration is left as it is, and the script exits 1
when its list differs from the one that the files give.

A [frozen] table without an except list, as a metal-only revision has,
passes only when all four lists of the layout, clock_leaves.txt among
them, are empty, fillers included, and is never written.
"""

import argparse
import fnmatch
import re
import sys


def unescape(name):
    """A Tcl-escaped instance name as the DEF and sign-off spell it."""
    return re.sub(r"\\(.)", r"\1", name.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--check", action="store_true")
    options = parser.parse_args()

    text = open(options.config).read()
    table = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not table:
        sys.exit(f"frozen_except: {options.config} has no [frozen] table")
    listing = re.search(r"^except\s*=\s*\[(.*?)^\]", table.group(1), re.M | re.S)

    def read(name):
        try:
            with open(f"{options.final}/{name}") as handle:
                return [unescape(line) for line in handle if line.strip()]
        except OSError as error:
            sys.exit(f"frozen_except: {error}")

    if not listing:
        lists = ("removed_cells.txt", "added_flops.txt", "renamed_cells.txt", "clock_leaves.txt")
        changes = [(name, listed) for name in lists for listed in read(name)]
        if not changes:
            print(f"frozen_except: {options.config}: no except list, and the layout lists no change")
            return 0
        print(f"frozen_except: {options.config} has no except list, but the layout lists {len(changes)} changes")
        for name, listed in changes[:20]:
            print(f"  {name}: {listed}")
        return 1
    old = re.findall(r'"([^"]*)"', listing.group(1))
    patterns = [entry for entry in old if "*" in entry and not entry.startswith("FILLER")]

    removed = sorted(name for name in read("removed_cells.txt") if not name.startswith("FILLER"))
    added = read("added_flops.txt")
    unmatched = [name for name in added if not any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if unmatched:
        sys.exit("frozen_except: new flip-flops that no pattern of the list matches: " + ", ".join(unmatched))

    entries = patterns + removed
    lines = []
    for index in range(0, len(entries), 6):
        lines.append("  " + ", ".join(f'"{entry}"' for entry in entries[index:index + 6]) + ",")
    body = "\n" + "\n".join(lines) + "\n"

    if sorted(old) == sorted(entries):
        print(f"frozen_except: {options.config}: {len(entries)} entries, as the layout gives")
        return 0
    gone = sorted(set(old) - set(entries))
    new = sorted(set(entries) - set(old))
    print(f"frozen_except: {options.config}: {len(new)} entries to add, {len(gone)} to drop")
    for entry in new[:20]:
        print(f"  + {entry}")
    for entry in gone[:20]:
        print(f"  - {entry}")
    if options.check:
        return 1
    start = table.start(1) + listing.start(1)
    end = table.start(1) + listing.end(1)
    text = text[:start] + body + text[end:]
    with open(options.config, "w") as handle:
        handle.write(text)
    print(f"frozen_except: {options.config} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
