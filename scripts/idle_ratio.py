#!/usr/bin/env python3
"""Standard-cell power of the idle run over that of the sustained run."""

import argparse
import re
import sys


def read_report(path):
    groups = {}
    found = {}
    corner = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[0] == "corner:":
                corner = words[1]
            if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                groups[words[0]] = float(words[4])
            match = re.match(r"activity: (\w+) (\d+) of (\d+)", line)
            if match:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if "Total" not in groups or "registers" not in found:
        sys.exit("idle_ratio: %s holds no power or activity figures" % path)
    return corner, groups, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("idle")
    parser.add_argument("sustained")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--least-registers-pct", type=float, default=90.0)
    options = parser.parse_args()

    failures = []
    cells = {}
    print("%-10s %12s %12s %12s %10s" % ("run", "total mW", "macros mW", "cells mW", "registers"))
    for run, path in (("idle", options.idle), ("sustained", options.sustained)):
        corner, groups, found = read_report(path)
        if corner != options.corner:
            sys.exit("idle_ratio: %s is at corner %s, not %s" % (path, corner, options.corner))
        cells[run] = groups["Total"] - groups.get("Macro", 0.0)
        registers, all_registers = found["registers"]
        share = 100.0 * registers / all_registers
        print("%-10s %12.2f %12.2f %12.2f %9.1f%%" % (run, 1e3 * groups["Total"], 1e3 * groups.get("Macro", 0.0),
                                                    1e3 * cells[run], share))
        # Registers without a value of their own take the timer's estimate,
        # which makes the ratio meaningless once many are missing.
        if share < options.least_registers_pct:
            failures.append("%s run: only %.1f%% of the registers have RTL activity" % (run, share))

    ratio = 100.0 * cells["idle"] / cells["sustained"]
    print("idle ratio %.2f%% at the %s corner (limit %.0f%%)" % (ratio, options.corner, options.limit_pct))
    if ratio > options.limit_pct:
        failures.append("idle ratio %.2f%% over %.0f%%" % (ratio, options.limit_pct))
    for failure in failures:
        print("idle ratio: FAIL, " + failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
