#!/usr/bin/env python3
"""Write the excerpt of one configuration's sign-off run from the log of a make run.

The excerpt keeps the run's status lines, every line under them that is not a note
(the fail and open lines), the figures and the verdict, in the order of the log. It
fails when the log holds no run of the configuration or the run has no verdict.

    signoff_excerpt.py LOG CONFIGURATION "HEADER" > runs/signoff_CONFIGURATION.txt
"""

import re
import sys


def excerpt(lines, configuration):
    start = re.compile(r"^signoff \S+: %s \(" % re.escape(configuration))
    verdict = re.compile(r"^SIGNOFF \S+ %s[: ]" % re.escape(configuration))
    runs = [index for index, line in enumerate(lines) if start.match(line)]
    if not runs:
        raise SystemExit("signoff_excerpt: no sign-off run of %s in the log" % configuration)
    # The last run of the configuration in the log is the one that counts.
    kept = []
    for line in lines[runs[-1] + 1:]:
        if line.startswith("signoff ") and not start.match(line):
            break
        if line.strip().startswith("note:"):
            continue
        kept.append(line)
        if verdict.match(line):
            return kept
    raise SystemExit("signoff_excerpt: the run of %s has no verdict line" % configuration)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    log, configuration, header = sys.argv[1:]
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    body = excerpt(lines, configuration)
    print(header)
    print("Excerpt of the log by scripts/signoff_excerpt.py: status, fail and open lines, figures and "
          "verdict; the report's notes are left out.")
    print()
    print("\n".join(body))


if __name__ == "__main__":
    main()
