#!/usr/bin/env python3
# =============================================================================
# wire_classes.py - routed wire length by class of net
# =============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")

# The total of the classes must meet the router's figure to within 1 um,
# the rounding of its log, or to 0.01 um of the sign-off's report
LOG_TOLERANCE_UM = 1.0
REPORT_TOLERANCE_UM = 0.01

CLASSES = (
    "Within a lane",
    "Rule bank to lanes",
    "Control column to lanes",
    "Between lanes",
    "Within the rule bank",
    "Within the control column",
    "Control column and rule bank",
    "Lanes and PHY strip",
    "Capture bus",
    "Scan",
    "Clock",
    "Other",
)

# -----------------------------------------------------------------------------
# Units of instances and ports
# -----------------------------------------------------------------------------

CONTROL_UNITS = r"u_sequencer|u_table_loader|u_csr_regs|u_csr_port|u_fault_log_logic|u_resets" \
                r"|u_sequence_table_\d+|u_fault_log_\d+"
PHY_UNITS = r"u_phy_start"
CONTROL_PORTS = r"axis_\w+|csr_\w+|reg_\w+|dma_\w+|core_\w+|scan_\w+|test_mode"
CAPTURE_PORTS = r"cap_\w+|bus_\w+"
PHY_PORTS = r"phy_\w+"
SCAN_PINS = {"SI", "SE"}


def unit_of(instance):
    """Unit from the hierarchy, None for a cell without one in its name."""
    top = instance.split(".", 1)[0]
    match = re.fullmatch(r"u_(lane|assembler|phy_fifo|pattern_table|packet_table)_(\d+)", top)
    if match:
        return f"lane {match.group(2)}"
    match = re.fullmatch(r"u_reencode_buffer_(\d+)", top)
    if match:
        return f"lane {int(match.group(1)) // 2}"
    if top == "u_rule_bank":
        return "rule bank"
    if top == "u_capture_pipe":
        return "capture"
    if re.fullmatch(CONTROL_UNITS, top):
        return "control"
    if re.fullmatch(PHY_UNITS, top):
        return "phy"
    return None


