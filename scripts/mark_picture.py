#!/usr/bin/env python3
# =============================================================================
# mark_picture.py - spare and new cells marked on the ECO picture
# =============================================================================

import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

from layout_def import footprint, read_def, read_masters

SPARE_COLOUR = (255, 0, 255)
NEW_COLOUR   = (0, 64, 255)
EDGE_COLOUR  = (255, 255, 255)
GROUP_REACH  = 4.0


# -----------------------------------------------------------------------------
# PNG
# -----------------------------------------------------------------------------

def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 8
    packed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour_type, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            packed += body
        position += 12 + length
    if depth != 8 or colour_type not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")

    # Undo the row filters of the PNG format.
    step = 4 if colour_type == 6 else 3
    stride = width * step
    raw = zlib.decompress(packed)
    pixels = bytearray()
    above = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - step] if i >= step else 0
            up = above[i]
            corner = above[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[i] = (line[i] + near[2]) & 255
        pixels += line
        above = line
    return width, height, step, pixels


def write_png(path, width, height, step, pixels):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    stride = width * step
    raw = b"".join(b"\0" + pixels[row * stride:(row + 1) * stride] for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 6 if step == 4 else 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Marks
# -----------------------------------------------------------------------------

def group_parts(boxes):
    """Boxes of the parts of a group that stand apart, each the union of its cells."""
    clusters = []
    for box in boxes:
        for cluster in clusters:
            if (box[0] < cluster[2] + GROUP_REACH and box[2] > cluster[0] - GROUP_REACH
                    and box[1] < cluster[3] + GROUP_REACH and box[3] > cluster[1] - GROUP_REACH):
                cluster[:] = [min(cluster[0], box[0]), min(cluster[1], box[1]),
                              max(cluster[2], box[2]), max(cluster[3], box[3])]
                break
        else:
            clusters.append(list(box))
    return clusters


def square(paint, x0, y0, x1, y1, colour):
    """A hollow square round a pixel box, 8 pixels wider than its longer side."""
    side = max(x1 - x0, y1 - y0) + 8
    x0, y0 = (x0 + x1 - side) // 2, (y0 + y1 - side) // 2
    x1, y1 = x0 + side, y0 + side
    paint(x0, y0, x1, y0 + 1, colour)
    paint(x0, y1 - 1, x1, y1, colour)
    paint(x0, y0, x0 + 1, y1, colour)
    paint(x1 - 1, y0, x1, y1, colour)


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    return "top level " + re.sub(r"\d+$", "", name)


def main():
    start_path, eco_path, base_path, out_path = sys.argv[1:5]
    masters = read_masters()
    start = {cell.name: cell.master for cell in read_def(start_path).components if not cell.name.startswith("FILLER")}
    layout = read_def(eco_path)
    cells = {cell.name: cell for cell in layout.components if not cell.name.startswith("FILLER")}

    spare_groups = defaultdict(list)
    new_cells = []
    for name, cell in cells.items():
        group = re.match(r"spare_(rule_bank|lanes|control|phy)_(\d+)_", name)
        if group:
            spare_groups[group.groups()].append(footprint(cell, masters))
        elif name not in start:
            new_cells.append(cell)
    removed = [name for name in start if name not in cells]
    retyped = [name for name in start if name in cells and cells[name].master != start[name]]

    # Pixel mapping
    width, height, step, pixels = read_png(base_path)
    left, bottom, right, top = layout.die
    scale = width / (right - left)

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(y0, 0), min(y1, height - 1) + 1):
            for x in range(max(x0, 0), min(x1, width - 1) + 1):
                pixels[(y * width + x) * step:(y * width + x) * step + 3] = bytes(colour)

    def to_pixel(x, y):
        return int((x - left) * scale), int((top - y) * scale)

    # Spare groups
    # Parts of one group that stand apart get a square each, so that a group
    # split by legalization is not drawn as one box over half the die.
    parts = 0
    for boxes in spare_groups.values():
        clusters = group_parts(boxes)
        parts += len(clusters)
        for cluster in clusters:
            x0, y0 = to_pixel(cluster[0], cluster[3])
            x1, y1 = to_pixel(cluster[2], cluster[1])
            square(paint, x0, y0, x1, y1, SPARE_COLOUR)

    # New cells
    for cell in new_cells:
        box = footprint(cell, masters)
        x, y = to_pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        paint(x - 2, y - 2, x + 2, y + 2, EDGE_COLOUR)
        paint(x - 1, y - 1, x + 1, y + 1, NEW_COLOUR)

    write_png(out_path, width, height, step, pixels)

    # Counts
    print(f"Picture {out_path}, {scale:.3f} pixels per um")
    print(f"Spare groups: hollow magenta squares, RGB {SPARE_COLOUR}, {len(spare_groups)} groups in {parts} parts")
    print(f"Other new cells: blue dots edged in white, RGB {NEW_COLOUR}")
    print()
    print("Spare cells by region")
    group_count = Counter()
    cell_count = Counter()
    for (region, _), boxes in spare_groups.items():
        group_count[region] += 1
        cell_count[region] += len(boxes)
    for region in sorted(group_count):
        print(f"    {region:<28} {cell_count[region]:6d} cells in {group_count[region]:2d} groups")
    print(f"    {'total':<28} {sum(cell_count.values()):6d}")
    print()
    print("Other new cells by unit")
    for unit, count in sorted(Counter(unit_of(cell.name) for cell in new_cells).items()):
        print(f"    {unit:<28} {count:6d}")
    print(f"    {'total':<28} {len(new_cells):6d}")
    print()
    print("Removed start cells by unit")
    for unit, count in sorted(Counter(unit_of(name) for name in removed).items()):
        print(f"    {unit:<28} {count:6d}")
    print(f"    {'total':<28} {len(removed):6d}")
    print()
    print(f"Start names now on another cell, not marked: {len(retyped)}")


if __name__ == "__main__":
    main()
