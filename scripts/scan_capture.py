#!/usr/bin/env python3
# =============================================================================
# scan_capture.py - scan load, capture and unload per domain
# =============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from scan_flush import CHAIN_COUNT, cell_models, top_ports

ROOT = Path(__file__).resolve().parent.parent

# Capture domains and the clock ports pulsed for each, in pulse order
DOMAINS = {
    "core+dma": ("core_clk", "dma_clk"),
    "bus":      ("bus_clk",),
    "phy":      ("phy_clk",),
    "reg":      ("reg_clk",),
}
DOMAIN_OF_CLOCK = {clock: domain for domain, clocks in DOMAINS.items() for clock in clocks}
VARIANTS = ("A", "B")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET      = re.compile(r"\d+'[bh][\da-fA-F]+|\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def plain_name(name):
    """Instance name without Verilog or OpenROAD escapes."""
    return name.replace("\\", "")


def cell_pins():
    """Pin directions of every kit cell and macro model, and the sequential set."""
    directions = {}
    sequential = set()
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    for source in sorted(stdcell.glob("asap7sc7p5t_*.v")):
        text = source.read_text()
        for name, body in re.findall(r"^module\s+(\w+?)_ASAP7_75t_R\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            directions[name] = pins
            if "_SEQ_" in source.name:
                sequential.add(name)
    for source in sorted((ROOT / "tb/models").glob("fakeram*.sv")):
        text = source.read_text()
        name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        directions[name] = {pin: direction for direction, pin in
                            re.findall(r"(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)}
        sequential.add(name)
    return directions, sequential


class Netlist:
    """Cells, pins and drivers of the flat frltx netlist."""

    def __init__(self, path, directions, sequential):
        text = Path(path).read_text()
        start = re.search(r"^module\s+frltx\s*\(", text, re.M)
        body = text[start.start():text.index("endmodule", start.end())]
        self.cell = {}
        self.inputs = {}
        self.driver = {}
        self.sequential = set()
        self.macros = set()
        for cell, name, connections in INSTANCE.findall(body):
            if cell == "module" or not connections.strip():
                continue
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            if base not in directions:
                sys.exit(f"no pin directions for cell {cell} ({name})")
            name = plain_name(name)
            self.cell[name] = base
            self.inputs[name] = {}
            for pin, nets in PIN.findall(connections):
                nets = [plain_name(net) for net in NET.findall(nets)]
                if directions[base].get(pin) == "output":
                    for net in nets:
                        self.driver[net] = (name, pin)
                else:
                    self.inputs[name][pin] = nets
            if base in sequential:
                self.sequential.add(name)
            if base.startswith("fakeram"):
                self.macros.add(name)

    def clock_pin(self, name):
        return "clk" if name in self.macros else "CLK"


# -----------------------------------------------------------------------------
# Clock domains and capture cones
# -----------------------------------------------------------------------------

class Cones:
    """Clock domain of every sequential cell and the sources of every net."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_memo = {}
        self.source_memo = {}
        sys.setrecursionlimit(20000)

    def clock_path(self, net):
        """Root clock ports and clock gates behind a clock net."""
        if net in self.clock_memo:
            return self.clock_memo[net]
        roots = set()
        gates = set()
        if net in DOMAIN_OF_CLOCK:
            roots.add(net)
        elif net in self.netlist.driver:
            name, _ = self.netlist.driver[net]
            cell = self.netlist.cell[name]
            if cell.startswith("ICG"):
                gates.add(name)
                upstream = self.netlist.inputs[name]["CLK"]
            elif name in self.netlist.sequential:
                sys.exit(f"clock net {net} is driven by the sequential cell {name}")
            else:
                upstream = [net for nets in self.netlist.inputs[name].values() for net in nets]
            for upstream_net in upstream:
                upstream_roots, upstream_gates = self.clock_path(upstream_net)
                roots |= upstream_roots
                gates |= upstream_gates
        self.clock_memo[net] = (frozenset(roots), frozenset(gates))
        return self.clock_memo[net]

    def domain(self, name):
        nets = self.netlist.inputs[name].get(self.netlist.clock_pin(name), [])
        roots = self.clock_path(nets[0])[0] if nets else frozenset()
        domains = {DOMAIN_OF_CLOCK[root] for root in roots}
        if len(domains) != 1:
            sys.exit(f"{name} is clocked from {sorted(roots) or 'no functional clock'}")
        return domains.pop()

    def sources(self, net):
        """Domains of the sequential cells that reach a net, and 'sram' for a macro."""
        if net in self.source_memo:
            return self.source_memo[net]
        self.source_memo[net] = None
        tags = set()
        if net in self.netlist.driver:
            name, _ = self.netlist.driver[net]
            if name in self.netlist.sequential:
                tags.add(self.domain(name))
                if name in self.netlist.macros:
                    tags.add("sram")
            else:
                for nets in self.netlist.inputs[name].values():
                    for upstream_net in nets:
                        upstream = self.sources(upstream_net)
                        if upstream is None:
                            sys.exit(f"combinational loop through {name}")
                        tags |= upstream
        self.source_memo[net] = frozenset(tags)
        return self.source_memo[net]

    def capture_cone(self, name):
        """Sources of the D input and of every clock gate enable on the way."""
        pins = self.netlist.inputs[name]
        tags = set(self.sources(pins["D"][0]))
        for gate in self.clock_path(pins["CLK"][0])[1]:
            for pin in ("ENA", "SE"):
                for net in self.netlist.inputs[gate].get(pin, []):
                    tags |= self.sources(net)
        return tags


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def read_chains(path):
    """Flops of each chain from scan-in to scan-out: (name, root clock, QN)."""
    chains = {chain: [] for chain in range(CHAIN_COUNT)}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "chain":
            continue
        chain, index, clock, output, name = int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4]
        if index != len(chains[chain]):
            sys.exit(f"{path}: chain {chain} index {index} out of order")
        if clock not in DOMAIN_OF_CLOCK:
            sys.exit(f"{path}: {name} has the unknown clock {clock}")
        chains[chain].append((plain_name(name), clock, output == "QN"))
    empty = [chain for chain, flops in chains.items() if not flops]
    if empty:
        sys.exit(f"chains missing from {path}: {empty}")
    return chains


# -----------------------------------------------------------------------------
# Patterns
# -----------------------------------------------------------------------------

# The plain stages of the reset synchronizers are loaded inactive. A random
# load would assert about half the resets during capture and clear the
# registers whose capture paths the check is meant to see.
RESET_STAGE = re.compile(r"^u_resets\.\w+\.reset_(third|fourth)\b")


def patterns(chains, seed):
    """State of every flop in each load, keyed by (domain, variant).

    Variant B repeats the load of variant A in the pulsed domain and
    complements every flop of the other domains.
    """
    generator = random.Random(seed)
    loads = {}
    for domain in DOMAINS:
        first = {chain: [0 if RESET_STAGE.match(name) else generator.getrandbits(1) for name, _, _ in flops]
                 for chain, flops in chains.items()}
        second = {chain: [bit if DOMAIN_OF_CLOCK[flops[index][1]] == domain else bit ^ 1
                          for index, bit in enumerate(first[chain])]
                  for chain, flops in chains.items()}
        loads[(domain, "A")] = first
        loads[(domain, "B")] = second
    return loads


def shift_in(flops, states, cycles):
    """scan_in bits, first shift first, that leave each flop in its state."""
    bits = [0] * cycles
    inversion = 0
    for index, (_, _, inverted) in enumerate(flops):
        bits[cycles - 1 - index] = states[index] ^ inversion
        inversion ^= inverted
    return bits


def shift_out(flops, samples):
    """Flop states from the scan_out samples taken before each shift."""
    states = [None] * len(flops)
    inversion = 0
    for index in reversed(range(len(flops))):
        inversion ^= flops[index][2]
        sample = samples[len(flops) - 1 - index]
        states[index] = int(sample) ^ inversion if sample in "01" else "x"
    return states


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def write_testbench(path, ports, stimulus_file, cycles, sequence):
    driven = {"test_mode", "scan_en", "scan_in", "scan_clk", *DOMAIN_OF_CLOCK}
    connections = []
    for name, (direction, _) in ports.items():
        if name == "scan_out" or name in driven:
            connections.append(f"    .{name} ({name})")
        elif direction == "output":
            connections.append(f"    .{name} ()")
        elif name.endswith("_rst_n"):
            connections.append(f"    .{name} (1'b1)")
        else:
            connections.append(f"    .{name} ('0)")

    captures = []
    for phase, (domain, variant) in enumerate(sequence):
        clocks = "\n    ".join(f"{clock} = 1'b{{level}};" for clock in DOMAINS[domain])
        captures.append(f"""\
    shift({phase});
    $display("CAPTURE {phase} {domain} {variant}");
    #5;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #5;
    {clocks.format(level=1)}
    #2.5;
    {clocks.format(level=0)}
    #5;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #5;""")

    Path(path).write_text(f"""\
// =============================================================================
// scan_capture_tb.sv - generated scan capture bench
// =============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CYCLES = {cycles};
  localparam int PHASES = {len(sequence) + 1};

  logic        core_clk  = 1'b0;
  logic        dma_clk   = 1'b0;
  logic        bus_clk   = 1'b0;
  logic        phy_clk   = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        scan_clk  = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [15:0] scan_in   = '0;
  wire  [15:0] scan_out;
  logic [15:0] stimulus [PHASES * CYCLES];

  frltx dut (
{(","+chr(10)).join(connections)}
  );

  // scan_out is sampled before every shift edge, so sample n of a phase is
  // the chain after n shifts.
  task automatic shift(input int phase);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $display("UNLOAD %0d %0d %b", phase, cycle, scan_out);
      scan_in = stimulus[phase * CYCLES + cycle];
      #2.5;
      scan_clk = 1'b1;
      #2.5;
      scan_clk = 1'b0;
    end
  endtask

  initial begin
    $readmemb("{stimulus_file}", stimulus);
    #5;
{chr(10).join(captures)}
    shift({len(sequence)});
    $finish;
  end

endmodule
""")


# -----------------------------------------------------------------------------
# Run and check
# -----------------------------------------------------------------------------

def default_inputs(work):
    """The routed netlist of the flow, else one written from the placed DEF."""
    folders = [ROOT / "build/route", ROOT / "build/flow"]
    for folder in folders:
        if (folder / "final.v").exists() and (folder / "chains.txt").exists():
            return folder / "final.v", folder / "chains.txt"
    for folder in folders:
        if (folder / "place.def").exists() and (folder / "chains.txt").exists():
            return netlist_from_def(folder / "place.def", work), folder / "chains.txt"
    sys.exit("no routed netlist or placed DEF with chains.txt in build/route or build/flow")


def netlist_from_def(layout, work):
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))
    lefs = ["asap7_tech_1x_201209", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
            "asap7sc7p5t_28_SL_1x_220121a", "fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64",
            "fakeram7_256x34"]
    netlist = work / f"{layout.stem}.v"
    script = work / "netlist.tcl"
    script.write_text("".join(f"read_lef {platform / 'lef' / name}.lef\n" for name in lefs)
                      + f"read_def {layout.resolve()}\nwrite_verilog {netlist.resolve()}\n")
    with open(work / "netlist.log", "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.exists():
        sys.exit(f"FAIL: no netlist written from {layout}, see {work / 'netlist.log'}")
    return netlist


def classify(netlist_path, chains, failures):
    """Crossing and read-data flags of every scan flop, from its capture cone."""
    directions, sequential = cell_pins()
    netlist = Netlist(netlist_path, directions, sequential)
    cones = Cones(netlist)
    masked = {}
    for chain, flops in chains.items():
        for name, clock, _ in flops:
            if not netlist.cell.get(name, "").startswith("SDF"):
                sys.exit(f"{name} of chain {chain} is not a scan flop of the netlist")
            traced = cones.domain(name)
            if traced != DOMAIN_OF_CLOCK[clock]:
                failures.append(f"{name} is listed on {clock} but clocked from the {traced} domain")
            tags = cones.capture_cone(name)
            masked[name] = (bool(tags - {"sram", DOMAIN_OF_CLOCK[clock]}), "sram" in tags)
    return masked


def simulate(netlist_path, chains, loads, sequence, work):
    """Unloaded state of every flop after each capture, keyed like the loads."""
    cycles = max(len(flops) for flops in chains.values())
    phases = len(sequence) + 1
    columns = {chain: [0] * (cycles * phases) for chain in chains}
    for phase, key in enumerate(sequence):
        for chain, flops in chains.items():
            columns[chain][phase * cycles:(phase + 1) * cycles] = shift_in(flops, loads[key][chain], cycles)
    stimulus_file = work / "stimulus.mem"
    stimulus_file.write_text("".join(
        "".join(str(columns[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n"
        for cycle in range(cycles * phases)))

    testbench = work / "scan_capture_tb.sv"
    write_testbench(testbench, top_ports(netlist_path), stimulus_file.resolve(), cycles, sequence)
    files = [testbench, netlist_path.resolve()]
    files += sorted((ROOT / "tb/models").glob("fakeram*.sv")) + cell_models(work)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{name}\n" for name in files))

    simulator = os.environ.get("SIM_RUN", str(ROOT / "tools/sim_run.sh"))
    log = work / "simulation.log"
    with open(log, "w") as handle:
        status = subprocess.run([simulator, "scan_capture_tb", str(file_list), "gate"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"FAIL: the simulation ended with status {status}, see {log}")

    samples = {}
    for line in log.read_text().splitlines():
        match = re.match(r"UNLOAD (\d+) (\d+) ([01xzXZ]{16})$", line)
        if match:
            samples[(int(match.group(1)), int(match.group(2)))] = match.group(3).lower()[::-1]
    if len(samples) != cycles * phases:
        sys.exit(f"FAIL: {len(samples)} of {cycles * phases} shift cycles in {log}")

    unloads = {}
    for phase, key in enumerate(sequence):
        unloads[key] = {}
        for chain, flops in chains.items():
            column = [samples[(phase + 1, cycle)][chain] for cycle in range(len(flops))]
            unloads[key][chain] = shift_out(flops, column)
    return unloads


# A domain whose flops mostly hold their value (the register port, with its
# inputs tied low) can capture nothing new under one random load, although
# the pulse arrives. Loads are drawn again from the next seed until every
# domain has captured a new value, and a domain that has not after this many
# draws fails.
DRAWS = 16


def check_draw(chains, masked, loads, unloads, failures, notes, mask_lines):
    """Counts of one draw for every domain, with its violations."""
    heading = ("flops", "captured", "x", "held", "moved", "crossing", "sync", "sram", "differ", "unmasked")
    rows = {}
    for domain in DOMAINS:
        count = dict.fromkeys(heading, 0)
        for chain, flops in chains.items():
            for index, (name, clock, _) in enumerate(flops):
                loaded = [loads[(domain, variant)][chain][index] for variant in VARIANTS]
                unloaded = [unloads[(domain, variant)][chain][index] for variant in VARIANTS]
                if DOMAIN_OF_CLOCK[clock] != domain:
                    for variant, before, after in zip(VARIANTS, loaded, unloaded):
                        if after == before:
                            count["held"] += 1
                        else:
                            count["moved"] += 1
                            failures.append(f"{domain} {variant}: {name} ({clock}) loaded {before}, unloaded {after}")
                    continue

                crosses, from_sram = masked[name]
                count["flops"] += 1
                count["captured"] += unloaded[0] not in ("x", loaded[0])
                count["crossing"] += crosses
                count["sync"] += crosses and ".sync_first" in name
                count["sram"] += from_sram
                if mask_lines is not None and (crosses or from_sram):
                    reason = "crossing" if crosses else "sram"
                    mask_lines.append(f"{domain:<9} {chain:<6} {index:<6} {reason:<9} {name}\n")
                if mask_lines is not None and ".sync_first" in name and not crosses:
                    notes.append(f"{domain}: synchronizer stage {name} takes no data from another domain")
                if "x" in unloaded:
                    count["x"] += 1
                    if not from_sram:
                        failures.append(f"{domain}: {name} unloaded x")
                if unloaded[0] != unloaded[1]:
                    count["differ"] += 1
                    if not crosses and not from_sram:
                        count["unmasked"] += 1
                        failures.append(f"{domain}: {name} captured {unloaded[0]} and {unloaded[1]} "
                                        f"with only other domains changed")
        rows[domain] = count
    return heading, rows


def main():
    parser = argparse.ArgumentParser(description="Scan capture simulation of a frltx netlist per clock domain")
    parser.add_argument("netlist", nargs="?", help="stitched Verilog netlist (default: latest of the flow)")
    parser.add_argument("chains", nargs="?", help="chain report of the stitch (chains.txt)")
    parser.add_argument("--work", default=str(ROOT / "build/capture"), help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first load patterns")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.netlist and arguments.chains:
        netlist_path, chains_path = Path(arguments.netlist), Path(arguments.chains)
    elif arguments.netlist or arguments.chains:
        sys.exit("give both the netlist and chains.txt, or neither")
    else:
        netlist_path, chains_path = default_inputs(work)
    print(f"netlist {netlist_path}")
    print(f"chains  {chains_path}")

    chains = read_chains(chains_path)
    failures = []
    notes = []
    masked = classify(netlist_path, chains, failures)
    sequence = [(domain, variant) for domain in DOMAINS for variant in VARIANTS]

    # Draws
    # Flops that capture read data may unload x: the macros are not scanned,
    # so their contents are unknown on the tester as in the simulation.
    mask_lines = []
    waiting = set(DOMAINS)
    print()
    for draw in range(DRAWS):
        seed = arguments.seed + draw
        loads = patterns(chains, seed)
        unloads = simulate(netlist_path, chains, loads, sequence, work)
        heading, rows = check_draw(chains, masked, loads, unloads, failures, notes,
                                   mask_lines if draw == 0 else None)
        if draw == 0:
            print(f"{'domain':<9}{'seed':>6}" + "".join(f"{title:>10}" for title in heading))
        for domain, count in rows.items():
            if draw == 0 or domain in waiting:
                print(f"{domain:<9}{seed:>6}" + "".join(f"{value:>10}" for value in count.values()))
            if count["captured"]:
                waiting.discard(domain)
        if not waiting:
            break
    for domain in sorted(waiting):
        failures.append(f"{domain}: no flop captured a new value in {DRAWS} draws, so the pulse did not arrive")

    # Reports
    (work / "masks.txt").write_text(f"{'domain':<9} {'chain':<6} {'index':<6} {'reason':<9} instance\n"
                                    + "".join(mask_lines))
    (work / "violations.txt").write_text("".join(f"{failure}\n" for failure in failures))

    print()
    for line in notes + failures[:20]:
        print(f"  {line}")
    if len(failures) > 20:
        print(f"  ... {len(failures) - 20} more in {work / 'violations.txt'}")
    if failures:
        sys.exit(f"SCAN CAPTURE FAIL: {len(failures)} violations")
    print(f"SCAN CAPTURE PASS: {len(DOMAINS)} domains, {sum(len(flops) for flops in chains.values())} flops, "
          f"{draw + 1} draws, masks in {work / 'masks.txt'}")


if __name__ == "__main__":
    main()