def unit_of_port(port):
    name = re.sub(r"\[\d+\]$", "", port.replace("\\", ""))
    if re.fullmatch(CAPTURE_PORTS, name):
        return "capture"
    if re.fullmatch(PHY_PORTS, name):
        return "phy"
    if re.fullmatch(CONTROL_PORTS, name):
        return "control"
    return "other"


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Failure(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.units_per_um = None
        self.master = {}
        self.pin_direction = {}
        self.nets = {}
        self.use = {}
        self.length = {}
        self.read(path)

    def read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise Failure(str(error))
        section = None
        statement = []
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units_per_um = float(words[3])
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if statement:
                        raise Failure(f"{path}:{number}: statement not closed before END {section}")
                    section = None
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self.master[statement[1]] = statement[2]
                elif section == "PINS":
                    self.read_pin(statement)
                else:
                    self.read_net(statement, path, number)
                statement = []
        if self.units_per_um is None or not self.nets:
            raise Failure(f"{path}: no UNITS or no NETS")

    def read_pin(self, words):
        name = words[1]
        if "DIRECTION" in words:
            self.pin_direction[name] = words[words.index("DIRECTION") + 1]

    def read_net(self, words, path, number):
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = pins
        self.use[name] = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"

        # Wires of + ROUTED, + FIXED, + COVER and NEW: a layer, then points,
        # each followed by a via, a patch or nothing
        lengths = defaultdict(float)
        layer = None
        previous = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                layer = words[index + 1]
                if layer not in LAYERS:
                    raise Failure(f"{path}:{number}: net {name} routed on '{layer}'")
                previous = None
                index += 2
                continue
            if word == "(":
                close = words.index(")", index)
                point = words[index + 1:close]
                if len(point) not in (2, 3):
                    raise Failure(f"{path}:{number}: net {name} has the point {' '.join(point)}")
                x = previous[0] if point[0] == "*" else int(point[0])
                y = previous[1] if point[1] == "*" else int(point[1])
                if previous is not None and layer is not None:
                    lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = close + 1
                continue
            # A patch (RECT) adds metal but no length, and a virtual point
            # joins two wires without one
            if word == "RECT":
                index = words.index(")", index) + 1
                continue
            if word == "VIRTUAL":
                previous = None
            index += 1
        self.length[name] = {layer: value / self.units_per_um for layer, value in lengths.items()}


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

def read_directions(paths):
    """Direction of every pin of every macro of the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Failure(str(error))
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    if not directions:
        raise Failure("no pin directions in the LEF files")
    return directions


class Classifier:
    """Units that a net connects, seen through cells without a unit."""

    def __init__(self, layout, directions):
        self.layout = layout
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        undriven = []
        for net, pins in layout.nets.items():
            drivers = 0
            for instance, pin in pins:
                if instance == "PIN":
                    if layout.pin_direction.get(pin) == "INPUT":
                        self.driver[net] = (instance, pin)
                        drivers += 1
                    continue
                master = layout.master.get(instance)
                direction = directions.get((master, pin))
                if direction is None:
                    raise Failure(f"net {net}: no direction for pin {pin} of {instance} ({master})")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                    drivers += 1
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)
            if drivers != 1 and layout.length[net]:
                undriven.append((net, drivers))
        if undriven:
            raise Failure(f"{len(undriven)} routed nets without exactly one driver, first {undriven[0]}")
        self.forward_memo = {}
        self.backward_memo = {}

    def forward(self, instance):
        """Units of the named cells on the loads, and whether all are scan pins."""
        if instance in self.forward_memo:
            return self.forward_memo[instance]
        self.forward_memo[instance] = (frozenset(), True)
        units = set()
        scan = True
        for net in self.outputs[instance]:
            for port in (pin for cell, pin in self.layout.nets[net] if cell == "PIN"):
                if self.layout.pin_direction.get(port) != "INPUT":
                    units.add(unit_of_port(port))
                    scan &= port.startswith("scan_out")
            for cell, pin in self.loads[net]:
                unit = unit_of(cell)
                if unit is None:
                    reached, only_scan = self.forward(cell)
                    units |= reached
                    scan &= only_scan
                else:
                    units.add(unit)
                    scan &= pin in SCAN_PINS
        self.forward_memo[instance] = (frozenset(units), scan)
        return self.forward_memo[instance]

    def backward(self, instance):
        """Units of the named cells on the drivers."""
        if instance in self.backward_memo:
            return self.backward_memo[instance]
        self.backward_memo[instance] = frozenset()
        units = set()
        for net in self.inputs[instance]:
            if net not in self.driver:
                continue
            cell, pin = self.driver[net]
            if cell == "PIN":
                units.add(unit_of_port(pin))
                continue
            unit = unit_of(cell)
            units |= self.backward(cell) if unit is None else {unit}
        self.backward_memo[instance] = frozenset(units)
        return self.backward_memo[instance]

    def classify(self, net):
        if self.layout.use[net] == "CLOCK":
            return "Clock"
        units = set()
        scan = True
        loads = 0
        for cell, pin in self.layout.nets[net]:
            if cell == "PIN":
                units.add(unit_of_port(pin))
                if self.layout.pin_direction.get(pin) != "INPUT":
                    loads += 1
                    scan &= pin.startswith("scan_out")
                continue
            unit = unit_of(cell)
            if self.driver.get(net) == (cell, pin):
                units |= self.backward(cell) if unit is None else {unit}
                continue
            loads += 1
            if unit is None:
                reached, only_scan = self.forward(cell)
                units |= reached
                scan &= only_scan
            else:
                units.add(unit)
                scan &= pin in SCAN_PINS
        if "capture" in units:
            return "Capture bus"
        if loads and scan:
            return "Scan"
        lanes = {unit for unit in units if unit.startswith("lane ")}
        others = units - lanes
        if lanes:
            if "control" in others:
                return "Control column to lanes"
            if "rule bank" in others:
                return "Rule bank to lanes"
            if others == {"phy"}:
                return "Lanes and PHY strip"
            if others:
                return "Other"
            return "Within a lane" if len(lanes) == 1 else "Between lanes"
        if units == {"rule bank"}:
            return "Within the rule bank"
        if units == {"control"}:
            return "Within the control column"
        if units == {"control", "rule bank"}:
            return "Control column and rule bank"
        return "Other"


# -----------------------------------------------------------------------------
# Reference figure
# -----------------------------------------------------------------------------

def router_total(log):
    """Last total of the router's log, in um."""
    try:
        lines = Path(log).read_text().splitlines()
    except OSError as error:
        raise Failure(str(error))
    totals = [line for line in lines if line.startswith("Total wire length =")]
    if not totals:
        raise Failure(f"{log}: no 'Total wire length' line")
    return float(totals[-1].split("=")[1].split()[0])


def report_total(report):
    try:
        return float(json.loads(Path(report).read_text())["figures"]["wire_length_um"])
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{report}: {error}")


def switching_power(path, classifier):
    """Switching power of every net in mW, from its driver's, shared out among the driver's output nets."""
    power = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(str(error))
    header = lines[0].split("\t")
    if "switching_w" not in header:
        raise Failure(f"{path}: no switching_w column")
    column = header.index("switching_w")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = float(fields[column]) * 1e3
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: not an instance line")
    nets = {}
    for instance, outputs in classifier.outputs.items():
        name = instance.replace("\\", "")
        if name not in power:
            raise Failure(f"{path}: no line for {name}")
        for net in outputs:
            nets[net] = power[name] / len(outputs)
    return nets


# -----------------------------------------------------------------------------
# Command
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Routed wire length by class of net.")
    parser.add_argument("def_file", type=Path, help="routed layout (final.def)")
    parser.add_argument("--router-log", type=Path, help="log of the routing stage, with its total wire length")
    parser.add_argument("--report", type=Path, help="sign-off report.json of the same layout")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="LEF files of the cells and SRAMs")
    parser.add_argument("--power", type=Path,
                        help="the sign-off's instance power file (power/instances.tsv), for the nets' switching power")
    parser.add_argument("--name", default=None, help="name of the run, for the table's title")
    arguments = parser.parse_args()

    try:
        if arguments.router_log is None and arguments.report is None:
            raise Failure("give --router-log or --report, the figure that the classes must add up to")
        directions = read_directions(arguments.lef)
        layout = Layout(arguments.def_file)
        classifier = Classifier(layout, directions)
        switching = switching_power(arguments.power, classifier) if arguments.power else {}
        sums = {name: [0, defaultdict(float), 0.0] for name in CLASSES}
        for net in layout.nets:
            row = sums[classifier.classify(net)]
            row[0] += 1
            for layer, value in layout.length[net].items():
                row[1][layer] += value
            row[2] += switching.get(net, 0.0)
        total = sum(sum(row[1].values()) for row in sums.values())
        checks = []
        if arguments.router_log is not None:
            checks.append(("the router's log", router_total(arguments.router_log), LOG_TOLERANCE_UM))
        if arguments.report is not None:
            checks.append(("the sign-off's report", report_total(arguments.report), REPORT_TOLERANCE_UM))
    except Failure as error:
        print(f"FAIL  {error}")
        return 1

    layers = [layer for layer in LAYERS if any(row[1].get(layer) for row in sums.values())]
    headers = ["Class", "Nets", "Length um", "Share %"] + [f"{layer} um" for layer in layers]
    if switching:
        headers.append("Switching mW")
    rows = []
    for name in CLASSES:
        count, by_layer, power = sums[name]
        length = sum(by_layer.values())
        rows.append([name, f"{count:,}", f"{length:,.0f}", f"{100.0 * length / total:.1f}"]
                    + [f"{by_layer.get(layer, 0.0):,.0f}" for layer in layers]
                    + ([f"{power:.3f}"] if switching else []))
    every = defaultdict(float)
    for _, by_layer, _ in sums.values():
        for layer, value in by_layer.items():
            every[layer] += value
    rows.append(["Total", f"{len(layout.nets):,}", f"{total:,.0f}", "100.0"]
                + [f"{every.get(layer, 0.0):,.0f}" for layer in layers]
                + ([f"{sum(row[2] for row in sums.values()):.3f}"] if switching else []))

    widths = [max(len(headers[index]), *(len(row[index]) for row in rows)) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:{'<' if index == 0 else '>'}{widths[index]}}"
                         for index, cell in enumerate(cells)).rstrip()

    title = arguments.name or str(arguments.def_file)
    print(f"Routed wire length by class of net, {title}:")
    print()
    print("\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]))
    print()

    status = 0
    for label, figure, tolerance in checks:
        passed = abs(total - figure) <= tolerance
        print(f"{'PASS' if passed else 'FAIL'}  total {total:.3f} um against {figure:.3f} um of {label} "
              f"(within {tolerance:g} um)")
        status |= not passed
    return status


if __name__ == "__main__":
    sys.exit(main())
