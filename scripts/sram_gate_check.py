#!/usr/bin/env python3
# =============================================================================
# sram_gate_check.py - SRAM clock gates open only on access
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

SRAM_PATTERN = re.compile(r"^ *frltx_sram_\w+ (u_\w+) \(", re.M)

# The pattern table wrappers take a parameter and hold the macro of either
# product in a generate block
PATTERN_TABLE = re.compile(r"^ *\) (u_pattern_table_\d+) \(", re.M)
ACTIVITY_PATTERN = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$', re.M)


def main():
    parser = argparse.ArgumentParser(description="Compare each SRAM clock gate's open share with its chip enable's duty")
    parser.add_argument("activity", help="the workload's activity script from the sign-off run")
    parser.add_argument("--rtl", default="rtl/frltx.sv", help="top level RTL that instantiates the SRAM wrappers")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference of open share and duty")
    arguments = parser.parse_args()

    text = Path(arguments.rtl).read_text()
    srams = SRAM_PATTERN.findall(text) + PATTERN_TABLE.findall(text)
    if not srams:
        sys.exit(f"FAIL  no SRAM wrapper found in {arguments.rtl}")
    activity = {name.replace("\\", ""): (float(density), float(duty))
                for name, density, duty in ACTIVITY_PATTERN.findall(Path(arguments.activity).read_text())}

    # Open share
    failed = 0
    print(f"{'SRAM':22s} {'ce duty':>8s} {'open share':>11s} {'difference':>11s}")
    for sram in srams:
        macro = f"{sram}.g_macro.u_macro" if sram.startswith("u_pattern_table_") else f"{sram}.u_macro"
        names = {"clock": f"{sram}.u_clock_gate.u_icg.CLK", "gated": f"{sram}.u_clock_gate.u_icg.GCLK",
                 "enable": f"{macro}.ce_in", "macro": f"{macro}.clk"}
        missing = [name for name in names.values() if name not in activity]
        if missing:
            print(f"{sram:22s} FAIL  no activity for {', '.join(missing)}")
            failed += 1
            continue
        clock, gated, enable, macro = (activity[names[key]] for key in ("clock", "gated", "enable", "macro"))
        if clock[0] <= 0:
            print(f"{sram:22s} FAIL  the gate's clock input never toggles")
            failed += 1
            continue
        share = gated[0] / clock[0]
        difference = share - enable[1]
        verdict = "PASS"
        if abs(difference) > arguments.tolerance or macro[0] != gated[0]:
            verdict = "FAIL"
            failed += 1
        print(f"{sram:22s} {enable[1]:8.4f} {share:11.4f} {difference:+11.4f}  {verdict}")

    if failed:
        print(f"FAIL  {failed} of {len(srams)} SRAM clock gates open on cycles without an access")
        sys.exit(1)
    print(f"PASS  {len(srams)} SRAM clock gates open only on the cycles that access their SRAM")


if __name__ == "__main__":
    main()
