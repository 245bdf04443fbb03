#!/usr/bin/env python3
"""SLVT share of the cells of a netlist"""

import argparse
import re
import sys

NAME = "slvt_share"
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\\?\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/blowhole_duc_final.v")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
    args = parser.parse_args()

    print(f"{NAME}: reading {args.netlist}", flush=True)
    try:
        with open(args.netlist) as stream:
            text = stream.read()
    except OSError as error:
        print(f"{NAME}: FAIL (could not run: {error})", flush=True)
        return 1

    # Count logic cells by threshold voltage; tap and decap cells carry no logic
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    for match in INSTANCE.finditer(text):
        if PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            counts[match.group(2)] += 1
    total = sum(counts.values())
    print(f"{NAME}: {counts['R']} RVT, {counts['L']} LVT and {counts['SL']} SLVT cells, "
          f"{physical} tap and decap cells left out", flush=True)
    if total == 0:
        print(f"{NAME}: FAIL (no standard cells found in {args.netlist})", flush=True)
        return 1

    share = 100.0 * counts["SL"] / total
    passed = share <= args.limit
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} SLVT {share:.1f}% of {total} cells "
          f"({counts['SL']}), limit {args.limit:.0f}%", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
