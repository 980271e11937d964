"""Require that the parasitics that a hold stage reads belong to its layout.

The hold stage of a timing ECO round reads the parasitics that the 820 MHz
sign-off run extracted. That run's report.json lists the content hash of every
input; the DEF it judged must be the round's start, byte for byte. The hold stage
of the discard revision reads the flow's own extraction of the patched DEF, whose
stamp holds the hash of the DEF that it extracted.
"""

import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--report", help="the sign-off run's report.json")
    source.add_argument("--stamp", help="the extraction's stamp: the hash and path of the DEF it extracted")
    parser.add_argument("--def", dest="def_path", required=True, help="the round's start DEF, as the run names it")
    args = parser.parse_args()

    if args.stamp:
        check_stamp(args.stamp, args.def_path)
        return

    try:
        with open(args.report) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL {args.report}: no list of inputs ({error})")
    if args.def_path not in inputs:
        sys.exit(f"FAIL {args.report}: the run did not read {args.def_path}")
    with open(args.def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if inputs[args.def_path] != digest:
        sys.exit(f"FAIL {args.report}: the run judged another {args.def_path}; run its sign-off again")
    print(f"PASS {args.report} judged {args.def_path} as it is now")


def check_stamp(stamp, def_path):
    try:
        with open(stamp) as handle:
            fields = handle.read().split()
    except OSError as error:
        sys.exit(f"FAIL {stamp}: {error}")
    if len(fields) != 2 or len(fields[0]) != 64:
        sys.exit(f"FAIL {stamp}: not a hash and a path")
    if fields[1] != def_path:
        sys.exit(f"FAIL {stamp}: the extraction read {fields[1]}, not {def_path}")
    with open(def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if fields[0] != digest:
        sys.exit(f"FAIL {stamp}: {def_path} changed after its extraction; extract it again")
    print(f"PASS {stamp} extracted {def_path} as it is now")


if __name__ == "__main__":
    main()
