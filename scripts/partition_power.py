#!/usr/bin/env python3
"""Print each partition's power from its sign-off report, as "LEVEL WATTS"
pairs on one line, for the top's own drop check (scripts/top_ir.tcl)."""

import argparse
import json
import pathlib
import sys


def fail(message):
    print(f"partition_power: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LEVEL=REPORT of each partition")
    arguments = parser.parse_args()
    pairs = []
    for entry in arguments.reports:
        level, _, report_file = entry.partition("=")
        path = pathlib.Path(report_file)
        if not level or not path.is_file():
            fail(f"no sign-off report for {level or entry} ({report_file})")
        try:
            report = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON: {error}")
        power = report.get("figures", {}).get("power_mw")
        if not isinstance(power, (int, float)) or power <= 0:
            fail(f"{path} gives no power_mw figure ({power!r})")
        pairs.append(f"{level} {power / 1000.0:.6g}")
    print(" ".join(pairs))


if __name__ == "__main__":
    main()
