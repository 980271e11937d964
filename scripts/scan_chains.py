"""Trace the scan chains of a placed netlist from scan_in to scan_out.

Each chain is followed from its scan_in bit through buffers, inverters, scan
flops (SI to QN) and the scan ports of instantiated modules whose netlist is
also given, to the scan_out bit of the same index. The run fails on a chain
that breaks, branches, loops or ends on another chain's port, and on a scan
flop or module chain that no chain passes.

    python3 scripts/scan_chains.py --top lathe_gsu --table chains.txt --plusargs chains.f \
        build/lathe_gsu/place.v build/lathe_bank/place.v
"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\dx)")
INVERTER = re.compile(r"^INV")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = parse_module(tokens, position + 1)
            if module.name in modules:
                raise NetlistError(f"module {module.name} defined twice")
            modules[module.name] = module
    return modules


def statement(tokens, position):
    end = position
    while tokens[end] != ";":
        end += 1
    return tokens[position:end], end + 1


def parse_module(tokens, position):
    module = Module(tokens[position])
    _, position = statement(tokens, position)
    while tokens[position] != "endmodule":
        words, position = statement(tokens, position)
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            width = 1
            rest = words[1:]
            if rest and rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                module.widths[name] = width
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            equal = words.index("=")
            module.aliases.append((expression(words[1:equal], module), expression(words[equal + 1:], module)))
        else:
            module.instances[words[1]] = (head, connections(words[2:], module))
    return module, position + 1


def expression(words, module):
    """Bits of a connection, least significant first."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        item = []
        depth = 0
        for word in words[1:-1]:
            if word == "," and depth == 0:
                bits = expression(item, module) + bits
                item = []
                continue
            depth += word == "{"
            depth -= word == "}"
            item.append(word)
        return expression(item, module) + bits
    if "'" in words[0]:
        digits = words[0].split("'")[1][1:].replace("_", "")
        return [f"const_{digit}" for digit in reversed(digits)]
    name = words[0]
    if len(words) == 4 and words[1] == "[":
        return [f"{name}[{words[2]}]"]
    width = module.widths.get(name, 1)
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def connections(words, module):
    pins = {}
    index = 1
    while index < len(words) - 1:
        if words[index] == ".":
            pin = words[index + 1]
            depth = 0
            start = index + 3
            end = start
            while depth > 0 or words[end] != ")":
                depth += words[end] == "("
                depth -= words[end] == ")"
                end += 1
            pins[pin] = expression(words[start:end], module)
            index = end + 1
        else:
            index += 1
    return pins


