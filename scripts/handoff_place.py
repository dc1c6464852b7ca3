# =============================================================================
# handoff_place.py - the abstract placed in a chip top
# =============================================================================

import math
import re
from collections import Counter
from pathlib import Path

# Orientations, in DEF terms, that the integration notes allow, west to east
# as the chip places its two copies. MX and R180 turn the capture bus to run
# from north to south, so they are reported only.
ALLOWED = ["MY", "R0"]
REPORTED = ["MX", "R180"]
ORIENTATIONS = ALLOWED + REPORTED

# Reference top: origin at 0,0, the platform's tracks, rows from the origin
# with an N row at every even multiple of the row height, and M8 and M9
# straps of the block's width and pitch (upper_strap_width and
# upper_strap_pitch of the flow settings) that continue the block's own grid
# in R0, each net and layer at the offset that most of the block's straps
# share, in nm
SUPPLY_NETS = ("VDD", "VSS")
STRAP_SPACING = 1000
STRAP_LAYERS = {"M8": "y", "M9": "x"}

# The block is placed at the first legal origin at least this far from the
# top's origin
PLACEMENT_MARGIN = 10000

BUS_PAIRS = [("cap_in_data", "cap_out_data", 512), ("cap_in_ecc", "cap_out_ecc", 64)]
BUS_PREFIX = "cap_in_"
PHY_PREFIX = "phy_tx_"
PHY_SIDE = {"R0": "east", "MX": "east", "MY": "west", "R180": "west"}


class PlaceError(Exception):
    pass


# -----------------------------------------------------------------------------
# Platform and layout
# -----------------------------------------------------------------------------

def read_tracks(path):
    """{layer: {"x": [(offset, pitch)], "y": [...]}} in nm from make_tracks.tcl."""
    tracks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] != ["make_tracks"]:
            continue
        options = dict(zip(words[2::2], words[3::2]))
        try:
            layer = tracks.setdefault(words[1], {"x": [], "y": []})
            for axis in ("x", "y"):
                layer[axis].append((round(float(options[f"-{axis}_offset"]) * 1000),
                                    round(float(options[f"-{axis}_pitch"]) * 1000)))
        except (KeyError, ValueError):
            raise PlaceError(f"{path}: unparsed line '{line.strip()}'")
    if not tracks:
        raise PlaceError(f"{path}: no make_tracks")
    return tracks


def read_directions(path):
    directions = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer:
            directions[layer] = words[1]
    if not directions:
        raise PlaceError(f"{path}: no layer directions")
    return directions


def read_layout(path, strap_width):
    """Rows (x, y, orientation), site step and supply straps of the routed DEF."""
    rows = []
    straps = []
    net = None
    inside = False
    stripe = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), words[5], int(words[-3])))
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                net = line.split()[1]
            elif inside and net in SUPPLY_NETS:
                match = stripe.search(line)
                if match and int(match.group(2)) == strap_width:
                    layer, _, x0, y0 = match.groups()[:4]
                    centre = int(x0) if layer == "M9" else int(y0)
                    straps.append((net, layer, centre))
    if not rows or not straps:
        raise PlaceError(f"{path}: no rows or no M8 and M9 straps")
    steps = {row[3] for row in rows}
    heights = sorted({row[1] for row in rows})
    pitches = {upper - lower for lower, upper in zip(heights, heights[1:])}
    if len(steps) != 1 or len(pitches) != 1:
        raise PlaceError(f"{path}: rows of several site steps {steps} or pitches {pitches}")
    return rows, steps.pop(), pitches.pop(), sorted(set(straps))


# -----------------------------------------------------------------------------
# Placement arithmetic, in nm
# -----------------------------------------------------------------------------

def place_x(orientation, origin, width, x):
    return origin + (width - x if orientation in ("MY", "R180") else x)


def place_y(orientation, origin, height, y):
    return origin + (height - y if orientation in ("MX", "R180") else y)


def place_box(orientation, origin, size, box):
    x0, y0, x1, y1 = box
    xs = sorted(place_x(orientation, origin[0], size[0], x) for x in (x0, x1))
    ys = sorted(place_y(orientation, origin[1], size[1], y) for y in (y0, y1))
    return xs[0], ys[0], xs[1], ys[1]


