#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : hand-off views agree with the netlist and layout
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOP = "mca"

# Nominal voltage and temperature of the kit's libraries at each corner
CORNERS = {
    "SS": (0.63, 100.0),
    "TT": (0.70, 25.0),
    "FF": (0.77, 0.0),
}
SPEED_ORDER = ["SS", "TT", "FF"]

SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYER = "M9"

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def passed(text):
    print(f"PASS  {text}")


def read_text(path, what):
    if not path.is_file():
        fail(f"{what}: {path} does not exist")
        return None
    if path.stat().st_size == 0:
        fail(f"{what}: {path} is empty")
        return None
    return path.read_text(errors="replace")


def corner_file(text):
    corner, separator, name = text.partition("=")
    if not separator or corner not in CORNERS or not name:
        raise argparse.ArgumentTypeError(f"'{text}' is not CORNER=FILE with a corner of {' '.join(CORNERS)}")
    return corner, Path(name)


parser = argparse.ArgumentParser(description="Hold the hand-off views to the netlist and the final layout.")
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--lef", type=Path, required=True)
parser.add_argument("--def", dest="def_path", type=Path, required=True)
parser.add_argument("--sdc", type=Path, required=True)
parser.add_argument("--gds", type=Path, required=True)
parser.add_argument("--lib", type=corner_file, action="append", default=[])
parser.add_argument("--spef", type=corner_file, action="append", default=[])
options = parser.parse_args()

# ============================================================================
# Netlist ports
# ============================================================================
ports = {}
netlist = read_text(options.netlist, "netlist")
if netlist is not None:
    module = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", netlist, re.M | re.S)
    if not module:
        fail(f"netlist: no module {TOP} in {options.netlist}")
    else:
        header = [name.strip() for name in module.group(1).split(",")]
        declared = set()
        declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
        for direction, high, low, names in declaration.findall(module.group(2)):
            for name in (name.strip() for name in names.split(",")):
                declared.add(name)
                if high:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
        undeclared = sorted(set(header) - declared)
        if undeclared:
            fail(f"netlist: ports without a direction: {' '.join(undeclared[:10])}")
        if ports:
            passed(f"netlist: {len(ports)} port bits in {len(declared)} ports")
        else:
            fail("netlist: no ports declared")

if not ports:
    fail("netlist: no ports to compare the views with")

# ============================================================================
# LEF abstract
# ============================================================================
lef_size = None
lef = read_text(options.lef, "LEF")
if lef is not None:
    macro = re.search(rf"^\s*MACRO\s+{TOP}\s*$(.*?)^\s*END\s+{TOP}\s*$", lef, re.M | re.S)
    if not macro:
        fail(f"LEF: no MACRO {TOP}")
    else:
        body = macro.group(1)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if size:
            lef_size = (float(size.group(1)), float(size.group(2)))
        else:
            fail("LEF: no SIZE in the macro")

        pins = {}
        for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
            pins[name] = {
                "use": use.group(1) if use else "",
                "direction": direction.group(1).lower() if direction else "",
                "layers": set(re.findall(r"^\s*LAYER\s+(\S+)", pin, re.M)),
            }
        opened = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.M))
        if opened != len(pins):
            fail(f"LEF: {opened} PIN statements but {len(pins)} closed in order")

        missing = sorted(set(ports) - set(pins))
        if missing:
            fail(f"LEF: {len(missing)} netlist ports have no PIN: {' '.join(missing[:10])}")
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        extra = sorted(set(signals) - set(ports))
        if extra:
            fail(f"LEF: {len(extra)} signal PINs are no netlist port: {' '.join(extra[:10])}")
        turned = sorted(name for name in set(ports) & set(pins) if pins[name]["direction"] != ports[name])
        if turned:
            fail(f"LEF: {len(turned)} PINs differ from the netlist in direction: {' '.join(turned[:10])}")
        high = sorted(name for name, pin in signals.items() if not pin["layers"] <= SIGNAL_LAYERS)
        if high:
            fail(f"LEF: signal PINs outside M1 to M7: {' '.join(high[:10])}")

        for use in ("POWER", "GROUND"):
            supplies = [name for name, pin in pins.items() if pin["use"] == use]
            if len(supplies) != 1:
                fail(f"LEF: {len(supplies)} {use} PINs, not one")
            elif pins[supplies[0]]["layers"] != {SUPPLY_LAYER}:
                fail(f"LEF: {use} PIN {supplies[0]} is on {' '.join(sorted(pins[supplies[0]]['layers']))}, not {SUPPLY_LAYER}")

        blocked = set()
        obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
        if obstruction:
            blocked = set(re.findall(r"^\s*LAYER\s+(\S+)", obstruction.group(1), re.M))
        open_layers = sorted(SIGNAL_LAYERS - blocked)
        if open_layers:
            fail(f"LEF: no OBS on {' '.join(open_layers)}, which the block's signals use")

        if not [text for text in failures if text.startswith("LEF")]:
            passed(f"LEF: {len(pins)} PINs, size {lef_size[0]} x {lef_size[1]} um, OBS on {len(blocked)} layers")

# ============================================================================
# Die of the final DEF
# ============================================================================
# The die comes in the first lines, so the DEF is read only that far.
die_size = None
if not options.def_path.is_file() or options.def_path.stat().st_size == 0:
    fail(f"DEF: {options.def_path} is missing or empty")
else:
    units = None
    with options.def_path.open(errors="replace") as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                if units:
                    x0, y0, x1, y1 = (int(value) for value in match.groups())
                    die_size = ((x1 - x0) / units, (y1 - y0) / units)
                break
            if re.match(r"\s*(COMPONENTS|NETS|PINS)\b", line):
                break
    if die_size is None:
        fail(f"DEF: no UNITS and rectangular DIEAREA ahead of the components in {options.def_path}")

