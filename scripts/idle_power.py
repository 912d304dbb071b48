#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import sys

WINDOWS = {"workload": ("workload_start_ns", "workload_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def fail(message):
    print(f"idle_power: {message}")
    sys.exit(1)


def read_lines(file):
    if not file.is_file():
        fail(f"{file} does not exist")
    return file.read_text().splitlines()


def bench_figures(log):
    lines = read_lines(log)
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the bench did not pass in {log}")
    figures = {}
    for line in lines:
        found = re.match(r"FIGURE (\w+) (\S+)$", line)
        if found:
            figures[found[1]] = float(found[2])
    return figures


# WINDOW
# The bench prints the start and end of the run's measured stretch, and the
# second simulation dumps activity between them.
def window(arguments):
    figures = bench_figures(arguments.log)
    start, end = WINDOWS[arguments.run]
    if start not in figures or end not in figures or figures[end] <= figures[start]:
        fail(f"{arguments.log} gives no window {start} to {end}")
    print(f"+from_ns={figures[start]:.3f} +to_ns={figures[end]:.3f}")


# STANDARD-CELL POWER
# The sequential, combinational and clock groups, in watts. Macros and pads
# are left out.
def cell_power(run, power_file, power_log, dump_log):
    if not any(line.startswith("POWER WINDOW ") for line in read_lines(dump_log)):
        fail(f"{dump_log} has no power window, so the dump may cover the whole run")

    annotated = None
    for line in read_lines(power_log):
        found = re.match(r"idle_power: (\d+) of (\d+) pins annotated", line)
        if found:
            annotated = (int(found[1]), int(found[2]))
    if annotated is None or annotated[1] == 0:
        fail(f"{power_log} does not say how many pins the dump annotated")

    if not power_file.is_file():
        fail(f"{power_file} does not exist")
    try:
        groups = json.loads(power_file.read_text())
        cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
        macros = groups["Macro"]["total"] + groups["Pad"]["total"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{power_file} has no power groups: {error}")
    return {
        "run": run,
        "cells": cells,
        "sequential": groups["Sequential"]["total"],
        "combinational": groups["Combinational"]["total"],
        "clock": groups["Clock"]["total"],
        "macros": macros,
        "annotated": 100.0 * annotated[0] / annotated[1],
    }


def judge(arguments):
    results = [cell_power(run, pathlib.Path(folder) / f"{run}_power.json", pathlib.Path(folder) / f"{run}_power.log",
                          pathlib.Path(folder) / f"{run}_dump.log")
               for run, folder in (("workload", arguments.folder), ("idle", arguments.folder))]
    workload, idle = results

    print(f"{'run':<10} {'cells mW':>9} {'sequential':>11} {'combinational':>14} {'clock':>7} {'macros mW':>10}"
          f" {'pins annotated':>15}")
    for result in results:
        print(f"{result['run']:<10} {1e3 * result['cells']:>9.3f} {1e3 * result['sequential']:>11.3f}"
              f" {1e3 * result['combinational']:>14.3f} {1e3 * result['clock']:>7.3f} {1e3 * result['macros']:>10.3f}"
              f" {result['annotated']:>14.1f}%")

    misses = []
    for result in results:
        if result["annotated"] < arguments.annotated:
            misses.append(f"only {result['annotated']:.1f}% of the pins have simulated activity in {result['run']}")
    if workload["cells"] <= 0:
        fail("the workload gives no standard-cell power")
    share = 100.0 * idle["cells"] / workload["cells"]
    print(f"idle standard-cell power is {share:.1f}% of full load (limit {arguments.limit:g}%)")
    if share > arguments.limit:
        misses.append(f"idle takes {share:.1f}% of full load")
    if misses:
        fail("; ".join(misses))
    print("idle_power: idle power within the limit")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window_command = commands.add_parser("window", help="print the dump window of a bench run")
    window_command.add_argument("--run", choices=sorted(WINDOWS), required=True)
    window_command.add_argument("--log", type=pathlib.Path, required=True)

    judge_command = commands.add_parser("judge", help="compare idle with full-load power")
    judge_command.add_argument("--folder", required=True, help="folder of RUN_power.json, RUN_power.log, RUN_dump.log")
    judge_command.add_argument("--limit", type=float, required=True, help="idle power allowed, in percent of full load")
    judge_command.add_argument("--annotated", type=float, required=True,
                               help="least share of pins with simulated activity, in percent")

    arguments = parser.parse_args()
    if arguments.command == "window":
        window(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
