#!/usr/bin/env python3
# =============================================================================
# handoff_compare.py - hand-off views of two layouts compared
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

from lef_pins import pin_table


def arcs(folder):
    """Arc key to value in ps, over every mode and corner of a folder."""
    table = {}
    files = sorted(Path(folder).glob("arcs_*.txt"))
    if not files:
        sys.exit(f"FAIL no arc tables in {folder}")
    for path in files:
        scene = re.match(r"arcs_(.*)\.txt", path.name).group(1)
        for line in path.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            table[(scene, *words[:6])] = float(words[6])
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="hand-off folder of the earlier layout")
    parser.add_argument("after", help="hand-off folder of the later layout")
    arguments = parser.parse_args()

    before_pins = pin_table(Path(arguments.before) / "frltx.lef")
    after_pins = pin_table(Path(arguments.after) / "frltx.lef")
    moved = sorted(name for name in before_pins if after_pins.get(name) != before_pins[name])
    added = sorted(set(after_pins) - set(before_pins))
    print(f"LEF pins: {len(before_pins)} before, {len(after_pins)} after, "
          f"{len(moved)} differ or are gone, {len(added)} new")
    for name in moved[:20] + added[:20]:
        print(f"  {name}")

    before_arcs = arcs(Path(arguments.before) / "work")
    after_arcs = arcs(Path(arguments.after) / "work")
    common = sorted(set(before_arcs) & set(after_arcs))
    changes = sorted(((after_arcs[key] - before_arcs[key], key) for key in common),
                     key=lambda item: -abs(item[0]))
    print(f"Model arcs: {len(before_arcs)} before, {len(after_arcs)} after, {len(common)} in both")
    for change, key in changes[:10]:
        print(f"  {change:+8.2f} ps  {' '.join(key)}  ({before_arcs[key]:.2f} -> {after_arcs[key]:.2f})")


if __name__ == "__main__":
    main()
