#!/usr/bin/env python3
"""Functional ECO patch from two gate-level netlists.

Both netlists are simulated on random patterns with every register, macro and
input port cut. A register (or clock gate, macro input, output port) whose
next-state net differs has changed; the new netlist's cone behind it is copied
back to the first net that the old netlist also has, and old gates that then
drive nothing are removed. The patch is written as a Tcl script of lists for
eco/eco.tcl, and the result is simulated again before it is written.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MAX_PATTERNS = 32768
MASK = (1 << PATTERNS) - 1
# Nets with fewer ones or zeros than this on the random patterns are never matched
RARE = PATTERNS // 64


def fail(message):
    print(f"cones: error: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            start = match.end() - 1
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                depth = 0
                pin_start = pin.end() - 1
                for end in range(pin_start, len(body)):
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                pin_body = body[pin_start:end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 2000])
                if not direction:
                    fail(f"{name}: bus {bus.group(1)} without a direction")
                pins[bus.group(1)] = (direction.group(1), None)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body)) \
                or "is_macro_cell" in body or "memory" in body
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|()]+", expression):
        fail(f"unparsed Liberty function {text!r}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    body = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    body = re.sub(r"\b0\b", "0", body)
    body = re.sub(r"\b1\b", "-1", body)
    return names, eval(f"lambda v: ({body}) & MASK")


# Verilog

TOKEN = re.compile(r"\\\S+\s|\w+(?:\s*\[\s*\d+\s*\])?|\S")


def odb_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(3)
    ports = {}
    instances = {}
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if head:
            kind = head.group(1)
            names = [odb_name(name) for name in re.findall(r"\\\S+\s|\w+", head.group(5))]
            if kind in ("input", "output", "inout"):
                for name in names:
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        step = 1 if high >= low else -1
                        for bit in range(low, high + step, step):
                            ports[f"{name}[{bit}]"] = kind
                    else:
                        ports[name] = kind
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not handled: {statement[:80]}")
        cell = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell:
            fail(f"{path}: unparsed statement {statement[:100]!r}")
        master, name, connections = cell.group(1), odb_name(cell.group(2)), cell.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", connections):
            depth = 1
            index = pin.end()
            while depth:
                if connections[index] == "(":
                    depth += 1
                elif connections[index] == ")":
                    depth -= 1
                index += 1
            value = connections[pin.end():index - 1].strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [odb_name(part) for part in TOKEN.findall(value[1:-1]) if part.strip() != ","]
                for position, net in enumerate(parts):
                    pins[f"{pin.group(1)}[{len(parts) - 1 - position}]"] = net
            else:
                if "'" in value:
                    fail(f"{path}: constant on {name}/{pin.group(1)}")
                pins[pin.group(1)] = odb_name(value)
        instances[name] = (master, pins)
    return ports, instances


# Netlist model

class Netlist:
    def __init__(self, parsed, library):
        ports, instances = parsed
        self.ports = ports
        # fill, decap and taps have no pins and no function
        self.instances = {name: cell for name, cell in instances.items() if cell[1]}
        path = "netlist"
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in library:
                fail(f"{path}: no Liberty for {master}")
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("PORT", port)
            elif kind == "output":
                self.loads[port].append(("PORT", port))

    def direction(self, master, pin):
        pins = self.library[master]["pins"]
        if pin in pins:
            return pins[pin][0]
        base = pin.split("[")[0]
        if base in pins:
            return pins[base][0]
        fail(f"no pin {pin} on {master}")

    def is_combinational(self, name):
        master = self.instances[name][0]
        return not self.library[master]["sequential"]

    def simulate(self, source_value):
        """Values of every net; source_value(key) gives a cut point's pattern."""
        values = {}
        for net, (name, pin) in self.driver.items():
            if name == "PORT":
                values[net] = source_value(f"port:{pin}")
            elif not self.is_combinational(name):
                values[net] = source_value(f"seq:{register_name(name)}:{pin}", name=name)
        waiting = {}
        ready = []
        for name, (master, pins) in self.instances.items():
            if not self.is_combinational(name):
                continue
            inputs = [net for pin, net in pins.items() if self.direction(master, pin) != "output"]
            waiting[name] = sum(1 for net in inputs if net not in values)
            if waiting[name] == 0:
                ready.append(name)
        users = defaultdict(list)
        for name in waiting:
            master, pins = self.instances[name]
            for pin, net in pins.items():
                if self.direction(master, pin) != "output" and net not in values:
                    users[net].append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = self.instances[name]
            for pin, net in pins.items():
                if self.direction(master, pin) != "output":
                    continue
                function = self.library[master]["compiled"].get(pin)
                if function is None:
                    fail(f"{master}/{pin} has no function")
                names, evaluate = function
                values[net] = evaluate({input_pin: values[pins[input_pin]] for input_pin in names})
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if done != len(waiting):
            stuck = [name for name, count in waiting.items() if count][:5]
            fail(f"combinational loop or undriven input near {stuck}")
        return values


