#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

# Chains by scan port, as the top wires them
TOP_CHAINS = {
    "u_engine0": ("pitaya_engine", (0, 1)),
    "u_engine1": ("pitaya_engine", (2, 3)),
    "u_engine2": ("pitaya_engine", (4, 5)),
    "u_engine3": ("pitaya_engine", (6, 7)),
    "u_linebuf": ("pitaya_linebuf", (8, 9)),
    "top": ("pitaya_top", (10, 11)),
}


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def scan_flops(netlist):
    if not netlist.is_file():
        fail(f"{netlist} does not exist")
    count = len(re.findall(r"^\s*SDFH\w+_ASAP7_75t_\w+\s", netlist.read_text(), flags=re.M))
    if count == 0:
        fail(f"{netlist} has no scan flop")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the simulated level")
    parser.add_argument("--netlist", action="append", default=[], required=True,
                        help="LEVEL=FILE for the simulated level and each partition below it")
    parser.add_argument("--log", type=pathlib.Path, help="simulation log to judge; without it the shift count is printed")
    arguments = parser.parse_args()

    netlists = {}
    for entry in arguments.netlist:
        level, _, file = entry.partition("=")
        netlists[level] = pathlib.Path(file)
    flops = {level: scan_flops(file) for level, file in netlists.items()}

    if arguments.level == "pitaya_top":
        groups = TOP_CHAINS
    else:
        groups = {arguments.level: (arguments.level, (0, 1))}
    missing = sorted({level for level, _ in groups.values()} - flops.keys())
    if missing:
        fail(f"no netlist given for {' '.join(missing)}")

    # Shifts needed
    # No chain can be longer than the scan flops of its netlist.
    if arguments.log is None:
        print(max(flops[level] for level, _ in groups.values()))
        return

    if not arguments.log.is_file():
        fail(f"{arguments.log} does not exist")
    lines = arguments.log.read_text().splitlines()
    lengths = {}
    for line in lines:
        found = re.match(r"chain (\d+) length (-?\d+) (inverting|non-inverting) compared (\d+) mismatches (\d+)$", line)
        if found:
            lengths[int(found[1])] = int(found[2])
        elif line.startswith("chain "):
            fail(f"unparsed line in {arguments.log}: {line}")
    errors = [line for line in lines if line.startswith("ERROR")]

    # CHAINS AGAINST NETLISTS
    failures = len(errors)
    for line in errors:
        print(line)
    print(f"{'chains':<10} {'instance':<10} {'lengths':>12} {'scan flops':>10}")
    for instance, (level, chains) in groups.items():
        if any(chain not in lengths for chain in chains):
            print(f"chains {chains} of {instance}: no length in {arguments.log}")
            failures += 1
            continue
        total = sum(max(lengths[chain], 0) for chain in chains)
        status = "ok" if total == flops[level] and min(lengths[chain] for chain in chains) > 0 else "MISMATCH"
        if status != "ok":
            failures += 1
        named = " ".join(str(chain) for chain in chains)
        shown = " + ".join(str(lengths[chain]) if lengths[chain] >= 0 else "none" for chain in chains)
        print(f"{named:<10} {instance:<10} {shown:>12} {flops[level]:>10} {status}")

    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    if verdicts != ["SCAN PASS"]:
        print(f"the simulation gave {verdicts or 'no verdict'}, not SCAN PASS alone")
        failures += 1
    if failures:
        fail(f"{failures} problems in the chains of {arguments.level}")
    print(f"scan_shift: every chain of {arguments.level} shifts through all its scan flops")


if __name__ == "__main__":
    main()
