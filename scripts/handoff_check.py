#!/usr/bin/env python3
# =============================================================================
# handoff_check.py - hand-off views against each other and the layout
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db

from handoff_place import PlaceError, check_placement
from layout_def import read_setting_lines

DESIGN = "frltx"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}

# Kit operating points, volts and degrees C
OPERATING_POINTS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}

# Arcs that must grow from FF to TT to SS: pin, related clock, timing type
ORDERED_ARCS = [
    ("phy_tx_data[0]", "phy_clk", "rising_edge"),
    ("cap_out_data[0]", "bus_clk", "rising_edge"),
    ("cap_in_data[0]", "bus_clk", "setup_rising"),
    ("axis_tdata[0]", "dma_clk", "setup_rising"),
    ("core_clk", None, "max_clock_tree_path"),
]

# Shift arcs that must grow from FF to TT to SS
ORDERED_SHIFT_ARCS = [
    ("scan_out[0]", "scan_clk", "rising_edge"),
    ("scan_in[0]", "scan_clk", "hold_rising"),
    ("scan_en", "scan_clk", "setup_rising"),
    ("scan_clk", None, "max_clock_tree_path"),
]

# Arcs that every shift model must carry for each bit of a port: pin, related
# clock, timing types
SHIFT_ARCS = [
    ("scan_in", "scan_clk", ["setup_rising", "hold_rising"]),
    ("scan_en", "scan_clk", ["setup_rising", "hold_rising"]),
    ("scan_out", "scan_clk", ["rising_edge"]),
]

# Plain SDC: the commands and object queries that a hand-off SDC may hold
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency",
    "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock",
    "set_case_analysis", "set_driving_cell", "set_input_transition", "set_load",
    "set_timing_derate", "set_input_delay", "set_output_delay", "set_max_delay",
    "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}

# A path that leaves the folder: absolute, from home or upward, or a folder
# and a file name with a file type
PATH = re.compile(r"(?:(?<=[\s\"'{\[(=])|^)(?:~?/|\.\./)[\w.-][^\s\"'}\]);]*"
                  r"|\b[\w.-]+/[\w./-]*\.(?:tcl|sdc|lib|lef|v|sv|spef|gds|odb|def|db|json|py|gz|txt)\b", re.M)

# Slack of the plain constraints against the block constraints, ps
SLACK_TOLERANCE = 0.5

# Table lookup point: 20 ps on every transition axis, 5 fF of load
LOOKUP_TRANSITION = 20.0
LOOKUP_LOAD = 5.0

# Model arcs against the block timed in place: the larger of a time and a
# share of the block's own value
ARC_TOLERANCE = 5.0
ARC_SHARE = 0.02

# Points of the arc tables: the slews and loads of the block constraints, and
# 80 ps and 40 fF on every port
ARC_POINTS = ["signoff", "heavy"]

# Interfaces of the arc table, by port name
INTERFACES = [
    ("capture bus in", re.compile(r"cap_in_")),
    ("capture bus out", re.compile(r"cap_out_")),
    ("table load", re.compile(r"axis_")),
    ("register port", re.compile(r"csr_")),
    ("PHY", re.compile(r"phy_tx_")),
    ("scan_in", re.compile(r"scan_in\[")),
    ("scan_out", re.compile(r"scan_out\[")),
    ("scan_en", re.compile(r"scan_en$")),
    ("test_mode", re.compile(r"test_mode$")),
    ("resets", re.compile(r"\w+_rst_n$")),
    ("clocks", re.compile(r"\w+_clk$")),
]

