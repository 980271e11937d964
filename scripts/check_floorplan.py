"""Check a placed lathe_bank against its floorplan and scan targets.

Run it under OpenROAD's Python, which has the odb module:

    openroad -python -exit scripts/check_floorplan.py build/lathe_bank/place.def
"""

import argparse
import os
import re
import sys

import odb

LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]
PARAMETER_SRAM = "fakeram_256x128"
ACCUMULATOR_SRAM = "fakeram_256x64"
EDGES = [
    (re.compile(r"^(req_|cmd_|sts_|clk$|rst_n$)"), "west"),
    (re.compile(r"^rsp_"), "east"),
    (re.compile(r"^scan_"), "south"),
]
TOP_LAYER = 6


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--utilization", type=float, default=54.0, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="in percent points")
    parser.add_argument("--halo", type=float, default=2.0, help="keep-out around each SRAM in um")
    parser.add_argument("--band", type=float, default=84.3, help="height of the SRAM band in um")
    parser.add_argument("--free", type=float, default=5.0, help="least free height above and below the band in um")
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=1,
                        help="Adam lanes: 2 puts an accumulator column at each end of the band")
    return parser.parse_args()


def load(def_file):
    if not os.path.isfile(def_file):
        raise SystemExit(f"FAIL cannot read {def_file}")
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("FAIL FLOW_HOME is not set, so the kit's LEF files cannot be found")
    db = odb.dbDatabase.create()
    for name in LEFS:
        path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", name)
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL cannot read {path}")
        odb.read_lef(db, path)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL cannot read {def_file}")
    return chip.getBlock()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_utilization(block, args, dbu, findings):
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = 100.0 * area / core_area
    print(f"utilization {utilization:.2f}% of a core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    if abs(utilization - args.utilization) > args.tolerance:
        findings.append(f"utilization {utilization:.2f}% is not within {args.tolerance} of {args.utilization}%")


def check_srams(block, args, dbu, findings):
    core = box_um(block.getCoreArea(), dbu)
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    kinds = [inst.getMaster().getName() for inst in srams]
    if kinds.count(PARAMETER_SRAM) != 4 or kinds.count(ACCUMULATOR_SRAM) != 4:
        findings.append(f"expected four SRAMs of each kind, found {sorted(kinds)}")
        return srams
    for inst in srams:
        box = box_um(inst.getBBox(), dbu)
        if inst.getOrient() not in ("R0", "MY"):
            findings.append(f"SRAM {inst.getName()} is not upright ({inst.getOrient()})")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            findings.append(f"SRAM {inst.getName()} lies outside the core")

    # one band with free rows above and below it
    bottom = min(box_um(inst.getBBox(), dbu)[1] for inst in srams)
    top = max(box_um(inst.getBBox(), dbu)[3] for inst in srams)
    if top - bottom > args.band + 0.01:
        findings.append(f"SRAMs span {top - bottom:.2f} um, more than the band of {args.band} um")
    if bottom - core[1] < args.free or core[3] - top < args.free:
        findings.append(f"less than {args.free} um free below ({bottom - core[1]:.2f}) or above ({core[3] - top:.2f}) the band")

    # columns west to east: accumulator SRAMs first, then back-to-back pairs with pins outward
    columns = {}
    for inst in srams:
        columns.setdefault(inst.getBBox().xMin(), []).append(inst)
    order = [columns[x] for x in sorted(columns)]
    kinds = [{inst.getMaster().getName() for inst in column} for column in order]
    if args.lanes == 2:
        return check_two_lane_columns(order, kinds, srams, args, dbu, findings, bottom, top)
    if kinds != [{ACCUMULATOR_SRAM}] * 2 + [{PARAMETER_SRAM}] * 4:
        findings.append(f"SRAM columns west to east are {[sorted(kind) for kind in kinds]}")
        return srams
    for index in range(0, len(order), 2):
        west, east = order[index], order[index + 1]
        if any(inst.getOrient() != "R0" for inst in west) or any(inst.getOrient() != "MY" for inst in east):
            findings.append(f"SRAM pair {[inst.getName() for inst in west + east]} does not face outward (R0 west, MY east)")
        gap = (east[0].getBBox().xMin() - west[0].getBBox().xMax()) / dbu
        if gap > 2 * args.halo:
            findings.append(f"SRAM pair {west[0].getName()} and {east[0].getName()} is {gap:.2f} um apart, not back to back")
    print(f"SRAMs: {len(srams)} in a band from {bottom:.2f} to {top:.2f} um")
    return srams


def check_two_lane_columns(order, kinds, srams, args, dbu, findings, bottom, top):
    # accumulators of one lane, two parameter pairs back to back with pins outward, the other lane's accumulators
    if kinds != [{ACCUMULATOR_SRAM}] + [{PARAMETER_SRAM}] * 4 + [{ACCUMULATOR_SRAM}]:
        findings.append(f"SRAM columns west to east are {[sorted(kind) for kind in kinds]}")
        return srams
    lanes = [order[0] + order[1] + order[2], order[3] + order[4] + order[5]]
    for lane, pairs in zip(lanes, ({0, 2}, {1, 3})):
        found = set()
        for inst in lane:
            match = re.search(r"gen_pair\\?\[(\d)\\?\]", inst.getName())
            found.add(int(match.group(1)) if match else None)
        if found != pairs:
            findings.append(f"the SRAMs of pairs {sorted(pairs)} are not on one side of the lookup channel: {sorted(inst.getName() for inst in lane)}")
    if any(inst.getOrient() != "MY" for inst in order[0]) or any(inst.getOrient() != "R0" for inst in order[-1]):
        findings.append("the accumulator columns do not face the lanes' channels (MY west, R0 east)")
    for index in (1, 3):
        west, east = order[index], order[index + 1]
        if any(inst.getOrient() != "R0" for inst in west) or any(inst.getOrient() != "MY" for inst in east):
            findings.append(f"SRAM pair {[inst.getName() for inst in west + east]} does not face outward (R0 west, MY east)")
        gap = (east[0].getBBox().xMin() - west[0].getBBox().xMax()) / dbu
        if gap > 2 * args.halo:
            findings.append(f"SRAM pair {west[0].getName()} and {east[0].getName()} is {gap:.2f} um apart, not back to back")
    print(f"SRAMs: {len(srams)} in a band from {bottom:.2f} to {top:.2f} um")
    return srams


def check_halos(block, srams, args, dbu, findings):
    keepouts = []
    for inst in srams:
        box = box_um(inst.getBBox(), dbu)
        keepouts.append((inst.getName(), (box[0] - args.halo, box[1] - args.halo, box[2] + args.halo, box[3] + args.halo)))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        for name, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append(f"{inst.getName()} in the halo of {name}")
    if intruders:
        findings.append(f"{len(intruders)} cells inside SRAM halos, such as {intruders[:5]}")


def check_pins(block, dbu, findings):
    die = box_um(block.getDieArea(), dbu)
    buses = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            findings.append(f"port {name} has no pin")
            continue
        box = box_um(pins[0].getBBox(), dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        wanted = next((side for pattern, side in EDGES if pattern.search(name)), None)
        if wanted is None:
            findings.append(f"port {name} belongs to no interface")
        elif edge != wanted:
            findings.append(f"port {name} is on the {edge} edge, not the {wanted} edge")
        for shape in pins[0].getBoxes():
            if shape.getTechLayer().getRoutingLevel() > TOP_LAYER:
                findings.append(f"port {name} is on {shape.getTechLayer().getName()}")
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            along = x if edge in ("south", "north") else y
            buses.setdefault(match.group(1), []).append((int(match.group(2)), along))
        if name == "clk" and abs(y - (die[1] + die[3]) / 2) > 1.0:
            findings.append(f"clk is {y:.2f} um up the west edge, not at its middle")
    for bus, bits in buses.items():
        positions = [along for _, along in sorted(bits)]
        if positions != sorted(positions) and positions != sorted(positions, reverse=True):
            findings.append(f"bits of {bus} are not in order along their edge")


def check_layers(block, findings):
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > TOP_LAYER:
                    high.add(layer.getName())
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        code = decoder.next()
        while code != odb.dbWireDecoder.END_DECODE:
            if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer()
                if layer.getRoutingLevel() > TOP_LAYER:
                    high.add(layer.getName())
            elif code == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
                if layer.getRoutingLevel() > TOP_LAYER:
                    high.add(layer.getName())
            code = decoder.next()
    if high:
        findings.append(f"wires above M{TOP_LAYER}: {sorted(high)}")


def next_scan_cells(net, seen):
    """SI pins and ports reached from a net through buffers and inverters."""
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF"):
                if iterm.getMTerm().getName() == "SI":
                    found.append(("flop", inst))
                continue
            signals = [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
            outputs = [term for term in signals if term.isOutputSignal()]
            if len(signals) == 2 and len(outputs) == 1 and outputs[0].getNet() is not None:
                stack.append(outputs[0].getNet())
    return found


def check_scan(block, chains, findings):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    chained = set()
    for chain in range(chains):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            findings.append(f"scan_in[{chain}] drives nothing")
            continue
        net = start.getNet()
        length = 0
        while True:
            found = next_scan_cells(net, set())
            if len(found) != 1:
                findings.append(f"chain {chain} forks or breaks after {length} flops: {[(kind, item if kind == 'port' else item.getName()) for kind, item in found][:4]}")
                break
            kind, item = found[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    findings.append(f"chain {chain} ends at {item}")
                break
            if item.getName() in chained:
                findings.append(f"chain {chain} loops at {item.getName()}")
                break
            chained.add(item.getName())
            length += 1
            net = item.findITerm("QN").getNet()
            if net is None:
                findings.append(f"chain {chain} stops at {item.getName()}, whose QN is open")
                break
        print(f"scan chain {chain}: {length} flops")
    missing = flops - chained
    if missing:
        findings.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:5]}")


def main():
    args = parse_arguments()
    block = load(args.def_file)
    dbu = block.getDefUnits()
    findings = []
    check_utilization(block, args, dbu, findings)
    srams = check_srams(block, args, dbu, findings)
    check_halos(block, srams, args, dbu, findings)
    check_pins(block, dbu, findings)
    check_layers(block, findings)
    check_scan(block, args.chains, findings)
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        sys.exit(1)
    print("PASS floorplan and scan targets")


if __name__ == "__main__":
    main()
