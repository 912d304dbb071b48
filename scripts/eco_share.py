#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    print(f"eco_share: {message}", file=sys.stderr)
    sys.exit(1)


# Instances of a DEF with master, place and orientation, fill left out
# because it is removed and placed again in every round.
def components(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    found = {}
    inside = False
    declared = None
    for line in path.read_text().splitlines():
        if line.startswith("COMPONENTS "):
            inside = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.strip().startswith("-"):
            continue
        match = COMPONENT.match(line)
        if not match:
            fail(f"{path}: unparsed component line: {line.strip()}")
        name, master, x, y, orientation = match.groups()
        found[name] = (master, int(x), int(y), orientation)
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if len(found) != declared:
        fail(f"{path}: {len(found)} components read, {declared} declared")
    return {name: cell for name, cell in found.items() if not FILL.match(cell[0])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", default=[], required=True,
                        help="NAME=START_DEF:ECO_DEF")
    parser.add_argument("--limit", type=float, required=True, help="percent of the start's instances")
    arguments = parser.parse_args()

    print(f"{'level':16} {'start':>8} {'added':>7} {'removed':>8} {'resized':>8} {'moved':>7} {'touched':>8}")
    missed = []
    for entry in arguments.level:
        name, _, paths = entry.partition("=")
        start_path, _, eco_path = paths.partition(":")
        start = components(pathlib.Path(start_path))
        eco = components(pathlib.Path(eco_path))
        added = [cell for cell in eco if cell not in start]
        removed = [cell for cell in start if cell not in eco]
        resized = [cell for cell in eco if cell in start and eco[cell][0] != start[cell][0]]
        moved = [cell for cell in eco if cell in start and eco[cell][0] == start[cell][0] and eco[cell][1:] != start[cell][1:]]
        touched = len(added) + len(removed) + len(resized) + len(moved)
        share = 100.0 * touched / len(start)
        print(f"{name:16} {len(start):8} {len(added):7} {len(removed):8} {len(resized):8} {len(moved):7} {share:7.2f}%")
        if share > arguments.limit:
            missed.append(f"{name} {share:.2f}%")

    if missed:
        print(f"eco_share: FAIL above {arguments.limit}% of the instances: {', '.join(missed)}")
        sys.exit(1)
    print(f"eco_share: every level within {arguments.limit}% of its instances")


if __name__ == "__main__":
    main()