# Tables of each timing type: cell_rise and cell_fall by the output edge, or
# rise_constraint and fall_constraint by the edge of the constrained pin
ARC_TABLES = {
    "setup_rising": "constraint", "hold_rising": "constraint", "minimum_period": "constraint",
    "min_pulse_width": "constraint", "rising_edge": "cell", "falling_edge": "cell", "combinational": "cell",
    "min_clock_tree_path": "cell", "max_clock_tree_path": "cell",
}
TABLE_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return LIBERTY_TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ParseError(f"{path}: expected '{token}', found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                raise ParseError(f"{path}: file ends inside group {group.kind}")
            if tokens[position] == ":":
                position += 1
                group.attributes[name] = unquote(tokens[position])
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.attributes[name] = values
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ParseError(f"{path}: unexpected '{tokens[position]}' after '{name}'")

    root = Group("file", [])
    body(root)
    if position != len(tokens):
        raise ParseError(f"{path}: unbalanced '}}' at token {position}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ParseError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


class Liberty:
    def __init__(self, path):
        self.library = read_liberty(path)
        self.templates = {group.args[0]: group for group in self.library.children("lu_table_template")}
        cells = [cell for cell in self.library.children("cell") if cell.args == [DESIGN]]
        if len(cells) != 1:
            raise ParseError(f"{path}: no single cell {DESIGN}")
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.add_pin(pin, pin.attributes.get("direction"))
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                self.add_pin(pin, pin.attributes.get("direction", bus.attributes.get("direction")))

    def add_pin(self, group, direction):
        for name in group.args:
            if name in self.pins:
                raise ParseError(f"pin {name} given twice")
            self.pins[name] = (group, direction)

    def number(self, name):
        try:
            return float(self.library.attributes[name])
        except (KeyError, ValueError):
            raise ParseError(f"library attribute {name} missing or not a number")

    def clock_pins(self):
        return {name for name, (group, _) in self.pins.items() if group.attributes.get("clock") == "true"}

    def arcs(self, pin, related, timing_type):
        """Late and early timing groups of one arc; early groups carry an sdf_cond."""
        if pin not in self.pins:
            raise ParseError(f"no pin {pin}")
        late, early = [], []
        for timing in self.pins[pin][0].children("timing"):
            if timing.attributes.get("timing_type") != timing_type:
                continue
            if related is not None and timing.attributes.get("related_pin") != related:
                continue
            (early if "sdf_cond" in timing.attributes else late).append(timing)
        return late, early

    def table_value(self, table):
        return self.lookup(table, {"transition": LOOKUP_TRANSITION, "capacitance": LOOKUP_LOAD})

    def lookup(self, table, point):
        """Value of a table at a point given by axis variable (such as
        related_pin_transition), or as transition and capacitance for every
        axis of that kind."""
        values = [[float(value) for value in row.split(",")] for row in table.attributes.get("values", [])]
        if not values:
            raise ParseError(f"table {table.kind} without values")
        template_name = table.args[0] if table.args else "scalar"
        if template_name == "scalar":
            return values[0][0]
        if template_name not in self.templates:
            raise ParseError(f"unknown table template {template_name}")
        template = self.templates[template_name]
        axes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            if index is None:
                raise ParseError(f"template {template_name} without index_{number}")
            kind = "capacitance" if "capacitance" in variable else "transition"
            if variable not in point and kind not in point:
                raise ParseError(f"no {variable} given for table {table.kind}")
            axes.append(([float(value) for value in index[0].split(",")], point.get(variable, point.get(kind))))
        if len(axes) == 1:
            if len(values) == 1:
                return interpolate(axes[0][0], values[0], axes[0][1])
            return interpolate(axes[0][0], [row[0] for row in values], axes[0][1])
        rows = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
        return interpolate(axes[0][0], rows, axes[0][1])


def interpolate(index, values, point):
    if len(index) != len(values):
        raise ParseError(f"table of {len(values)} values on an index of {len(index)}")
    if len(index) == 1:
        return values[0]
    for lower in range(len(index) - 1):
        if point <= index[lower + 1] or lower == len(index) - 2:
            break
    span = index[lower + 1] - index[lower]
    share = (point - index[lower]) / span
    return values[lower] + share * (values[lower + 1] - values[lower])


def arc_figure(liberty, timings, kinds):
    """Worst rise or fall of the given table kinds over the timing groups."""
    figures = [liberty.table_value(table) for timing in timings for table in timing.groups if table.kind in kinds]
    if not figures:
        raise ParseError("arc without tables")
    return max(figures)


# -----------------------------------------------------------------------------
# LEF, DEF, netlist, SPEF, SDC and GDS
# -----------------------------------------------------------------------------

def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{DESIGN}\s*$(.*?)^END\s+{DESIGN}\s*$", text, flags=re.M | re.S)
    if not macro:
        raise ParseError(f"{path}: no MACRO {DESIGN}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), flags=re.M)
    if not size:
        raise ParseError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), flags=re.M | re.S):
        name, block = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ParseError(f"{path}: pin {name} has a RECT before a LAYER")
                shapes.append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), flags=re.M | re.S)
    obstruction_layers = set(re.findall(r"LAYER\s+(\S+)", obstructions.group(1))) if obstructions else set()
    width, height = (round(float(value) * 1000) for value in size.groups())
    return (width, height), pins, obstruction_layers


