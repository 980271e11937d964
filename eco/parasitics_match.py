"""Require that a sign-off run's parasitics belong to the layout that a round starts from.

The hold stage of an ECO round reads the parasitics that the 820 MHz sign-off run
extracted. That run's report.json lists the content hash of every input; the DEF
it judged must be the round's start, byte for byte.
"""

import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--def", dest="def_path", required=True, help="the round's start DEF, as the run names it")
    args = parser.parse_args()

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


if __name__ == "__main__":
    main()
