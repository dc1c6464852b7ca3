#!/usr/bin/env python3
# =============================================================================
# floorplan_check.py - placed design against floorplan and scan targets
# =============================================================================

import argparse
import bisect
import os
import re
from pathlib import Path
import sys
from collections import defaultdict

from layout_def import core_box, footprint, read_def, read_masters, read_settings, regions
from region_density import REPAIR_NAMES, region_density

KIT_TAP_REACH = 30.0
DENSITY_LIMIT = 65.0
ROW_HEIGHT = 0.27
M4_PITCH = 0.048

# Outline of RTL freeze, (left, bottom, right, top) in um, and derivative
# LP's, chosen by LONG_PATTERNS as the flow chooses it
if os.environ.get("LONG_PATTERNS", "0") in ("", "0"):
    FROZEN_DIE = (0.0, 0.0, 231.552, 144.720)
    FROZEN_CORE = (2.160, 2.160, 229.392, 142.560)
else:
    FROZEN_DIE = (0.0, 0.0, 248.832, 155.520)
    FROZEN_CORE = (2.160, 2.160, 246.672, 153.360)

# Die width of the frozen side pins, whose east pins follow the east edge
SIDE_PIN_DIE_RIGHT = 231.552
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PLAIN_FLOP = re.compile(r"^(DFF[HL]QN?x\d|DFFHQx4|DFFLQx4)_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_")

# Pin sides, by port pattern
PIN_SIDES = [
    (r"(axis_|csr_).*|test_mode|scan_en|scan_in\[.*|scan_out\[.*|reg_clk|reg_rst_n|scan_clk", "west"),
    (r"phy_.*", "east"),
    (r"cap_in_.*|bus_clk|bus_rst_n", "south"),
    (r"cap_out_.*|core_clk|dma_clk|core_rst_n|dma_rst_n", "north"),
]
CLOCK_RESETS = {"core_clk": "core_rst_n", "dma_clk": "dma_rst_n", "phy_clk": "phy_rst_n",
                "bus_clk": "bus_rst_n", "reg_clk": "reg_rst_n"}

# Units that the data flow should draw to their columns, with the least share
UNIT_COLUMNS = [
    ("control units", r"u_(csr_port|csr_regs|table_loader|sequencer|fault_log_logic)\.", "control", 75.0),
    ("PHY FIFOs", r"u_(phy_fifo_\d|phy_start)\.", "phy", 90.0),
]

# Lane SRAM pairs that must face each other across a channel
LANE_PAIRS = [("u_pattern_table_{lane}", "u_packet_table_{lane}"),
              ("u_reencode_buffer_{first}", "u_reencode_buffer_{second}")]


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failures += 1


def pin_side(pin, die):
    left, bottom, right, top = die
    distances = {"west": pin.x - left, "east": right - pin.x, "south": pin.y - bottom, "north": top - pin.y}
    return min(distances, key=distances.get)


def pins_face_east(component):
    """The kit's SRAMs have their pins on the west edge in R0 (N)."""
    return component.orient in ("FN", "S")


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

def check_settings(settings, report):
    layers_ok = (settings["min_routing_layer"] == "M2" and settings["max_routing_layer"] == "M7")
    report.item("signal layers", layers_ok,
                f"{settings['min_routing_layer']} to {settings['max_routing_layer']} (M2 to M7)")
    report.item("supply pin layer", settings["supply_pin_layer"] == "M9", settings["supply_pin_layer"])
    report.item("density limit", settings["region_density_max"] <= DENSITY_LIMIT,
                f"{settings['region_density_max']:.0f} % (at most {DENSITY_LIMIT:.0f} %)")
    report.item("tap distance", settings["tap_distance"] < settings["tap_reach_max"] <= KIT_TAP_REACH,
                f"pattern {settings['tap_distance']:.0f} um, reach {settings['tap_reach_max']:.0f} um")


# -----------------------------------------------------------------------------
# Outline, utilization and density
# -----------------------------------------------------------------------------

def same_box(first, second):
    return all(abs(a - b) < 0.0005 for a, b in zip(first, second))


def box_text(box):
    return f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})"