def read_def_pins(path):
    """Die area and pin shapes of the routed layout, in DEF units."""
    die = None
    units = None
    pins = {}
    name = None
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "PINS":
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                name = words[1]
                pins[name] = {"shapes": [], "pending": []}
            elif inside and "LAYER" in words:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                pins[name]["pending"].append((words[words.index("LAYER") + 1], numbers))
            elif inside and ("PLACED" in words or "FIXED" in words):
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                orient = words[-2] if words[-1] == ";" else words[-1]
                if orient != "N":
                    raise ParseError(f"{path}: pin {name} in orientation {orient}")
                x, y = numbers[0], numbers[1]
                for layer, (left, bottom, right, top) in pins[name].pop("pending"):
                    pins[name]["shapes"].append((layer, (x + left, y + bottom, x + right, y + top)))
    if die is None or units is None or not inside:
        raise ParseError(f"{path}: no die area, units or pins")
    if units != 1000:
        raise ParseError(f"{path}: {units} DEF units a micron, expected 1000")
    return die, pins


def read_netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|assign|\w+\s+\w+\s*\()", line) and ports:
                break
            elif re.match(r"\s*endmodule", line):
                break
    if not ports:
        raise ParseError(f"{path}: no ports")
    return ports


def read_spef_ports(path):
    design = None
    names = {}
    ports = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET") or line.startswith("*R_NET"):
                break
            elif line.startswith("*") and section == "map" and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                else:
                    section = None
            elif section == "ports" and line.strip():
                words = line.split()
                ports[names.get(words[0], words[0])] = words[1]
    if design is None or not ports:
        raise ParseError(f"{path}: no design name or ports")
    return design, ports


def read_sdc_clocks(path):
    clocks = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*create_clock\s.*-name\s+(\S+).*\[get_ports\s+(\S+)\]", line)
        if match:
            clocks[match.group(1)] = match.group(2)
    if not clocks:
        raise ParseError(f"{path}: no create_clock")
    return clocks


def read_gds_top(path):
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ParseError(f"{path}: {len(tops)} top cells")
    box = tops[0].dbbox()
    return tops[0].name, tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top))


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def pin_sides(shapes, die):
    left, bottom, right, top = die
    sides = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= left:
            sides.add("W")
        if x1 >= right:
            sides.add("E")
        if y0 <= bottom:
            sides.add("S")
        if y1 >= top:
            sides.add("N")
    return sides


def check_layout_views(report, views, layout, settings):
    die, def_pins = read_def_pins(layout)
    die_size = (die[2] - die[0], die[3] - die[1])
    size, lef_pins, obstruction_layers = read_lef(views / f"{DESIGN}.lef")
    report.item("lef size", size == die_size,
                f"LEF {size[0] / 1000} x {size[1] / 1000} um, die {die_size[0] / 1000} x {die_size[1] / 1000} um")

    # The outline that the product's flow settings freeze
    frozen = tuple(round(float(value) * 1000) for value in settings["die_box"])
    report.item("outline settings", die == frozen and size == (frozen[2] - frozen[0], frozen[3] - frozen[1]),
                f"die_box {' '.join(f'{value / 1000:g}' for value in frozen)} um of the settings, "
                f"layout {' '.join(f'{value / 1000:g}' for value in die)} um")

    missing = set(def_pins) - set(lef_pins)
    extra = set(lef_pins) - set(def_pins)
    report.item("lef pins", not missing and not extra,
                f"{len(lef_pins)} pins; missing {listed(missing) or 'none'}; not in layout {listed(extra) or 'none'}")

    moved = [name for name in set(def_pins) & set(lef_pins)
             if sorted(def_pins[name]["shapes"]) != sorted(lef_pins[name]["shapes"])]
    report.item("lef pin shapes", not moved, f"{len(moved)} pins differ from the layout {listed(moved)}")

    supplies = [name for name, use in SUPPLY_PINS.items()
                if name in lef_pins and lef_pins[name]["use"] == use and lef_pins[name]["shapes"]
                and {layer for layer, _ in lef_pins[name]["shapes"]} == {SUPPLY_LAYER}]
    report.item("supply pins", len(supplies) == len(SUPPLY_PINS),
                f"{listed(supplies)} on {SUPPLY_LAYER} of {listed(SUPPLY_PINS)}")

    signals = {name: pin for name, pin in lef_pins.items() if name not in SUPPLY_PINS}
    off_layer = [name for name, pin in signals.items()
                 if not pin["shapes"] or {layer for layer, _ in pin["shapes"]} - SIGNAL_LAYERS]
    report.item("signal pin layers", not off_layer,
                f"{len(off_layer)} pins off {listed(SIGNAL_LAYERS)} {listed(off_layer)}")
    inside = [name for name, pin in signals.items() if len(pin_sides(pin["shapes"], (0, 0) + size)) != 1]
    report.item("signal pin sides", not inside, f"{len(inside)} pins not on exactly one edge {listed(inside)}")

    unblocked = {f"M{number}" for number in range(1, 10)} - obstruction_layers
    report.item("obstructions", not unblocked, f"M1-M9 blocked, open: {listed(unblocked) or 'none'}")

    gds_name, gds_box = read_gds_top(views / f"{DESIGN}.gds")
    report.item("gds", gds_name == DESIGN and gds_box == die,
                f"top cell {gds_name}, box {tuple(value / 1000 for value in gds_box)}")
    return signals


