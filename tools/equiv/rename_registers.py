#!/usr/bin/env python3
# ============================================================================
# rename_registers.py : spare flip-flops of a netlist copy named as the RTL
# ============================================================================
# Usage: rename_registers.py NETLIST MAP SYNTHESIZED
#
# A metal-only revision holds its new registers in spare flip-flops, whose
# instance names must stay as placed. The equivalence checker pairs the
# candidate's registers with the reference's through the names of the
# synthesized netlist and its stages, and finds no relation for a register
# that has a spare's name. MAP lists, one line each, a spare flip-flop of
# NETLIST and the RTL register that it holds; each spare instance of the
# copy NETLIST is given the name that the revision's SYNTHESIZED netlist has
# for that register.
# Only instance names change, never a cell, pin or net, so the proof holds
# for the netlist as placed. Any spare or register that is not found once
# stops the run.

import re
import sys

netlist, mapping, synthesized = sys.argv[1:]

pairs = []
with open(mapping) as handle:
    for number, line in enumerate(handle, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"rename_registers: {mapping}:{number}: expected 'SPARE REGISTER'")
        pairs.append(fields)
if not pairs:
    sys.exit(f"rename_registers: {mapping} names no register")

with open(synthesized) as handle:
    stage = handle.read()
with open(netlist) as handle:
    text = handle.read()

for spare, register in pairs:
    # The register's instance in the synthesized netlist: its RTL name, as an
    # escaped identifier, with or without the suffix that synthesis adds.
    found = re.findall(r"^\s*\S+\s+(\\" + re.escape(register) + r"(?:\$\S*)?|" + re.escape(register) + r")\s*\(",
                       stage, re.M)
    if len(found) != 1:
        sys.exit(f"rename_registers: register {register} found {len(found)} times in {synthesized}, expected once")
    name = found[0]
    instance = re.compile(r"^(\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
    text, count = instance.subn(lambda match: match.group(1) + name + " " + match.group(2).lstrip(), text)
    if count != 1:
        sys.exit(f"rename_registers: spare {spare} found {count} times in {netlist}, expected once")
    print(f"rename_registers: {spare} -> {name}")

with open(netlist, "w") as handle:
    handle.write(text)
