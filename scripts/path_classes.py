#!/usr/bin/env python3
# =============================================================================
# path_classes.py - failing endpoints tabled by path class
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

CLASSES = [
    "core_clk and dma_clk",
    "ports",
    "SRAM read data",
    "SRAM inputs",
    "rule bank",
    "lane pipeline",
    "capture bus",
    "control",
]


def path_class(start, end, start_clock, end_clock):
    clocks = {start_clock, end_clock}
    if clocks == {"core_clk", "dma_clk"}:
        return "core_clk and dma_clk"
    if "/" not in start or "/" not in end:
        return "ports"
    if ".u_macro/" in start:
        return "SRAM read data"
    if ".u_macro/" in end:
        return "SRAM inputs"
    if start.startswith("u_rule_bank.") or end.startswith("u_rule_bank."):
        return "rule bank"
    lane = re.compile(r"u_(lane|assembler|reencode_buffer|phy_fifo)_\d")
    if lane.match(start) or lane.match(end):
        return "lane pipeline"
    if start.startswith("u_capture_pipe.") or end.startswith("u_capture_pipe.") or "bus_clk" in clocks:
        return "capture bus"
    return "control"


def read_paths(path):
    """Rows of kind, slack, start, end and clocks that path_classes.tcl writes."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("setup", "hold"):
                sys.exit(f"{path}:{number}: unreadable line")
            kind, slack, start, end, start_clock, end_clock = fields
            rows.append((kind, float(slack), path_class(start, end, start_clock, end_clock)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="NAME=FILE, one a mode and corner")
    args = parser.parse_args()

    print(f"{'scene':<10} {'check':<6} {'class':<22} {'ends':>6} {'worst ps':>8} {'sum<0 ps':>9}")
    for item in args.tables:
        name, _, path = item.partition("=")
        groups = defaultdict(list)
        for kind, slack, klass in read_paths(path):
            groups[(kind, klass)].append(slack)
        if not groups:
            print(f"{name:<10} {'-':<6} {'none listed':<22} {0:>6}")
        for kind in ("setup", "hold"):
            for klass in CLASSES:
                slacks = groups.get((kind, klass))
                if slacks:
                    negative = sum(slack for slack in slacks if slack < 0)
                    print(f"{name:<10} {kind:<6} {klass:<22} {len(slacks):>6} {min(slacks):>8.1f} {negative:>9.1f}")


if __name__ == "__main__":
    main()