def check_ports(report, views, lef_signals):
    netlist = read_netlist_ports(views / f"{DESIGN}.v")
    lef = {name: (pin["direction"] or "none").lower() for name, pin in lef_signals.items()}
    differ = {port for port in set(netlist) | set(lef) if netlist.get(port) != lef.get(port)}
    report.item("lef = netlist", not differ, f"{len(netlist)} ports, {len(differ)} differ {listed(differ)}")

    design, spef = read_spef_ports(views / f"{DESIGN}.spef")
    spef_directions = {name: {"I": "input", "O": "output", "B": "inout"}.get(code, code) for name, code in spef.items()}
    differ = {port for port in set(netlist) | set(spef_directions) if netlist.get(port) != spef_directions.get(port)}
    report.item("spef = netlist", design == DESIGN and not differ,
                f"design {design}, {len(spef)} ports, {len(differ)} differ {listed(differ)}")
    return netlist


def check_liberty(report, views, netlist):
    clocks = read_sdc_clocks(plain_sdc(views, "func", "SS"))
    shift_clocks = read_sdc_clocks(plain_sdc(views, "shift", "SS"))
    unknown = {port for port in list(clocks.values()) + list(shift_clocks.values()) if port not in netlist}
    report.item("sdc clock ports", not unknown,
                f"func {listed(clocks)}, shift {listed(shift_clocks)}; not ports: {listed(unknown) or 'none'}")

    libraries = {}
    for corner in CORNERS:
        liberty = Liberty(views / f"{DESIGN}_{corner}.lib")
        libraries[corner] = liberty
        check_liberty_pins(report, f"{corner} pins = netlist", liberty, netlist)

        found = liberty.clock_pins()
        expected = set(clocks.values())
        missing = listed(expected - found) or "none"
        extra = listed(found - expected) or "none"
        report.item(f"{corner} clock pins", found == expected, f"{listed(found)}; missing {missing}; extra {extra}")

        point = (liberty.number("nom_voltage"), liberty.number("nom_temperature"))
        kit = OPERATING_POINTS[corner]
        report.item(f"{corner} operating point", point == kit,
                    f"{point[0]} V, {point[1]} C, kit {kit[0]} V, {kit[1]} C")
        units = (liberty.library.attributes.get("time_unit"), liberty.library.attributes.get("capacitive_load_unit"))
        report.item(f"{corner} units", units == ("1ps", ["1", "fF"]),
                    f"time {units[0]}, load {' '.join(units[1] or ['none'])}")
    return libraries


def check_corner_order(report, libraries, arcs=ORDERED_ARCS, title="corner order"):
    print()
    print(f"{'arc':<44} {'figure':<10}" + "".join(f"{corner:>9}" for corner in CORNERS))
    misses = []
    for pin, related, timing_type in arcs:
        name = f"{related} to {pin} {timing_type}" if related else f"{pin} {timing_type}"
        figures = {}
        for corner in CORNERS:
            late, early = libraries[corner].arcs(pin, related, timing_type)
            if not late:
                raise ParseError(f"{corner}: no {timing_type} arc of {pin} from {related}")
            if timing_type.startswith(("setup", "hold")):
                kinds = {"rise_constraint", "fall_constraint"}
                sides = {timing_type.split("_")[0]: late}
            else:
                kinds = {"cell_rise", "cell_fall"}
                sides = {"max delay": late, "min delay": early}
            for side, timings in sides.items():
                if timings:
                    figures.setdefault(side, {})[corner] = arc_figure(libraries[corner], timings, kinds)
        for side, values in figures.items():
            print(f"{name:<44} {side:<10}" + "".join(f"{values.get(corner, float('nan')):9.1f}" for corner in CORNERS))
            if not (len(values) == len(CORNERS) and values["FF"] < values["TT"] < values["SS"]):
                misses.append(f"{name} ({side})")
    print()
    report.item(title, not misses, f"{len(arcs)} arcs, not FF < TT < SS: {listed(misses, 3) or 'none'}")


