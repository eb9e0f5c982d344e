#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones as a database edit script
# ============================================================================
"""Compares the start's routed netlist with the revision's synthesized
netlist and writes the odb commands that turn the one into the other.

Matching rule. Flat synthesis of the changed RTL rebuilds logic that the
change did not touch, so gates and nets are matched by function, not by
structure or name. Every net of both netlists gets a signature, its value
under the same 65,536 random patterns:

  - a register, clock gate or SRAM output takes a pattern drawn from its
    instance and pin name, an input port one drawn from its name, so that
    both netlists see the same values on the same sources,
  - a tie cell or 1'b0/1'b1 is a constant,
  - a gate output is the gate's Liberty function of its inputs.

An endpoint is an input pin of a register, clock gate or SRAM (clock, scan
input and scan enable excepted) or an output port. Its cone has changed
when its signature in the revision differs from that of the same pin in
the start, when its revision cone reads a new register, or when its
instance is new.

A changed endpoint that reads a new register is first patched in place:
one input pin of a gate of the start's cone, up to four levels below the
endpoint, reads its net through an AND or OR with the new register's
output, when that gives the endpoint its revision signature and changes no
other endpoint or scan input. Every other changed endpoint takes a copy of
the revision's cone, built back from the endpoint until it reaches nets
whose signature, or its complement, some net of the start carries; those
nets are taken from the start, a complement through a new inverter.

Equal signatures are taken as equal functions, except at an endpoint
that reads a new register: it keeps its copy unless the solver proved it
under the kept patches, since a difference that needs a whole mask word to
line up is shown by no pattern. A difference that no pattern shows at an
endpoint that reads no new register would keep an old cone, and the
equivalence check of the routed revision is what proves the result. Gates of the
start that lose all their loads are removed. Registers are matched by name
alone, and a register, port or SRAM pin that the revision names and the
start lacks stops the script.
"""

import argparse
import gzip
import hashlib
import random
import subprocess
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER_FAMILIES = {"BUF", "HB1", "HB2", "HB3", "HB4"}
CLOCK_PINS = {"CLK"}


# ============================================================================
# Cell views
# ============================================================================
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


RAW_FUNCTIONS = {}


def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    RAW_FUNCTIONS.setdefault(cell, {})[pin] = text
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if re.search(r"[^\w\s~&|^()]", text):
                        sys.exit(f"eco_cones: cannot read the function of {cell}/{pin}: {match.group(1)}")
                    text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def family(master):
    match = re.match(r"^([A-Z0-9]+?)(x\d|xp\d)", master)
    return match.group(1) if match else master


def is_macro(master):
    return master.startswith("fake")


