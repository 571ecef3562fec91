#!/usr/bin/env python3

import argparse
import re
import sys

# Physical-only cells carry no logic and stay out of the count.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL|SRAM))\s+\S")


def count(netlist):
    totals = {}
    with open(netlist) as stream:
        for line in stream:
            match = CELL.match(line)
            if not match or PHYSICAL.match(match.group(1)):
                continue
            totals[match.group(2)] = totals.get(match.group(2), 0) + 1
    return totals


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    totals = count(args.netlist)
    cells = sum(totals.values())
    if cells == 0:
        print(f"FAIL: no standard cells found in {args.netlist}")
        return 1
    for flavour in ("R", "L", "SL", "SRAM"):
        number = totals.get(flavour, 0)
        print(f"{flavour:5s} {number:8d} {100.0 * number / cells:6.2f}%")
    share = 100.0 * totals.get("SL", 0) / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}: SLVT {share:.2f}% of {cells} cells (limit {args.limit}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
