#!/usr/bin/env python3
# =============================================================================
# scan_flush.py - shift a marked pattern through every scan chain
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_COUNT = 16
REPEATS = 4


# -----------------------------------------------------------------------------
# Chains and pattern
# -----------------------------------------------------------------------------

def read_chains(path):
    """Length and output inversions of each chain in the stitch report."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "chain":
            continue
        length, inversions = chains.get(int(fields[0]), (0, 0))
        chains[int(fields[0])] = (length + 1, inversions + (fields[3] == "QN"))
    missing = [chain for chain in range(CHAIN_COUNT) if chain not in chains]
    if missing:
        sys.exit(f"chains missing from {path}: {missing}")
    return chains


def pattern(chain):
    """A marker carrying the chain number, then 0011 repeated.

    The marker makes the sequence unlike any shift or inversion of itself
    and unlike the pattern of every other chain, so a wrong length, a lost
    inversion or two crossed chains all show.
    """
    marker = [1, 1, 1, 0] + [(chain >> bit) & 1 for bit in range(4, -1, -1)] + [0]
    return marker + [0, 0, 1, 1] * REPEATS


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def top_ports(netlist):
    """Direction and width of every port of frltx, read from the netlist."""
    text = Path(netlist).read_text()
    start = re.search(r"^module\s+frltx\s*\(", text, re.M)
    if not start:
        sys.exit(f"no module frltx in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:0\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def write_testbench(path, ports, patterns, cycles):
    held = {"test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in"}
    connections = []
    for name, (direction, width) in ports.items():
        if name == "scan_out":
            connections.append(f"    .{name} (scan_out)")
        elif direction == "output":
            connections.append(f"    .{name} ()")
        elif name in held:
            connections.append(f"    .{name} ({held[name]})")
        elif name == "scan_clk":
            connections.append(f"    .{name} (scan_clk)")
        elif name.endswith("_rst_n"):
            connections.append(f"    .{name} (1'b1)")
        else:
            connections.append(f"    .{name} ('0)")

    stimulus = []
    for cycle in range(cycles):
        bits = "".join(str(patterns[chain][cycle]) if cycle < len(patterns[chain]) else "0"
                       for chain in reversed(range(CHAIN_COUNT)))
        stimulus.append(f"    stimulus[{cycle}] = 16'b{bits};")

    Path(path).write_text(f"""\
// =============================================================================
// scan_flush_tb.sv - generated scan flush bench
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CYCLES = {cycles};

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;
  logic [15:0] stimulus [CYCLES];

  always #2.5 scan_clk = ~scan_clk;

  frltx dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
{chr(10).join(stimulus)}
  end

  // Every functional clock is held low, so the root muxes pass scan_clk.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge scan_clk);
      @(negedge scan_clk);
      $display("SCAN %0d %b", cycle + 1, scan_out);
    end
    $finish;
  end

endmodule
""")


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def cell_models(work):
    """The kit's RVT cell models, with renamed copies for the other Vts."""
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]
    models = list(sources)
    for vt in ("L", "SL"):
        for source in sources:
            copy = work / "cells" / f"{source.stem}_{vt}.v"
            copy.parent.mkdir(parents=True, exist_ok=True)
            text = re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", source.read_text(), flags=re.M)
            copy.write_text(text)
            models.append(copy)
    return models


# -----------------------------------------------------------------------------
# Run and check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan flush simulation of a frltx netlist")
    parser.add_argument("netlist", help="stitched Verilog netlist")
    parser.add_argument("chains", help="chain report of the stitch (chains.txt)")
    parser.add_argument("--work", default=str(ROOT / "build/scan/flush"), help="build folder")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    patterns = {chain: pattern(chain) for chain in range(CHAIN_COUNT)}
    cycles = max(length for length, _ in chains.values()) + len(patterns[0])

    testbench = work / "scan_flush_tb.sv"
    write_testbench(testbench, top_ports(arguments.netlist), patterns, cycles)
    files = [testbench, Path(arguments.netlist).resolve()]
    files += sorted((ROOT / "tb/models").glob("fakeram*.sv")) + cell_models(work)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{name}\n" for name in files))

    simulator = os.environ.get("SIM_RUN", str(ROOT / "tools/sim_run.sh"))
    log = work / "simulation.log"
    with open(log, "w") as handle:
        status = subprocess.run([simulator, "scan_flush_tb", str(file_list), "gate"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"FAIL: the simulation ended with status {status}, see {log}")

    samples = {}
    for line in log.read_text().splitlines():
        match = re.match(r"SCAN (\d+) ([01xzXZ]{16})$", line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower()[::-1]
    if len(samples) != cycles:
        sys.exit(f"FAIL: {len(samples)} of {cycles} shift cycles in {log}")

    # After n shifts scan_out holds the bit that entered n - length cycles
    # earlier, inverted once for every QN on the way.
    failures = 0
    print(f"{'chain':<6} {'length':<7} {'inverted':<9} result")
    for chain in range(CHAIN_COUNT):
        length, inversions = chains[chain]
        expected = [str(bit ^ (inversions & 1)) for bit in patterns[chain]]
        seen = [samples[length + offset][chain] for offset in range(len(expected))]
        if seen == expected:
            result = "flushed"
        else:
            failures += 1
            first = next(offset for offset in range(len(expected)) if seen[offset] != expected[offset])
            result = (f"FAIL at shift {length + first}: expected {''.join(expected)}, "
                      f"seen {''.join(seen)}")
        print(f"{chain:<6} {length:<7} {'yes' if inversions & 1 else 'no':<9} {result}")

    if failures:
        sys.exit(f"SCAN FLUSH FAIL: {failures} of {CHAIN_COUNT} chains")
    print(f"SCAN FLUSH PASS: {CHAIN_COUNT} chains, {sum(length for length, _ in chains.values())} flops")


if __name__ == "__main__":
    main()