def register_name(instance):
    return instance.split("$")[0]


# Eight blocks of patterns, each with its own density of ones, so that decodes
# and one-hot selects, which are rare on even patterns, are exercised too
DENSITIES = [(1, 0), (1, 0), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1)]


def random_bits(seed, count):
    data = b""
    counter = 0
    while len(data) * 8 < count:
        data += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
        counter += 1
    return int.from_bytes(data[:count // 8], "little")


def source_pattern(key):
    seed = hashlib.sha256(key.encode()).digest()
    block = PATTERNS // len(DENSITIES)
    value = 0
    for index, (ands, invert) in enumerate(DENSITIES):
        bits = (1 << block) - 1
        for round_ in range(ands):
            bits &= random_bits(seed + bytes([index, round_]), block)
        if invert:
            bits ^= (1 << block) - 1
        value |= bits << (index * block)
    return value


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > PATTERNS - RARE


# Sinks: every input of a sequential cell or macro, and every output port

def sinks(netlist):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_combinational(name):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "output":
                points[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            points[("PORT", port)] = port
    return points


def main():
    global PATTERNS, MASK, RARE
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="final netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch for eco/eco.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--copy", nargs="*", default=[], help="points whose cones are copied whole")
    parser.add_argument("--selftest", type=int, default=None,
                        help="drop the Nth added gate from the patch; the check must then fail")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="ports that the layout added or rewired (scan), not compared")
    parser.add_argument("--patterns", type=int, default=PATTERNS, help="random patterns of the matching")
    arguments = parser.parse_args()

    PATTERNS = arguments.patterns
    MASK = (1 << PATTERNS) - 1
    RARE = PATTERNS // 64

    netlists = {path: read_netlist(path) for path in (arguments.old, arguments.new)}
    masters = {"OR2x2_ASAP7_75t_R", "AND2x2_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "INVx1_ASAP7_75t_R"}
    for ports, instances in netlists.values():
        masters.update(master for master, pins in instances.values() if pins)
    library = read_liberty(arguments.liberty, masters)
    missing = sorted(masters - set(library))
    if missing:
        fail(f"no Liberty for {missing[:10]}")
    for cell in library.values():
        cell["compiled"] = {}
        if cell["sequential"]:
            continue
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output":
                if function is None:
                    fail(f"output {pin} without a function")
                cell["compiled"][pin] = compile_function(function)

    old = Netlist(netlists[arguments.old], library)
    new = Netlist(netlists[arguments.new], library)

    # Registers pair by instance name, else by register name
    old_sequential = {name for name in old.instances if not old.is_combinational(name)}
    new_sequential = {name for name in new.instances if not new.is_combinational(name)}
    old_by_register = defaultdict(list)
    for name in old_sequential:
        old_by_register[register_name(name)].append(name)
    pairs = {}
    for name in new_sequential:
        if name in old_sequential:
            pairs[name] = name
        elif len(old_by_register.get(register_name(name), [])) == 1:
            pairs[name] = old_by_register[register_name(name)][0]
    paired_old = set(pairs.values())

    def old_source(key, name=None):
        return source_pattern(key)

    def new_source(key, name=None):
        if name is None:
            return source_pattern(key)
        if name in pairs:
            kind, _, pin = key.split(":")
            return source_pattern(f"seq:{register_name(pairs[name])}:{pin}")
        return source_pattern("new-" + key)

    old_values = old.simulate(old_source)
    new_values = new.simulate(new_source)

    # Old nets by pattern, clock nets and the scan chains' own nets aside
    clock_pins = {"CLK", "GCLK", "wclk", "rclk"}
    clock_nets = set()
    for net, loads in old.loads.items():
        if any(pin in clock_pins for _, pin in loads):
            clock_nets.add(net)
    by_pattern = defaultdict(list)
    for net, value in old_values.items():
        if net in clock_nets or rare(value):
            continue
        by_pattern[value].append(net)

    port_nets = {net for net, loads in old.loads.items() if any(name == "PORT" for name, _ in loads)}

    # A port's own net is taken last: its register has its budget at the port
    def rank(net):
        name, pin = old.driver[net]
        if net in port_nets:
            return (9, len(old.loads[net]), net)
        if name == "PORT" or not old.is_combinational(name):
            return (0, len(old.loads[net]), net)
        master = old.instances[name][0]
        buffer = bool(re.match(r"(BUF|HB|INV)", master))
        return (2 if buffer else 1, len(old.loads[net]), net)

    # Changed points
    new_sinks = sinks(new)
    old_sinks = sinks(old)
    changed = []
    inserted = [re.compile(re.escape(pattern).replace("\\*", ".*") + r"$") for pattern in arguments.inserted]

    def is_inserted(name, pin):
        return name == "PORT" and any(pattern.match(pin) for pattern in inserted)

    for (name, pin), net in sorted(new_sinks.items()):
        if is_inserted(name, pin):
            continue
        if name == "PORT":
            old_key = ("PORT", pin)
        elif name in pairs:
            old_key = (pairs[name], pin)
        else:
            changed.append((name, pin, net, None))
            continue
        if new.instances.get(name, ("", {}))[0].startswith(("DFF", "SDF")) and pin not in ("D",):
            continue
        if old_key not in old_sinks:
            fail(f"{old_key} has no counterpart in the old netlist")
        if pin in clock_pins:
            continue
        if new_values.get(net) != old_values.get(old_sinks[old_key]):
            changed.append((name, pin, net, old_key))
    removed_registers = sorted(old_sequential - paired_old)

    # Copy the cones
    net_map = {}
    copied = {}
    new_nets = []
    counter = {"cell": 0, "net": 0}

    def map_net(net):
        if net in net_map:
            return net_map[net]
        driver = new.driver.get(net)
        if driver is None:
            fail(f"undriven net {net} in the new netlist")
        name, pin = driver
        if name == "PORT":
            net_map[net] = pin
            return pin
        if not new.is_combinational(name):
            if name in pairs:
                old_net = old.instances[pairs[name]][1].get(pin)
                if old_net is None:
                    fail(f"{pairs[name]}/{pin} is unconnected in the old netlist")
                net_map[net] = old_net
                return old_net
            counter["net"] += 1
            target = f"{arguments.prefix}n{counter['net']}"
            new_nets.append(target)
            net_map[net] = target
            return target
        value = new_values[net]
        if value in by_pattern:
            target = min(by_pattern[value], key=rank)
            net_map[net] = target
            return target
        counter["net"] += 1
        target = f"{arguments.prefix}n{counter['net']}"
        new_nets.append(target)
        net_map[net] = target
        if name not in copied:
            counter["cell"] += 1
            copied[name] = f"{arguments.prefix}g{counter['cell']}"
            master, pins = new.instances[name]
            for input_pin, input_net in pins.items():
                if new.direction(master, input_pin) != "output":
                    map_net(input_net)
        return target

    # Gates that copying a net would add, beyond those already planned
    def cost(net, seen):
        if net in net_map or net in seen:
            return 0
        name, pin = new.driver[net]
        if name == "PORT" or not new.is_combinational(name) or new_values[net] in by_pattern:
            return 0
        seen.add(net)
        master, pins = new.instances[name]
        return 1 + sum(cost(input_net, seen) for input_pin, input_net in pins.items()
                       if new.direction(master, input_pin) != "output")

    def cone_nets(net, nets):
        if net in nets:
            return
        nets.add(net)
        name, pin = new.driver[net]
        if name == "PORT" or not new.is_combinational(name):
            return
        master, pins = new.instances[name]
        for input_pin, input_net in pins.items():
            if new.direction(master, input_pin) != "output":
                cone_nets(input_net, nets)

    def new_net_name():
        counter["net"] += 1
        target = f"{arguments.prefix}n{counter['net']}"
        new_nets.append(target)
        return target

    # Where the new next state only adds terms to the old one, the old net is
    # kept and ORed with the fewest new terms that cover the difference, in
    # place of a copy of the whole cone. A term is a net of the new cone, or two
    # ANDed, in either polarity (a flop's enable mux needs its select in the
    # term). Where it only removes terms, the old net is ANDed with the
    # terms' complements; the flops store the inverted next state, so an added
    # register field can show either way.
    or_gates = []

    def add_gate(master, pins):
        output = new_net_name()
        counter["cell"] += 1
        or_gates.append((f"{arguments.prefix}g{counter['cell']}", master, dict(pins, Y=output)))
        return output

    def literal_net(net, negative):
        target = map_net(net)
        return add_gate("INVx1_ASAP7_75t_R", {"A": target}) if negative else target

    def or_patch(net, old_net):
        new_value = new_values[net]
        old_value = old_values[old_net]
        if not old_value & ~new_value & MASK:
            flip = 0
        elif not new_value & ~old_value & MASK:
            flip = MASK
        else:
            return None
        work_new = new_value ^ flip
        work_old = old_value ^ flip
        full = cost(net, set())
        nets = set()
        cone_nets(net, nets)
        nets.discard(net)
        literals = []
        for term in sorted(nets):
            literals.append(((term, 0),))
            literals.append(((term, 1),))

        def value(term):
            result = MASK
            for literal_net_name, negative in term:
                result &= new_values[literal_net_name] ^ (MASK if negative else 0)
            return result

        remaining = work_new & ~work_old & MASK
        terms = []
        planned = set()
        total = 0
        while remaining:
            cares = [literal for literal in literals if not remaining & ~value(literal) & MASK]
            cares.sort(key=lambda literal: bin(value(literal)).count("1"))
            candidates = list(literals)
            for care in cares[:16]:
                candidates.extend(care + literal for literal in literals if literal != care)
            best = None
            for term in candidates:
                term_value = value(term)
                if term_value & ~work_new & MASK:
                    continue
                covered = bin(term_value & remaining).count("1")
                if not covered:
                    continue
                seen = set(planned)
                extra = sum(cost(name, seen) for name, negative in term)
                extra += sum(negative for name, negative in term) + (len(term) - 1)
                score = (covered / (1 + extra), -extra)
                if best is None or score > best[0]:
                    best = (score, term, extra)
            if best is None:
                return None
            _, term, extra = best
            terms.append(term)
            for name, negative in term:
                cost(name, planned)
            total += extra
            remaining &= ~value(term)
        if total + len(terms) >= full:
            return None

        # Realize each term in the polarity that the combining gate takes
        inputs = [old_net]
        for term in terms:
            nets_of_term = [literal_net(name, negative) for name, negative in term]
            if len(nets_of_term) == 1:
                term_net = nets_of_term[0]
                if flip:
                    term_net = add_gate("INVx1_ASAP7_75t_R", {"A": term_net})
            else:
                master = "NAND2xp5_ASAP7_75t_R" if flip else "AND2x2_ASAP7_75t_R"
                term_net = add_gate(master, {"A": nets_of_term[0], "B": nets_of_term[1]})
            inputs.append(term_net)
        master = "AND2x2_ASAP7_75t_R" if flip else "OR2x2_ASAP7_75t_R"
        while len(inputs) > 1:
            inputs = [add_gate(master, {"A": inputs[0], "B": inputs[1]})] + inputs[2:]
        return inputs[0]

    sys.setrecursionlimit(100000)

    # The patch as synthesis gives it: every new-netlist cell in the changed
    # points' cones that has no equal in the old netlist, flops included
    whole = set()
    synthesized_patch = sum(cost(net, whole) for name, pin, net, old_key in changed)
    synthesized_patch += len({name for name, pin, net, old_key in changed if old_key is None})

    reconnect = []
    added_flops = []
    or_patched = []
    # New registers first, so that the OR patches can share their cones
    for name, pin, net, old_key in sorted(changed, key=lambda point: point[3] is not None):
        if old_key is None:
            map_net(net)
            if name not in [flop for flop, _ in added_flops]:
                added_flops.append((name, new.instances[name][0]))
            continue
        target = None if f"{name}/{pin}" in arguments.copy else or_patch(net, old_sinks[old_key])
        if target is None:
            target = map_net(net)
        else:
            or_patched.append(f"{name}/{pin}")
        reconnect.append((old_key[0], old_key[1], target))

    # Cells to add: copied gates and new registers with every pin mapped
    add_cells = []
    for name, cell_name in sorted(copied.items(), key=lambda item: int(item[1][len(arguments.prefix) + 1:])):
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if new.direction(master, pin) == "output":
                connections[pin] = net_map.get(net)
                if connections[pin] is None:
                    counter["net"] += 1
                    connections[pin] = f"{arguments.prefix}n{counter['net']}"
                    new_nets.append(connections[pin])
                    net_map[net] = connections[pin]
            else:
                connections[pin] = net_map[net]
        add_cells.append((cell_name, master, connections))
    add_cells.extend(or_gates)
    flops = []
    for name, master in added_flops:
        connections = {}
        for pin, net in new.instances[name][1].items():
            if pin == "CLK":
                connections[pin] = None
            elif new.direction(master, pin) == "output":
                connections[pin] = map_net(net) if net in net_map else None
                if connections[pin] is None:
                    counter["net"] += 1
                    connections[pin] = f"{arguments.prefix}n{counter['net']}"
                    new_nets.append(connections[pin])
                    net_map[net] = connections[pin]
            else:
                connections[pin] = map_net(net)
        flops.append((name, master, connections))

    # Apply to a copy of the old netlist, sweep, and simulate again
    patched = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    for name, pin, target in reconnect:
        if name == "PORT":
            fail(f"output port {pin} changed; not handled")
        patched[name][1][pin] = target
    for index, (cell_name, master, connections) in enumerate(add_cells):
        if index == arguments.selftest:
            continue
        patched[cell_name] = (master, dict(connections))
    for name, master, connections in flops:
        patched[name] = (master, {pin: net for pin, net in connections.items() if net is not None})

    loads = defaultdict(int)
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if old.direction(master, pin) != "output":
                loads[net] += 1
    for port, kind in old.ports.items():
        if kind == "output":
            loads[port] += 1
    removed = []
    queue = []
    for name, pin, target in reconnect:
        driver = old.driver.get(old.instances[name][1][pin])
        if driver and driver[0] != "PORT":
            queue.append(driver[0])
    alive = set(patched)
    while queue:
        name = queue.pop()
        if name not in alive or library[patched[name][0]]["sequential"]:
            continue
        master, pins = patched[name]
        outputs = [net for pin, net in pins.items() if old.direction(master, pin) == "output"]
        if not outputs or any(loads[net] for net in outputs):
            continue
        alive.discard(name)
        removed.append(name)
        for pin, net in pins.items():
            if old.direction(master, pin) != "output":
                loads[net] -= 1
                driver = old.driver.get(net)
                if driver and driver[0] in alive:
                    queue.append(driver[0])
    removed_set = set(removed)
    removed_old = sorted(name for name in removed if name in old.instances)
    removed_new = [name for name in removed if name not in old.instances]
    if removed_new:
        fail(f"copied gates drive nothing: {removed_new[:5]}")

    # Every sink of the new netlist must see the same pattern in the patched one
    check = Netlist.__new__(Netlist)
    check.ports = old.ports
    check.library = library
    check.instances = {name: cell for name, cell in patched.items() if name not in removed_set}
    check.driver = {}
    check.loads = defaultdict(list)
    for name, (master, pins) in check.instances.items():
        for pin, net in pins.items():
            if check.direction(master, pin) == "output":
                check.driver[net] = (name, pin)
            else:
                check.loads[net].append((name, pin))
    for port, kind in check.ports.items():
        if kind == "input":
            check.driver[port] = ("PORT", port)
    new_flop_names = {name for name, _, _ in flops}

    # The check runs on patterns of its own, which the matching never saw
    def check_source(key, name=None):
        if name in new_flop_names:
            kind, _, pin = key.split(":")
            return source_pattern(f"check:new-seq:{register_name(name)}:{pin}")
        return source_pattern("check:" + key)

    def new_check_source(key, name=None):
        if name is None:
            return source_pattern("check:" + key)
        if name in pairs:
            kind, _, pin = key.split(":")
            return source_pattern(f"check:seq:{register_name(pairs[name])}:{pin}")
        return source_pattern("check:new-" + key)

    check_values = check.simulate(check_source)
    new_check_values = new.simulate(new_check_source)
    mismatches = []
    for (name, pin), net in new_sinks.items():
        if pin in clock_pins or is_inserted(name, pin):
            continue
        if name != "PORT" and new.instances[name][0].startswith(("DFF", "SDF")) and pin != "D":
            continue
        target = name if name == "PORT" else pairs.get(name, name)
        if name == "PORT":
            patched_net = pin
        else:
            patched_net = check.instances[target][1].get(pin)
        if new_check_values[net] != check_values.get(patched_net):
            mismatches.append(f"{name}/{pin}")
    if mismatches:
        retry = [point for point in mismatches if point in or_patched]
        if retry and arguments.selftest is None:
            print(f"cones: the check rejects the OR patches of {retry}; those cones are copied whole")
            os.execv(sys.executable, [sys.executable] + sys.argv + ["--copy"] + retry)

        # A point that no OR patch explains differs only on patterns that the
        # matching never drew, so a net was matched to an old one that is not
        # its equal. More patterns tell them apart.
        if arguments.selftest is None and PATTERNS < MAX_PATTERNS:
            print(f"cones: the check finds {mismatches[:8]} different on its own patterns; "
                  f"matching again on {2 * PATTERNS} patterns")
            os.execv(sys.executable, [sys.executable] + sys.argv + ["--patterns", str(2 * PATTERNS)])
        fail(f"patched netlist differs from the new one at {len(mismatches)} points: {mismatches[:8]}")

    touched = set(new_nets)
    for name, pin, target in reconnect:
        touched.add(target)
        touched.add(old.instances[name][1][pin])
    for cell_name, master, connections in add_cells:
        touched.update(connections.values())
    for name, master, connections in flops:
        touched.update(net for net in connections.values() if net)
    for name in removed_old:
        touched.update(old.instances[name][1].values())
    touched = sorted(net for net in touched if net)

    # Patch for eco.tcl
    def tcl(value):
        return "{" + value + "}"

    with open(arguments.patch, "w") as handle:
        handle.write("# Generated by eco/cones.py; do not edit\n")
        handle.write("set patch_new_nets {\n")
        for net in new_nets:
            handle.write(f"    {tcl(net)}\n")
        handle.write("}\nset patch_cells {\n")
        for cell_name, master, connections in add_cells:
            pins = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in sorted(connections.items()))
            handle.write(f"    {{{tcl(cell_name)} {master} {{{pins}}}}}\n")
        handle.write("}\nset patch_flops {\n")
        for name, master, connections in flops:
            pins = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in sorted(connections.items()) if net)
            handle.write(f"    {{{tcl(name)} {master} {{{pins}}}}}\n")
        handle.write("}\nset patch_reconnect {\n")
        for name, pin, target in reconnect:
            handle.write(f"    {{{tcl(name)} {tcl(pin)} {tcl(target)}}}\n")
        handle.write("}\nset patch_remove {\n")
        for name in removed_old:
            handle.write(f"    {tcl(name)}\n")
        handle.write("}\nset patch_alternatives {\n")
        for net in sorted(set(net_map.values())):
            if net not in old_values or net in port_nets:
                continue
            others = [other for other in by_pattern.get(old_values[net], [])
                      if other != net and other not in port_nets and old.driver[other][0] not in removed_set]
            if others:
                handle.write(f"    {tcl(net)} {{{' '.join(tcl(other) for other in sorted(others))}}}\n")
        handle.write("}\nset patch_touched_nets {\n")
        for net in touched:
            handle.write(f"    {tcl(net)}\n")
        handle.write("}\n")

    reused = sorted({net for net in net_map.values() if net in old_values})
    summary = {
        "old_cells": len(old.instances),
        "new_cells": len(new.instances),
        "patterns": PATTERNS,
        "copied_whole": arguments.copy,
        "changed_points": len(changed),
        "changed_registers": sorted({name for name, pin, net, key in changed}),
        "or_patched": or_patched,
        "synthesized_patch_cells": synthesized_patch,
        "cells_added": len(add_cells) + len(flops),
        "gates_added": len(add_cells),
        "flops_added": len(flops),
        "cells_removed": len(removed_old),
        "nets_added": len(new_nets),
        "old_nets_reused": len(reused),
        "nets_touched": len(touched),
        "removed_registers": removed_registers,
        "added_by_master": {},
        "removed_by_master": {},
    }
    for cell_name, master, connections in add_cells:
        summary["added_by_master"][master] = summary["added_by_master"].get(master, 0) + 1
    for name, master, connections in flops:
        summary["added_by_master"][master] = summary["added_by_master"].get(master, 0) + 1
    for name in removed_old:
        master = old.instances[name][0]
        summary["removed_by_master"][master] = summary["removed_by_master"].get(master, 0) + 1
    with open(arguments.report, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"cones: {len(changed)} changed points, {len(add_cells)} gates and {len(flops)} flops added, "
          f"{len(removed_old)} cells removed, {len(reused)} old nets reused, {len(touched)} nets touched; "
          f"the patched netlist matches the new one at all {len(new_sinks)} points")
    if arguments.selftest is not None:
        fail(f"selftest: the check passed on a broken patch")
    if removed_registers:
        fail(f"registers of the old netlist missing from the new one: {removed_registers[:10]}")


if __name__ == "__main__":
    main()
