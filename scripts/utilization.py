# =============================================================================
# utilization.py - core utilization of the final layout
# =============================================================================

import os
import sys

import layout_def

# Ceiling on the final utilization, 8 points over the starting 62 % target
LIMIT_PCT = 70.0


def main(path):
    settings = layout_def.read_settings(os.path.join(os.path.dirname(__file__), "../flow/settings.tcl"))
    masters = layout_def.read_masters()
    layout = layout_def.read_def(path)
    left, bottom, right, top = layout_def.core_box(layout, settings)
    core_area = (right - left) * (top - bottom)

    areas = {"cells": 0.0, "taps": 0.0, "SRAMs": 0.0, "fill": 0.0}
    counts = dict.fromkeys(areas, 0)
    for component in layout.components:
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            group = "SRAMs"
        elif "WELLTAP" in master.kind:
            group = "taps"
        elif "SPACER" in master.kind:
            group = "fill"
        else:
            group = "cells"
        areas[group] += master.width * master.height
        counts[group] += 1

    print(f"core {right - left:.3f} x {top - bottom:.3f} um, {core_area:.1f} um2")
    for group in areas:
        print(f"{group:<6} {counts[group]:7d} {areas[group]:10.1f} um2 {100.0 * areas[group] / core_area:6.2f} %")
    used = 100.0 * (areas["cells"] + areas["taps"] + areas["SRAMs"]) / core_area
    if used > LIMIT_PCT:
        sys.exit(f"FAIL utilization {used:.2f} % of the core, limit {LIMIT_PCT} %")
    print(f"PASS utilization {used:.2f} % of the core (cells, taps and SRAMs), limit {LIMIT_PCT} %")


if __name__ == "__main__":
    main(sys.argv[1])
