#!/usr/bin/env python3
# ============================================================================
# route_check.py : routed layout held to CI's bars
# ============================================================================
"""Fails on a router violation, an unrouted signal net, or negative slack at
the detailed route that signoff/pending does not list (keys flow_setup_slack
and flow_hold_slack). Anything it cannot read is a failure."""

import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if len(sys.argv) != 4:
    sys.exit("usage: route_check.py SUMMARY DEF PENDING")
summary_path, def_path, pending_path = (Path(name) for name in sys.argv[1:])

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


pending = set()
if pending_path.is_file():
    for line in pending_path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            pending.add(line.split()[0])

# ----------------------------------------------------------------------------
# Router summary
# ----------------------------------------------------------------------------
summary = summary_path.read_text() if summary_path.is_file() else ""
violations = re.findall(r"^router violations\s+(\d+)\s*$", summary, re.M)
if len(violations) != 1:
    fail(f"{summary_path}: no single 'router violations' line")
elif int(violations[0]):
    fail(f"router violations {violations[0]}")
else:
    print("PASS  router violations 0")

slack_line = re.compile(r"^SLACK detailed (slow|fast)\s+setup WNS\s+(-?[\d.]+) TNS\s+(-?[\d.]+)\s+hold WNS\s+(-?[\d.]+) TNS\s+(-?[\d.]+) ps$", re.M)
corners = {match[0]: match for match in slack_line.findall(summary)}
for corner in ("slow", "fast"):
    if corner not in corners:
        fail(f"{summary_path}: no detailed slack line for the {corner} corner")
        continue
    _, setup, _, hold, _ = corners[corner]
    for kind, value in (("setup", float(setup)), ("hold", float(hold))):
        key = f"flow_{kind}_slack"
        if value >= 0:
            print(f"PASS  {kind} WNS {value} ps at the {corner} corner")
        elif key in pending:
            print(f"OPEN  {kind} WNS {value} ps at the {corner} corner, listed as {key}")
        else:
            fail(f"{kind} WNS {value} ps at the {corner} corner, not listed in {pending_path}")

# ----------------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------------
# A signal net with two or more connections must carry a ROUTED statement.
if not def_path.is_file():
    fail(f"{def_path}: missing")
else:
    text = def_path.read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{def_path}: no NETS section")
    else:
        unrouted = []
        nets = 0
        for entry in section[1].split(";"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            nets += 1
            name = entry.split()[1]
            connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0]))
            if connections >= 2 and "ROUTED" not in entry:
                unrouted.append(name)
        if not nets:
            fail(f"{def_path}: no nets read")
        elif unrouted:
            fail(f"{len(unrouted)} of {nets} signal nets unrouted, first {unrouted[0]}")
        else:
            print(f"PASS  {nets} signal nets, none unrouted")

print("route check: " + ("FAIL" if failures else "pass"))
sys.exit(1 if failures else 0)
