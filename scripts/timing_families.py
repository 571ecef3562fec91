#!/usr/bin/env python3
"""Group the failing setup endpoints of a summary report by startpoint and endpoint unit."""
import argparse
import collections
import re
import sys


def unit(pin):
    parts = pin.split("/")
    if len(parts) == 1:
        return "port " + pin
    name = "/".join(parts[:-2]) if len(parts) > 2 else parts[0]
    return re.sub(r"\[\d+\]", "[*]", name) or "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="report_checks -format summary output")
    args = parser.parse_args()

    rows = []
    no_paths = False
    with open(args.summary) as stream:
        for line in stream:
            if line.strip() == "No paths found.":
                no_paths = True
            words = line.split()
            if len(words) == 5 and words[1].startswith("(") and words[3].startswith("("):
                rows.append((words[0], words[2], float(words[4])))
            elif len(words) == 4 and words[1].startswith("("):
                rows.append((words[0], words[2], float(words[3])))
    if no_paths and not rows:
        print("0 failing endpoints")
        return
    if not rows:
        sys.exit(f"no paths read from {args.summary}")

    count = collections.Counter()
    worst = {}
    for start, end, slack in rows:
        key = (unit(start), unit(end))
        count[key] += 1
        worst[key] = min(worst.get(key, slack), slack)
    print(f"{len(rows)} failing endpoints")
    print(f"{'worst':>8} {'count':>6}  startpoint unit -> endpoint unit")
    for key in sorted(count, key=lambda k: worst[k]):
        print(f"{worst[key]:8.1f} {count[key]:6d}  {key[0]} -> {key[1]}")


if __name__ == "__main__":
    main()
