# =============================================================================
# hold_cells.py - hold-fix cell area by source, final layout
# =============================================================================

import re
import sys

import layout_def

LIMIT_PCT = 7.0
HOLD_NAME = re.compile(r"^hold\d+$")


def read_nets(path):
    """Connections of every net as a list of (instance, pin)."""
    with open(path) as handle:
        text = handle.read()
    nets = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        head = statement.split("+", 1)[0]
        nets.append(re.findall(r"\( (\S+) (\S+) \)", head))
    return nets


def source_of(loads, masters, kinds):
    """The hold source that the loads of a hold cell belong to."""
    found = set()
    for instance, pin in loads:
        master = kinds.get(instance)
        if master is None:
            found.add("ports")
        elif masters[master].kind.startswith("BLOCK"):
            found.add("SRAM inputs")
        elif pin == "SI":
            found.add("scan shift")
        elif pin == "SE":
            found.add("scan enable")
        elif instance.startswith("u_table_loader."):
            found.add("loader, core and dma")
        else:
            found.add("other registers")
    for source in ("SRAM inputs", "scan shift", "scan enable", "loader, core and dma", "ports"):
        if source in found:
            return source
    return "other registers"


def main(path):
    masters = layout_def.read_masters()
    layout = layout_def.read_def(path)
    kinds = {component.name: component.master for component in layout.components}

    def area(master):
        return masters[master].width * masters[master].height

    # -------------------------------------------------------------------------
    # Standard-cell area without taps and fill
    # -------------------------------------------------------------------------

    cell_area = 0.0
    spare_area = 0.0
    spares = 0
    for component in layout.components:
        kind = masters[component.master].kind
        if kind.startswith("CORE") and "WELLTAP" not in kind and "SPACER" not in kind:
            cell_area += area(component.master)
            if component.name.startswith("spare_"):
                spares += 1
                spare_area += area(component.master)

    # -------------------------------------------------------------------------
    # Hold cells, each followed through the chain it starts or joins
    # -------------------------------------------------------------------------

    driven_by = {}
    for connections in read_nets(path):
        for instance, pin in connections:
            if HOLD_NAME.match(instance) and pin in ("Y", "Z"):
                driven_by[instance] = [item for item in connections if item[0] != instance]

    def final_loads(instance, seen):
        loads = []
        for load, pin in driven_by.get(instance, []):
            if HOLD_NAME.match(load) and load not in seen:
                seen.add(load)
                loads += final_loads(load, seen)
            else:
                loads.append((load, pin))
        return loads

    totals = {}
    for instance in driven_by:
        source = source_of(final_loads(instance, {instance}), masters, kinds)
        count, used = totals.get(source, (0, 0.0))
        totals[source] = (count + 1, used + area(kinds[instance]))

    hold_area = sum(used for _, used in totals.values())
    share = 100.0 * hold_area / cell_area
    print(f"{'source':<24} {'cells':>7} {'area um2':>10} {'share %':>8}")
    for source, (count, used) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{source:<24} {count:7d} {used:10.1f} {100.0 * used / cell_area:8.2f}")
    print(f"{'all hold cells':<24} {sum(count for count, _ in totals.values()):7d} {hold_area:10.1f} {share:8.2f}")
    print(f"standard-cell area {cell_area:.1f} um2, limit {LIMIT_PCT} %")
    print(f"spare cells {spares} ({spare_area:.1f} um2): in the standard-cell area, not hold cells")
    if share >= LIMIT_PCT:
        sys.exit(f"FAIL hold cells take {share:.2f} % of the standard-cell area")
    print("PASS hold cell share")


if __name__ == "__main__":
    main(sys.argv[1])