def check_outline(layout, masters, settings, report):
    die = tuple(float(value) for value in settings["die_box"])
    core = tuple(float(value) for value in settings["core_box"])
    report.item("outline settings", same_box(die, FROZEN_DIE) and same_box(core, FROZEN_CORE),
                f"die {box_text(die)}, core {box_text(core)} (frozen die {box_text(FROZEN_DIE)}, "
                f"core {box_text(FROZEN_CORE)})")
    report.item("die", same_box(layout.die, FROZEN_DIE),
                f"{box_text(layout.die)} um (frozen {box_text(FROZEN_DIE)})")
    if layout.rows:
        rows = (min(row.left for row in layout.rows), min(row.y for row in layout.rows),
                max(row.right for row in layout.rows), max(row.y for row in layout.rows) + ROW_HEIGHT)
        report.item("core rows", same_box(rows, FROZEN_CORE),
                    f"rows span {box_text(rows)} um (frozen core {box_text(FROZEN_CORE)})")
    else:
        report.item("core rows", False, "no ROW statements in the layout")

    core_left, core_bottom, core_right, core_top = core_box(layout, settings)
    used = sum(masters[c.master].width * masters[c.master].height for c in layout.components
               if not REPAIR_NAMES.match(c.name))
    utilization = 100 * used / ((core_right - core_left) * (core_top - core_bottom))
    target = settings["utilization_target"]
    report.item("utilization", abs(utilization - target) <= settings["utilization_margin"],
                f"{utilization:.1f} % of the core (target {target:.0f} +/- {settings['utilization_margin']:.0f})")


def check_density(layout, masters, settings, report):
    columns, figures = region_density(layout, masters, settings)
    limit = settings["region_density_max"]
    for name in columns:
        figure = figures[name]
        density = 100 * figure["netlist"] / figure["rows"] if figure["rows"] else 0.0
        total = 100 * figure["cells"] / figure["rows"] if figure["rows"] else 0.0
        report.item(f"density {name}", density < limit,
                    f"{density:.1f} % of its rows before repair ({total:.1f} % with repair buffers)")


def check_unit_columns(layout, masters, settings, report):
    columns = regions(layout, settings)
    for label, pattern, column, share_min in UNIT_COLUMNS:
        inside = total = 0
        low, high = columns[column]
        for component in layout.components:
            if re.match(pattern, component.name):
                box = footprint(component, masters)
                total += 1
                inside += low <= (box[0] + box[2]) / 2 < high
        share = 100 * inside / total if total else 0.0
        report.item(f"{label} in {column}", share >= share_min,
                    f"{share:.0f} % of {total} cells (at least {share_min:.0f} %)")


# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------

def find_macros(layout, masters):
    macros = {}
    for component in layout.components:
        if masters[component.master].kind.startswith("BLOCK"):
            macros[component.name.split(".")[0]] = component
    return macros


