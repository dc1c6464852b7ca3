#!/usr/bin/env python3
# =============================================================================
# lef_pins.py - pin table of an abstract, written or compared
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ["west", "east", "south", "north"]


def pin_table(path):
    """Pin name to its direction, use and sorted layer and rectangle lines."""
    pins = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = []
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            pins[name].sort()
            name = None
        elif name and words[:1] in (["DIRECTION"], ["USE"], ["LAYER"], ["RECT"]):
            pins[name].append(" ".join(words))
    if not pins:
        sys.exit(f"FAIL no pins in {path}")
    return pins


def read_table(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, _, shapes = line.partition("  ")
        table[name] = shapes.split(" | ")
    if not table:
        sys.exit(f"FAIL no pins in {path}")
    return table


# -----------------------------------------------------------------------------
# Pin order along the edges
# -----------------------------------------------------------------------------

def signal_places(pins, source):
    """Signal pin name to its layer and the centre of its one rectangle, um."""
    places = {}
    for name, lines in pins.items():
        if "USE SIGNAL" not in lines:
            continue
        layers = [line.split()[1] for line in lines if line.startswith("LAYER ")]
        rects = [[float(value) for value in line.split()[1:5]] for line in lines if line.startswith("RECT ")]
        if len(layers) != 1 or len(rects) != 1:
            sys.exit(f"FAIL {source}: pin {name} has {len(layers)} layers and {len(rects)} rectangles")
        places[name] = (layers[0], rects[0])
    if not places:
        sys.exit(f"FAIL {source}: no signal pins")
    return places


def edge_sequences(places, size, source):
    """Pin names of each edge, west and east from south to north, south and
    north from west to east, and the centre of each pin. The size is the
    die's, or without one, the extent of the pins, which touch every edge."""
    width, height = size or (max(rect[2] for _, rect in places.values()),
                             max(rect[3] for _, rect in places.values()))
    sequences = defaultdict(list)
    centres = {}
    for name, (layer, (x0, y0, x1, y1)) in places.items():
        touched = [edge for edge, touches in zip(EDGES, (x0 <= 0, x1 >= width, y0 <= 0, y1 >= height)) if touches]
        if len(touched) != 1:
            sys.exit(f"FAIL {source}: pin {name} on {len(touched)} edges of {width:g} x {height:g} um")
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        centres[name] = (touched[0], layer, centre)
        along = centre[1] if touched[0] in ("west", "east") else centre[0]
        sequences[touched[0]].append((along, name))
    return {edge: [name for _, name in sorted(sequences[edge])] for edge in EDGES}, centres


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def check_order(lef, pins, reference, moves_path):
    """Every edge of the abstract against the reference table: the same pins
    in the same order along the edge. Writes how far each pin moves."""
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", Path(lef).read_text(), flags=re.M)
    if not match:
        sys.exit(f"FAIL {lef}: no SIZE")
    size = (float(match.group(1)), float(match.group(2)))
    order, centres = edge_sequences(signal_places(pins, lef), size, lef)
    base_order, base_centres = edge_sequences(signal_places(read_table(reference), reference), None, reference)

    failed = 0
    for edge in EDGES:
        found, expected = order[edge], base_order[edge]
        if found == expected:
            print(f"PASS {edge}: {len(found)} pins in the order of {reference}")
            continue
        failed += 1
        if set(found) != set(expected):
            print(f"FAIL {edge}: not on this edge in {reference}: "
                  f"{', '.join(sorted(set(found) - set(expected))[:4]) or 'none'}; "
                  f"missing from it: {', '.join(sorted(set(expected) - set(found))[:4]) or 'none'}")
            continue
        wrong = [index for index, (one, other) in enumerate(zip(found, expected)) if one != other]
        first = wrong[0]
        print(f"FAIL {edge}: {len(wrong)} of {len(found)} places hold another pin, first place {first + 1}: "
              f"{found[first]} where {reference} has {expected[first]}")

    # Moves against the reference, pin by pin and by port and edge
    rows = []
    groups = defaultdict(list)
    for edge in EDGES:
        for name in order[edge]:
            if name not in base_centres:
                continue
            _, layer, (x, y) = centres[name]
            base_edge, _, (base_x, base_y) = base_centres[name]
            dx, dy = round(x - base_x, 3), round(y - base_y, 3)
            rows.append(f"{name:<22} {edge:<6} {layer:<4} {base_x:9.3f} {base_y:9.3f} {x:9.3f} {y:9.3f} "
                        f"{dx:+8.3f} {dy:+8.3f}")
            groups[(edge, port_name(name))].append((dx, dy))
    with open(moves_path, "w") as handle:
        handle.write(f"# Pins of {lef} against {reference}, centres in um\n")
        handle.write(f"# {'pin':<20} {'edge':<6} {'layer':<4} {'base x':>9} {'base y':>9} {'x':>9} {'y':>9} "
                     f"{'dx':>8} {'dy':>8}\n")
        handle.write("\n".join(rows) + "\n")

    print()
    print(f"Moves against {reference} by edge and port, um (every pin in {moves_path})")
    print(f"{'edge':<6} {'port':<16} {'pins':>5} {'dx':>17} {'dy':>17}")
    for (edge, port), figures in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), item[0][1])):
        spans = []
        for values in zip(*figures):
            low, high = min(values), max(values)
            spans.append(f"{low:+.3f}" if low == high else f"{low:+.3f} to {high:+.3f}")
        print(f"{edge:<6} {port:<16} {len(figures):>5} {spans[0]:>17} {spans[1]:>17}")
    print()
    if failed:
        sys.exit(f"FAIL {failed} of {len(EDGES)} edges out of the order of {reference}")
    print(f"PASS {sum(len(names) for names in order.values())} signal pins in the order of {reference} on every edge")


def main():
    parser = argparse.ArgumentParser(description="Write or compare the pin table of a LEF abstract")
    parser.add_argument("lef", help="the abstract")
    parser.add_argument("--write", help="table to write, with SOURCE named in its header")
    parser.add_argument("--source", help="what the abstract is, for the header")
    parser.add_argument("--compare", help="table that every pin must match")
    parser.add_argument("--order", help="table whose pin order every edge must keep")
    parser.add_argument("--moves", help="table of each pin's move against the --order table, written")
    arguments = parser.parse_args()

    pins = pin_table(arguments.lef)
    if arguments.order:
        if not arguments.moves:
            parser.error("--order needs --moves")
        check_order(arguments.lef, pins, arguments.order, arguments.moves)
        return

    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write(f"# Pins of {arguments.source}\n")
            handle.write("# Generated by scripts/lef_pins.py --write; do not edit\n")
            for name in sorted(pins):
                handle.write(f"{name}  {' | '.join(pins[name])}\n")
        return

    table = read_table(arguments.compare)
    failed = 0
    for name in sorted(set(table) | set(pins)):
        if name not in pins:
            print(f"FAIL {name}: missing")
        elif name not in table:
            print(f"FAIL {name}: new pin")
        elif pins[name] != table[name]:
            print(f"FAIL {name}: {' | '.join(pins[name])} against {' | '.join(table[name])}")
        else:
            continue
        failed += 1
    if failed:
        sys.exit(f"FAIL {failed} of {len(table)} pins differ from {arguments.compare}")
    print(f"PASS {len(pins)} pins match {arguments.compare} in name, direction, use, layer and place")


if __name__ == "__main__":
    main()
