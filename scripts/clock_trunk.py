#!/usr/bin/env python3
# =============================================================================
# clock_trunk.py - core_clk trunk and H-tree layers on the routed layout
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--rule", default="clock_trunk")
parser.add_argument("--layers", default="M6,M7")
parser.add_argument("--layer_share_min", type=float, default=0.8)
parser.add_argument("--centre_offset_max", type=float, default=0.15)
arguments = parser.parse_args()

failures = []
text = open(arguments.def_file).read()

# -----------------------------------------------------------------------------
# Outline and placement
# -----------------------------------------------------------------------------

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(
    r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]

components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
places = {}
for match in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                         components, re.M):
    places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

# -----------------------------------------------------------------------------
# Nets, their pins, rule and wire length per layer
# -----------------------------------------------------------------------------

nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
nets = {}
for block in nets_text.split(";\n"):
    header = re.match(r"\s*- (\S+)", block)
    if not header:
        continue
    name = header.group(1)
    pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
    lengths = {}
    for segment in re.finditer(
            r"(?:ROUTED|NEW) (M\d)(?: TAPER)?(?: \d+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)",
            block):
        layer, x1, y1, x2, y2 = segment.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
        lengths[layer] = lengths.get(layer, 0) + length
    nets[name] = {"pins": pins, "rule": rule.group(1) if rule else None, "lengths": lengths}

# -----------------------------------------------------------------------------
# Trunk from the port buffer to the root mux
# -----------------------------------------------------------------------------

port_nets = [name for name, net in nets.items() if ("PIN", "core_clk") in net["pins"]]
if len(port_nets) != 1:
    sys.exit(f"FAIL  core_clk port is on {len(port_nets)} nets")
port_buffers = [inst for inst, pin in nets[port_nets[0]]["pins"] if inst != "PIN"]
if len(port_buffers) != 1:
    sys.exit(f"FAIL  core_clk port drives {len(port_buffers)} cells, expected its buffer alone")
trunk = [name for name, net in nets.items() if (port_buffers[0], "Y") in net["pins"]]
if len(trunk) != 1:
    sys.exit(f"FAIL  no single net behind the core_clk port buffer {port_buffers[0]}")
trunk = trunk[0]
if nets[trunk]["rule"] != arguments.rule:
    failures.append(f"trunk {trunk} carries rule {nets[trunk]['rule']}, not {arguments.rule}")

roots = sorted({inst for inst, pin in nets[trunk]["pins"] if inst != port_buffers[0]})
if len(roots) != 1 or roots[0] not in places:
    sys.exit(f"FAIL  trunk {trunk} ends on {roots}, expected one placed root mux")
root_x, root_y = places[roots[0]][1:]
centre_x = (die[0] + die[2]) / 2
centre_y = (die[1] + die[3]) / 2
offset_x = abs(root_x - centre_x) / (die[2] - die[0])
offset_y = abs(root_y - centre_y) / (die[3] - die[1])
print(f"root mux   {roots[0]} at {root_x / units:.1f} {root_y / units:.1f} um, "
      f"{offset_x:.1%} and {offset_y:.1%} of the die from its centre")
if max(offset_x, offset_y) > arguments.centre_offset_max:
    failures.append(f"root mux {roots[0]} lies over {arguments.centre_offset_max:.0%} of the die "
                    "from its centre")

# -----------------------------------------------------------------------------
# Layers of the ruled nets
# -----------------------------------------------------------------------------

upper_layers = arguments.layers.split(",")
# Ways into the pins leave the upper layers, so short nets of many loads
# keep less of their wire there. The share is judged over all ruled nets.
ruled = [name for name, net in nets.items() if net["rule"] == arguments.rule]
total = {}
lowest = (1.0, None)
for name in ruled:
    lengths = nets[name]["lengths"]
    if not lengths:
        failures.append(f"{name} carries the rule but has no wire")
        continue
    for layer, length in lengths.items():
        total[layer] = total.get(layer, 0) + length
    share = sum(lengths.get(layer, 0) for layer in upper_layers) / sum(lengths.values())
    lowest = min(lowest, (share, name))

wire = sum(total.values())
upper = sum(total.get(layer, 0) for layer in upper_layers)
print(f"ruled nets {len(ruled)}, {wire / units:.0f} um of wire, "
      f"{upper / max(wire, 1):.1%} on {'/'.join(upper_layers)}")
print("by layer   " + "  ".join(f"{layer} {total[layer] / units:.0f}"
                                for layer in sorted(total, key=lambda item: int(item[1:]))))
print(f"lowest     {lowest[0]:.0%} on {'/'.join(upper_layers)} ({lowest[1]})")
if not ruled:
    failures.append(f"no net carries the rule {arguments.rule}")
elif upper / wire < arguments.layer_share_min:
    failures.append(f"{upper / wire:.1%} of the ruled wire on {'/'.join(upper_layers)}")

for failure in failures:
    print(f"FAIL  {failure}")
print("clock trunk: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