def check_macros(layout, masters, settings, report):
    macros = find_macros(layout, masters)
    core_left, core_bottom, core_right, core_top = core_box(layout, settings)
    report.item("SRAM count", len(macros) == 20, f"{len(macros)} placed")
    tolerance = 0.002

    faults = []
    for wrapper, component in macros.items():
        left, bottom, right, top = footprint(component, masters)
        if component.status not in ("FIXED", "FIRM"):
            faults.append(f"{wrapper} not fixed")
        if abs(bottom / M4_PITCH - round(bottom / M4_PITCH)) > 0.01:
            faults.append(f"{wrapper} pins off the M4 tracks")
        lane = re.match(r"u_(pattern_table|packet_table)_(\d)", wrapper)
        buffer = re.match(r"u_reencode_buffer_(\d)", wrapper)
        lane_index = int(lane.group(2)) if lane else int(buffer.group(1)) // 2 if buffer else None
        if lane_index is not None:
            edge_ok = abs(bottom - core_bottom) < tolerance if lane_index < 2 else abs(top - core_top) < tolerance
            if not edge_ok:
                faults.append(f"{wrapper} not flush with the {'south' if lane_index < 2 else 'north'} edge")
        else:
            if abs(left - core_left) > tolerance:
                faults.append(f"{wrapper} not flush with the west edge")
            if not pins_face_east(component):
                faults.append(f"{wrapper} pins face the west edge")
        if wrapper == "u_sequence_table_0" and abs(bottom - core_bottom) > tolerance:
            faults.append("u_sequence_table_0 not in the south-west corner")
        if wrapper == "u_fault_log_0" and abs(top - core_top) > tolerance:
            faults.append("u_fault_log_0 not in the north-west corner")
    report.item("SRAM placement", not faults, "; ".join(faults) or "all flush with the core edges, on M4 tracks")

    faults = []
    widths = []
    for lane in range(4):
        for west_name, east_name in LANE_PAIRS:
            west = macros.get(west_name.format(lane=lane, first=2 * lane, second=2 * lane + 1))
            east = macros.get(east_name.format(lane=lane, first=2 * lane, second=2 * lane + 1))
            if west is None or east is None:
                faults.append(f"lane {lane} pair missing")
                continue
            if footprint(east, masters)[0] < footprint(west, masters)[0]:
                west, east = east, west
            gap = footprint(east, masters)[0] - footprint(west, masters)[2]
            widths.append(gap)
            if not pins_face_east(west) or pins_face_east(east):
                faults.append(f"lane {lane} pair of {west_name.split('_{')[0]} does not face its channel")
            if abs(gap - settings["channel_width"]) > tolerance:
                faults.append(f"lane {lane} channel is {gap:.2f} um")
    detail = "; ".join(faults) or f"8 facing pairs, channels {min(widths):.2f} to {max(widths):.2f} um"
    report.item("SRAM pairs", not faults, detail)


def check_keepouts(layout, masters, settings, report):
    halo = settings["macro_halo"]
    macro_boxes = [footprint(c, masters) for c in layout.components if masters[c.master].kind.startswith("BLOCK")]
    band_left, band_right = regions(layout, settings)["band"]
    capture = set().union(*(members for name, members in layout.groups.items() if name.startswith("capture_")))
    in_halo = []
    in_band = []
    for component in layout.components:
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            continue
        left, bottom, right, top = footprint(component, masters)
        for macro_left, macro_bottom, macro_right, macro_top in macro_boxes:
            if (left < macro_right + halo - 0.001 and right > macro_left - halo + 0.001
                    and bottom < macro_top + halo - 0.001 and top > macro_bottom - halo + 0.001):
                in_halo.append(component.name)
                break
        centre = (left + right) / 2
        if band_left <= centre < band_right and master.kind != "CORE WELLTAP" and component.name not in capture:
            in_band.append(component.name)
    report.item("SRAM halos", not in_halo,
                f"{len(in_halo)} cells within {halo} um of an SRAM" + (f", first {in_halo[0]}" if in_halo else ""))
    report.item("band keep-out", not in_band,
                f"{len(in_band)} cells of other units in the capture band" + (f", first {in_band[0]}" if in_band else ""))


def check_ranks(layout, masters, settings, report):
    core_left, core_bottom, core_right, core_top = core_box(layout, settings)
    middle = (core_bottom + core_top) / 2
    height = settings["rank_height"]
    spans = {"south": (core_bottom, core_bottom + height), "middle": (middle - height / 2, middle + height / 2),
             "north": (core_top - height, core_top)}
    faults = []
    counts = defaultdict(int)
    for component in layout.components:
        match = re.match(r"u_capture_pipe\.rank_(south|middle|north)\\?\[", component.name)
        if not match:
            continue
        counts[match.group(1)] += 1
        low, high = spans[match.group(1)]
        box = footprint(component, masters)
        if box[1] < low - 0.001 or box[3] > high + 0.001:
            faults.append(component.name)
    detail = ", ".join(f"{rank} {counts[rank]}" for rank in spans)
    report.item("capture ranks", not faults and all(counts[rank] == 576 for rank in spans),
                f"{detail} registers" + (f", {len(faults)} outside their rows, first {faults[0]}" if faults else ""))


# -----------------------------------------------------------------------------
# Pins and layers
# -----------------------------------------------------------------------------

