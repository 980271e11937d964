#!/usr/bin/env python3
import json
import os
import re
import sys

CORNERS = ["ss", "tt", "ff"]
SUPPLY_VOLTS = 0.63
TRANSITION_PS = 20.0
# hold uncertainty of ring_clk in the constraints, ps
RING_HOLD_UNCERTAINTY_PS = 8.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def templates(text):
    """index_1 of each lookup table template, by name."""
    found = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]+)"\s*\)', body)
        if index:
            found[name] = [float(value) for value in index.group(1).split(",")]
    return found


def tree_path(text, pin, kind, tables):
    """cell_rise of the pin's min or max clock tree path at the transition."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        start = text.find(f"pin({pin})")
    if start < 0:
        fail(f"no pin {pin} in the model")
    block = text[start:start + 20000]
    match = re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*"
                      r'values\s*\(\s*"([^"]+)"' % kind, block)
    if not match:
        fail(f"no {kind}_clock_tree_path cell_rise at {pin}")
    template, values = match.group(1), [float(value) for value in match.group(2).split(",")]
    if template not in tables:
        fail(f"no index_1 for template {template}")
    index = tables[template]
    # the library's time unit is 1 ps or 1 ns
    unit = 1.0 if re.search(r'time_unit\s*:\s*"1ps"', text) else 1000.0
    points = [value * unit for value in index]
    target = TRANSITION_PS
    if len(points) != len(values) or not points[0] <= target <= points[-1]:
        fail(f"{pin} {kind}: table does not reach {target} ps")
    for low in range(len(points) - 1):
        if points[low] <= target <= points[low + 1]:
            share = (target - points[low]) / (points[low + 1] - points[low])
            return (values[low] + share * (values[low + 1] - values[low])) * unit
    fail(f"{pin} {kind}: no interval")


def table_values(group, names):
    """every value of the named tables in one timing group"""
    found = []
    for name in names:
        for body in re.findall(r"\b%s\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(([^;]*?)\)\s*;" % name, group, re.S):
            numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", body)
            if not numbers:
                fail(f"empty {name} table")
            found += [float(number) for number in numbers]
    return found


def ring_limit(text):
    """least ring_clk to ring_out_* delay, most hold at ring_in_*, in ps"""
    outputs, holds = [], []
    chunks = re.split(r'(?=\bpin\s*\(\s*"?[\w\[\]]+"?\s*\))', text)
    for chunk in chunks:
        name = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', chunk)
        if not name or not name.group(1).startswith(("ring_out_", "ring_in_")):
            continue
        for group in chunk.split("timing()")[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not related or not kind or related.group(1) != "ring_clk":
                continue
            if name.group(1).startswith("ring_out_") and kind.group(1) == "rising_edge":
                outputs += table_values(group, ["cell_rise", "cell_fall"])
            elif name.group(1).startswith("ring_in_") and kind.group(1) == "hold_rising":
                holds += table_values(group, ["rise_constraint", "fall_constraint"])
    if not outputs or not holds:
        fail("no ring_clk arcs at ring_out_* or no hold checks at ring_in_* in the FF model")
    return min(outputs), max(holds)


def main():
    if len(sys.argv) != 5:
        fail("usage: handoff_clock.py ENGINE_VIEWS BANK_VIEWS ARRIVALS SIGNOFF_REPORT")
    engine_views, bank_views, arrivals, report = sys.argv[1:]
    lines = ["engine insertion delay, rising edge at a 20 ps transition (ps)",
             "corner clk_min clk_max ring_clk_min ring_clk_max"]
    for corner in CORNERS:
        text = read(os.path.join(engine_views, f"lathe_gsu_{corner}.lib"))
        tables = templates(text)
        figures = [tree_path(text, pin, kind, tables) for pin in ("clk", "ring_clk") for kind in ("min", "max")]
        lines.append(corner.upper() + " " + " ".join(f"{value:.1f}" for value in figures))
        if corner == "ff":
            ring_output, ring_hold = ring_limit(text)

    lines += ["", "ring_clk between neighbouring engines, FF model, every table entry (ps)",
              f"least clock-to-output {ring_output:.1f}, most hold {ring_hold:.1f}, "
              f"hold uncertainty {RING_HOLD_UNCERTAINTY_PS:.1f}: the receiver's ring_clk may arrive at most "
              f"{ring_output - ring_hold - RING_HOLD_UNCERTAINTY_PS:.1f} after the sender's"]

    lines += ["", "mean clock arrival at sign-off's reference registers (ps)", "corner clk ring_clk"]
    for corner in CORNERS:
        found = {}
        for line in read(os.path.join(arrivals, f"{corner.upper()}.txt")).splitlines():
            words = line.split()
            if len(words) != 4 or words[0] != corner.upper() or words[1] not in ("clk", "ring_clk"):
                fail(f"arrival line not understood: {line}")
            found[words[1]] = float(words[2])
        if set(found) != {"clk", "ring_clk"}:
            fail(f"{corner}: arrivals of {sorted(found)} only")
        lines.append(f"{corner.upper()} {found['clk']:.1f} {found['ring_clk']:.1f}")

    lines += ["", "bank register clock arrival, ideal clk at the bank's pin (ps)", "corner mean earliest latest"]
    for corner in CORNERS:
        text = read(os.path.join(bank_views, f"lathe_bank_{corner}_clock.txt")).strip()
        match = re.fullmatch(r"corner (\w+) sinks (\d+) mean ([-0-9.]+) earliest ([-0-9.]+) latest ([-0-9.]+)", text)
        if not match or match.group(1) != corner:
            fail(f"bank arrival file of {corner} not understood: {text}")
        lines.append(f"{corner.upper()} {float(match.group(3)):.1f} {float(match.group(4)):.1f} "
                     f"{float(match.group(5)):.1f}")

    try:
        power = float(json.loads(read(report))["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"no power_mw in {report}: {error}")
    lines += ["", "supply at SS", f"power {power:.1f} mW, current in VDD and in VSS "
              f"{power / SUPPLY_VOLTS:.1f} mA at {SUPPLY_VOLTS} V"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