if lef_size and die_size:
    if all(abs(lef - die) < 0.0005 for lef, die in zip(lef_size, die_size)):
        passed(f"LEF size equals the die, {die_size[0]} x {die_size[1]} um")
    else:
        fail(f"LEF size {lef_size[0]} x {lef_size[1]} um differs from the die {die_size[0]} x {die_size[1]} um")

# ============================================================================
# Liberty timing models
# ============================================================================
def group_body(text, start):
    """The text between the brace that follows start and its partner."""
    opening = text.find("{", start)
    if opening < 0:
        return None
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    return None


def clock_insertion(cell, clock):
    """First late value of the clock's insertion table, in library units."""
    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(clock)}"?\s*\)', cell)
    if not pin:
        return None
    body = group_body(cell, pin.start()) or ""
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        arc = group_body(body, timing.start()) or ""
        if re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;", arc):
            values = re.search(r'values\s*\(\s*"\s*([-\d.eE+]+)', arc)
            if values:
                return float(values.group(1))
    return None


insertion = {}
seen_corners = [corner for corner, _ in options.lib]
for corner in CORNERS:
    if seen_corners.count(corner) != 1:
        fail(f"Liberty: {seen_corners.count(corner)} models given for {corner}, not one")

for corner, path in options.lib:
    text = read_text(path, f"Liberty {corner}")
    if text is None:
        continue
    errors = len(failures)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if not library:
        fail(f"Liberty {corner}: no library group in {path}")
    elif not re.search(rf"(^|_){corner}($|_)", library.group(1)):
        fail(f"Liberty {corner}: library {library.group(1)} does not name the corner")
    voltage, temperature = CORNERS[corner]
    nominal = {
        key: float(value)
        for key, value in re.findall(r"^\s*nom_(voltage|temperature)\s*:\s*([-\d.eE+]+)\s*;", text, re.M)
    }
    if "voltage" not in nominal or "temperature" not in nominal:
        fail(f"Liberty {corner}: no nom_voltage or nom_temperature")
    elif abs(nominal["voltage"] - voltage) > 1e-6 or abs(nominal["temperature"] - temperature) > 1e-6:
        fail(f"Liberty {corner}: {nominal['voltage']} V and {nominal['temperature']} C, "
             f"where the kit's {corner} libraries give {voltage} V and {temperature} C")
    cell = re.search(rf'^\s*cell\s*\(\s*"?{TOP}"?\s*\)', text, re.M)
    body = group_body(text, cell.start()) if cell else None
    if body is None:
        fail(f"Liberty {corner}: no complete cell {TOP}")
        continue
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', body))
    missing = sorted(set(ports) - pins)
    if missing:
        fail(f"Liberty {corner}: {len(missing)} netlist ports have no pin: {' '.join(missing[:10])}")
    arc_types = set(re.findall(r"timing_type\s*:\s*(\w+)\s*;", body))
    if not {"setup_rising", "rising_edge"} <= arc_types:
        fail(f"Liberty {corner}: no setup or clock-to-output arc")
    insertion[corner] = clock_insertion(body, "clk")
    if insertion[corner] is None:
        fail(f"Liberty {corner}: no max_clock_tree_path table on clk")
    if len(failures) == errors:
        passed(f"Liberty {corner}: library {library.group(1)}, {len(pins)} pins, "
               f"clk insertion {insertion[corner]} at the smallest slew")

# Each model must come from its own corner's libraries. One written with
# several corners loaded carries the slow corner's delays at every corner.
found = [insertion.get(corner) for corner in SPEED_ORDER]
if None not in found:
    if all(slower > faster for slower, faster in zip(found, found[1:])):
        passed("Liberty: clk insertion falls from SS to TT to FF")
    else:
        fail(f"Liberty: clk insertion {' '.join(f'{c} {v}' for c, v in zip(SPEED_ORDER, found))} "
             "does not fall from SS to TT to FF")

# ============================================================================
# Parasitics, constraints and layout
# ============================================================================
seen_corners = [corner for corner, _ in options.spef]
for corner in CORNERS:
    if seen_corners.count(corner) != 1:
        fail(f"SPEF: {seen_corners.count(corner)} files given for {corner}, not one")

for corner, path in options.spef:
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"SPEF {corner}: {path} is missing or empty")
        continue
    with path.open("rb") as spef:
        head = spef.read(1 << 16).decode(errors="replace")
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
    if not head.startswith("*SPEF") or not design or design.group(1) != TOP:
        fail(f"SPEF {corner}: {path} has no *SPEF header for design {TOP}")
    else:
        passed(f"SPEF {corner}: {path.stat().st_size} bytes")

sdc = read_text(options.sdc, "SDC")
if sdc is not None:
    clocks = set(re.findall(r"^\s*create_clock\s.*-name\s+(\S+)", sdc, re.M))
    if not {"clk", "pclk"} <= clocks:
        fail(f"SDC: clocks {' '.join(sorted(clocks)) or 'none'}, where clk and pclk are needed")
    else:
        passed(f"SDC: clocks {' '.join(sorted(clocks))}")

if not options.gds.is_file():
    fail(f"GDS: {options.gds} does not exist")
else:
    with options.gds.open("rb") as gds:
        record = gds.read(4)
    # Every stream opens with a HEADER record, of type 0x00 and data 0x02.
    if len(record) < 4 or record[2:4] != b"\x00\x02":
        fail(f"GDS: {options.gds} does not open with a stream HEADER record")
    else:
        passed(f"GDS: {options.gds.stat().st_size} bytes")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if failures:
    print(f"handoff-check: FAIL, {len(failures)} findings")
    sys.exit(1)
print("handoff-check: PASS")
