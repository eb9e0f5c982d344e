#!/usr/bin/env python3
# ============================================================================
# eco_report.py : instance and net changes of a revision
# ============================================================================
"""Compares a revision's final DEF with its start's and writes the table of
added, removed, resized and moved instances and rerouted nets.

The base of the 2% bar is the start's placed standard cells: every
component but the SRAM macros, tap cells and fillers. Fillers are listed
apart, since fill is redone around the new cells. A net counts as rerouted
when its wiring differs from the start's, or when it is new or gone.

With --metal-only the bar is zero and covers every component, fillers and
tap cells too, with its placement status: a metal-only revision keeps all
of them as they are."""

import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER)")
MACRO = re.compile(r"^fake")


def read_def(path):
    components = {}
    nets = {}
    clock_nets = set()
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"eco_report: {path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[name] = (master, place.group(1) if place else "UNPLACED",
                            (place.group(2), place.group(3), place.group(4)) if place else None)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"eco_report: {path}: no NETS section")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        wiring = ""
        position = entry.find("+ ROUTED")
        if position >= 0:
            wiring = " ".join(entry[position:].split())
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry[:position if position >= 0 else None]))
        nets[name] = (pins, wiring)
        if "+ USE CLOCK" in entry:
            clock_nets.add(name)
    return components, nets, clock_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--renamed", help="pairs of start and revision names of reused spare cells")
    parser.add_argument("--limit", type=float, default=0.02)
    parser.add_argument("--metal-only", action="store_true")
    options = parser.parse_args()

    start, start_nets, start_clocks = read_def(options.start)
    revision, revision_nets, revision_clocks = read_def(options.revision)

    renamed = {}
    if options.renamed:
        for line in open(options.renamed):
            words = line.split()
            if len(words) == 2:
                renamed[words[0]] = words[1]
    revision_name = {new: old for old, new in renamed.items()}
    revision = {revision_name.get(name, name): entry for name, entry in revision.items()}
    for name, (pins, wiring) in list(revision_nets.items()):
        revision_nets[name] = (frozenset((revision_name.get(inst, inst), pin) for inst, pin in pins), wiring)

    def standard(master):
        return not PHYSICAL.match(master) and not MACRO.match(master)

    base = sum(1 for master, status, _ in start.values() if standard(master) and status != "UNPLACED")

    # ------------------------------------------------------------------------
    # Instances
    # ------------------------------------------------------------------------
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    fillers = Counter()
    for name, (master, status, place) in revision.items():
        if name not in start:
            if PHYSICAL.match(master):
                fillers["added"] += 1
            else:
                changes["added"].append(name)
    for name, (master, status, place) in start.items():
        if name not in revision:
            if PHYSICAL.match(master):
                fillers["removed"] += 1
            else:
                changes["removed"].append(name)
            continue
        new_master, new_status, new_place = revision[name]
        if PHYSICAL.match(master) or PHYSICAL.match(new_master):
            if (new_master, new_place) != (master, place):
                fillers["changed"] += 1
            continue
        if new_master != master:
            changes["resized"].append(name)
        if new_place != place:
            changes["moved"].append(name)

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------
    rerouted = []
    for name in sorted(set(start_nets) | set(revision_nets)):
        if start_nets.get(name, (None, None))[1] != revision_nets.get(name, (None, None))[1]:
            rerouted.append(name)
    clock_rerouted = [name for name in rerouted if name in start_clocks or name in revision_clocks]
    clock_pins_changed = [name for name in start_clocks
                          if name in revision_nets and start_nets[name][0] != revision_nets[name][0]]
    clock_cells = set()
    for name in start_clocks:
        for inst, pin in start_nets[name][0]:
            if inst != "PIN" and not re.match(r"^(SDF|DFF|ICG|fake)", start.get(inst, ("",))[0]):
                clock_cells.add(inst)
    clock_cells_changed = sorted(name for name in clock_cells
                                 if revision.get(name, (None,))[:3] != start[name][:3])

    # ------------------------------------------------------------------------
    # Metal-only revision
    # ------------------------------------------------------------------------
    if options.metal_only:
        changes = {"added": [], "removed": [], "resized": [], "moved": []}
        changes["added"] = [name for name in revision if name not in start]
        for name, (master, status, place) in start.items():
            if name not in revision:
                changes["removed"].append(name)
                continue
            new_master, new_status, new_place = revision[name]
            if new_master != master:
                changes["resized"].append(name)
            if (new_status, new_place) != (status, place):
                changes["moved"].append(name)
        total = sum(len(names) for names in changes.values())
        lines = [
            f"Instance changes of {options.name} against its start, metal only",
            "",
            f"Start: {options.start}",
            f"Every one of the start's {len(start)} components counts, fillers, tap cells and",
            "SRAM macros included, with its master, place, orientation and placement",
            "status. A renamed cell counts as removed and added. The bar is zero.",
            "",
            f"{'Change':<34} {'Count':>8}",
            f"{'-' * 34} {'-' * 8}",
        ]
        for kind in ("added", "removed", "resized", "moved"):
            lines.append(f"{'instances ' + kind:<34} {len(changes[kind]):>8}")
        lines += [
            f"{'instances changed, sum':<34} {total:>8}",
            f"{'nets rerouted':<34} {len(rerouted):>8}",
            f"{'clock nets rerouted':<34} {len(clock_rerouted):>8}",
            f"{'clock nets with new pins':<34} {len(clock_pins_changed):>8}",
            f"{'clock cells changed':<34} {len(clock_cells_changed):>8}",
            "",
            f"verdict: {'no instance changed' if total == 0 else 'FAIL, instances changed'}",
            "",
        ]
        for kind in ("added", "removed", "resized", "moved"):
            for name in sorted(changes[kind]):
                lines.append(f"{kind:<8} {name}")
        for name in rerouted:
            lines.append(f"{'rerouted':<8} {name}")
        with open(options.output, "w") as report:
            report.write("\n".join(lines) + "\n")
        print("\n".join(lines[:20]))
        sys.exit(0 if total == 0 else 1)

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    instance_sum = sum(len(names) for names in changes.values()) + \
        sum(1 for old in renamed if old not in changes["resized"] and old not in changes["moved"])
    limit = options.limit * base
    lines = [
        f"Instance changes of {options.name} against its start",
        "",
        f"Start: {options.start}",
        f"Base: {base} placed standard-cell instances of the start (SRAM macros, tap cells",
        "and fillers excluded); the bar is 2% of it.",
        "",
        f"{'Change':<34} {'Count':>8}",
        f"{'-' * 34} {'-' * 8}",
    ]
    for kind in ("added", "removed", "resized", "moved"):
        lines.append(f"{'instances ' + kind:<34} {len(changes[kind]):>8}")
    lines += [
        f"{'spare cells reused, renamed':<34} {len(renamed):>8}",
        f"{'instances changed, sum':<34} {instance_sum:>8}",
        f"{'limit, 2% of the base':<34} {limit:>8.0f}",
        f"{'share of the base':<34} {100.0 * instance_sum / base:>7.2f}%",
        f"{'nets rerouted':<34} {len(rerouted):>8}",
        f"{'instances and nets, sum':<34} {instance_sum + len(rerouted):>8}",
        f"{'fillers removed':<34} {fillers['removed']:>8}",
        f"{'fillers added':<34} {fillers['added']:>8}",
        f"{'fillers changed in place':<34} {fillers['changed']:>8}",
        f"{'clock nets rerouted':<34} {len(clock_rerouted):>8}",
        f"{'clock nets with new pins':<34} {len(clock_pins_changed):>8}",
        f"{'clock cells changed':<34} {len(clock_cells_changed):>8}",
        "",
        f"verdict: {'within' if instance_sum <= limit else 'OVER'} the 2% bar",
        "",
    ]
    for kind in ("added", "removed", "resized", "moved"):
        for name in sorted(changes[kind]):
            lines.append(f"{kind:<8} {name}")
    for name in clock_rerouted:
        lines.append(f"{'clock':<8} {name}")
    for name in clock_cells_changed:
        lines.append(f"{'clockcel':<8} {name}")
    with open(options.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:27]))
    sys.exit(0 if instance_sum <= limit else 1)


if __name__ == "__main__":
    main()
