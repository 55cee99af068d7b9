#!/usr/bin/env python3
# ============================================================================
# check_eco_partition.py : partition pins and views alike in both revisions
# ============================================================================

import argparse
import hashlib
import os
import re
import sys


def partitions(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*- (\S+) psrt_part \+ (\S+) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                found[match.group(1)] = match.groups()[1:]
            if line.startswith("END COMPONENTS"):
                break
    return found


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--handoff", nargs=2, required=True, metavar=("BASE", "ECO"))
    arguments = parser.parse_args()
    faults = []

    # Partition instances: place, orientation and status
    base = partitions(arguments.base_def)
    eco = partitions(arguments.eco_def)
    if len(base) != 8:
        faults.append(f"the base DEF holds {len(base)} partitions, not 8")
    for name, state in sorted(base.items()):
        if eco.get(name) != state:
            faults.append(f"{name} is {eco.get(name)} in the ECO revision, {state} in the base")

    # Views of the partition: LEF (pins and obstructions), Liberty, GDS,
    # netlist, SPEF and SDC
    base_folder, eco_folder = arguments.handoff
    views = sorted(name for name in os.listdir(base_folder) if name.startswith("psrt_part"))
    if len(views) < 11:
        faults.append(f"{base_folder} holds {len(views)} partition views")
    for name in views:
        other = os.path.join(eco_folder, name)
        if not os.path.exists(other):
            faults.append(f"{name} is missing from {eco_folder}")
        elif digest(os.path.join(base_folder, name)) != digest(other):
            faults.append(f"{name} differs between the revisions")

    print(f"partitions: {len(base)} placed alike in both DEFs, {len(views)} views compared")
    for fault in faults:
        print("  " + fault)
    print("PARTITION FAIL" if faults else "PARTITION PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