def read_frozen_pins(path):
    """{port: (layer, x, y)} of the frozen side pins, centres in um."""
    entries = re.findall(r"^\s*\{(\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)\}$", Path(path).read_text(), re.M)
    return {name: (layer, (int(left) + int(right)) / 2000, (int(bottom) + int(top)) / 2000)
            for name, layer, left, bottom, right, top in entries}


def check_frozen_pins(layout, path, report):
    shift = layout.die[2] - SIDE_PIN_DIE_RIGHT
    frozen = {name: (layer, x + shift if x > SIDE_PIN_DIE_RIGHT / 2 else x, y)
              for name, (layer, x, y) in read_frozen_pins(path).items()}
    pins = {pin.name: pin for pin in layout.pins}
    moved = [name for name, (layer, x, y) in frozen.items()
             if name not in pins or pins[name].layer != layer or abs(pins[name].x - x) > 0.001 or abs(pins[name].y - y) > 0.001]
    report.item("west and east pins as frozen", bool(frozen) and not moved,
                f"{len(frozen)} pins of {path}" + (f", {len(moved)} elsewhere, first {moved[0]}" if moved else "")
                if frozen else f"no pin read from {path}")


def check_pins(layout, settings, report):
    pins = {pin.name: pin for pin in layout.pins if pin.use not in ("POWER", "GROUND")}
    low = LAYER_ORDER.index(settings["min_routing_layer"])
    high = LAYER_ORDER.index(settings["max_routing_layer"])

    wrong_side = [name for name, pin in pins.items()
                  for pattern, side in PIN_SIDES
                  if re.fullmatch(pattern, name) and pin_side(pin, layout.die) != side]
    report.item("pin sides", not wrong_side,
                f"{len(pins)} pins" + (f", {len(wrong_side)} on the wrong edge, first {wrong_side[0]}" if wrong_side else ""))

    wrong_layer = [name for name, pin in pins.items() if not low <= LAYER_ORDER.index(pin.layer) <= high]
    report.item("pin layers", not wrong_layer,
                f"signal pins on M2 to M7" if not wrong_layer else f"{len(wrong_layer)} outside, first {wrong_layer[0]}")

    supply = [pin for pin in layout.pins if pin.use in ("POWER", "GROUND")]
    report.item("supply pins", bool(supply) and all(pin.layer == settings["supply_pin_layer"] for pin in supply),
                f"{len(supply)} pins on {', '.join(sorted({pin.layer for pin in supply})) or 'none'}")

    faults = []
    edge_layer = settings["edge_pin_layer"]
    for bit in range(576):
        name = f"data[{bit}]" if bit < 512 else f"ecc[{bit - 512}]"
        south = pins.get(f"cap_in_{name}")
        north = pins.get(f"cap_out_{name}")
        if south is None or north is None:
            faults.append(f"bit {bit} has no pin")
            continue
        if abs(south.x - north.x) > 0.001 or south.layer != north.layer:
            faults.append(f"bit {bit} at {south.x:.3f} {south.layer} and {north.x:.3f} {north.layer}")
    report.item("capture bus pins", not faults,
                f"{len(faults)} faults, first {faults[0]}" if faults else "576 bits, input and output at the same x and layer")

    edge_pins = [name for name, pin in pins.items() if pin_side(pin, layout.die) in ("north", "south")]
    off_layer = [name for name in edge_pins if pins[name].layer != edge_layer]
    report.item("north and south pin layer", bool(edge_pins) and not off_layer,
                f"{len(edge_pins)} pins on {edge_layer}" if not off_layer
                else f"{len(off_layer)} of {len(edge_pins)} not on {edge_layer}, first {off_layer[0]} on {pins[off_layer[0]].layer}")

    window = [pins[name].x for name in pins if name.startswith("cap_in_")]
    die_middle = (layout.die[0] + layout.die[2]) / 2
    spread = settings["clock_pin_spread"]
    faults = []
    if window and "bus_clk" in pins and not min(window) <= pins["bus_clk"].x <= max(window):
        faults.append("bus_clk outside the capture window")
    for clock in ("core_clk", "dma_clk"):
        if clock in pins and abs(pins[clock].x - die_middle) > spread:
            faults.append(f"{clock} {abs(pins[clock].x - die_middle):.1f} um from the middle of the north edge")
    for clock, reset in CLOCK_RESETS.items():
        if clock in pins and reset in pins:
            distance = abs(pins[clock].x - pins[reset].x) + abs(pins[clock].y - pins[reset].y)
            if distance > spread:
                faults.append(f"{reset} {distance:.1f} um from {clock}")
    report.item("clock and reset pins", not faults, "; ".join(faults) or "as planned")