# ============================================================================
# Netlist reader
# ============================================================================
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.alias = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.directions = directions
        self.read(path)

    @staticmethod
    def unescape(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def connections(self, text, name):
        """(pin, expression) pairs of an instance's connection list."""
        pairs = []
        position = 0
        while True:
            dot = text.find(".", position)
            if dot < 0:
                return pairs
            match = re.compile(r"\.(\\\S+\s|\w+)\s*\(").match(text, dot)
            if not match:
                sys.exit(f"eco_cones: {self.path}: cannot read the pins of {name}")
            depth = 1
            index = match.end()
            while depth:
                if text[index] == "(":
                    depth += 1
                elif text[index] == ")":
                    depth -= 1
                index += 1
            pairs.append((self.unescape(match.group(1)), text[match.end():index - 1]))
            position = index

    def expand(self, expression, name):
        """Single-bit nets of a connection, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            if not expression.endswith("}"):
                sys.exit(f"eco_cones: {self.path}: cannot read a connection of {name}")
            nets = []
            for part in expression[1:-1].split(","):
                nets.extend(self.expand(part, name))
            return nets
        match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", expression)
        if match and not expression.startswith("\\"):
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{i}]" for i in range(high, low + step, step)]
        return [self.unescape(expression)] if expression else [""]

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = text.find("module ")
        end = text.find("endmodule")
        if start < 0 or end < 0:
            sys.exit(f"eco_cones: {path}: no module")
        body = text[start:end]
        body = body[body.find(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout", "wire"):
                match = re.match(r"^\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                names = [self.unescape(n) for n in re.split(r",\s*", match.group(4).strip()) if n]
                for name in names:
                    bits = [name]
                    if match.group(1):
                        high, low = int(match.group(2)), int(match.group(3))
                        step = 1 if high >= low else -1
                        bits = [f"{name}[{i}]" for i in range(low, high + step, step)]
                    if head == "input":
                        self.inputs.extend(bits)
                    elif head == "output":
                        self.outputs.extend(bits)
                continue
            if head == "assign":
                match = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
                if not match:
                    sys.exit(f"eco_cones: {path}: cannot read '{statement[:80]}'")
                left, right = self.unescape(match.group(1)), self.unescape(match.group(2))
                if left != right:
                    self.alias[left] = right
                continue
            match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                sys.exit(f"eco_cones: {path}: cannot read '{statement[:80]}'")
            master, name, pins = match.group(1), self.unescape(match.group(2)), match.group(3)
            conns = {}
            for pin, expression in self.connections(pins, name):
                nets = self.expand(expression, name)
                if len(nets) == 1 and not expression.lstrip().startswith("{"):
                    if nets[0]:
                        conns[pin] = nets[0]
                    continue
                for index, net in enumerate(reversed(nets)):
                    if net:
                        conns[f"{pin}[{index}]"] = net
            self.insts[name] = (master, conns)

        for name, (master, conns) in self.insts.items():
            if master not in self.directions:
                sys.exit(f"eco_cones: {path}: no LEF view of {master}")
            for pin, net in list(conns.items()):
                net = self.find(net)
                conns[pin] = net
                direction = self.directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: {path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        sys.exit(f"eco_cones: {path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers.setdefault(self.find(port), ("<port>", port))

    def add_inst(self, name, master, conns):
        self.insts[name] = (master, dict(conns))
        for pin, net in conns.items():
            if self.directions[master][pin] == "OUTPUT":
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def rewire(self, name, pin, net):
        master, conns = self.insts[name]
        old = conns[pin]
        self.loads[old].remove((name, pin))
        conns[pin] = net
        self.loads[net].append((name, pin))

    def output_pins(self, name):
        master, conns = self.insts[name]
        return [pin for pin in conns if self.directions[master][pin] == "OUTPUT"]

    def input_pins(self, name):
        master, conns = self.insts[name]
        return [pin for pin in conns if self.directions[master][pin] != "OUTPUT"]


# ============================================================================
# Signatures
# ============================================================================
WIDTH = 65536
MASK = (1 << WIDTH) - 1
BLOCK = WIDTH // 8

# Each source's pattern has eight blocks with the chance of a 1 at 1/2, 1/2,
# 1/4, 3/4, 1/16, 15/16, 1/64 and 63/64, so that decodes of a mostly-zero or
# mostly-one word (an address, a count at its limit) are reached as well.
BIASES = ((1, 0), (1, 0), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1))


def pattern(*name):
    """Random pattern drawn from a source's name, the same in both netlists."""
    seed = int.from_bytes(hashlib.sha256("/".join(name).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    block_mask = (1 << BLOCK) - 1
    for index, (count, ones) in enumerate(BIASES):
        word = block_mask
        for _ in range(count):
            word &= generator.getrandbits(BLOCK)
        if ones:
            word ^= block_mask
        value |= word << (index * BLOCK)
    return value


def evaluate(netlist, functions, forced=None, nets=None):
    """Signature of every net of the netlist, or of the given nets with some
    nets forced to a value."""
    value_of = dict(forced or {})

    def net_value(net):
        if net in value_of:
            if value_of[net] is None:
                sys.exit(f"eco_cones: {netlist.path}: combinational loop at {net}")
            return value_of[net]
        value_of[net] = None
        if net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = MASK
        elif net not in netlist.drivers:
            result = pattern("undriven", netlist.path, net)
        else:
            inst, pin = netlist.drivers[net]
            if inst == "<port>":
                result = pattern("port", pin)
            else:
                master, conns = netlist.insts[inst]
                if SEQUENTIAL.match(master) or is_macro(master):
                    result = pattern("source", inst, pin)
                elif master in functions and pin in functions[master]:
                    scope = {"ZERO": 0, "ONE": MASK}
                    for input_pin in netlist.input_pins(inst):
                        scope[input_pin] = net_value(conns[input_pin])
                    try:
                        result = eval(functions[master][pin], {"__builtins__": {}}, scope) & MASK
                    except NameError as error:
                        sys.exit(f"eco_cones: {netlist.path}: {inst} ({master}) has an open input: {error}")
                else:
                    sys.exit(f"eco_cones: {netlist.path}: no function for {master}/{pin}")
        value_of[net] = result
        return result

    for net in nets if nets is not None else list(netlist.drivers) + list(netlist.loads):
        net_value(net)
    return value_of


# ============================================================================
# Endpoints
# ============================================================================
def endpoints(netlist, value_of, skip_ports):
    """(instance, pin) or ('<port>', name) to value, for every endpoint."""
    found = {}
    for name, (master, conns) in netlist.insts.items():
        if not (SEQUENTIAL.match(master) or is_macro(master)):
            continue
        for pin in netlist.input_pins(name):
            if pin in CLOCK_PINS or pin in ("SI", "SE") and master.startswith("SDF"):
                continue
            found[(name, pin)] = value_of.get(conns[pin])
    for port in netlist.outputs:
        if skip_ports.match(port):
            continue
        found[("<port>", port)] = value_of.get(netlist.find(port))
    return found


def tcl_name(name):
    """odb name of an instance read from Verilog, in Tcl braces."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def scan_master(master):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


# ============================================================================
# Exact comparison
# ============================================================================
class Exact:
    """Proves pairs of nets equal with an SMT solver. Sources are matched by
    name as for the signatures, so a pair is equal as a function of the
    registers, ports and SRAM outputs."""

    def __init__(self):
        self.lines = []
        self.leaves = set()
        self.terms = {}

    def term(self, netlist, tag, net):
        key = (tag, net)
        if key in self.terms:
            return self.terms[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.terms:
                stack.pop()
                continue
            term = self.leaf_term(netlist, tag, current)
            if term is not None:
                self.terms[(tag, current)] = term
                stack.pop()
                continue
            inst, pin = netlist.drivers[current]
            master, conns = netlist.insts[inst]
            pending = [conns[p] for p in netlist.input_pins(inst) if (tag, conns[p]) not in self.terms]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: self.terms[(tag, conns[p])] for p in netlist.input_pins(inst)}
            name = f"|{tag}:{current}|"
            self.lines.append(f"(define-fun {name} () Bool {self.expression(RAW_FUNCTIONS[master][pin], inputs)})")
            self.terms[(tag, current)] = name
            stack.pop()
        return self.terms[key]

    def leaf_term(self, netlist, tag, net):
        if net in ("1'b0", "1'h0"):
            return "false"
        if net in ("1'b1", "1'h1"):
            return "true"
        driver = netlist.drivers.get(net)
        if driver is None:
            name = f"|undriven:{tag}:{net}|"
        elif driver[0] == "<port>":
            name = f"|port:{driver[1]}|"
        else:
            inst, pin = driver
            master = netlist.insts[inst][0]
            if master.startswith("TIELO"):
                return "false"
            if master.startswith("TIEHI"):
                return "true"
            if not (SEQUENTIAL.match(master) or is_macro(master)):
                return None
            name = f"|source:{inst}/{pin}|"
        if name not in self.leaves:
            self.leaves.add(name)
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    @staticmethod
    def expression(text, inputs):
        tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^&|]", text)
        position = 0

        def parse_or():
            nonlocal position
            terms = [parse_xor()]
            while position < len(tokens) and tokens[position] in ("+", "|"):
                position += 1
                terms.append(parse_xor())
            return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

        def parse_xor():
            nonlocal position
            result = parse_and()
            while position < len(tokens) and tokens[position] == "^":
                position += 1
                result = f"(xor {result} {parse_and()})"
            return result

        def parse_and():
            nonlocal position
            terms = [parse_not()]
            while position < len(tokens) and tokens[position] in ("*", "&"):
                position += 1
                terms.append(parse_not())
            return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

        def parse_not():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "!":
                return f"(not {parse_not()})"
            if token == "(":
                result = parse_or()
                position += 1
                return result
            if token in ("0", "1"):
                return "true" if token == "1" else "false"
            return inputs[token]

        return parse_or()

    def equal(self, pairs):
        """pairs: (term, term, complement). True for each pair proven equal."""
        if not pairs:
            return []
        script = list(self.lines)
        for first, second, complement in pairs:
            second = f"(not {second})" if complement else second
            script += ["(push 1)", f"(assert (distinct {first} {second}))", "(check-sat)", "(pop 1)"]
        result = subprocess.run(["z3", "-in"], input="\n".join(script), capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
            sys.exit(f"eco_cones: the solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
        return [answer == "unsat" for answer in answers]


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist of the start")
    parser.add_argument("--revision", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--skip-ports", default=r"^scan_out\[")
    options = parser.parse_args()

    directions = read_lef_directions(options.lef)
    start = Netlist(options.start, directions)
    revision = Netlist(options.revision, directions)
    functions = read_liberty_functions(options.liberty)
    start_value = evaluate(start, functions)
    revision_value = evaluate(revision, functions)
    skip_ports = re.compile(options.skip_ports)

    # ------------------------------------------------------------------------
    # Registers and ports by name
    # ------------------------------------------------------------------------
    def holders(netlist):
        return {n for n, (m, _) in netlist.insts.items()
                if (SEQUENTIAL.match(m) or is_macro(m)) and not n.startswith("spare_")}

    start_holders = holders(start)
    revision_holders = holders(revision)
    added_holders = sorted(revision_holders - start_holders)
    removed_holders = sorted(start_holders - revision_holders)
    for name in added_holders + removed_holders:
        master = (revision.insts.get(name) or start.insts[name])[0]
        if not master.startswith("DFF") and not master.startswith("SDF"):
            sys.exit(f"eco_cones: {name} ({master}) is in one netlist only; only registers may come or go")
    for name in sorted(start_holders & revision_holders):
        if family(start.insts[name][0]) not in (family(revision.insts[name][0]),
                                                 family(scan_master(revision.insts[name][0]))):
            sys.exit(f"eco_cones: {name} is {start.insts[name][0]} in the start and "
                     f"{revision.insts[name][0]} in the revision")
    for ports, kind in ((start.inputs, "input"), (start.outputs, "output")):
        other = revision.inputs if kind == "input" else revision.outputs
        if sorted(ports) != sorted(other):
            sys.exit(f"eco_cones: the {kind} ports differ between start and revision")

    # ------------------------------------------------------------------------
    # Changed endpoints
    # ------------------------------------------------------------------------
    # An endpoint whose revision cone reads a new register has changed
    # whatever the patterns show, since the start's cone cannot read it.
    new_sources = {}
    for name in added_holders:
        for pin in revision.output_pins(name):
            net = revision.insts[name][1].get(pin)
            if net is not None:
                new_sources[net] = (name, pin)
    leaves_of = {}

    def new_leaves(net):
        if net in leaves_of:
            return leaves_of[net]
        leaves_of[net] = frozenset()
        found = set()
        if net in new_sources:
            found.add(net)
        else:
            inst = revision.drivers.get(net, ("<port>",))[0]
            if inst != "<port>" and inst not in revision_holders:
                conns = revision.insts[inst][1]
                for input_pin in revision.input_pins(inst):
                    found |= new_leaves(conns[input_pin])
        leaves_of[net] = frozenset(found)
        return leaves_of[net]

    start_ends = endpoints(start, start_value, skip_ports)
    revision_ends = endpoints(revision, revision_value, skip_ports)
    changed = []
    for end, value in sorted(revision_ends.items()):
        net = revision.find(end[1]) if end[0] == "<port>" else revision.insts[end[0]][1].get(end[1])
        if end[0] in added_holders or start_ends.get(end) != value or new_leaves(net):
            if end[0] not in added_holders and end not in start_ends:
                sys.exit(f"eco_cones: endpoint {end[0]}/{end[1]} is missing in the start")
            changed.append(end)

    # ------------------------------------------------------------------------
    # Patches inside the start's cones
    # ------------------------------------------------------------------------
    # A change that qualifies a signal with a new register is cheaper made
    # where that signal enters the start's cone than by a copy of the cone.
    # For each changed endpoint that reads a new register c, the gates of the
    # start's cone up to four levels below the endpoint are tried: one input
    # pin gets X & c, X & ~c, X | c or X | ~c in place of its net X, and a
    # patch that gives the endpoint its revision signature is kept. The kept
    # patches are then applied together and every endpoint is compared again,
    # since a patched gate may feed others; patches under an endpoint that no
    # longer matches are dropped, and what is left is copied as below.
    patch_depth = 4
    def gate_value(netlist, values, inst, pin, override):
        master, conns = netlist.insts[inst]
        scope = {"ZERO": 0, "ONE": MASK}
        for input_pin in netlist.input_pins(inst):
            scope[input_pin] = override.get(input_pin, values[conns[input_pin]])
        return eval(functions[master][pin], {"__builtins__": {}}, scope) & MASK

    def combinational(netlist, inst):
        master = netlist.insts[inst][0]
        return master in functions and not (SEQUENTIAL.match(master) or is_macro(master))

    def search_patch(end, target, excluded=frozenset()):
        """(gate, pin, operator, polarity, source) that gives the endpoint
        the target signature, or None."""
        inst, pin = end
        sources = new_leaves(revision.insts[inst][1][pin])
        if not sources:
            return None
        top = start.insts[inst][1].get(pin)
        # walk down: (net, path of (gate, output pin, input pin) up to the top)
        frontier = [(top, [])]
        seen = set()
        for depth in range(patch_depth):
            next_frontier = []
            for net, path in frontier:
                driver = start.drivers.get(net)
                if driver is None or driver[0] == "<port>" or not combinational(start, driver[0]):
                    continue
                gate, out_pin = driver
                if gate in seen:
                    continue
                seen.add(gate)
                if family(start.insts[gate][0]) in BUFFER_FAMILIES:
                    next_frontier.append((start.insts[gate][1]["A"], path + [(gate, out_pin, "A")]))
                    continue
                for input_pin in start.input_pins(gate):
                    x = start_value[start.insts[gate][1][input_pin]]
                    for source in sorted(sources) if (gate, input_pin) not in excluded else []:
                        c = revision_value[source]
                        for operator in ("and", "or"):
                            for polarity in (1, 0):
                                literal = c if polarity else ~c & MASK
                                value = (x & literal) if operator == "and" else (x | literal)
                                chain = path + [(gate, out_pin, input_pin)]
                                for step_gate, step_out, step_in in reversed(chain):
                                    value = gate_value(start, start_value, step_gate, step_out, {step_in: value})
                                if value == target:
                                    return ("pin", (gate, input_pin), operator, polarity, source)
                    next_frontier.append((start.insts[gate][1][input_pin], path + [(gate, out_pin, input_pin)]))
            frontier = next_frontier

        # A net that reaches the endpoint along several paths is patched as
        # a whole: all its loads read the patch gate.
        candidates = []
        nets = [top]
        seen_nets = {top}
        for depth in range(patch_depth + 2):
            next_nets = []
            for net in nets:
                driver = start.drivers.get(net)
                if driver is None or driver[0] == "<port>" or not combinational(start, driver[0]):
                    continue
                for input_pin in start.input_pins(driver[0]):
                    input_net = start.insts[driver[0]][1][input_pin]
                    if input_net not in seen_nets:
                        seen_nets.add(input_net)
                        next_nets.append(input_net)
                        candidates.append(input_net)
            nets = next_nets
        for x_net in candidates:
            if ("net", x_net) in excluded or x_net in port_nets_of_start:
                continue
            driver = start.drivers.get(x_net)
            if driver is None or driver[0] == "<port>":
                continue
            reach = fanout_cone(x_net)
            for source in sorted(sources):
                c = revision_value[source]
                for operator in ("and", "or"):
                    for polarity in (1, 0):
                        literal = c if polarity else ~c & MASK
                        x = start_value[x_net]
                        value = (x & literal) if operator == "and" else (x | literal)
                        if value_with(top, x_net, value, reach, {}) == target:
                            return ("net", x_net, operator, polarity, source)
        return None

    port_nets_of_start = {start.find(p) for p in start.inputs + start.outputs}

    def fanout_cone(net):
        """Nets that a net reaches through combinational gates."""
        reach = {net}
        work = [net]
        while work:
            current = work.pop()
            for inst, pin in start.loads.get(current, []):
                if not combinational(start, inst):
                    continue
                for out_pin in start.output_pins(inst):
                    out_net = start.insts[inst][1][out_pin]
                    if out_net not in reach:
                        reach.add(out_net)
                        work.append(out_net)
        return reach

    def value_with(net, x_net, x_value, reach, memo):
        """Signature of a start net with x_net forced to x_value."""
        if net == x_net:
            return x_value
        if net not in reach:
            return start_value[net]
        if net in memo:
            return memo[net]
        inst, out_pin = start.drivers[net]
        master, conns = start.insts[inst]
        scope = {"ZERO": 0, "ONE": MASK}
        for input_pin in start.input_pins(inst):
            scope[input_pin] = value_with(conns[input_pin], x_net, x_value, reach, memo)
        memo[net] = eval(functions[master][out_pin], {"__builtins__": {}}, scope) & MASK
        return memo[net]

    def apply_patches(netlist, chosen):
        added_here = {}
        for name in added_holders:
            master, conns = revision.insts[name]
            outputs = {p: f"<new>{name}/{p}" for p in revision.output_pins(name)}
            netlist.add_inst(name, scan_master(master), outputs)
            added_here.update({net: outputs[p] for p in outputs for net in [conns.get(p)] if net})
        inverse = {}
        rewired = []
        for index, (kind, target, operator, polarity, source) in enumerate(chosen):
            literal = added_here[source]
            if not polarity:
                if source not in inverse:
                    inverse[source] = f"<new>inverse{len(inverse)}"
                    netlist.add_inst(f"<inv>{len(inverse)}", options.inverter,
                                     {"A": literal, "Y": inverse[source]})
                literal = inverse[source]
            output = f"<new>patch{index}"
            master = options.and_gate if operator == "and" else options.or_gate
            if kind == "pin":
                gate, pin = target
                loads = [(gate, pin)]
                x_net = netlist.insts[gate][1][pin]
            else:
                x_net = target
                loads = list(netlist.loads[x_net])
            netlist.add_inst(f"<patch>{index}", master, {"A": x_net, "B": literal, "Y": output})
            for gate, pin in loads:
                netlist.rewire(gate, pin, output)
            rewired.append((x_net, loads))
        return rewired

    patch_of = {}
    for end in changed:
        if end[0] in added_holders or end[0] == "<port>":
            continue
        found = search_patch(end, revision_ends[end])
        if found:
            patch_of[end] = found

    # Patches are applied together to a fresh copy of the start. Every
    # endpoint and every scan input must then carry its revision signature
    # (its start one for a scan input). A patch under one that does not is
    # dropped, its gate is barred and its endpoints are searched again.
    def scan_inputs(netlist, values):
        found = {}
        for name, (master, conns) in netlist.insts.items():
            if master.startswith("SDF") and "SI" in conns:
                found[name] = values[conns["SI"]]
        return found

    def patch_culprits(netlist, net, found, seen):
        while net not in seen:
            seen.add(net)
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == "<port>":
                return
            inst = driver[0]
            if inst.startswith("<patch>"):
                found.add(int(inst[len("<patch>"):]))
            master, conns = netlist.insts[inst]
            if SEQUENTIAL.match(master) or is_macro(master):
                return
            inputs = [conns[p] for p in netlist.input_pins(inst)]
            for other in inputs[1:]:
                patch_culprits(netlist, other, found, seen)
            net = inputs[0] if inputs else net

    def patch_reach(netlist, count):
        """Endpoint and scan input pins that the patch outputs reach."""
        work = [f"<new>patch{index}" for index in range(count)]
        seen_nets = set(work)
        found = []
        while work:
            net = work.pop()
            for inst, pin in netlist.loads.get(net, []):
                master = netlist.insts[inst][0]
                if SEQUENTIAL.match(master) or is_macro(master):
                    if pin not in CLOCK_PINS and pin != "SE":
                        found.append((inst, pin))
                    continue
                for out_pin in netlist.output_pins(inst):
                    out_net = netlist.insts[inst][1][out_pin]
                    if out_net not in seen_nets:
                        seen_nets.add(out_net)
                        work.append(out_net)
        return sorted(set(found))

    start_scan = scan_inputs(start, start_value)
    patch_loads = []
    proven_ends = set()
    barred = set()
    for attempt in range(10):
        chosen = sorted(set(patch_of.values()))
        if not chosen:
            break
        trial = Netlist(options.start, directions)
        rewired = apply_patches(trial, chosen)
        trial_value = evaluate(trial, functions)
        trial_ends = endpoints(trial, trial_value, skip_ports)
        trial_scan = scan_inputs(trial, trial_value)
        bad_nets = []
        for end, value in revision_ends.items():
            if end[0] in added_holders or (end in changed and end not in patch_of):
                continue
            if trial_ends.get(end) != value:
                bad_nets.append(trial.find(end[1]) if end[0] == "<port>" else trial.insts[end[0]][1][end[1]])
        for name, value in start_scan.items():
            if trial_scan.get(name) != value:
                bad_nets.append(trial.insts[name][1]["SI"])
        if not bad_nets:
            # Signatures agree; the solver must agree as well.
            # Every endpoint and scan input that a patch reaches is proven:
            # an endpoint equal to the revision, a scan input to the start.
            exact = Exact()
            reached = patch_reach(trial, len(chosen))
            pairs = []
            checked = []
            for inst, pin in reached:
                if pin == "SI" and trial.insts[inst][0].startswith("SDF"):
                    other = exact.term(start, "o", start.insts[inst][1][pin])
                elif inst in revision.insts and (inst, pin) in revision_ends:
                    other = exact.term(revision, "r", revision.insts[inst][1][pin])
                else:
                    continue
                pairs.append((exact.term(trial, "s", trial.insts[inst][1][pin]), other, False))
                checked.append((inst, pin))
            proven = exact.equal(pairs)
            bad_nets = [trial.insts[end[0]][1][end[1]] for end, ok in zip(checked, proven) if not ok]
            if not bad_nets:
                start, start_value, start_ends = trial, trial_value, trial_ends
                patch_loads = rewired
                proven_ends = set(checked)
                print(f"eco_cones: {len(checked)} endpoints and scan inputs under {len(chosen)} patches proven")
                break
            # Such an endpoint is copied instead, with every endpoint that
            # shares its patch.
            culprits = set()
            seen = set()
            for net in bad_nets:
                patch_culprits(trial, net, culprits, seen)
            false = {chosen[index] for index in culprits}
            if not false:
                print("eco_cones: endpoints differ under the solver with no patch under them; no patch is kept")
                patch_of = {}
                break
            print(f"eco_cones: {len(false)} patches differ under the solver and are dropped")
            patch_of = {end: found for end, found in patch_of.items() if found not in false}
            continue
        culprits = set()
        seen = set()
        for net in bad_nets:
            patch_culprits(trial, net, culprits, seen)
        if not culprits:
            print("eco_cones: endpoints differ with no patch under them; no patch is kept")
            patch_of = {}
            break
        bad = {chosen[index] for index in culprits}
        barred |= {(found[0], found[1]) if found[0] == "net" else found[1] for found in bad}
        print(f"eco_cones: {len(bad)} patches reach other endpoints or scan inputs, searched again")
        for end, found in list(patch_of.items()):
            if found in bad:
                again = search_patch(end, revision_ends[end], barred)
                if again:
                    patch_of[end] = again
                else:
                    del patch_of[end]
    else:
        print("eco_cones: patches did not settle; no patch is kept")
        patch_of = {}
    patches = sorted(set(patch_of.values())) if patch_of else []
    # A patch on a shared net may also give other changed endpoints their
    # revision signature, and those need no copy. An endpoint that reads a
    # new register keeps its copy unless the solver proved it under the kept
    # patches: its signature may equal the start's only because no pattern
    # shows the difference, as for a RETRY on a mask's last set bit.
    def end_net(end):
        return revision.find(end[1]) if end[0] == "<port>" else revision.insts[end[0]][1].get(end[1])
    changed = [end for end in changed
               if end[0] in added_holders or start_ends.get(end) != revision_ends[end]
               or (new_leaves(end_net(end)) and end not in proven_ends)]

    # ------------------------------------------------------------------------
    # Nets of the start by signature
    # ------------------------------------------------------------------------
    # Each signature is taken from the net at its root, the output of the
    # gate, register or SRAM that makes it, rather than from a buffer behind
    # it. An input port's is taken behind its port buffer, so that new loads
    # never hang on a bare port.
    start_net = {}
    start_drivers = {net: driver for net, driver in start.drivers.items()
                     if not (driver[0].startswith("<") and driver[0] != "<port>" or driver[0] in added_holders)}
    for net, (inst, pin) in start_drivers.items():
        value = start_value.get(net)
        if inst == "<port>":
            start_net.setdefault(value, ("port", pin))
        elif family(start.insts[inst][0]) not in BUFFER_FAMILIES:
            start_net[value] = ("pin", inst, pin)
    for net, (inst, pin) in start_drivers.items():
        if inst == "<port>" or family(start.insts[inst][0]) not in BUFFER_FAMILIES:
            continue
        value = start_value.get(net)
        source = start.insts[inst][1].get("A")
        if start.drivers.get(source, ("",))[0] == "<port>" or value not in start_net:
            start_net[value] = ("pin", inst, pin)
    for name in start_holders:
        for pin in start.output_pins(name):
            start_net.setdefault(pattern("source", name, pin), ("pin", name, pin))

    # ------------------------------------------------------------------------
    # Gates to copy
    # ------------------------------------------------------------------------
    # made maps a signature to the new net that carries it and the copied
    # gate, new register or inverter that drives it, so that each function
    # is built once.
    made = {}
    order = []
    ordered = set()
    inverters = []
    reused = {}
    distrust = set()

    def new_net(key, driver):
        name = f"{options.prefix}_n{len(made)}"
        made[key] = (name, driver)
        return ("new", name)

    def need(net):
        """Reference to the database net that carries the revision's net."""
        value = revision_value[net]
        if net in made:
            return ("new", made[net][0])
        inst, pin = revision.drivers.get(net, (None, None))
        if inst in added_holders:
            return new_net(net, (inst, pin))
        if net not in distrust:
            if value == 0 or value == MASK:
                reused[net] = (("const", 1 if value else 0), False)
                return reused[net][0]
            if value in start_net:
                reused[net] = (start_net[value], False)
                return start_net[value]
            complement = ~value & MASK
            if complement in start_net:
                reused[net] = (start_net[complement], True)
                name = f"{options.prefix}_inv{len(inverters)}"
                inverters.append((name, start_net[complement]))
                return new_net(net, (name, "Y"))
        if inst is None or inst == "<port>" or inst in revision_holders:
            sys.exit(f"eco_cones: no net of the start carries {net} of the revision")
        master, conns = revision.insts[inst]
        for input_pin in revision.input_pins(inst):
            need(conns[input_pin])
        if net in made:
            return ("new", made[net][0])
        if inst not in ordered:
            ordered.add(inst)
            order.append(inst)
        return new_net(net, (inst, pin))

    def reference_net(reference):
        if reference[0] == "port":
            return start.find(reference[1])
        return start.insts[reference[1]][1].get(reference[2])

    # Every net taken from the start is proven equal to the revision's net
    # it stands for; a net that is not is built from the revision's gates.
    for attempt in range(8):
        made.clear()
        order.clear()
        ordered.clear()
        inverters.clear()
        reused.clear()
        rewires = []
        for end in changed:
            inst, pin = end
            net = revision.find(pin) if inst == "<port>" else revision.insts[inst][1].get(pin)
            if net is None:
                continue
            rewires.append((end, need(net)))
        for name in added_holders:
            master, conns = revision.insts[name]
            for pin in revision.output_pins(name):
                if pin in conns and conns[pin] in revision.loads:
                    need(conns[pin])
        for patch in patches:
            need(patch[4])
        exact = Exact()
        nets = sorted(reused)
        pairs = []
        for net in nets:
            reference, complement = reused[net]
            if reference[0] == "const":
                first = "true" if reference[1] else "false"
            else:
                first = exact.term(start, "s", reference_net(reference))
            pairs.append((first, exact.term(revision, "r", net), complement))
        false = [net for net, ok in zip(nets, exact.equal(pairs)) if not ok]
        print(f"eco_cones: {len(nets) - len(false)} of {len(nets)} nets taken from the start proven")
        if not false:
            break
        distrust.update(false)
    else:
        sys.exit("eco_cones: nets taken from the start still differ after eight rounds")
    copied = {inst: f"{options.prefix}_g{index}" for index, inst in enumerate(order)}
    made_outputs = defaultdict(list)
    for value, (name, (driver, pin)) in made.items():
        made_outputs[driver].append((pin, name))

    # ------------------------------------------------------------------------
    # Dead gates of the start
    # ------------------------------------------------------------------------
    # Loads that the edit takes away or adds are counted on the start's nets,
    # and a gate whose outputs are left without a load goes, repeatedly.
    load_count = {net: len(loads) for net, loads in start.loads.items()}
    for port in start.outputs:
        net = start.find(port)
        load_count[net] = load_count.get(net, 0) + 1

    def start_pin_net(reference):
        if reference[0] == "port":
            return start.find(reference[1])
        if reference[0] == "pin":
            return start.insts[reference[1]][1].get(reference[2])
        return None

    for end, reference in rewires:
        inst, pin = end
        if inst in start.insts:
            old = start.insts[inst][1].get(pin)
            if old is not None:
                load_count[old] -= 1
        elif inst == "<port>":
            old = start.find(pin)
            driver = start.drivers.get(old)
            if driver and driver[0] != "<port>":
                load_count[old] -= 1
    for inst in order:
        master, conns = revision.insts[inst]
        for pin in revision.input_pins(inst):
            reference = need(conns[pin])
            net = start_pin_net(reference)
            if net is not None:
                load_count[net] = load_count.get(net, 0) + 1
    for name, reference in inverters:
        net = start_pin_net(reference)
        if net is not None:
            load_count[net] = load_count.get(net, 0) + 1
    for end, reference in rewires:
        net = start_pin_net(reference)
        if net is not None:
            load_count[net] = load_count.get(net, 0) + 1

    port_nets = {start.find(p) for p in start.inputs + start.outputs}
    removed = set()
    work = []
    for end, _ in rewires:
        inst, pin = end
        old = start.insts[inst][1].get(pin) if inst in start.insts else (start.find(pin) if inst == "<port>" else None)
        if old in start.drivers:
            work.append(start.drivers[old][0])
    # A removed register's scan input goes on to the next cell of its chain,
    # and its clock leaf stays, so neither net loses a load.
    for name in removed_holders:
        removed.add(name)
        for pin in start.input_pins(name):
            if pin in ("SI", "CLK"):
                continue
            net = start.insts[name][1][pin]
            load_count[net] -= 1
            if net in start.drivers:
                work.append(start.drivers[net][0])
    while work:
        inst = work.pop()
        if inst == "<port>" or inst in removed:
            continue
        master, conns = start.insts[inst]
        if SEQUENTIAL.match(master) or is_macro(master) or inst.startswith(("spare_", "<")):
            continue
        if any(conns.get(p) in port_nets for p in conns):
            continue
        outputs = [conns[p] for p in start.output_pins(inst)]
        if any(load_count.get(net, 0) > 0 for net in outputs):
            continue
        removed.add(inst)
        for pin in start.input_pins(inst):
            net = conns[pin]
            load_count[net] -= 1
            if net in start.drivers:
                work.append(start.drivers[net][0])

    # ------------------------------------------------------------------------
    # Edit script
    # ------------------------------------------------------------------------
    def reference_tcl(reference):
        if reference[0] == "new":
            return f"[eco_new_net {reference[1]}]"
        if reference[0] == "port":
            return f"[eco_port_net {{{reference[1]}}}]"
        if reference[0] == "const":
            return f"[eco_tie_net {reference[1]}]"
        return f"[eco_pin_net {tcl_name(reference[1])} {reference[2]}]"

    lines = [
        "# " + "=" * 76,
        f"# {options.prefix}_edit.tcl : cone edit written by eco_cones.py",
        "# " + "=" * 76,
        "",
        f"set eco_prefix {options.prefix}",
        "",
        "# New registers, named as synthesis names them",
    ]
    for name in added_holders:
        master, conns = revision.insts[name]
        clock = revision.drivers.get(conns.get("CLK"), ("<none>", ""))
        if clock[0] == "<none>":
            sys.exit(f"eco_cones: new register {name} has no clock")
        domain = clock[1] if clock[0] == "<port>" else clock[0]
        lines.append(f"eco_add_flop {tcl_name(name)} {scan_master(master)} {tcl_name(domain)}")
    lines += ["", "# Copied gates and inverters"]
    for inst in order:
        lines.append(f"eco_add_gate {copied[inst]} {revision.insts[inst][0]}")
    for name, reference in inverters:
        lines.append(f"eco_add_gate {name} {options.inverter}")
    lines += ["", "# Their pins"]
    for inst in order:
        master, conns = revision.insts[inst]
        for pin in revision.input_pins(inst):
            lines.append(f"eco_connect {copied[inst]} {pin} {reference_tcl(need(conns[pin]))}")
        for pin, name in made_outputs[inst]:
            lines.append(f"eco_connect {copied[inst]} {pin} [eco_new_net {name}]")
    for name, reference in inverters:
        lines.append(f"eco_connect {name} A {reference_tcl(reference)}")
        for pin, net_name in made_outputs[name]:
            lines.append(f"eco_connect {name} {pin} [eco_new_net {net_name}]")
    lines += ["", "# Patches: a gate of the start reads its net through an AND or OR with a new register"]
    patch_inverse = {}
    for index, (kind, target, operator, polarity, source) in enumerate(patches):
        literal = reference_tcl(need(source))
        if not polarity:
            if source not in patch_inverse:
                name = f"{options.prefix}_pinv{len(patch_inverse)}"
                patch_inverse[source] = name
                lines.append(f"eco_add_gate {name} {options.inverter}")
                lines.append(f"eco_connect {name} A {literal}")
                lines.append(f"eco_connect {name} Y [eco_new_net {name}_net]")
            literal = f"[eco_new_net {patch_inverse[source]}_net]"
        name = f"{options.prefix}_patch{index}"
        master = options.and_gate if operator == "and" else options.or_gate
        x_net, loads = patch_loads[index]
        lines.append(f"eco_add_gate {name} {master}")
        if kind == "pin":
            lines.append(f"eco_connect {name} A [eco_pin_net {tcl_name(loads[0][0])} {loads[0][1]}]")
        elif x_net.startswith("<new>patch"):
            lines.append(f"eco_connect {name} A [eco_new_net {options.prefix}_patch{x_net[len('<new>patch'):]}_net]")
        else:
            driver = start.drivers[x_net]
            lines.append(f"eco_connect {name} A [eco_pin_net {tcl_name(driver[0])} {driver[1]}]")
        lines.append(f"eco_connect {name} B {literal}")
        lines.append(f"eco_connect {name} Y [eco_new_net {name}_net]")
        for gate, pin in loads:
            lines.append(f"eco_rewire {tcl_name(gate)} {pin} [eco_new_net {name}_net]")
    lines += ["", "# New registers' outputs"]
    for name in added_holders:
        for pin, net_name in made_outputs[name]:
            lines.append(f"eco_connect {tcl_name(name)} {pin} [eco_new_net {net_name}]")
    lines += ["", "# Changed endpoints"]
    for end, reference in rewires:
        inst, pin = end
        if inst == "<port>":
            lines.append(f"eco_rewire_port {{{pin}}} {reference_tcl(reference)}")
        else:
            lines.append(f"eco_rewire {tcl_name(inst)} {pin} {reference_tcl(reference)}")
    lines += ["", "# Removed registers and dead gates"]
    for name in sorted(removed):
        kind = "flop" if name in removed_holders else "gate"
        lines.append(f"eco_remove_{kind} {tcl_name(name)}")
    lines.append("")
    open(options.tcl, "w").write("\n".join(lines))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    changed_registers = sorted({end[0] for end in changed if end[0] != "<port>"})
    with open(options.report, "w") as report:
        report.write(f"{'start cells':<28} {len(start.insts):>8}\n")
        report.write(f"{'revision cells':<28} {len(revision.insts):>8}\n")
        report.write(f"{'changed endpoints':<28} {len(changed):>8}\n")
        report.write(f"{'changed instances':<28} {len(changed_registers):>8}\n")
        report.write(f"{'registers added':<28} {len(added_holders):>8}\n")
        report.write(f"{'registers removed':<28} {len(removed_holders):>8}\n")
        report.write(f"{'gates copied':<28} {len(order):>8}\n")
        report.write(f"{'inverters added':<28} {len(inverters):>8}\n")
        report.write(f"{'patch gates':<28} {len(patches):>8}\n")
        report.write(f"{'endpoints patched':<28} {len(patch_of):>8}\n")
        report.write(f"{'patch inverters':<28} {len(patch_inverse):>8}\n")
        report.write(f"{'gates removed':<28} {len(removed) - len(removed_holders):>8}\n\n")
        for end in changed:
            report.write(f"endpoint  {end[0]}/{end[1]}\n")
        for name in added_holders:
            report.write(f"added     {name}\n")
        for name in sorted(removed):
            report.write(f"removed   {name}\n")
    print(f"eco_cones: {len(changed)} changed endpoints on {len(changed_registers)} instances, "
          f"{len(added_holders)} registers added, {len(removed_holders)} removed, "
          f"{len(order)} gates copied, {len(inverters)} inverters, {len(patches)} patch gates, {len(removed) - len(removed_holders)} gates removed")


if __name__ == "__main__":
    main()