def sdc_statements(path):
    """(line number, text) of each command of an SDC, continuation lines joined."""
    statements = []
    text = ""
    first = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not text and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not text:
            first = number
        text += line.rstrip("\\") + " "
        if line.endswith("\\") or text.count("{") != text.count("}") or text.count("[") != text.count("]"):
            continue
        statements.append((first, text.strip()))
        text = ""
    if text:
        raise ParseError(f"{path}: statement from line {first} never ends")
    return statements


def plain_sdc(views, mode, corner):
    return views / f"{DESIGN}_{mode}_{corner}.sdc"


def check_constraints(report, views):
    for mode, corner in [(mode, corner) for mode in MODES for corner in CORNERS]:
        path = plain_sdc(views, mode, corner)
        text = path.read_text()
        header = []
        for line in text.splitlines():
            if line.strip() and not line.startswith("#"):
                break
            header.append(line)
        generated = any("Generated by" in line for line in header)
        marked = re.search(rf"arrival at {corner}\b", " ".join(header)) is not None

        faults = []
        statements = sdc_statements(path)
        for number, statement in statements:
            words = statement.split()
            queries = re.findall(r"(?:^|(?<=[\s{]))\[\s*(\w+)", statement)
            if words[0] not in SDC_COMMANDS:
                faults.append(f"line {number} runs {words[0]}")
            elif [query for query in queries if query not in SDC_QUERIES]:
                faults.append(f"line {number} runs {', '.join(q for q in queries if q not in SDC_QUERIES)}")
            elif "$" in statement or ";" in statement:
                faults.append(f"line {number} is not a plain command")
            elif words[0] in ("set_input_delay", "set_output_delay") and (
                    "-clock" not in words or "-reference_pin" in words
                    or not any(re.fullmatch(r"-?\d+(?:\.\d+)?", word) for word in words)):
                faults.append(f"line {number} gives no number against a clock")
        report.item(f"{mode} {corner} sdc plain", generated and marked and statements and not faults,
                    f"{len(statements)} commands, {'marked' if generated else 'not marked'} generated, "
                    f"{'' if marked else 'not '}at {corner}; {len(faults)} faults {'; '.join(faults[:3])}")

    # Paths in the text views: none may lead out of the hand-off folder
    found = []
    for name in [plain_sdc(views, mode, corner).name for mode in MODES for corner in CORNERS] + [f"{DESIGN}.lef"] + \
            [f"{DESIGN}{infix}_{corner}.lib" for infix in ("", "_shift") for corner in CORNERS]:
        text = (views / name).read_text()
        for match in PATH.finditer(text):
            found.append(f"{name} line {text.count(chr(10), 0, match.start()) + 1}: {match.group(0)}")
    report.item("no outside paths", not found, f"{len(found)} paths {'; '.join(found[:3])}")