def on_grid(value, grids):
    return any((value - offset) % pitch == 0 for offset, pitch in grids)


def lcm(*numbers):
    result = 1
    for number in numbers:
        result = result * number // math.gcd(result, number)
    return result


class Block:
    def __init__(self, size, pins, layout, tracks, directions, strap_pitch, strap_width):
        self.size = size
        self.pitch = strap_pitch
        self.width = strap_width
        self.rows, self.site, self.row_height, self.straps = read_layout(layout, strap_width)
        self.tracks = tracks
        self.directions = directions
        self.signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
        self.m9 = sorted({(name, "M9", (box[0] + box[2]) // 2)
                          for name, pin in pins.items() if name in SUPPLY_NETS
                          for layer, box in pin["shapes"] if layer == "M9"})
        if not self.m9:
            raise PlaceError("no M9 strap in the VDD and VSS pins of the LEF")
        layout_m9 = {strap for strap in self.straps if strap[1] == "M9"}
        self.unmatched = sorted(layout_m9 ^ set(self.m9))
        self.top = top_grid(self.straps, self.pitch)
        self.extra = {strap for strap in self.strap_items() if not self.on_top(*strap)}

        self.shapes = []
        for name, pin in sorted(self.signals.items()):
            for layer, box in pin["shapes"]:
                direction = self.directions.get(layer)
                if direction not in ("VERTICAL", "HORIZONTAL") or layer not in self.tracks:
                    raise PlaceError(f"pin {name} on layer {layer} without a direction or tracks")
                self.shapes.append((name, layer, box, "x" if direction == "VERTICAL" else "y"))

    def pin_items(self):
        """(pin, layer, box, axis) for each signal shape; axis is the one the track fixes."""
        return self.shapes

    def strap_items(self):
        return [strap for strap in self.straps if strap[1] == "M8"] + self.m9

    # Conditions on one axis of the origin for an orientation, by group
    def misses(self, orientation, axis, origin):
        width, height = self.size
        misses = {}

        def miss(group, item):
            misses.setdefault(group, []).append(item)

        for name, layer, box, pin_axis in self.pin_items():
            if pin_axis != axis:
                continue
            if axis == "x":
                centre = place_x(orientation, origin, width, (box[0] + box[2]) / 2)
            else:
                centre = place_y(orientation, origin, height, (box[1] + box[3]) / 2)
            if centre != int(centre) or not on_grid(int(centre), self.tracks[layer][axis]):
                miss(f"{layer} tracks", name)

        if origin % (self.site if axis == "x" else self.row_height):
            miss("site grid" if axis == "x" else "row grid", "origin")
        if axis == "y":
            for x, y, row_orientation, step in self.rows:
                flipped = orientation in ("MX", "R180")
                placed = place_y(orientation, origin, height, y + self.row_height if flipped else y)
                if flipped:
                    row_orientation = {"N": "FS", "FS": "N"}.get(row_orientation, row_orientation)
                expected = "N" if (placed // self.row_height) % 2 == 0 else "FS"
                if placed % self.row_height or row_orientation != expected:
                    miss("row orientation", f"row at y {y / 1000}")

        for net, layer, centre in self.strap_items():
            if STRAP_LAYERS[layer] != axis:
                continue
            placed = (place_x(orientation, origin, width, centre) if axis == "x"
                      else place_y(orientation, origin, height, centre))
            if self.on_top(net, layer, placed):
                continue
            if (net, layer, centre) in self.extra and self.clear_of_top(layer, placed):
                continue
            miss(f"{layer} straps", f"{net} at {centre / 1000}")
        return misses

    def on_top(self, net, layer, placed):
        return (placed - self.top[(net, layer)]) % self.pitch == 0

    # A strap off its net's grid is left alone by the top if it keeps the
    # spacing to the top's straps of both nets
    def clear_of_top(self, layer, placed):
        gap = self.width + STRAP_SPACING
        return all(abs((placed - offset + self.pitch // 2) % self.pitch - self.pitch // 2) >= gap
                   for (_, strap_layer), offset in self.top.items() if strap_layer == layer)

    def period(self, axis):
        moduli = [self.pitch, self.site if axis == "x" else 2 * self.row_height]
        for _, layer, _, pin_axis in self.pin_items():
            if pin_axis == axis:
                moduli += [pitch for _, pitch in self.tracks[layer][axis]]
        return lcm(*moduli)

    def solve(self, orientation, axis):
        """Legal origins in one period of the axis, the same without the
        straps, and per group the origins that it alone allows."""
        step = self.site if axis == "x" else self.row_height
        period = self.period(axis)
        legal = []
        strapless = []
        alone = {group: [] for group in self.groups(axis)}
        for origin in range(0, period, step):
            misses = self.misses(orientation, axis, origin)
            if not misses:
                legal.append(origin)
            if all(group.endswith("straps") for group in misses):
                strapless.append(origin)
            for group in alone:
                if group not in misses:
                    alone[group].append(origin)
        return legal, strapless, alone, period

    def groups(self, axis):
        groups = {"site grid" if axis == "x" else "row grid"}
        if axis == "y":
            groups.add("row orientation")
        for _, layer, _, pin_axis in self.pin_items():
            if pin_axis == axis:
                groups.add(f"{layer} tracks")
        for _, layer, _ in self.strap_items():
            if STRAP_LAYERS[layer] == axis:
                groups.add(f"{layer} straps")
        return groups


def top_grid(straps, pitch):
    """Offset of the top's straps, per net and layer, where most of the block's lie."""
    grid = {}
    for net in SUPPLY_NETS:
        for layer in STRAP_LAYERS:
            offsets = Counter(centre % pitch for strap_net, strap_layer, centre in straps
                              if (strap_net, strap_layer) == (net, layer))
            if not offsets:
                raise PlaceError(f"no {net} strap on {layer} in the layout")
            grid[(net, layer)] = offsets.most_common(1)[0][0]
    return grid


def residues(origins, period):
    """Shortest 'r mod m' that describes a set of origins within a period."""
    if not origins:
        return "none"
    for modulus in sorted(divisor for divisor in range(1, period + 1) if period % divisor == 0):
        if len(origins) * modulus == period and len({origin % modulus for origin in origins}) == 1:
            return f"{origins[0] % modulus / 1000:g} mod {modulus / 1000:g} um"
    return f"{len(origins)} origins in {period / 1000:g} um"


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_placed(report, block, orientation, origin):
    """Every shape of the block placed at an origin, one by one."""
    width, height = block.size
    placed_size = (origin[0] + width, origin[1] + height)
    off_track = []
    counts = {}
    for name, layer, box, axis in block.pin_items():
        x0, y0, x1, y1 = place_box(orientation, origin, block.size, box)
        centre = (x0 + x1) / 2 if axis == "x" else (y0 + y1) / 2
        counts[layer] = counts.get(layer, 0) + 1
        if centre != int(centre) or not on_grid(int(centre), block.tracks[layer][axis]):
            off_track.append(f"{name} ({layer} {axis} {centre / 1000:g})")
    report.item(f"{orientation} pins on tracks", not off_track,
                f"at ({origin[0] / 1000:g}, {origin[1] / 1000:g}) um: "
                + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))
                + f"; off track {len(off_track)} {', '.join(off_track[:4])}")

    bad_rows = block.misses(orientation, "y", origin[1]).get("row orientation", [])
    on_sites = origin[0] % block.site == 0 and origin[1] % block.row_height == 0
    multiples = width % block.site == 0 and height % block.row_height == 0
    report.item(f"{orientation} rows and sites", on_sites and multiples and not bad_rows,
                f"origin on the {block.site / 1000:g} x {block.row_height / 1000:g} um grid: "
                f"{'yes' if on_sites else 'no'}; size in sites and rows: "
                f"{width / block.site:g} x {height / block.row_height:g}; "
                f"{len(block.rows) - len(bad_rows)} of {len(block.rows)} rows N/FS as the top's")

    on_grid_count = 0
    extra = []
    stray = []
    for net, layer, centre in block.strap_items():
        if layer == "M9":
            placed = place_x(orientation, origin[0], width, centre)
        else:
            placed = place_y(orientation, origin[1], height, centre)
        if block.on_top(net, layer, placed):
            on_grid_count += 1
        elif (net, layer, centre) in block.extra and block.clear_of_top(layer, placed):
            extra.append(f"{net} {layer} at {placed / 1000:g}")
        else:
            stray.append(f"{net} {layer} at {placed / 1000:g}")
    report.item(f"{orientation} supply straps", not stray,
                f"{on_grid_count} on the top's {block.pitch / 1000:g} um grid; not reached by the top, clear "
                f"of its straps: {', '.join(extra) or 'none'}; off the grid: {', '.join(stray[:4]) or 'none'}")

    # Capture bus: bit n enters on the south edge and leaves on the north
    # edge at the same x and on the same layer
    pins = {name: [(layer, place_box(orientation, origin, block.size, box)) for layer, box in pin["shapes"]]
            for name, pin in block.signals.items()}
    crooked = []
    xs = []
    for inputs, outputs, bits in BUS_PAIRS:
        for bit in range(bits):
            south = pins.get(f"{inputs}[{bit}]", [])
            north = pins.get(f"{outputs}[{bit}]", [])
            if len(south) != 1 or len(north) != 1:
                crooked.append(f"{inputs}[{bit}]")
                continue
            (south_layer, south_box), (north_layer, north_box) = south[0], north[0]
            if (south_layer != north_layer or south_box[0] != north_box[0] or south_box[2] != north_box[2]
                    or south_box[1] != origin[1] or north_box[3] != placed_size[1]):
                crooked.append(f"{inputs}[{bit}]")
            xs.append(south_box[0])
    window = f"x {min(xs) / 1000:g} to {max(xs) / 1000:g} um" if xs else "no bus"
    report.item(f"{orientation} capture bus", not crooked,
                f"{sum(bits for _, _, bits in BUS_PAIRS)} bits from the south edge to the north edge in {window}; "
                f"not straight across: {len(crooked)} {', '.join(crooked[:4])}")


def edges(block, orientation, prefix):
    """Edges of the placed block that the pins of one interface touch."""
    width, height = block.size
    found = set()
    for name, _, box, _ in block.pin_items():
        if name.startswith(prefix):
            x0, y0, x1, y1 = place_box(orientation, (0, 0), block.size, box)
            found.add("east" if x1 >= width else "west" if x0 <= 0 else
                      "north" if y1 >= height else "south" if y0 <= 0 else "inside")
    return found


def first_origin(block, found, orientation, axis, start):
    """First legal origin from start on, or without one, the first where the
    fewest shapes miss, so that the checks name them."""
    legal, _, _, period = found[orientation][axis]
    step = block.site if axis == "x" else block.row_height
    choices = legal or sorted(range(0, period, step), key=lambda value: (
        sum(len(items) for items in block.misses(orientation, axis, value).values()), value))[:1]
    return min(value + period * max(0, -((value - start) // period)) for value in choices)


def pin_edge(box, size):
    x0, y0, x1, y1 = box
    touched = [edge for edge, touches in (("west", x0 <= 0), ("east", x1 >= size[0]), ("south", y0 <= 0),
                                          ("north", y1 >= size[1])) if touches]
    return touched[0] if len(touched) == 1 else "inside" if not touched else "corner"


def check_edges_and_straps(report, block, settings):
    """What R0 and MY both rest on: the pin layer of each edge, the M9 straps
    of the abstract as in the layout, and the strap grid symmetric about the
    middle of the die, so that a mirrored copy meets the same top grid."""
    layers = {"north": settings["edge_pin_layer"], "south": settings["edge_pin_layer"],
              "west": settings["side_pin_layer"], "east": settings["side_pin_layer"]}
    counts = Counter()
    wrong = []
    for name, layer, box, _ in block.pin_items():
        edge = pin_edge(box, block.size)
        counts[(edge, layer)] += 1
        if layers.get(edge) != layer:
            wrong.append(f"{name} ({edge}, {layer})")
    report.item("edge pin layers", not wrong,
                ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(counts.items()))
                + f"; north and south on {layers['north']}, west and east on {layers['west']}; "
                f"elsewhere {len(wrong)} {', '.join(wrong[:4])}")

    report.item("supply straps = layout", not block.unmatched,
                f"{len(block.m9)} M9 straps in the LEF; in one of LEF and layout only: "
                + (", ".join(f"{net} at {centre / 1000:g}" for net, _, centre in block.unmatched[:4]) or "none"))

    middle = block.size[0] / 2
    grid = {(net, centre) for net, layer, centre in block.m9 if (net, layer, centre) not in block.extra}
    single = sorted((net, centre) for net, centre in grid if (net, block.size[0] - centre) not in grid)
    extra = sorted((net, centre) for net, layer, centre in block.m9 if (net, layer, centre) in block.extra)
    report.item("M9 strap symmetry", bool(grid) and not single,
                f"{len(grid)} straps on the {block.pitch / 1000:g} um grid, mirrored about x = {middle / 1000:g} um; "
                f"without a mirror image: {len(single)} "
                + ", ".join(f"{net} at {centre / 1000:g}" for net, centre in single[:4])
                + "; off the grid: " + (", ".join(f"{net} at {centre / 1000:g}" for net, centre in extra) or "none"))


def check_placement(report, size, pins, layout, tracks_path, tech_lef, settings):
    pitch, width = (round(float(settings[name]) * 1000) for name in ("upper_strap_pitch", "upper_strap_width"))
    block = Block(size, pins, layout, read_tracks(tracks_path), read_directions(tech_lef), pitch, width)
    check_edges_and_straps(report, block, settings)
    found = {orientation: {axis: block.solve(orientation, axis) for axis in ("x", "y")}
             for orientation in ORIENTATIONS}

    print()
    print("Straps of the reference top, centred from its origin at these offsets modulo "
          f"{block.pitch / 1000:g} um:")
    for layer, axis in STRAP_LAYERS.items():
        print(f"  {layer}  {axis}  " + ", ".join(f"{net} {block.top[(net, layer)] / 1000:g} um"
                                              for net in SUPPLY_NETS))
    print("Legal origins of the block on the reference top, and where there are none, the")
    print("origins that each group of shapes alone allows:")
    for orientation in ORIENTATIONS:
        for axis in ("x", "y"):
            legal, strapless, alone, period = found[orientation][axis]
            print(f"  {orientation:<5} {axis}  {residues(legal, period):<22} without straps "
                  f"{residues(strapless, period)}")
            if not legal:
                for group, origins in sorted(alone.items()):
                    print(f"{'':12}{group:<18} {residues(origins, period)}")
    print()

    # West copy first, the east copy beside it on the same top
    start = PLACEMENT_MARGIN
    for orientation in ALLOWED:
        origin = (first_origin(block, found, orientation, "x", start),
                  first_origin(block, found, orientation, "y", PLACEMENT_MARGIN))
        start = origin[0] + block.size[0]
        missing = [axis for axis in ("x", "y") if not found[orientation][axis][0]]
        report.item(f"{orientation} placement", not missing,
                    f"legal origin at ({origin[0] / 1000:g}, {origin[1] / 1000:g}) um" if not missing
                    else f"no legal origin in {', '.join(missing)}; placed at ({origin[0] / 1000:g}, "
                         f"{origin[1] / 1000:g}) um, where fewest shapes miss")
        check_placed(report, block, orientation, origin)
        sides = edges(block, orientation, PHY_PREFIX)
        report.item(f"{orientation} PHY side", sides == {PHY_SIDE[orientation]},
                    f"PHY ports on the {', '.join(sorted(sides))} edge")

    # Not allowed whatever the grid gives, because of the data flow
    for orientation in REPORTED:
        solutions = found[orientation]
        legal = all(solutions[axis][0] for axis in ("x", "y"))
        strapless = all(solutions[axis][1] for axis in ("x", "y"))
        fit = ("fits the reference top, straps included" if legal
               else "fits the tracks, sites and rows but not the straps" if strapless
               else "misses the tracks, sites or rows")
        bus = {"south": "south to north", "north": "north to south"}
        direction = ", ".join(bus.get(edge, edge) for edge in sorted(edges(block, orientation, BUS_PREFIX)))
        phy = ", ".join(sorted(edges(block, orientation, PHY_PREFIX)))
        print(f"INFO  {orientation + ' not allowed':<24} {fit}; capture bus from {direction}, "
              f"PHY ports on the {phy} edge")
