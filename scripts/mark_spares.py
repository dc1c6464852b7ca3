#!/usr/bin/env python3
# =============================================================================
# mark_spares.py - spares used and spares left marked on a picture
# =============================================================================

import re
import sys
from collections import Counter, defaultdict

from layout_def import _section, footprint, read_def, read_masters
from mark_picture import group_parts, read_png, square, write_png

USED_COLOUR = (0, 64, 255)
LEFT_COLOUR = (255, 0, 255)
EDGE_COLOUR = (255, 255, 255)
SPARE_NAME  = re.compile(r"spare_(rule_bank|lanes|control|phy)_(\d+)_(\w+?)(?:_\d+)?$")


def spare_nets(path):
    """Nets on the pins of each spare cell, from the DEF's NETS section."""
    with open(path) as handle:
        text = handle.read()
    nets = defaultdict(set)
    for statement in _section(text, "NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement):
            if instance.startswith("spare_"):
                nets[instance].add(words[1])
    return nets


def main():
    def_path, base_path, out_path = sys.argv[1:4]
    masters = read_masters()
    layout = read_def(def_path)
    nets = spare_nets(def_path)

    # A spare is used once any of its pins is on a net other than its group's
    # tie net. The tie cells themselves are never counted as used.
    used = []
    left = defaultdict(list)
    for cell in layout.components:
        match = SPARE_NAME.match(cell.name)
        if not match:
            continue
        region, group, kind = match.groups()
        tie_net = f"spare_{region}_{group}_low"
        if nets[cell.name] - {tie_net}:
            used.append(cell)
        else:
            left[(region, int(group))].append((cell, kind))

    width, height, step, pixels = read_png(base_path)
    die_left, die_bottom, die_right, die_top = layout.die
    scale = width / (die_right - die_left)

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(y0, 0), min(y1, height - 1) + 1):
            for x in range(max(x0, 0), min(x1, width - 1) + 1):
                pixels[(y * width + x) * step:(y * width + x) * step + 3] = bytes(colour)

    def to_pixel(x, y):
        return int((x - die_left) * scale), int((die_top - y) * scale)

    # Groups with spares left: a hollow square round each part of the group,
    # so that a group that legalization split is not drawn as one large box
    for cells in left.values():
        for cluster in group_parts([footprint(cell, masters) for cell, _ in cells]):
            x0, y0 = to_pixel(cluster[0], cluster[3])
            x1, y1 = to_pixel(cluster[2], cluster[1])
            square(paint, x0, y0, x1, y1, LEFT_COLOUR)

    # Spares used: a filled dot edged in white
    for cell in used:
        box = footprint(cell, masters)
        x, y = to_pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        paint(x - 4, y - 4, x + 4, y + 4, EDGE_COLOUR)
        paint(x - 3, y - 3, x + 3, y + 3, USED_COLOUR)

    write_png(out_path, width, height, step, pixels)

    print(f"Picture {out_path}, {scale:.3f} pixels per um")
    print(f"Spares used: blue dots edged in white, RGB {USED_COLOUR}")
    print(f"Groups with spares left: hollow magenta squares, RGB {LEFT_COLOUR}")
    print()
    print("Spares used")
    for cell in sorted(used, key=lambda cell: cell.name):
        print(f"    {cell.name:<32} {cell.master:<24} ({cell.x:.2f}, {cell.y:.2f})")
    print(f"    {'total':<32} {len(used):6d}")
    print()
    print("Spares left by region and kind, tie cells apart")
    kinds = sorted({kind for cells in left.values() for _, kind in cells if kind != "tie"})
    print(f"    {'region':<10} {'groups':>6} " + " ".join(f"{kind:>8}" for kind in kinds) + f" {'total':>7}")
    for region in sorted({region for region, _ in left}):
        count = Counter(kind for (name, _), cells in left.items() if name == region
                        for _, kind in cells if kind != "tie")
        groups = sum(1 for name, _ in left if name == region)
        print(f"    {region:<10} {groups:>6} " + " ".join(f"{count[kind]:>8}" for kind in kinds)
              + f" {sum(count.values()):>7}")
    total = Counter(kind for cells in left.values() for _, kind in cells if kind != "tie")
    print(f"    {'total':<10} {len(left):>6} " + " ".join(f"{total[kind]:>8}" for kind in kinds)
          + f" {sum(total.values()):>7}")


if __name__ == "__main__":
    main()
