#!/usr/bin/env python3
"""Static IR drop of the bank and the top added per rail, from each level's sign-off report."""

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0
# each level's share of the limit
SHARE_PCT = {"lathe_bank": 1.0, "lathe_gsu": 2.0}
CORNER = "SS"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def drops(path, level):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    # a revision's run is named LEVEL-VARIANT
    name = report.get("name") or ""
    if name != level and not name.startswith(level + "-"):
        fail(f"{path} is the report of {name or 'nothing'}, not {level}")
    variant = name[len(level):]
    checks = report.get("checks", {})

    # one item a supply net: drop/NET, its text starting with the drop in percent
    ir = checks.get("ir")
    if ir is None:
        fail(f"{path} has no ir check")
    found = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if name.startswith("drop/") and match:
            found[name[len("drop/"):]] = float(match.group(1))
    if not found:
        fail(f"{path} gives no static drop per net (ir check {ir.get('status')})")

    # the drop is taken at the power of this corner
    totals = [item.get("text", "") for item in checks.get("power", {}).get("items", []) if item.get("name") == "total"]
    match = re.search(r"\bcorner (\S+)", totals[0]) if len(totals) == 1 else None
    if match is None or match.group(1) != CORNER:
        fail(f"{path} does not give the power at corner {CORNER}")
    return found, variant


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bank_report", help="report.json of the whole sign-off run of lathe_bank")
    parser.add_argument("top_report", help="report.json of the whole sign-off run of lathe_gsu")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest sum per rail in percent")
    args = parser.parse_args()

    bank, bank_variant = drops(args.bank_report, "lathe_bank")
    top, top_variant = drops(args.top_report, "lathe_gsu")
    if bank_variant != top_variant:
        fail(f"the reports are of different revisions: lathe_bank{bank_variant} and lathe_gsu{top_variant}")
    if set(bank) != set(top):
        fail(f"the levels name different rails: lathe_bank {sorted(bank)}, lathe_gsu {sorted(top)}")

    findings = []
    for rail in sorted(bank):
        total = bank[rail] + top[rail]
        print(f"{rail}: lathe_bank {bank[rail]:.3f}% (share {SHARE_PCT['lathe_bank']:.1f}%)"
              f" + lathe_gsu {top[rail]:.3f}% (share {SHARE_PCT['lathe_gsu']:.1f}%)"
              f" = {total:.3f}% (at most {args.limit:g}%)")
        for level, drop in (("lathe_bank", bank[rail]), ("lathe_gsu", top[rail])):
            if drop > SHARE_PCT[level]:
                findings.append(f"{rail} drops {drop:.3f}% in {level}, more than its share of {SHARE_PCT[level]:.1f}%")
        if total > args.limit:
            findings.append(f"{rail} drops {total:.3f}% over both levels, more than {args.limit:g}%")
    if findings:
        fail("; ".join(findings))
    print(f"PASS static IR drop over both levels at {CORNER}")


if __name__ == "__main__":
    main()
