# =============================================================================
# layout_def.py - DEF, LEF and flow settings readers for checks
# =============================================================================

import os
import re
from dataclasses import dataclass, field

PLATFORM_DIR = os.environ.get(
    "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
)
LEF_FILES = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x32.lef",
    "lef/fakeram7_128x64.lef",
    "lef/fakeram7_256x34.lef",
]


@dataclass
class Master:
    width: float
    height: float
    kind: str


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str
    status: str


@dataclass
class Pin:
    name: str
    layer: str
    x: float
    y: float
    use: str


@dataclass
class Row:
    y: float
    left: float
    right: float


@dataclass
class Layout:
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)
    pins: list = field(default_factory=list)
    groups: dict = field(default_factory=dict)


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file, with derivative
    LP's own file beside it read last when LONG_PATTERNS is set."""
    settings = read_setting_lines(path)
    lp_path = os.path.join(os.path.dirname(path), "settings_lp.tcl")
    if os.environ.get("LONG_PATTERNS", "0") not in ("", "0") and os.path.exists(lp_path):
        settings.update(read_setting_lines(lp_path))
    return settings


def read_setting_lines(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = value.strip("{}").split()
                continue
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_masters(platform_dir=PLATFORM_DIR):
    masters = {}
    for name in LEF_FILES:
        with open(os.path.join(platform_dir, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            masters[match.group(1)] = Master(float(size.group(1)), float(size.group(2)), kind.group(1))
    return masters


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def _section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = Layout()

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout.die = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        layout.rows.append(Row(y / scale, x / scale, (x + count * step) / scale))

    place = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in _section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        found = place.search(statement)
        if not found:
            layout.components.append(Component(words[1], words[2], 0.0, 0.0, "N", "UNPLACED"))
            continue
        layout.components.append(Component(
            words[1], words[2], int(found.group(2)) / scale, int(found.group(3)) / scale,
            found.group(4), found.group(1)))

    for statement in _section(text, "PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        found = place.search(statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if not layer or not found:
            continue
        offsets = [int(value) for value in layer.groups()[1:]]
        x = (int(found.group(2)) + (offsets[0] + offsets[2]) / 2) / scale
        y = (int(found.group(3)) + (offsets[1] + offsets[3]) / 2) / scale
        layout.pins.append(Pin(words[1], layer.group(1), x, y, use.group(1) if use else "SIGNAL"))

    for statement in _section(text, "GROUPS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(word)
        layout.groups[words[1]] = set(members)
    return layout


def footprint(component, masters):
    """Box (left, bottom, right, top) in um of a placed component."""
    master = masters[component.master]
    if component.orient in ("W", "E", "FW", "FE"):
        return (component.x, component.y, component.x + master.height, component.y + master.width)
    return (component.x, component.y, component.x + master.width, component.y + master.height)


# -----------------------------------------------------------------------------
# Floorplan regions
# -----------------------------------------------------------------------------

def core_box(layout, settings):
    """The die less the core margin, (left, bottom, right, top) in um."""
    margin = settings["core_margin"]
    left, bottom, right, top = layout.die
    return (left + margin, bottom + margin, right - margin, top - margin)


def regions(layout, settings):
    """West-to-east column regions as name -> (left, right) in um."""
    left, _, right, _ = core_box(layout, settings)
    band_left = left + settings["control_width"]
    lane_left = band_left + settings["band_width"]
    phy_left = right - settings["phy_width"]
    return {
        "control": (left, band_left),
        "band": (band_left, lane_left),
        "lane": (lane_left, phy_left),
        "phy": (phy_left, right),
    }
