#!/usr/bin/env python3
"""Nets that sign-off's routing check names, for the next ECO route round.

Reads the report.json and routing/violations.txt that `signoff run --only
routing` wrote into OUT, and writes the names of the nets in each rule miss,
one a line, to NETS. Exit status: 0 when the routing check passed (NETS is
left empty), also when the only failed items are pending rows with
nothing under them, 3 when it failed on rule misses alone (NETS lists their nets),
1 for anything else: a check that did not run, a miss of another kind
(opens, shorts, wires outside the die or above the top layer), a line of
the violations file that does not parse, or a miss that names no net.
"""
import argparse
import json
import re
import sys

LINE = re.compile(r"^(?P<rule>[^:]+): (?P<nets>.+) at (?P<x>-?\d+(\.\d+)?) (?P<y>-?\d+(\.\d+)?) um$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="the --out folder of the sign-off run")
    parser.add_argument("nets", help="file to write the net names to")
    args = parser.parse_args()

    with open(f"{args.out}/report.json") as handle:
        report = json.load(handle)
    routing = report.get("checks", {}).get("routing")
    if routing is None:
        sys.exit("eco rules: the sign-off run has no routing check")
    status = routing.get("status")
    open(args.nets, "w").close()
    if status == "pass":
        print("eco rules: sign-off's routing check passed")
        return 0
    if status != "fail":
        sys.exit(f"eco rules: routing check status '{status}'")
    # A pending row that nothing fails under fails as pending/ROW: the
    # routing itself is clean then.
    failed = [item["name"] for item in routing.get("items", [])
              if item.get("status") != "pass" and not item["name"].startswith("pending/")]
    if not failed and routing.get("items"):
        print("eco rules: sign-off's routing check found no miss (a pending row has nothing under it)")
        return 0
    others = [name for name in failed if not name.startswith("rules/")]
    if others:
        sys.exit(f"eco rules: routing items that a route round does not address: {', '.join(others)}")
    if not failed:
        sys.exit("eco rules: the routing check failed with no failed item")

    names = {}
    misses = 0
    with open(f"{args.out}/routing/violations.txt") as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text.strip():
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"eco rules: line {number} of the violations file does not parse: {text}")
            nets = [net.strip() for net in match["nets"].split(" and ")]
            if not all(nets):
                sys.exit(f"eco rules: line {number} names no net: {text}")
            misses += 1
            for net in nets:
                names[net] = True
    if misses == 0:
        sys.exit("eco rules: the routing check failed but its violations file lists no miss")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"eco rules: {misses} rule misses on {len(names)} nets: {' '.join(names)}")
    return 3


if __name__ == "__main__":
    sys.exit(main())
