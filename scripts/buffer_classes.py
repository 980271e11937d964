#!/usr/bin/env python3
"""Buffers of the top by class, from its final netlist.

Each buffer that hold repair (instance names hold*) or the repair on global routes
(load_slew*) inserted is put in a class by what starts its chain of buffers and what
the chain reaches: an input port, an output port, a scan pin of a bank, another pin of
a bank, or registers and logic of the top alone.

usage: buffer_classes.py TOP_NETLIST BANK_LEF
Fails on a netlist line it cannot read, an unknown cell pin direction or no buffer.
"""
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "CO", "S"}
PREFIXES = {"hold": "hold", "load_slew": "repair on global routes"}
CLASSES = ["input ports", "output ports", "scan hops between banks and top", "top to bank",
           "bank to top", "inside the top"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def bank_directions(lef):
    directions = {}
    pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[re.sub(r"\[\d+\]$", "", pin)] = words[1]
                pin = None
    if not directions:
        fail(f"no pin directions in {lef}")
    return directions


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for kind, rng, names in re.findall(r"\b(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if rng:
                msb, lsb = (int(x) for x in re.findall(r"-?\d+", rng))
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"cannot read netlist statement: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                if not net.endswith("}"):
                    fail(f"cannot read the connection of {name}/{pin}: {net[:60]}")
                for index, bit in enumerate(net[1:-1].split(",")):
                    if bit.strip():
                        connections[f"{pin}#{index}"] = bit.strip()
            elif net:
                connections[pin] = net
        instances[name] = (cell, connections)
    return ports, instances


def main():
    if len(sys.argv) != 3:
        fail("usage: buffer_classes.py TOP_NETLIST BANK_LEF")
    bank_pins = bank_directions(sys.argv[2])
    ports, instances = read_netlist(sys.argv[1])
    drivers = {}
    loads = defaultdict(list)
    for name, kind in ports.items():
        if kind == "input":
            drivers[name] = ("port", name, None)
        else:
            loads[name].append(("port", name, None))
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            net = net.strip()
            pin = pin.split("#")[0]
            if cell == "lathe_bank":
                direction = bank_pins.get(pin)
                if direction is None:
                    fail(f"bank pin {pin} has no direction in the LEF")
                out = direction == "OUTPUT"
            else:
                out = pin in OUTPUT_PINS
            if out:
                drivers[net] = ("cell", name, pin)
            else:
                loads[net].append(("cell", name, pin))

    def is_buffer(name):
        return instances[name][0].startswith("BUF")

    def output_net(name):
        return instances[name][1].get("Y")

    def input_net(name):
        return instances[name][1].get("A")

    def source(name):
        seen = set()
        while True:
            net = input_net(name)
            kind, driver, pin = drivers.get(net, ("none", None, None))
            if kind == "cell" and is_buffer(driver) and driver not in seen:
                seen.add(driver)
                name = driver
                continue
            return kind, driver, pin

    def sinks(name):
        found, stack, seen = [], [name], set()
        while stack:
            current = stack.pop()
            for kind, load, pin in loads.get(output_net(current), []):
                if kind == "cell" and is_buffer(load) and load not in seen:
                    seen.add(load)
                    stack.append(load)
                else:
                    found.append((kind, load, pin))
        return found

    counts = {label: defaultdict(int) for label in PREFIXES.values()}
    total = 0
    for name, (cell, connections) in instances.items():
        prefix = next((p for p in PREFIXES if name.lstrip("\\").startswith(p)), None)
        if prefix is None or not cell.startswith("BUF"):
            continue
        total += 1
        kind, driver, pin = source(name)
        ends = sinks(name)
        bank = lambda k, n: k == "cell" and instances[n][0] == "lathe_bank"
        if kind == "port":
            group = "input ports"
        elif any(k == "port" for k, _, _ in ends):
            group = "output ports"
        elif (bank(kind, driver) and pin.startswith("scan")) or \
                any(bank(k, n) and p.startswith("scan") for k, n, p in ends):
            group = "scan hops between banks and top"
        elif any(bank(k, n) for k, n, _ in ends):
            group = "top to bank"
        elif bank(kind, driver):
            group = "bank to top"
        else:
            group = "inside the top"
        counts[PREFIXES[prefix]][group] += 1
    if total == 0:
        fail(f"no hold or repair buffer in {sys.argv[1]}")
    print(f"{'class':34s} {'hold':>6s} {'repair on global routes':>24s}")
    for group in CLASSES:
        print(f"{group:34s} {counts['hold'][group]:6d} {counts['repair on global routes'][group]:24d}")
    print(f"{'total':34s} {sum(counts['hold'].values()):6d} {sum(counts['repair on global routes'].values()):24d}")


if __name__ == "__main__":
    main()
