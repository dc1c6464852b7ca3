#!/usr/bin/env python3
# =============================================================================
# final_timing.py - the final report's slack by mode, and what only the
# merged constraints time
# =============================================================================
#
# Reads the logs and endpoint lists that flow/final_report.tcl writes for
# the merged constraints and for each sign-off mode, prints worst and total
# slack of each, and names the endpoints that miss under the merged
# constraints at a corner where no mode misses them. Exits 1 where a log or
# list is missing or a line can't be read; misses are printed, and the
# sign-off judges them.

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
SLACK = re.compile(r"^slack (\S+) +(SS|TT|FF) +(setup|hold) +worst +(-?[0-9.]+) ps +total +(-?[0-9.]+) ps$")


def read_slacks(build, mode):
    log = build / f"final_{mode}.log"
    rows = []
    for line in log.read_text().splitlines():
        if line.startswith("slack "):
            found = SLACK.match(line)
            if not found or found.group(1) != mode:
                raise ValueError(f"{log}: unread line: {line}")
            rows.append((found.group(2), found.group(3), float(found.group(4)), float(found.group(5))))
    if not rows:
        raise ValueError(f"{log}: no slack lines")
    return rows


def read_negative(build, mode):
    path = build / f"final_{mode}_negative.txt"
    ends = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}: unread line: {line}")
        ends[(words[0], words[1], words[2])] = float(words[3])
    return ends


def main():
    build = Path(sys.argv[1])
    try:
        slacks = {mode: read_slacks(build, mode) for mode in ("merged",) + MODES}
        negative = {mode: read_negative(build, mode) for mode in ("merged",) + MODES}
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{'constraints':<12} {'corner':<6} {'check':<6} {'worst ps':>9} {'total ps':>10}")
    for mode in MODES + ("merged",):
        for corner, check, worst, total in slacks[mode]:
            print(f"{mode:<12} {corner:<6} {check:<6} {worst:9.1f} {total:10.1f}")

    missed = sum(len(negative[mode]) for mode in MODES)
    only_merged = sorted((key, slack) for key, slack in negative["merged"].items()
                         if not any(key in negative[mode] for mode in MODES))
    print()
    print(f"endpoints missed in a sign-off mode: {missed}")
    print(f"endpoints missed only under the merged constraints, which the repair stages use "
          f"and no sign-off mode has: {len(only_merged)}")
    for (corner, check, endpoint), slack in only_merged:
        print(f"  {corner} {check:<5} {slack:8.1f} ps  {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
