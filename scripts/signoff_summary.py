#!/usr/bin/env python3
"""Name each sign-off configuration's verdict, read from its report.json,
for the last line of make signoff. Only SIGNOFF PASS counts as signed off:
an OPEN configuration is listed as not signed off, with the items that stand
open on the pending list. A missing or unreadable report fails."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("configs", nargs="+", help="configuration names, as signoff/NAME.toml")
    args = parser.parse_args()

    verdicts = {}
    for name in args.configs:
        path = pathlib.Path(args.dir) / name / "report.json"
        try:
            verdict = json.loads(path.read_text()).get("verdict")
        except (OSError, ValueError) as error:
            print(f"signoff_summary: no readable report for {name}: {error}", file=sys.stderr)
            return 1
        if verdict not in ("PASS", "OPEN", "FAIL", "PARTIAL", "ERROR"):
            print(f"signoff_summary: {name}: unknown verdict {verdict!r} in {path}", file=sys.stderr)
            return 1
        verdicts[name] = verdict

    signed = [n for n, v in verdicts.items() if v == "PASS"]
    others = [f"{n} {v}" for n, v in verdicts.items() if v != "PASS"]
    print("signed off (SIGNOFF PASS): " + (", ".join(signed) if signed else "none"))
    print("not signed off: " + (", ".join(others) if others else "none"))
    return 0 if all(v in ("PASS", "OPEN") for v in verdicts.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