def read_slack(path):
    worst = {}
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] in ("worst_slack", "tns") and len(words) == 3:
                worst[(words[0], words[1])] = float(words[2])
            elif words[0] in ("input", "output") and len(words) == 4:
                ports[words[1]] = (words[0], float(words[2]), float(words[3]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ParseError(f"{path}:{number}: unparsed line '{line}'")
    if len(worst) != 4 or not ports:
        raise ParseError(f"{path}: no worst slack or no ports")
    return worst, ports


def check_sdc_timing(report, views, slack):
    """The plain constraints of each corner against the block constraints,
    timed alike at that corner. Inputs must time alike. Outputs, and clock
    inputs through the paths they launch, may only be worse: the block
    constraints count the budgets from a register's clock pin, and the timer
    then removes the pessimism of the clock path that this register shares
    with the port's own register."""
    for mode, corner in [(mode, corner) for mode in MODES for corner in CORNERS]:
        clock_ports = set(read_sdc_clocks(plain_sdc(views, mode, corner)).values())
        worst, ports = read_slack(slack / f"slack_{mode}_{corner}_block.txt")
        plain_worst, plain_ports = read_slack(slack / f"slack_{mode}_{corner}_plain.txt")

        # A lower worst slack with the plain constraints passes if it is an
        # output's, which the output item below accounts for, and no miss
        lowest_output = {}
        for port, (kind, setup, hold) in plain_ports.items():
            if kind == "output" or port in clock_ports:
                for side, value in (("max", setup), ("min", hold)):
                    lowest_output[side] = min(lowest_output.get(side, float("inf")), value)
        differ = []
        outputs_lower = []
        for kind, side in sorted(worst):
            block_value = worst[(kind, side)]
            plain_value = plain_worst.get((kind, side), float("nan"))
            if abs(plain_value - block_value) <= SLACK_TOLERANCE:
                continue
            at_output = (kind == "worst_slack" and plain_value < block_value
                         and (plain_value >= 0 or block_value < 0)
                         and abs(lowest_output.get(side, float("inf")) - plain_value) <= SLACK_TOLERANCE)
            if at_output:
                outputs_lower.append("setup" if side == "max" else "hold")
            else:
                differ.append(f"{kind} {side} {block_value:.3f} / {plain_value:.3f}")
        report.item(f"{mode} {corner} sdc worst slack", not differ,
                    f"setup {worst[('worst_slack', 'max')]:.3f} / {plain_worst[('worst_slack', 'max')]:.3f} ps, "
                    f"hold {worst[('worst_slack', 'min')]:.3f} / {plain_worst[('worst_slack', 'min')]:.3f} ps "
                    f"(block / plain); differ: {'; '.join(differ) or 'none'}"
                    + (f"; plain worst {' and '.join(outputs_lower)} at an output" if outputs_lower else ""))

        missing = set(ports) ^ set(plain_ports)
        inputs = []
        outputs = []
        lower = []
        missed = []
        largest = 0.0
        for port in sorted(set(ports) & set(plain_ports)):
            kind, setup, hold = ports[port]
            if port in clock_ports:
                kind = "output"
            for side, block_value, plain_value in (("setup", setup, plain_ports[port][1]),
                                                   ("hold", hold, plain_ports[port][2])):
                if block_value == plain_value:
                    continue
                gap = plain_value - block_value
                if kind == "input":
                    largest = max(largest, abs(gap))
                if kind == "input" and abs(gap) > SLACK_TOLERANCE:
                    inputs.append(f"{port} {side} {gap:+.3f}")
                elif kind == "output" and gap > SLACK_TOLERANCE:
                    outputs.append(f"{port} {side} {gap:+.3f}")
                elif kind == "output" and gap < -SLACK_TOLERANCE:
                    lower.append(-gap)
                    if plain_value < 0 <= block_value:
                        missed.append(f"{port} {side} {plain_value:.3f}")
        data_inputs = [port for port, value in ports.items() if value[0] == "input" and port not in clock_ports]
        report.item(f"{mode} {corner} sdc input slack", not inputs and not missing,
                    f"{len(data_inputs)} data inputs, at most {largest:.3f} ps apart, "
                    f"{len(inputs)} by more than {SLACK_TOLERANCE} ps {'; '.join(inputs[:3])}; "
                    f"ports in one table only: {listed(missing) or 'none'}")
        span = f"{min(lower):.1f} to {max(lower):.1f} ps lower in {len(lower)} checks" if lower else "none lower"
        report.item(f"{mode} {corner} sdc output slack", not outputs and not missed,
                    f"{len(ports) - len(data_inputs)} outputs and clock inputs, "
                    f"{len(outputs)} better with the plain constraints {'; '.join(outputs[:3])}; "
                    f"{len(missed)} missed with the plain constraints alone {'; '.join(missed[:3])}; {span}")


def read_arcs(path):
    """Arcs of the block timed in place: (point, timing type, side, pin, related
    pin, edge) to (value, related pin or clock transition, pin transition or
    external load)."""
    arcs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            point, timing_type, side, pin, related, edge, value, first, second = words
            if point not in ARC_POINTS or timing_type not in ARC_TABLES or side not in ("-", "late", "early") \
                    or edge not in ("rise", "fall"):
                raise ValueError
            key = (point, timing_type, side, pin, None if related == "-" else related, edge)
            if key in arcs:
                raise ValueError
            arcs[key] = (float(value), float(first), None if second == "-" else float(second))
        except ValueError:
            raise ParseError(f"{path}:{number}: unparsed line '{line}'")
    if not arcs:
        raise ParseError(f"{path}: no arcs")
    return arcs


def interface(pin):
    for name, pattern in INTERFACES:
        if pattern.match(pin):
            return name
    raise ParseError(f"port {pin} in no interface")


def model_arcs(liberty):
    """Timing groups of a model by timing type, side, pin and related pin."""
    groups = {}
    for pin, (group, _) in liberty.pins.items():
        for timing in group.children("timing"):
            timing_type = timing.attributes.get("timing_type")
            if timing_type not in ARC_TABLES:
                raise ParseError(f"pin {pin}: arc kind {timing_type} not held to the block")
            if timing_type in ("rising_edge", "falling_edge", "combinational"):
                side = "early" if "sdf_cond" in timing.attributes else "late"
            else:
                side = "-"
            key = (timing_type, side, pin, timing.attributes.get("related_pin"))
            if key in groups:
                raise ParseError(f"pin {pin}: two {timing_type} arcs from {key[3]}")
            groups[key] = timing
    return groups


def model_figure(liberty, timing, timing_type, pin, edge, first, second):
    """One table of a timing group at the transitions and load of a timed arc.
    The load axis of an output counts the pin's own capacitance, which is the
    block's wire to the port."""
    kind = f"cell_{edge}" if ARC_TABLES[timing_type] == "cell" else f"{edge}_constraint"
    tables = [table for table in timing.groups if table.kind == kind]
    if len(tables) != 1:
        raise ParseError(f"{pin} {timing_type} has {len(tables)} {kind} tables")
    point = {"related_pin_transition": first, "input_net_transition": first}
    if second is not None:
        point["constrained_pin_transition"] = second
        point["total_output_net_capacitance"] = second + float(liberty.pins[pin][0].attributes.get("capacitance", 0))
    return liberty.lookup(tables[0], point)


def check_arcs(report, libraries, folder):
    """Every arc of each model against the block timed in place at the same
    port slews and loads. Check tables carry the derate of the constraints, as
    the model writer puts it there, and delay tables carry none."""
    differences = {}
    for mode, corner in [(mode, corner) for mode in MODES for corner in CORNERS]:
        liberty = libraries[mode][corner]
        groups = model_arcs(liberty)
        arcs = read_arcs(folder / f"arcs_{mode}_{corner}.txt")
        misses = []
        unmodelled = set()
        timed = set()
        for (point, timing_type, side, pin, related, edge), (value, first, second) in arcs.items():
            timing = groups.get((timing_type, side, pin, related))
            if timing is None:
                unmodelled.add(f"{pin} {timing_type} {side}".replace(" -", ""))
                continue
            timed.add((timing_type, side, pin, related, edge))
            model = model_figure(liberty, timing, timing_type, pin, edge, first, second)
            name = f"{pin} {timing_type} {side} {edge} at {point}".replace(" - ", " ")
            differences.setdefault((mode, interface(pin)), {}).setdefault((point, corner), []).append(
                (model - value, f"{name} {corner}"))
            if abs(model - value) > max(ARC_TOLERANCE, ARC_SHARE * abs(value)):
                misses.append((abs(model - value), f"{name} {model:.1f}/{value:.1f}"))
        untimed = {f"{pin} {timing_type}" for (timing_type, side, pin, related), timing in groups.items()
                   for table in timing.groups if table.kind in TABLE_EDGES
                   and (timing_type, side, pin, related, TABLE_EDGES[table.kind]) not in timed}
        misses.sort(reverse=True)
        points = {key[0] for key in arcs}
        report.item(f"{mode} {corner} arcs", points == set(ARC_POINTS) and not misses and not unmodelled
                    and not untimed,
                    f"{len(arcs)} figures at {' and '.join(sorted(points, key=ARC_POINTS.index))}, "
                    f"{len(misses)} beyond "
                    f"{ARC_TOLERANCE:.0f} ps or {ARC_SHARE:.0%} {'; '.join(text for _, text in misses[:3])}; "
                    f"timed, not in the model: {listed(unmodelled, 3) or 'none'}; "
                    f"in the model, not timed: {listed(untimed, 3) or 'none'}")

    names = [name for name, _ in INTERFACES]
    columns = [(point, corner) for point in ARC_POINTS for corner in CORNERS]
    print()
    print("Largest difference of a model arc from the block timed in place, model less block (ps)")
    print(f"{'':<23}" + "".join(f"{point:<27}" for point in ARC_POINTS))
    print(f"{'mode':<6} {'interface':<16}" + "".join(f"{corner:>9}" for _, corner in columns) + "   arc")
    for (mode, name), figures in sorted(differences.items(),
                                        key=lambda item: (MODES.index(item[0][0]), names.index(item[0][1]))):
        largest = {column: max(values, key=lambda figure: abs(figure[0])) for column, values in figures.items()}
        worst = max(largest.values(), key=lambda figure: abs(figure[0]))
        print(f"{mode:<6} {name:<16}"
              + "".join(f"{round(largest[column][0], 1) or 0.0:+9.1f}" if column in largest else f"{'-':>9}"
                        for column in columns)
              + f"   {worst[1]}")
    print()


def check_liberty_pins(report, name, liberty, netlist):
    directions = {pin: direction for pin, (_, direction) in liberty.pins.items()}
    differ = {port for port in set(netlist) | set(directions) if netlist.get(port) != directions.get(port)}
    report.item(name, not differ, f"{len(directions)} pins, {len(differ)} differ from the netlist {listed(differ)}")


def check_shift_liberty(report, views, netlist):
    clocks = set(read_sdc_clocks(plain_sdc(views, "shift", "SS")).values())
    libraries = {}
    for corner in CORNERS:
        liberty = Liberty(views / f"{DESIGN}_shift_{corner}.lib")
        libraries[corner] = liberty
        check_liberty_pins(report, f"shift {corner} pins", liberty, netlist)

        found = liberty.clock_pins()
        report.item(f"shift {corner} clock pins", found == clocks,
                    f"{listed(found) or 'none'}; shift SDC clocks {listed(clocks)}")

        point = (liberty.number("nom_voltage"), liberty.number("nom_temperature"))
        units = (liberty.library.attributes.get("time_unit"), liberty.library.attributes.get("capacitive_load_unit"))
        report.item(f"shift {corner} corner", point == OPERATING_POINTS[corner] and units == ("1ps", ["1", "fF"]),
                    f"{point[0]} V, {point[1]} C, time {units[0]}, load {' '.join(units[1] or ['none'])}")

        absent = []
        for port, related, timing_types in SHIFT_ARCS:
            bits = sorted(name for name in netlist if name == port or name.startswith(f"{port}["))
            if not bits:
                absent.append(f"port {port}")
            for bit in bits:
                for timing_type in timing_types:
                    late, early = liberty.arcs(bit, related, timing_type)
                    if not late or (timing_type == "rising_edge" and not early):
                        absent.append(f"{bit} {timing_type}")
        report.item(f"shift {corner} scan arcs", not absent,
                    f"scan_in and scan_en setup and hold, scan_out clock to output; missing "
                    f"{len(absent)} {listed(absent, 4)}")
    return libraries


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the routed block.")
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("--layout", required=True, help="routed DEF of the block")
    parser.add_argument("--tracks", required=True, help="the platform's make_tracks.tcl")
    parser.add_argument("--tech-lef", required=True, help="the platform's technology LEF")
    parser.add_argument("--timing", required=True, type=Path,
                        help="folder of the port slack tables of both constraint sets and of the arc tables")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="flow settings of the product, read in order, later ones overriding")
    options = parser.parse_args()

    report = Report()
    try:
        settings = {}
        for path in options.settings:
            settings.update(read_setting_lines(path))
        signals = check_layout_views(report, options.views, options.layout, settings)
        netlist = check_ports(report, options.views, signals)
        check_constraints(report, options.views)
        check_sdc_timing(report, options.views, options.timing)
        libraries = check_liberty(report, options.views, netlist)
        check_corner_order(report, libraries)
        shift_libraries = check_shift_liberty(report, options.views, netlist)
        check_corner_order(report, shift_libraries, ORDERED_SHIFT_ARCS, "shift corner order")
        check_arcs(report, {"func": libraries, "shift": shift_libraries}, options.timing)
        size, pins, _ = read_lef(options.views / f"{DESIGN}.lef")
        check_placement(report, size, pins, options.layout, options.tracks, options.tech_lef, settings)
    except (OSError, ParseError, PlaceError, ValueError, IndexError, KeyError) as error:
        report.item("views readable", False, str(error))

    if report.failures:
        sys.exit(f"FAIL  hand-off views: {report.failures} checks failed")
    print("PASS  hand-off views")


if __name__ == "__main__":
    main()
