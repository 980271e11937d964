import argparse
import gzip
import hashlib
import re
import sys

import numpy

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
MACRO = re.compile(r"^(fakeram_|lathe_bank$)")
CLOCK_PINS = {"CLK", "clk"}


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                # a flat netlist escapes the hierarchy divider that a linked one keeps
                fields = tcl_split(line.replace("\\/", "/"))
                if not fields:
                    continue
                if fields[0] == "inst" and len(fields) == 3:
                    self.masters[fields[1]] = fields[2]
                elif fields[0] == "pin" and len(fields) == 5:
                    inst, pin, direction, net = fields[1:]
                    self.pins.setdefault(inst, {})[pin] = (direction, net)
                    if direction == "OUTPUT":
                        self.driver[net] = ("pin", inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
                elif fields[0] == "port" and len(fields) in (3, 4):
                    name, direction = fields[1], fields[2]
                    net = fields[3] if len(fields) == 4 else ""
                    self.ports[name] = (direction, net)
                    if net and direction == "INPUT":
                        self.driver[net] = ("port", name)
                else:
                    sys.exit(f"FAIL {path}:{number}: unreadable line: {line.strip()}")
        if not self.masters:
            sys.exit(f"FAIL {path}: no instance")

    def is_state(self, inst):
        master = self.masters[inst]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    def support(self, net):
        """Leaves (register and macro outputs, ports) that a net depends on."""
        memo = self.__dict__.setdefault("support_memo", {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                memo[current] = frozenset()
            elif source[0] == "port":
                memo[current] = frozenset([("port", source[1])])
            elif self.is_state(source[1]):
                memo[current] = frozenset([source[1:]])
            else:
                inputs = [n for d, n in self.pins[source[1]].values() if d != "OUTPUT"]
                waiting = [n for n in inputs if n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[current] = frozenset().union(*(memo[n] for n in inputs))
            stack.pop()
        return memo[net]

    def points(self):
        """Every compare point: (inst, pin) of a state element's input, or ('port', name)."""
        found = {}
        for inst, pins in self.pins.items():
            if not self.is_state(inst):
                continue
            for pin, (direction, net) in pins.items():
                if direction == "INPUT":
                    found[(inst, pin)] = net
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT" and net:
                found[("port", name)] = net
        return found


def tcl_split(line):
    fields = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", line):
        fields.append(match.group(1) if match.group(1) is not None else match.group(2))
    return fields


def function_of(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x\d+(p\d+)?f?$", "", base)


def read_functions(paths):
    """Output functions of every cell in the Liberty files, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if not re.fullmatch(r"[\w\s()!*+^]*", text):
                        sys.exit(f"FAIL {path}: cell {cell} pin {pin} has a function that cannot be read: {text}")
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = expression
    if not functions:
        sys.exit("FAIL no cell function in the Liberty files")
    return functions


PATTERNS = 65536
MASK = (1 << PATTERNS) - 1


def leaf_value(name, probability):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    bits = numpy.random.default_rng(seed).random(PATTERNS) < probability
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


class Simulation:
    """Values of nets over every pattern, from shared values at the leaves."""

    def __init__(self, netlist, functions, probability):
        self.netlist = netlist
        self.functions = functions
        self.probability = probability
        self.values = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                self.values[current] = leaf_value("port " + source[1], self.probability)
                stack.pop()
                continue
            _, inst, pin = source
            if self.netlist.is_state(inst):
                self.values[current] = leaf_value(f"state {inst} {pin}", self.probability)
                stack.pop()
                continue
            inputs = {p: n for p, (d, n) in self.netlist.pins[inst].items() if d != "OUTPUT"}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            master = self.netlist.masters[inst]
            if (master, pin) not in self.functions:
                sys.exit(f"FAIL no function for {master} pin {pin}")
            names = {p: self.values[n] for p, n in inputs.items()}
            value = eval(self.functions[(master, pin)], {"__builtins__": {}}, names)
            self.values[current] = value & MASK
            stack.pop()
        return self.values[net]


# random patterns alone once took a net without the accept term of a COMMAND write for
# one with it, so a candidate net must also equal over every assignment of its leaves
EXACT_LEAVES = 20


def truth_values(netlist, net, leaves, functions):
    """Values of a net over every assignment of its leaves, bit k for assignment k."""
    count = 1 << len(leaves)
    index = numpy.arange(count, dtype=numpy.uint32)
    values = {}
    for position, leaf in enumerate(leaves):
        bits = ((index >> position) & 1).astype(bool)
        values[leaf] = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
    mask = (1 << count) - 1
    nets = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in nets:
            stack.pop()
            continue
        source = netlist.driver.get(current)
        if source is None:
            nets[current] = 0
        elif source[0] == "port":
            nets[current] = values[("port", source[1])]
        elif netlist.is_state(source[1]):
            nets[current] = values[source[1:]]
        else:
            inputs = {p: n for p, (d, n) in netlist.pins[source[1]].items() if d != "OUTPUT"}
            waiting = [n for n in inputs.values() if n not in nets]
            if waiting:
                stack.extend(waiting)
                continue
            names = {p: nets[n] for p, n in inputs.items()}
            nets[current] = eval(functions[(netlist.masters[source[1]], source[2])], {"__builtins__": {}}, names) & mask
        stack.pop()
    return nets[net]


def clock_source(netlist, net):
    """The clock gate output or port that clocks a register, through buffers."""
    while True:
        source = netlist.driver.get(net)
        if source is None:
            sys.exit(f"FAIL clock net {net} has no driver")
        if source[0] == "port":
            return ("port", source[1], "")
        _, inst, pin = source
        if netlist.is_state(inst):
            return ("pin", inst, pin)
        inputs = [n for d, n in netlist.pins[inst].values() if d != "OUTPUT"]
        if len(inputs) != 1 or not function_of(netlist.masters[inst]).startswith(("BUF", "HB")):
            sys.exit(f"FAIL clock net {net} is driven by {inst} ({netlist.masters[inst]}), neither a buffer, a clock gate nor a port")
        net = inputs[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="dump of the frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="dump of the patched synthesized netlist")
    parser.add_argument("--prefix", required=True, help="name prefix of the copied cells and nets")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--report", required=True, help="text report of the changed points")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--layout", required=True, help="dump of the routed layout's netlist that the ECO starts from")
    args = parser.parse_args()

    frozen = Netlist(args.frozen)
    patched = Netlist(args.patched)
    frozen_points = frozen.points()
    patched_points = patched.points()
    functions = read_functions(args.lib)
    probability = numpy.random.default_rng(1).random(PATTERNS)
    frozen_values = Simulation(frozen, functions, probability)
    patched_values = Simulation(patched, functions, probability)

    new_state = sorted(i for i in patched.masters if patched.is_state(i) and i not in frozen.masters)
    lost_state = sorted(i for i in frozen.masters if frozen.is_state(i) and i not in patched.masters)
    if lost_state:
        sys.exit(f"FAIL the patched netlist lacks {len(lost_state)} registers or macros of the frozen one: {lost_state[:5]}")
    for inst in new_state:
        if not SEQUENTIAL.match(patched.masters[inst]) or patched.masters[inst].startswith("ICG"):
            sys.exit(f"FAIL new instance {inst} ({patched.masters[inst]}) is not a register; only registers may be added")

    changed = []
    for point, net in sorted(patched_points.items()):
        inst, pin = point
        if inst != "port" and pin in CLOCK_PINS:
            continue
        if inst in new_state:
            changed.append(point)
            continue
        if point not in frozen_points:
            sys.exit(f"FAIL compare point {inst}/{pin} is new on an existing instance")
        if patched_values.of(net) != frozen_values.of(frozen_points[point]):
            changed.append(point)
    for point in frozen_points:
        if point not in patched_points and point[0] not in lost_state:
            sys.exit(f"FAIL compare point {point[0]}/{point[1]} is gone from the patched netlist")

    # clocks of existing registers must not move
    for inst in patched.masters:
        if inst in frozen.masters and SEQUENTIAL.match(patched.masters[inst]) and "CLK" in patched.pins.get(inst, {}):
            if clock_source(patched, patched.pins[inst]["CLK"][1]) != clock_source(frozen, frozen.pins[inst]["CLK"][1]):
                sys.exit(f"FAIL register {inst} changed its clock")

    # nets of the routed layout by their values, simulated from the same leaves
    layout = Netlist(args.layout)
    for inst in frozen.masters:
        if frozen.is_state(inst) and inst not in layout.masters:
            sys.exit(f"FAIL register or macro {inst} of the frozen netlist is not in the layout")
    layout_values = Simulation(layout, functions, probability)
    kept = {}
    for net, source in sorted(layout.driver.items()):
        if source[0] != "pin" or layout.is_state(source[1]):
            continue
        kept.setdefault(layout_values.of(net), []).append((net, source[1:]))

    reused = {}
    copied = set()
    stack = [patched_points[p] for p in changed]
    for inst in new_state:
        for pin, (direction, net) in patched.pins[inst].items():
            if direction != "OUTPUT" and pin not in CLOCK_PINS:
                stack.append(net)
    roots = set(stack)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = patched.driver.get(net)
        if source is None or source[0] == "port" or patched.is_state(source[1]):
            continue
        value = patched_values.of(net)
        support = patched.support(net)
        if net not in roots and value in kept and len(support) <= EXACT_LEAVES:
            leaves = sorted(support)
            truth = truth_values(patched, net, leaves, functions)
            match = [place for layout_net, place in kept[value] if layout.support(layout_net) == support
                     and truth_values(layout, layout_net, leaves, functions) == truth]
            if match:
                reused[net] = match[0]
                continue
        copied.add(source[1])
        for direction, input_net in patched.pins[source[1]].values():
            if direction != "OUTPUT":
                stack.append(input_net)
    copied = sorted(copied)

    names = {inst: f"{args.prefix}_{number}" for number, inst in enumerate(copied)}
    net_names = {}

    def source_of(net):
        source = patched.driver.get(net)
        if source is None:
            sys.exit(f"FAIL net {net} of the patched netlist has no driver")
        if source[0] == "port":
            return ["port", source[1]]
        if net in reused:
            return ["leaf"] + list(reused[net])
        _, inst, pin = source
        if inst in names or inst in new_state:
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return ["new", net_names[net]]
        if patched.is_state(inst):
            return ["leaf", inst, pin]
        sys.exit(f"FAIL net {net} is driven by {inst}, which the plan neither copies nor keeps")

    cells = []
    for inst in copied:
        connections = []
        for pin, (direction, net) in sorted(patched.pins[inst].items()):
            if direction == "OUTPUT":
                loads = patched.loads.get(net, [])
                if not loads and net not in (n for d, n in patched.ports.values()):
                    continue
                source_of(net)
                connections.append([pin, "out", net_names[net]])
            else:
                connections.append([pin, "in"] + source_of(net))
        cells.append([names[inst], patched.masters[inst], inst, connections])

    registers = []
    for inst in new_state:
        connections = []
        clock = None
        for pin, (direction, net) in sorted(patched.pins[inst].items()):
            if pin in CLOCK_PINS:
                clock = clock_source(patched, net)
            elif direction == "OUTPUT":
                source_of(net)
                connections.append([pin, "out", net_names[net]])
            else:
                connections.append([pin, "in"] + source_of(net))
        if clock is None:
            sys.exit(f"FAIL new register {inst} has no clock")
        registers.append([inst, patched.masters[inst], list(clock), connections])

    roots = []
    for point in changed:
        inst, pin = point
        if inst in new_state:
            continue
        roots.append([inst, pin] + source_of(patched_points[point]))

    with open(args.plan, "w") as handle:
        handle.write("# generated by eco/discard_plan.py from the frozen and patched synthesized netlists\n")
        handle.write(f"set plan_cells {tcl_list(cells)}\n")
        handle.write(f"set plan_registers {tcl_list(registers)}\n")
        handle.write(f"set plan_roots {tcl_list(roots)}\n")
    with open(args.report, "w") as handle:
        handle.write(f"{len(changed)} changed compare points, {len(new_state)} new registers, {len(copied)} cells copied, {len(reused)} nets of the layout reused\n")
        for inst in new_state:
            handle.write(f"new register {inst} {patched.masters[inst]}\n")
        for inst, pin in changed:
            if inst not in new_state:
                handle.write(f"changed {inst}/{pin}\n")
    print(f"plan: {len(changed)} changed compare points, {len(new_state)} new registers, {len(copied)} cells to copy, {len(reused)} nets of the layout reused")


def tcl_list(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_list(v) for v in value) + "}"
    text = str(value)
    if re.search(r"[\s{}\\$\[\]\"]", text) or text == "":
        return "{" + text + "}"
    return text


if __name__ == "__main__":
    main()
