# =============================================================================
# vt_share.py - share of SLVT cells in the final layout
# =============================================================================

import re
import sys

import layout_def

LIMIT_PCT = 28.0


def main(path):
    masters = layout_def.read_masters()
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    areas = dict.fromkeys(counts, 0.0)
    spares = 0
    for component in layout_def.read_def(path).components:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", component.master)
        if not match or component.master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        spares += component.name.startswith("spare_")
        flavour = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]
        counts[flavour] += 1
        areas[flavour] += masters[component.master].width * masters[component.master].height

    total = sum(counts.values())
    print(f"{'Vt':<5} {'cells':>7} {'share':>8} {'area um2':>10}")
    for flavour, count in counts.items():
        print(f"{flavour:<5} {count:7d} {100.0 * count / total:6.2f} % {areas[flavour]:10.1f}")
    print(f"Spare cells: {spares}, counted above in their Vt")
    share = 100.0 * counts["SLVT"] / total
    if share > LIMIT_PCT:
        sys.exit(f"FAIL SLVT cells are {share:.2f} % of {total} cells, limit {LIMIT_PCT} %")
    print(f"PASS SLVT share {share:.2f} % of {total} cells, limit {LIMIT_PCT} %")


if __name__ == "__main__":
    main(sys.argv[1])
