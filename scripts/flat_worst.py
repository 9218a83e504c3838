#!/usr/bin/env python3
"""Ten worst flat endpoints

Usage: scripts/flat_worst.py RUN CHECKS_DIR
Sorts the per-group endpoint lists of the flat_timing reports under CHECKS_DIR/LEVEL/ and prints the
ten worst setup and hold endpoints of each level, mode and corner.
"""
import re
import sys


def endpoint_lists(path):
    lists = {"Setup": [], "Hold": []}
    section = None
    with open(path) as report:
        for line in report:
            heading = re.match(r"(Setup|Hold): worst endpoints of each group", line)
            if heading:
                section = heading.group(1)
                continue
            row = re.match(r"^\s+(-?[0-9.]+)\s+(\S+)\s+(\S+)\s*$", line)
            if section and row:
                lists[section].append((float(row.group(1)), row.group(2), row.group(3)))
            elif section and line.strip():
                section = None
    return lists


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    run, checks_dir = sys.argv[1:]
    print(f"Flat timing of run {run}: the ten worst setup and hold endpoints of each level, mode and")
    print(f"corner, sorted from the per-group lists of the flat_timing reports (slack in ps)")
    print("Written by scripts/flat_worst.py")
    for level in ("dpdc_top", "dpdc_chan"):
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                path = f"{checks_dir}/{level}/flat_timing_{mode}_{corner}.rpt"
                lists = endpoint_lists(path)
                for check in ("Setup", "Hold"):
                    if not lists[check]:
                        sys.exit(f"flat_worst: no {check} endpoints in {path}")
                    print()
                    print(f"{level} {mode} {corner} {check.lower()}")
                    for slack, start, end in sorted(lists[check])[:10]:
                        print(f"  {slack:9.1f}  {start:<60s} {end}")


if __name__ == "__main__":
    main()
