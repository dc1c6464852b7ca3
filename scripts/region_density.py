#!/usr/bin/env python3
# =============================================================================
# region_density.py - cell density per floorplan region of a DEF
# =============================================================================

import argparse
import re

from layout_def import core_box, footprint, read_def, read_masters, read_settings, regions

# Cells that placement and repair add, named by the layout tool
REPAIR_NAMES = re.compile(r"^(place|wire|split|rebuffer|max_length|load_slew|hold|clkbuf|clkload|input|output)\d*")


def region_density(layout, masters, settings):
    """Per region: row area, all cell area, and the area of synthesized cells."""
    columns = regions(layout, settings)
    figures = {name: {"rows": 0.0, "cells": 0.0, "netlist": 0.0, "taps": 0} for name in columns}

    for row in layout.rows:
        for name, (left, right) in columns.items():
            overlap = min(row.right, right) - max(row.left, left)
            if overlap > 0:
                figures[name]["rows"] += overlap * 0.27

    for component in layout.components:
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            continue
        left, bottom, right, top = footprint(component, masters)
        centre = (left + right) / 2
        for name, (region_left, region_right) in columns.items():
            if region_left <= centre < region_right:
                area = master.width * master.height
                figures[name]["cells"] += area
                if master.kind == "CORE WELLTAP":
                    figures[name]["taps"] += 1
                if not REPAIR_NAMES.match(component.name):
                    figures[name]["netlist"] += area
                break
    return columns, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_masters()
    layout = read_def(arguments.def_file)
    columns, figures = region_density(layout, masters, settings)

    core_left, core_bottom, core_right, core_top = core_box(layout, settings)
    print(f"Core {core_right - core_left:.3f} x {core_top - core_bottom:.3f} um")
    print(f"{'Region':<10} {'x from':>8} {'x to':>8} {'Rows um2':>10} {'Cells um2':>10} "
          f"{'Density':>8} {'Synthesized':>12} {'Taps':>6}")
    for name, (left, right) in columns.items():
        figure = figures[name]
        density = 100 * figure["cells"] / figure["rows"] if figure["rows"] else 0.0
        netlist = 100 * figure["netlist"] / figure["rows"] if figure["rows"] else 0.0
        print(f"{name:<10} {left:>8.2f} {right:>8.2f} {figure['rows']:>10.1f} {figure['cells']:>10.1f} "
              f"{density:>7.1f}% {netlist:>11.1f}% {figure['taps']:>6}")


if __name__ == "__main__":
    main()
