#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of one level, from its netlist or DEF."""

import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 32.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {
    "assign", "wire", "input", "output", "inout", "reg", "tri", "supply0", "supply1", "parameter",
    "localparam", "defparam", "specify", "endspecify", "function", "endfunction", "task", "endtask",
}
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + IDENTIFIER + r"\s*(#\s*\(.*?\)\s*)?" + IDENTIFIER + r"\s*(\[[^\]]*\]\s*)?\(", re.S)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def strip_comments(text):
    # escaped identifiers may hold slashes, so they are matched first and kept
    pattern = re.compile(r"(\\\S+\s)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
    return pattern.sub(lambda match: match.group(1) or " ", text)


def verilog_cells(text, top):
    modules = {}
    for match in re.finditer(r"\bmodule\s+" + IDENTIFIER + r"(.*?)\bendmodule\b", strip_comments(text), re.S):
        instances = collections.Counter()
        for statement in match.group(2).split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(1)] += 1
        modules[match.group(1)] = instances
    if not modules:
        fail("no module in the netlist")

    if top is None:
        used = {name for instances in modules.values() for name in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"cannot tell the top module among {sorted(tops)}; give --top")
        top = tops[0]
    if top not in modules:
        fail(f"no module {top} in the netlist")

    # every instance of a submodule counts its cells again
    totals = {}

    def expand(name, path):
        if name in path:
            fail(f"module {name} instantiates itself")
        if name not in totals:
            cells = collections.Counter()
            for child, count in modules[name].items():
                if child in modules:
                    for cell, inner in expand(child, path | {name}).items():
                        cells[cell] += count * inner
                else:
                    cells[child] += count
            totals[name] = cells
        return totals[name]

    return top, expand(top, frozenset())


def def_cells(text):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if design is None or section is None:
        fail("no DESIGN or COMPONENTS section in the DEF")
    cells = collections.Counter()
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        fail(f"the DEF declares {section.group(1)} components and lists {len(entries)}")
    for _, master in entries:
        cells[master] += 1
    return design.group(1), cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file", help="final netlist (.v) or DEF (.def) of the level")
    parser.add_argument("--top", help="top module of a netlist; by default the one that no other module instantiates")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.file):
        fail(f"cannot read {args.file}")
    with open(args.file, errors="replace") as handle:
        text = handle.read()
    if args.file.endswith(".def"):
        level, cells = def_cells(text)
    else:
        level, cells = verilog_cells(text, args.top)

    # taps and fill are left out, and so are macros and hardened blocks
    by_vt = collections.Counter()
    for master, count in cells.items():
        match = STANDARD_CELL.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            by_vt[match.group(1)] += count
    total = sum(by_vt.values())
    if total == 0:
        fail(f"{level} has no standard cell in {args.file}")
    share = 100.0 * by_vt["SL"] / total
    print(f"{level}: {total} standard cells, {by_vt['R']} RVT, {by_vt['L']} LVT, {by_vt['SL']} SLVT")
    if share > args.limit:
        fail(f"{level}: SLVT share {share:.2f}% is above {args.limit:g}%")
    print(f"PASS {level}: SLVT share {share:.2f}% (at most {args.limit:g}%)")


if __name__ == "__main__":
    main()
