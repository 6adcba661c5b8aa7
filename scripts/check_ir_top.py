#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def worst_drop(path, net, volts, blocks):
    worst = None
    rows = 0
    skipped = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("Instance", "Voltage", "X location", "Y location"):
            if field not in (reader.fieldnames or []):
                raise ValueError(f"{path}: no column {field}")
        for row in reader:
            rows += 1
            # The sign-off analysis puts a partition's whole current on one node at its
            # centre, so the partitions' nodes are left to their own runs.
            instance = row["Instance"].replace("\\", "")
            if any(re.fullmatch(pattern, instance) for pattern in blocks):
                skipped += 1
                continue
            voltage = float(row["Voltage"])
            drop = volts - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, instance, row["X location"], row["Y location"])
    if worst is None:
        raise ValueError(f"{path}: no node outside the partitions")
    return worst, rows, skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the sign-off run's ir folder")
    parser.add_argument("--limit", type=float, default=2.0, help="per cent of the supply")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--block", action="append", default=[], help="instance name pattern of a partition")
    args = parser.parse_args()

    failed = False
    for net in ("VDD", "VSS"):
        path = f"{args.folder}/{net}.voltage.csv"
        try:
            (drop, instance, x, y), rows, skipped = worst_drop(path, net, args.volts, args.block)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  {net}: {error}")
            failed = True
            continue
        percent = 100.0 * drop / args.volts
        verdict = "pass" if percent <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {net}: {percent:.2f} % ({1000 * drop:.1f} mV) at {instance} ({x}, {y}), "
              f"{rows - skipped} nodes, {skipped} partition nodes left out, limit {args.limit} %")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
