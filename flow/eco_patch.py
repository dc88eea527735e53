#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


def net_wiring(path):
    """Digest of each regular net's routing, independent of statement order."""
    wiring = {}
    name = None
    elements = []
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                elements = []
            for part in re.split(r"\+ ROUTED |NEW ", text):
                part = part.strip(" ;")
                if re.match(r"M\d|Pad", part):
                    elements.append(part)
            if text.endswith(";") and name is not None:
                digest = hashlib.sha1("\n".join(sorted(elements)).encode()).hexdigest()
                wiring[name] = digest
                name = None
    return wiring


parser = argparse.ArgumentParser()
parser.add_argument("source_def")
parser.add_argument("eco_def")
parser.add_argument("routed_nets", help="nets that the ECO took the wires off, one a line")
parser.add_argument("report")
arguments = parser.parse_args()

before = net_wiring(arguments.source_def)
after = net_wiring(arguments.eco_def)
with open(arguments.routed_nets) as handle:
    routed = {line.strip() for line in handle if line.strip()}

changed = {name for name in before.keys() & after.keys() if before[name] != after[name]}
added = after.keys() - before.keys()
removed = before.keys() - after.keys()
unplanned = sorted(changed - routed)

with open(arguments.report, "w") as report:
    for name in sorted(changed | added | removed):
        kind = "added" if name in added else "removed" if name in removed else "rerouted"
        plan = "planned" if name in routed or name in added else "unplanned"
        report.write(f"{kind} {plan} {name}\n")

print(f"eco_patch: {len(before)} nets before, {len(after)} after: {len(changed)} rerouted, "
      f"{len(added)} added, {len(removed)} removed, {len(unplanned)} rerouted outside the patch")
for name in unplanned[:20]:
    print(f"eco_patch: {name} was not released and has new wiring")
sys.exit(1 if unplanned else 0)