class Nets:
    """Union of nets joined by assign statements."""

    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def trace_module(name, modules, traced):
    if name in traced:
        return traced[name]
    module = modules[name]
    nets = Nets()
    for left, right in module.aliases:
        for left_bit, right_bit in zip(left, right):
            nets.join(left_bit, right_bit)

    loads = {}
    for instance, (cell, pins) in module.instances.items():
        if SCAN_FLOP.match(cell):
            entries = [("SI", 0)]
        elif BUFFER.match(cell) or INVERTER.match(cell):
            entries = [("A", 0)]
        elif cell in modules and "scan_in" in modules[cell].ports:
            entries = [("scan_in", index) for index in range(len(pins.get("scan_in", [])))]
        else:
            continue
        for pin, index in entries:
            bits = pins.get(pin)
            if bits is None:
                raise NetlistError(f"{name}: {instance} ({cell}) has no {pin} connection")
            loads.setdefault(nets.find(bits[index]), []).append((instance, cell, pin, index))
    outputs = {}
    for bit in expression(["scan_out"], module):
        outputs.setdefault(nets.find(bit), []).append(int(BIT.match(bit).group(2)) if "[" in bit else 0)

    def endpoints(net, path):
        """Scan inputs and scan ports that a net reaches through buffers and inverters."""
        net = nets.find(net)
        found = [("port", index, path) for index in outputs.get(net, [])]
        for instance, cell, pin, index in loads.get(net, []):
            if pin == "A":
                output = module.instances[instance][1].get("Y")
                if output:
                    found += endpoints(output[0], path + [INVERTER.match(cell) is not None])
            else:
                found.append((instance, index, path))
        return found

    chains = []
    flops = {instance for instance, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    blocks = {
        (instance, index)
        for instance, (cell, pins) in module.instances.items()
        if cell in modules and "scan_in" in modules[cell].ports
        for index in range(len(pins["scan_in"]))
    }
    passed = set()
    inputs = expression(["scan_in"], module)
    if not inputs or "scan_in" not in module.ports:
        raise NetlistError(f"{name}: no scan_in port")
    for chain, start in enumerate(inputs):
        net = start
        length = 0
        inverters = 0
        buffers = 0
        segments = []
        previous = f"scan_in[{chain}]"
        while True:
            found = endpoints(net, [])
            if not found:
                raise NetlistError(f"{name}: chain {chain} breaks after {previous}")
            if len(found) > 1:
                names = ", ".join(str(item[0]) if item[0] != "port" else f"scan_out[{item[1]}]" for item in found)
                raise NetlistError(f"{name}: chain {chain} branches after {previous} to {names}")
            target, index, path = found[0]
            inverters += sum(path)
            buffers += len(path) - sum(path)
            if target == "port":
                if index != chain:
                    raise NetlistError(f"{name}: chain {chain} ends on scan_out[{index}]")
                break
            if (target, index) in passed:
                raise NetlistError(f"{name}: chain {chain} loops at {target}")
            passed.add((target, index))
            cell, pins = module.instances[target]
            if target in flops:
                length += 1
                inverters += 1
                net = pins["QN"][0]
                if not segments or segments[-1][0] != "flops":
                    segments.append(["flops", 0])
                segments[-1][1] += 1
            else:
                inner = trace_module(cell, modules, traced)[index]
                length += inner["length"]
                inverters += inner["inverters"]
                buffers += inner["buffers"]
                net = pins["scan_out"][index]
                segments.append([f"{target}:{index}", inner["length"]])
            previous = target if target in flops else f"{target} scan_out[{index}]"
        chains.append({"length": length, "inverters": inverters, "buffers": buffers, "segments": segments})

    missed = sorted(flops - {target for target, _ in passed})
    if missed:
        raise NetlistError(f"{name}: {len(missed)} scan flops on no chain, first {missed[0]}")
    missed = sorted(blocks - passed)
    if missed:
        raise NetlistError(f"{name}: {missed[0][0]} scan_in[{missed[0][1]}] is on no chain")
    traced[name] = chains
    return chains


def check_bank_order(chains):
    """Chain i of the top passes both chains of u_bank<i>, and no other bank."""
    for chain, entry in enumerate(chains):
        banks = [segment for segment, _ in entry["segments"] if segment != "flops"]
        expected = [f"u_bank{chain}:0", f"u_bank{chain}:1"] if chain < 8 else []
        if banks != expected:
            raise NetlistError(f"chain {chain} passes {banks or 'no bank'}, not {expected or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--plusargs", required=True, help="simulator plusargs to write")
    parser.add_argument("--bank-order", action="store_true", help="chain i must pass u_bank<i>")
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        chains = trace_module(arguments.top, modules, {})
        if arguments.bank_order:
            check_bank_order(chains)
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    with open(arguments.table, "w") as table:
        table.write("chain flops inversions buffers output segments\n")
        for chain, entry in enumerate(chains):
            polarity = "inverted" if entry["inverters"] % 2 else "true"
            segments = " ".join(f"{segment}={length}" for segment, length in entry["segments"])
            table.write(f"{chain} {entry['length']} {entry['inverters']} {entry['buffers']} {polarity} {segments}\n")
    with open(arguments.plusargs, "w") as plusargs:
        plusargs.write(f"+scan_chains={len(chains)}\n")
        for chain, entry in enumerate(chains):
            plusargs.write(f"+scan_length_{chain}={entry['length']}\n")
            plusargs.write(f"+scan_invert_{chain}={entry['inverters'] % 2}\n")
    flops = sum(entry["length"] for entry in chains)
    print(f"PASS {len(chains)} chains, {flops} flops, longest {max(entry['length'] for entry in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
