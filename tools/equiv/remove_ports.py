#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : netlist copy without the named output ports
# ============================================================================
# Usage: remove_ports.py TOP SOURCE TARGET PORT...
#
# Each port leaves the module's port list and its output declaration becomes
# a wire, so that whatever drives it (tie cells, the last scan flop) stays.

import re
import sys

top, source, target, *ports = sys.argv[1:]
if not ports:
    sys.exit("remove_ports: no port named")

with open(source) as handle:
    text = handle.read()

# Module header
header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
if not header:
    sys.exit(f"remove_ports: module {top} not found in {source}")

names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"remove_ports: {port} is not a port of {top}")
kept = [name for name in names if name not in ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# Declarations
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"remove_ports: {count} output declarations of {port}, expected one")

with open(target, "w") as handle:
    handle.write(text)