# -----------------------------------------------------------------------------
# Taps and scan
# -----------------------------------------------------------------------------

def check_taps(layout, masters, settings, report):
    segments = sorted(layout.rows, key=lambda row: (round(row.y, 3), row.left))
    by_row = defaultdict(list)
    for index, row in enumerate(segments):
        by_row[round(row.y, 3)].append(index)
    taps = defaultdict(list)
    cells = defaultdict(list)

    def segment_of(x, y):
        for index in by_row.get(round(y, 3), []):
            if segments[index].left - 0.001 <= x < segments[index].right + 0.001:
                return index
        return None

    for component in layout.components:
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            continue
        left, bottom, right, top = footprint(component, masters)
        index = segment_of(left, bottom)
        centre = (left + right) / 2
        if master.kind == "CORE WELLTAP":
            if index is not None:
                taps[index].append(centre)
        elif index is not None:
            cells[index].append(centre)
    for index in taps:
        taps[index].sort()

    untapped = [index for index in cells if not taps[index]]
    first = segments[untapped[0]] if untapped else None
    report.item("taps in row segments", not untapped,
                f"{len(untapped)} of {len(cells)} occupied segments without a tap"
                + (f", first at y {first.y:.3f} x {first.left:.3f} to {first.right:.3f}" if first else ""))

    # Each cell needs a tap within reach on both of its wells: in its own row
    # segment or in the neighbouring row that shares the well, along a
    # stretch that row covers without a break.
    reach = settings["tap_reach_max"]

    def nearest(index, x):
        positions = taps.get(index, [])
        if not positions:
            return None
        place = bisect.bisect_left(positions, x)
        near = [positions[i] for i in (place - 1, place) if 0 <= i < len(positions)]
        return min(near, key=lambda tap: abs(tap - x))

    def well_distance(index, x, neighbour_y):
        best = nearest(index, x)
        best = abs(best - x) if best is not None else float("inf")
        for other in by_row.get(round(neighbour_y, 3), []):
            tap = nearest(other, x)
            segment = segments[other]
            if tap is not None and segment.left <= min(tap, x) and max(tap, x) <= segment.right:
                best = min(best, abs(tap - x))
        return best

    worst = 0.0
    far = 0
    for index, positions in cells.items():
        y = segments[index].y
        for x in positions:
            distance = max(well_distance(index, x, y + ROW_HEIGHT), well_distance(index, x, y - ROW_HEIGHT))
            worst = max(worst, distance)
            far += distance > reach
    report.item("tap reach", far == 0, f"worst {worst:.1f} um, {far} cells beyond {reach:.0f} um")


def check_scan(layout, report):
    plain = [c.name for c in layout.components if PLAIN_FLOP.match(c.master)]
    scan = sum(1 for c in layout.components if SCAN_FLOP.match(c.master))
    report.item("scan flops", not plain and scan > 0,
                f"{scan} scan flops, {len(plain)} plain flops left" + (f", first {plain[0]}" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--side-pins", default="flow/side_pins.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_masters()
    layout = read_def(arguments.def_file)
    report = Report()

    check_settings(settings, report)
    check_outline(layout, masters, settings, report)
    check_density(layout, masters, settings, report)
    check_unit_columns(layout, masters, settings, report)
    check_macros(layout, masters, settings, report)
    check_keepouts(layout, masters, settings, report)
    check_ranks(layout, masters, settings, report)
    check_pins(layout, settings, report)
    check_frozen_pins(layout, arguments.side_pins, report)
    check_taps(layout, masters, settings, report)
    check_scan(layout, report)

    print(f"{report.failures} failed" if report.failures else "floorplan check passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
