#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import sys

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"slvt_share: {message}")
    sys.exit(1)


def count_cells(netlist, partitions):
    if not netlist.is_file():
        fail(f"{netlist} does not exist")
    cells = collections.Counter()
    instances = collections.Counter()
    for line in netlist.read_text().splitlines():
        found = re.match(r"\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\S", line)
        if found:
            if not found[1].startswith(PHYSICAL):
                cells[THRESHOLDS[found[2]]] += 1
            continue
        found = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
        if found and found[1] in partitions:
            instances[found[1]] += 1
    if sum(cells.values()) == 0:
        fail(f"{netlist} has no standard cell")
    return cells, instances


def share(cells):
    return 100.0 * cells["SLVT"] / sum(cells.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="LEVEL=FILE of the top's netlist")
    parser.add_argument("--partition", action="append", default=[], help="LEVEL=FILE of a partition's netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share allowed, in percent")
    parser.add_argument("--plan", type=float, required=True, help="SLVT share planned, in percent")
    arguments = parser.parse_args()

    top_level, _, top_file = arguments.top.partition("=")
    partitions = dict(entry.partition("=")[::2] for entry in arguments.partition)
    levels = {top_level: top_file, **partitions}

    counts = {}
    placed = collections.Counter()
    for level, file in levels.items():
        counts[level], instances = count_cells(pathlib.Path(file), partitions.keys())
        if level == top_level:
            placed = instances
    missing = [level for level in partitions if placed[level] == 0]
    if missing:
        fail(f"the top's netlist places no {' '.join(missing)}")

    # Whole design
    # Each partition counts once for every instance of it in the top.
    design = collections.Counter(counts[top_level])
    for level in partitions:
        for threshold, number in counts[level].items():
            design[threshold] += number * placed[level]

    rows = [(level, counts[level]) for level in levels]
    rows.append((" + ".join(f"{placed[level]} x {level}" for level in partitions) + f" + {top_level}", design))
    failures = 0
    print(f"{'netlist':<58} {'cells':>8} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT %':>7}")
    for name, cells in rows:
        percent = share(cells)
        if percent > arguments.limit:
            status = f"FAIL above {arguments.limit:g}%"
            failures += 1
        elif percent > arguments.plan:
            status = f"above the planned {arguments.plan:g}%"
        else:
            status = ""
        print(f"{name:<58} {sum(cells.values()):>8} {cells['LVT']:>7} {cells['RVT']:>7} {cells['SLVT']:>7}"
              f" {percent:>7.1f} {status}")

    if failures:
        fail(f"{failures} netlists hold more than {arguments.limit:g}% SLVT cells")
    print(f"slvt_share: every level and the whole design within {arguments.limit:g}% SLVT")


if __name__ == "__main__":
    main()
