#!/usr/bin/env python3
# =============================================================================
# unit_cells.py - cells, registers and area per unit of a netlist
# =============================================================================

import re
import sys
from collections import defaultdict

from layout_def import read_masters

UNITS = [
    ("Rule bank", r"u_rule_bank"),
    ("Lanes (4)", r"u_lane_\d"),
    ("Lane assemblers (4)", r"u_assembler_\d"),
    ("PHY FIFOs (4) and start", r"u_phy_fifo_\d|u_phy_start"),
    ("Register port and file", r"u_csr_port|u_csr_regs"),
    ("Sequencer", r"u_sequencer"),
    ("Capture pipe", r"u_capture_pipe"),
    ("Table loader", r"u_table_loader"),
    ("Fault log", r"u_fault_log_logic"),
    ("Resets and clock muxes", r"u_resets|u_\w+_clock_mux"),
]


def unit_of(instance):
    top = instance.lstrip("\\").split(".")[0]
    for unit, pattern in UNITS:
        if re.fullmatch(pattern, top):
            return unit
    return "Top level and SRAM wrappers"


def main():
    masters = read_masters()
    cells = defaultdict(int)
    registers = defaultdict(int)
    area = defaultdict(float)
    macros = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.match(r"\s+(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if not match or match.group(1) not in masters:
                continue
            master = masters[match.group(1)]
            if master.kind.startswith("BLOCK"):
                macros += 1
                continue
            unit = unit_of(match.group(2))
            cells[unit] += 1
            area[unit] += master.width * master.height
            if re.match(r"(DFF|SDF|DHL|DLL)", match.group(1)):
                registers[unit] += 1

    order = [unit for unit, _ in UNITS] + ["Top level and SRAM wrappers"]
    print(f"{'Unit':<30} {'Registers':>10} {'Cells':>8} {'Area um2':>10}")
    for unit in order:
        print(f"{unit:<30} {registers[unit]:>10} {cells[unit]:>8} {area[unit]:>10.1f}")
    print(f"{'Total':<30} {sum(registers.values()):>10} {sum(cells.values()):>8} {sum(area.values()):>10.1f}")
    print(f"SRAM macros: {macros}")


if __name__ == "__main__":
    main()
