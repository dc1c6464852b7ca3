#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py - sign-off power by group, unit and clock tree
# =============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts/power_pins.tcl"
LIMITS = ROOT / "signoff/frltx.limits.toml"
INSTANCE_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

FUNCTION_CLOCKS = ("core_clk", "dma_clk", "phy_clk", "bus_clk", "reg_clk")
SCAN_CLOCK = "scan_clk"

# A register is clocked every cycle when its clock pin toggles at 99.9% of
# its root or more, and holds its value when its output toggles in fewer
# than 1% of its clock cycles.
FULL_RATE = 0.999
QUIET = 0.01

# The parts must meet the sign-off's figures to 0.01 mW, and the timer
# session its instance file to 0.1 uW an instance.
GROUP_TOLERANCE_MW = 0.01
INSTANCE_TOLERANCE_MW = 1e-4

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

LANES = 4
LANE_PARTS = {
    "Assembler":       "Assemblers",
    "Read and merge":  "Read and merge",
    "Scrambler":       "Scramblers",
    "RS encoder":      "RS encoders",
    "16b/18b encoder": "16b/18b encoders",
    "Gearbox":         "Gearboxes",
    "PHY FIFO":        "PHY FIFOs",
}

# Inside a lane, stage S goes with the scrambler and stage P with the
# 16b/18b code, whose logic synthesis merged into the lane. The lane's
# other registers (stages A to M, the run copies and the log record) read
# the buffer and merge the faults.
LANE_SUBUNITS = [
    ("Scrambler",       r"u_scrambler\..*|s_.*"),
    ("RS encoder",      r"u_rs_encoder\..*"),
    ("16b/18b encoder", r"u_encoder\..*|p_.*"),
    ("Gearbox",         r"u_gearbox\..*"),
]
SHARED_UNITS = [
    ("Rule bank",     r"u_rule_bank"),
    ("Sequencer",     r"u_sequencer"),
    ("Table loader",  r"u_table_loader"),
    ("Fault log",     r"u_fault_log_logic"),
    ("Register port", r"u_csr_port|u_csr_regs"),
    ("Capture ranks", r"u_capture_pipe"),
    ("Resets",        r"u_resets"),
    ("PHY start",     r"u_phy_start"),
    ("Scan",          None),
    ("Top level",     None),
]
SRAM_KINDS = [
    ("Pattern tables",    r"u_pattern_table_\d+"),
    ("Packet tables",     r"u_packet_table_\d+"),
    ("Sequence tables",   r"u_sequence_table_\d+"),
    ("Re-encode buffers", r"u_reencode_buffer_\d+"),
    ("Fault log SRAMs",   r"u_fault_log_\d+"),
]
SCAN_CELLS = r"scan_lockup_\w+|scan_out_gate_\w+"
TOP_LEVEL = ("Shared", "Top level")


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Sign-off folder
# -----------------------------------------------------------------------------

def read_figures(signoff):
    path = signoff / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{path}: {error}")
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [name for name in names if name not in figures]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_power(path, header):
    """Instance power in mW as (internal, switching, leakage, total)."""
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(str(error))
    with handle:
        if header:
            first = handle.readline().rstrip("\n")
            if first != header:
                raise Failure(f"{path}: header is '{first}'")
        # The timer session writes no cell column
        columns = 6 if header else 5
        for number, line in enumerate(handle, 2 if header else 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise Failure(f"{path}:{number}: {len(fields)} fields, {columns} expected")
            try:
                table[fields[0]] = tuple(float(value) * 1e3 for value in fields[-4:])
            except ValueError:
                raise Failure(f"{path}:{number}: not a number")
    return table


def read_groups(signoff):
    """The sign-off's clock and sequential cells."""
    path = signoff / "power/clocks.log"
    groups = defaultdict(set)
    finished = False
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["GROUP"]:
            groups[fields[1]].add(fields[2])
        elif line.startswith("SCRIPT FINISHED"):
            finished = True
    if not finished:
        raise Failure(f"{path}: the sign-off's clock session did not finish")
    return groups["clock"], groups["sequential"]


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(signoff):
    """Toggle density per second and duty of every pin, keyed instance.pin."""
    activity = {}
    path = signoff / "activity/activity.tcl"
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no pin activity")
    return activity


def read_locked(path):
    try:
        power = tomllib.loads(Path(path).read_text())["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: no [power] macro_mw ({error})")
    return power


# -----------------------------------------------------------------------------
# Timer session
# -----------------------------------------------------------------------------

SESSION_FILES = ("masters.tsv", "connections.tsv", "clock_pins.tsv", "power_workload.tsv",
                 "power_clock_pins.tsv")


def run_session(signoff, layout, folder, timer):
    """Connections and clock-pin power of one layout, kept while the inputs stand."""
    inputs = [layout, SESSION, signoff / "power/power.tcl", signoff / "power/ports.sdc",
              signoff / "activity/activity.tcl"]
    stamp = json.dumps([[str(path), path.stat().st_size, path.stat().st_mtime] for path in inputs])
    outputs = [folder / name for name in SESSION_FILES]
    stamp_file = folder / "session.stamp"
    if stamp_file.exists() and stamp_file.read_text() == stamp and all(path.exists() for path in outputs):
        return 0.0
    if not timer:
        raise Failure("no timer command: give --timer or set PNR_COMMAND")
    folder.mkdir(parents=True, exist_ok=True)
    for path in outputs + [stamp_file]:
        path.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_SIGNOFF=str(signoff), POWER_LAYOUT=str(layout), POWER_OUT=str(folder))
    start = time.time()
    with open(folder / "session.log", "w") as log:
        status = subprocess.run(shlex.split(timer) + [str(SESSION)], env=environment, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not all(path.exists() for path in outputs):
        tail = (folder / "session.log").read_text().splitlines()[-5:]
        raise Failure(f"timer session failed ({status}), {folder / 'session.log'}:\n  " + "\n  ".join(tail))
    stamp_file.write_text(stamp)
    return time.time() - start


class Layout:
    def __init__(self, folder):
        self.master = {}
        self.block = set()
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.pins = defaultdict(list)
        self.sinks = defaultdict(list)
        self.driver = {}
        self.port_net = {}
        for line in open(folder / "masters.tsv"):
            name, master, kind = line.rstrip("\n").split("\t")
            self.master[name] = master
            if kind == "BLOCK":
                self.block.add(name)
        for line in open(folder / "connections.tsv"):
            instance, _, pin, direction, net = line.rstrip("\n").split("\t")
            if instance == "port":
                self.port_net[pin] = net
                if direction == "INPUT":
                    self.driver[net] = ("port", pin)
                else:
                    self.sinks[net].append(("port", pin))
                continue
            self.pins[instance].append((pin, direction, net))
            if direction == "OUTPUT":
                self.outputs[instance].append(net)
                self.driver[net] = (instance, pin)
            else:
                self.inputs[instance].append(net)
                self.sinks[net].append((instance, pin))
        self.clock_pins = set(open(folder / "clock_pins.tsv").read().split())


# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

def is_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


class Trees:
    """Cells and clock pins of every tree, walked from the clock ports."""

    def __init__(self, layout, clock_cells):
        self.domain = {}
        self.role = {}
        self.gate = {}
        self.sink_domain = {}
        self.sink_gate = {}
        for clock in FUNCTION_CLOCKS + (SCAN_CLOCK,):
            if clock not in layout.port_net:
                raise Failure(f"no port {clock} in the layout")
            self.walk(layout, clock, clock_cells)

    def walk(self, layout, clock, clock_cells):
        stack = [(layout.port_net[clock], None, True)]
        while stack:
            net, gate, before_mux = stack.pop()
            for instance, pin in layout.sinks[net]:
                if instance == "port":
                    continue
                master = layout.master[instance]
                if f"{instance}/{pin}" in layout.clock_pins and not is_gate(master):
                    if instance not in self.sink_domain:
                        self.sink_domain[instance] = clock
                        self.sink_gate[instance] = gate
                    continue
                if instance in self.domain:
                    continue

                # scan_clk has no clock in func, so its buffers are not in the
                # sign-off's clock group. Its walk stops at the root muxes.
                if clock == SCAN_CLOCK:
                    if instance in clock_cells or not is_buffer(master):
                        continue
                elif instance not in clock_cells:
                    continue

                if is_gate(master):
                    role = "gates"
                elif not is_buffer(master):
                    role = "root mux"
                elif before_mux and clock != SCAN_CLOCK:
                    role = "port buffers"
                else:
                    role = "buffers"
                self.domain[instance] = clock
                self.role[instance] = role
                self.gate[instance] = gate
                following = instance if role == "gates" else gate
                for out in layout.outputs[instance]:
                    stack.append((out, following, before_mux and role != "root mux"))


# -----------------------------------------------------------------------------
# Units of the cells
# -----------------------------------------------------------------------------

def unit_by_name(instance):
    """Unit from the hierarchy, None for a cell placed by connection."""
    top, _, rest = instance.partition(".")
    for name, pattern in SRAM_KINDS:
        if re.fullmatch(pattern, top):
            return ("SRAM", name)
    for name, pattern in SHARED_UNITS:
        if pattern and re.fullmatch(pattern, top):
            return ("Shared", name)
    match = re.fullmatch(r"u_(assembler|phy_fifo|lane)_(\d+)", top)
    if match:
        lane = f"Lane {match.group(2)}"
        if match.group(1) == "assembler":
            return (lane, "Assembler")
        if match.group(1) == "phy_fifo":
            return (lane, "PHY FIFO")
        for name, pattern in LANE_SUBUNITS:
            if re.fullmatch(pattern, rest):
                return (lane, name)
        if re.fullmatch(r"_\d+_", rest):
            return None
        return (lane, "Read and merge")
    if re.fullmatch(SCAN_CELLS, instance):
        return ("Shared", "Scan")
    return None


def vote(layout, start, named, pending, forward, scope):
    """Units of the first named cells reached through cells without a unit."""
    votes = Counter()
    seen = {start}
    frontier = [start]
    while frontier:
        following = []
        for instance in frontier:
            if forward:
                reached = [cell for net in layout.outputs[instance] for cell, _ in layout.sinks[net]]
            else:
                reached = [layout.driver[net][0] for net in layout.inputs[instance] if net in layout.driver]
            for cell in reached:
                if cell == "port" or cell in seen:
                    continue
                seen.add(cell)
                if cell in named:
                    if scope is None or named[cell][0] == scope:
                        votes[named[cell]] += 1
                elif cell in pending:
                    following.append(cell)
        frontier = following
    return votes


def assign_units(layout, tree_cells):
    """Unit of every cell outside the trees, and how it was found."""
    named = {}
    pending = set()
    for instance in layout.master:
        unit = unit_by_name(instance)
        if unit is not None:
            named[instance] = unit
        elif instance not in tree_cells:
            pending.add(instance)

    # Each cell without a unit goes to the unit that most of the first named
    # pins on its loads belong to, else on its drivers. Clock gates vote for
    # their unit, so that the scan enable buffers ahead of them are placed.
    units = {instance: unit for instance, unit in named.items() if instance not in tree_cells}
    how = {}
    for instance in pending:
        scope = None
        match = re.match(r"u_lane_(\d+)\.", instance)
        if match:
            scope = f"Lane {match.group(1)}"
        for forward, label in ((True, "loads"), (False, "drivers")):
            votes = vote(layout, instance, named, pending, forward, scope)
            if votes:
                best = max(votes.values())
                units[instance] = min(unit for unit, count in votes.items() if count == best)
                how[instance] = label
                break
        else:
            units[instance] = (scope, "Read and merge") if scope else TOP_LEVEL
            how[instance] = "neither"
    return units, how


def origin_of(instance):
    if instance.startswith("u_lane_"):
        return "lane logic"
    match = re.match(r"(hold|rebuffer|split|input|output|load_slew|remap|clone|wire)", instance)
    if match:
        return match.group(1)
    if re.fullmatch(r"_\d+_", instance):
        return "top-level logic"
    return "other"


# -----------------------------------------------------------------------------
# Breakdown of one sign-off
# -----------------------------------------------------------------------------

class Breakdown:
    def __init__(self, signoff, layout_path, folder, timer, locked):
        self.session_s = run_session(signoff, layout_path, folder, timer)
        self.figures = read_figures(signoff)
        self.power = read_power(signoff / "power/instances.tsv", INSTANCE_HEADER)
        clock_group, sequential = read_groups(signoff)
        self.activity = read_activity(signoff)
        self.layout = Layout(folder)
        self.workload = read_power(folder / "power_workload.tsv", None)
        self.clock_only = read_power(folder / "power_clock_pins.tsv", None)
        self.checks = []

        self.macros = self.layout.block
        self.clock_cells = clock_group
        self.registers = sequential - self.macros
        kinds = {self.layout.master[name] for name in self.macros}
        missing = kinds - set(locked)
        if missing:
            raise Failure(f"no locked power for {', '.join(sorted(missing))}")
        self.locked = {name: locked[self.layout.master[name]] for name in self.macros}
        self.check_inputs()

        self.trees = Trees(self.layout, self.clock_cells)
        self.tree_cells = set(self.trees.domain) | self.clock_cells
        self.units, self.how = assign_units(self.layout, self.tree_cells)

    def locked_label(self):
        each = set(self.locked.values())
        value = f" {each.pop():g} mW each" if len(each) == 1 else ""
        return f"SRAMs, locked{value} ({len(self.macros)})"

    def check(self, label, passed, detail):
        self.checks.append(label)
        if not passed:
            raise Failure(f"{label}: {detail}")

    def near(self, label, value, figure):
        self.check(label, abs(value - figure) <= GROUP_TOLERANCE_MW,
                   f"{value:.3f} mW from the parts, {figure:.3f} mW in the sign-off's report")

    def check_inputs(self):
        placed = set(self.layout.master)
        outside = [name for name, row in self.power.items() if name not in placed and row[3] != 0.0]
        self.check("instances outside the layout", not outside,
                   f"{len(outside)} with power, first {outside[:1]}")
        absent = sorted(placed - set(self.power))
        self.check("layout cells in the instance file", not absent, f"{len(absent)} missing, first {absent[:1]}")
        unknown = sorted((self.clock_cells | self.registers) - placed)
        self.check("sign-off groups in the layout", not unknown, f"{len(unknown)} missing, first {unknown[:1]}")
        worst = max((abs(self.workload[name][3] - self.power[name][3]), name) for name in placed)
        self.check("timer session against the sign-off", worst[0] <= INSTANCE_TOLERANCE_MW,
                   f"largest difference {worst[0] * 1e3:.4f} uW at {worst[1]}")
        # A register or SRAM behind a gate that never opened has a still clock pin
        clocked = self.registers | self.macros
        running = {name for name in clocked
                   if any(self.activity.get(f"{name}.{pin}", (0.0, 0.0))[0] > 0.0 for pin, _, _ in self.layout.pins[name]
                          if f"{name}/{pin}" in self.layout.clock_pins)}
        unclocked = sorted(name for name in running if self.clock_only[name][0] <= 0.0)
        self.check("clock-pin power of every register and SRAM with a running clock", not unclocked,
                   f"{len(unclocked)} with none, first {unclocked[:1]}")
        over = sorted(name for name in clocked
                      if self.clock_only[name][0] > self.power[name][0] + INSTANCE_TOLERANCE_MW)
        self.check("clock-pin share within the internal power", not over, f"{len(over)} above it, first {over[:1]}")

    # -------------------------------------------------------------------------
    # Shares of a cell
    # -------------------------------------------------------------------------

    def total(self, name):
        return self.power[name][3]

    def clock_pin(self, name):
        if name in self.registers or name in self.macros:
            return self.clock_only[name][0]
        return 0.0

    def group_of(self, name):
        if name in self.macros:
            return "macro"
        if name in self.clock_cells:
            return "clock"
        if name in self.registers:
            return "sequential"
        return "combinational"

    # -------------------------------------------------------------------------
    # Kinds and groups
    # -------------------------------------------------------------------------

    def groups(self):
        figures = self.figures
        names = self.layout.master
        locked = sum(self.locked.values())
        kinds = [
            ("Internal", sum(self.power[name][0] for name in names), "internal_power_mw"),
            ("Switching", sum(self.power[name][1] for name in names), "switching_power_mw"),
            ("Leakage", sum(self.power[name][2] for name in names), "leakage_power_mw"),
        ]
        for label, value, figure in kinds:
            self.near(f"{label.lower()} power", value, figures[figure])

        sums = defaultdict(float)
        for name in names:
            sums[self.group_of(name)] += self.total(name)
        for group in ("clock", "sequential", "combinational"):
            self.near(f"{group} group", sums[group], figures[f"{group}_power_mw"])
        self.near("macro group and the locked SRAM power", sums["macro"] + locked, figures["macro_power_mw"])

        register_pins = sum(self.clock_pin(name) for name in self.registers)
        sram_pins = sum(self.clock_pin(name) for name in self.macros)
        sram_leakage = sum(self.power[name][2] for name in self.macros)
        locked_label = self.locked_label()
        kind_rows = [(label, value) for label, value, _ in kinds] + [(locked_label, locked)]
        group_rows = [
            ("Clock-tree cells", sums["clock"]),
            ("Registers, clock pins", register_pins),
            ("Registers, other", sums["sequential"] - register_pins),
            ("Logic", sums["combinational"]),
            ("SRAMs, clock pins", sram_pins),
            ("SRAMs, other pins", sums["macro"] - sram_pins - sram_leakage),
            ("SRAMs, leakage", sram_leakage),
            (locked_label, locked),
        ]
        self.near("kinds against the total", sum(value for _, value in kind_rows), figures["power_mw"])
        self.near("groups against the total", sum(value for _, value in group_rows), figures["power_mw"])
        return kind_rows, group_rows

    def srams(self):
        rows = []
        for kind, _ in SRAM_KINDS:
            macros = [name for name in self.macros if self.units[name] == ("SRAM", kind)]
            enabled = [self.activity.get(f"{name}.ce_in", (0.0, 0.0))[1] for name in macros]
            clock = sum(self.clock_pin(name) for name in macros)
            leakage = sum(self.power[name][2] for name in macros)
            other = sum(self.total(name) for name in macros) - clock - leakage
            locked = sum(self.locked[name] for name in macros)
            rows.append((kind, len(macros), sum(enabled) / max(len(enabled), 1), clock, other, leakage, locked))
        return rows

    # -------------------------------------------------------------------------
    # Units
    # -------------------------------------------------------------------------

    def unit_sums(self):
        """Cells, registers, clock pins, other power, and of it the nets' switching, of every unit."""
        sums = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
        for name, unit in self.units.items():
            row = sums[unit]
            row[0] += 1
            row[1] += name in self.registers
            row[2] += self.clock_pin(name)
            row[3] += self.total(name) - self.clock_pin(name)
            row[4] += self.power[name][1]
        for name in self.tree_cells:
            row = sums[("Clock", "Clock-tree cells")]
            row[0] += 1
            row[3] += self.total(name)
            row[4] += self.power[name][1]
        for name, locked in self.locked.items():
            sums[("Locked", "SRAMs, locked")][3] += locked
        known = {(f"Lane {lane}", part) for lane in range(LANES) for part in LANE_PARTS}
        known |= {("Shared", name) for name, _ in SHARED_UNITS} | {("SRAM", name) for name, _ in SRAM_KINDS}
        known |= {("Clock", "Clock-tree cells"), ("Locked", "SRAMs, locked")}
        stray = set(sums) - known
        if stray:
            raise Failure(f"cells in no unit of the table: {sorted(stray)}")
        self.near("units against the total", sum(row[2] + row[3] for row in sums.values()), self.figures["power_mw"])
        return sums

    # -------------------------------------------------------------------------
    # SRAMs, clock trees, signal nets and cells
    # -------------------------------------------------------------------------

    def parts(self):
        """The clock nets' switching stays with the tree cells that drive them, a signal net's with its driver."""
        tree = [name for name in self.layout.master if name in self.tree_cells]
        logic = [name for name in self.layout.master if name not in self.tree_cells and name not in self.macros]
        rows = [
            (f"SRAMs ({len(self.macros)}), locked power included",
             sum(self.total(name) for name in self.macros) + sum(self.locked.values())),
            ("Clock trees, cells", sum(self.power[name][0] + self.power[name][2] for name in tree)),
            ("Clock trees, nets", sum(self.power[name][1] for name in tree)),
            ("Clock trees, register clock pins", sum(self.clock_pin(name) for name in self.registers)),
            ("Signal nets", sum(self.power[name][1] for name in logic)),
            ("Cells", sum(self.total(name) - self.power[name][1] - self.clock_pin(name) for name in logic)),
        ]
        self.near("parts against the total", sum(value for _, value in rows), self.figures["power_mw"])
        return rows

    # -------------------------------------------------------------------------
    # Clock trees
    # -------------------------------------------------------------------------

    TREE_COLUMNS = ("port buffers", "root mux", "buffers", "gates", "registers", "srams")

    def tree_sums(self):
        sums = {clock: dict.fromkeys(self.TREE_COLUMNS, 0.0) for clock in FUNCTION_CLOCKS + (SCAN_CLOCK, "none")}
        counts = {clock: Counter() for clock in sums}
        for name, clock in self.trees.domain.items():
            sums[clock][self.trees.role[name]] += self.total(name)
            counts[clock][self.trees.role[name]] += 1
        for name in self.clock_cells - set(self.trees.domain):
            sums["none"]["buffers"] += self.total(name)
            counts["none"]["buffers"] += 1
        for name in self.registers | self.macros:
            clock = self.trees.sink_domain.get(name, "none")
            column = "srams" if name in self.macros else "registers"
            sums[clock][column] += self.clock_pin(name)
            counts[clock][column] += 1
        cells = sum(sums[clock][column] for clock in sums if clock != SCAN_CLOCK for column in self.TREE_COLUMNS[:4])
        self.near("tree cells against the clock group", cells, self.figures["clock_power_mw"])
        return sums, counts

    def gate_rows(self):
        behind = defaultdict(lambda: [0.0, 0.0, 0])
        for name, gate in self.trees.gate.items():
            if gate is not None:
                behind[gate][0] += self.total(name)
        for name, gate in self.trees.sink_gate.items():
            if gate is not None:
                behind[gate][1] += self.clock_pin(name)
                behind[gate][2] += 1
        rows = []
        for name, role in self.trees.role.items():
            if role != "gates":
                continue
            clock_in = self.activity.get(f"{name}.CLK")
            clock_out = self.activity.get(f"{name}.GCLK")
            if clock_in is None or clock_out is None or clock_in[0] <= 0.0:
                raise Failure(f"no clock activity at the gate {name}")
            buffers, pins, count = behind[name]
            rows.append((name, self.trees.domain[name], clock_out[0] / clock_in[0], self.total(name), buffers, pins,
                         count))
        return sorted(rows)

    # -------------------------------------------------------------------------
    # Registers that hold their value
    # -------------------------------------------------------------------------

    def quiet_rows(self):
        """Full-rate, quiet, never toggled, their clock pins; gated quiet and theirs."""
        root_rate = {clock: self.activity[clock][0] for clock in FUNCTION_CLOCKS}
        rows = defaultdict(lambda: [0, 0, 0, 0.0, 0, 0.0])
        for name in self.registers:
            clock_pins = [f"{name}.{pin}" for pin, _, _ in self.layout.pins[name]
                          if f"{name}/{pin}" in self.layout.clock_pins]
            if len(clock_pins) != 1 or clock_pins[0] not in self.activity:
                raise Failure(f"register {name} has no single clock pin with activity")
            rate = self.activity[clock_pins[0]][0]
            if rate <= 0.0:
                continue

            # Two transitions of the clock pin make one cycle
            toggles = max((self.activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
                           for pin, direction, _ in self.layout.pins[name] if direction == "OUTPUT"), default=0.0)
            quiet = toggles / (rate / 2.0) < QUIET
            clock = self.trees.sink_domain.get(name)
            row = rows[self.units[name]]
            if clock in root_rate and rate >= FULL_RATE * root_rate[clock]:
                row[0] += 1
                if quiet:
                    row[1] += 1
                    row[2] += toggles == 0.0
                    row[3] += self.clock_pin(name)
            elif quiet:
                row[4] += 1
                row[5] += self.clock_pin(name)
        return rows

    # -------------------------------------------------------------------------
    # Main figures, for a comparison of two sign-offs
    # -------------------------------------------------------------------------

    def summary(self):
        figures = {}
        kind_rows, group_rows = self.groups()
        for label, value in kind_rows:
            figures[("Kind", label)] = value
        for label, value in group_rows:
            figures[("Group", label)] = value
        for label, value in self.parts():
            figures[("Part", label)] = value
        sums = self.unit_sums()
        for part, plural in LANE_PARTS.items():
            figures[("Unit", plural)] = sum(sum(sums[(f"Lane {lane}", part)][2:4]) for lane in range(LANES))
        for name, _ in SHARED_UNITS:
            figures[("Unit", name)] = sum(sums[("Shared", name)][2:4])
        for name, _ in SRAM_KINDS:
            figures[("Unit", name)] = sum(sums[("SRAM", name)][2:4])
        for part, plural in LANE_PARTS.items():
            figures[("Signal nets", plural)] = sum(sums[(f"Lane {lane}", part)][4] for lane in range(LANES))
        for name, _ in SHARED_UNITS:
            figures[("Signal nets", name)] = sums[("Shared", name)][4]
        trees, _ = self.tree_sums()
        for clock in FUNCTION_CLOCKS + (SCAN_CLOCK,):
            figures[("Tree", clock)] = sum(trees[clock].values())
        quiet = self.quiet_rows()
        figures[("Quiet", "full-rate registers")] = sum(row[1] for row in quiet.values())
        figures[("Quiet", "their clock pins")] = sum(row[3] for row in quiet.values())
        figures[("Total", "power")] = self.figures["power_mw"]
        return figures


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(title, headers, rows):
    """Simple reStructuredText table below a sentence."""
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in text)) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:{'<' if index == 0 else '>'}{widths[index]}}"
                         for index, cell in enumerate(cells)).rstrip()

    return "\n".join([title, "", rule, line(headers), rule] + [line(row) for row in text] + [rule, ""])


def share(value, total):
    return f"{100.0 * value / total:.1f}"


def counted(value, count):
    return f"{value:.3f} ({count})"


def report(breakdown):
    total = breakdown.figures["power_mw"]
    out = []

    # Kinds and groups
    kind_rows, group_rows = breakdown.groups()
    for title, first, rows in (("Power by kind, mW:", "Kind", kind_rows),
                               ("Power by group, mW, with clock, sequential, combinational and macro cells as the "
                                "sign-off counts them:", "Group", group_rows)):
        lines = [(label, f"{value:.2f}", share(value, total)) for label, value in rows]
        lines.append(("Total", f"{total:.2f}", "100.0"))
        out.append(table(title, [first, "Power", "Share %"], lines))

    # SRAMs, clock trees, signal nets and cells
    lines = [(label, f"{value:.2f}", share(value, total)) for label, value in breakdown.parts()]
    lines.append(("Total", f"{total:.2f}", "100.0"))
    out.append(table("Power by part, mW. A net's switching power is counted with the cell that drives it, so the "
                     "clock nets go with the tree cells and the SRAMs' read data nets with the SRAMs:",
                     ["Part", "Power", "Share %"], lines))

    # SRAMs
    rows = breakdown.srams()
    lines = [(kind, count, f"{100.0 * enabled:.1f}", f"{clock:.3f}", f"{other:.3f}", f"{leakage:.3f}",
              f"{locked:.3f}", f"{clock + other + leakage + locked:.3f}")
             for kind, count, enabled, clock, other, leakage, locked in rows]
    column = [sum(row[index] for row in rows) for index in range(3, 7)]
    lines.append(("Total", sum(row[1] for row in rows), "", *(f"{value:.3f}" for value in column),
                  f"{sum(column):.3f}"))
    out.append(table("SRAM power by kind, mW. Enabled is the share of time that ce_in is high, averaged over "
                     "the kind:", ["SRAMs", "Count", "Enabled %", "Clock pin", "Other pins", "Leakage", "Locked",
                                   "Total"], lines))

    # Units
    sums = breakdown.unit_sums()
    lines = []
    for part, plural in LANE_PARTS.items():
        rows = [sums[(f"Lane {lane}", part)] for lane in range(LANES)]
        lines.append((f"{plural} ({LANES})", [sum(row[index] for row in rows) for index in range(5)]))
    for name, _ in SHARED_UNITS:
        lines.append((name, sums[("Shared", name)]))
    count = Counter(breakdown.units[name] for name in breakdown.macros)
    for name, _ in SRAM_KINDS:
        lines.append((f"{name} ({count[('SRAM', name)]})", sums[("SRAM", name)]))
    lines.append((breakdown.locked_label(), sums[("Locked", "SRAMs, locked")]))
    lines.append(("Clock-tree cells", sums[("Clock", "Clock-tree cells")]))
    rows = [(label, row[0], row[1], f"{row[2]:.3f}", f"{row[3]:.3f}", f"{row[4]:.3f}", f"{row[2] + row[3]:.3f}",
             share(row[2] + row[3], total)) for label, row in lines]
    column = [sum(row[index] for _, row in lines) for index in range(5)]
    rows.append(("Total", column[0], column[1], f"{column[2]:.3f}", f"{column[3]:.3f}", f"{column[4]:.3f}",
                 f"{column[2] + column[3]:.3f}", share(column[2] + column[3], total)))
    out.append(table("Power by unit, mW. Clock pins are those of the unit's registers and SRAMs, Other is the "
                     "rest, and Nets is the part of Other that switches the unit's output nets:",
                     ["Unit", "Cells", "Registers", "Clock pins", "Other", "Nets", "Total", "Share %"], rows))

    rows = []
    for part in list(LANE_PARTS) + ["Total"]:
        parts = list(LANE_PARTS) if part == "Total" else [part]
        values = [sum(sum(sums[(f"Lane {lane}", name)][2:4]) for name in parts) for lane in range(LANES)]
        pins = sum(sums[(f"Lane {lane}", name)][2] for name in parts for lane in range(LANES))
        rows.append((part, *(f"{value:.3f}" for value in values), f"{pins:.3f}"))
    out.append(table("Power of each lane, mW, and the clock-pin power of the four lanes' registers:",
                     ["Part"] + [f"Lane {lane}" for lane in range(LANES)] + ["Clock pins"], rows))

    placed = defaultdict(lambda: Counter())
    for name, how in breakdown.how.items():
        placed[origin_of(name)][how] += 1
        placed[origin_of(name)]["power"] += breakdown.total(name)
    rows = [(origin, sum(value for key, value in row.items() if key != "power"), row["loads"], row["drivers"],
             row["neither"], f"{row['power']:.3f}") for origin, row in sorted(placed.items())]
    out.append(table("Cells without a unit in their name, given to the unit of their loads, else of their drivers:",
                     ["Cells", "Count", "By loads", "By drivers", "Neither", "Power mW"], rows))

    # Clock trees
    trees, counts = breakdown.tree_sums()
    rows = []
    for clock in FUNCTION_CLOCKS + (SCAN_CLOCK, "none"):
        values = trees[clock]
        if clock == "none" and not any(values.values()):
            continue
        every = sum(values.values())
        rows.append((clock, f"{values['port buffers']:.3f}", f"{values['root mux']:.3f}",
                     counted(values["buffers"], counts[clock]["buffers"]),
                     counted(values["gates"], counts[clock]["gates"]),
                     counted(values["registers"], counts[clock]["registers"]),
                     counted(values["srams"], counts[clock]["srams"]), f"{every:.3f}", share(every, total)))
    column = {key: sum(trees[clock][key] for clock in trees) for key in breakdown.TREE_COLUMNS}
    every = sum(column.values())
    rows.append(("Total", *(f"{column[key]:.3f}" for key in breakdown.TREE_COLUMNS), f"{every:.3f}",
                 share(every, total)))
    out.append(table("Power of each clock tree, mW, with the count of cells or pins in parentheses. The port "
                     "buffers stand between the clock port and the root mux:",
                     ["Tree", "Port buffers", "Root mux", "Buffers", "Gates", "Register pins", "SRAM pins", "Total",
                      "Share %"], rows))

    rows = [(name.removesuffix(".u_icg"), clock, f"{100.0 * open_share:.1f}", f"{gate * 1e3:.1f}",
             f"{buffers * 1e3:.1f}", f"{pins * 1e3:.1f}", count, f"{(gate + buffers + pins) * 1e3:.1f}")
            for name, clock, open_share, gate, buffers, pins, count in breakdown.gate_rows()]
    out.append(table("Clock gates, their open share on the workload (GCLK over CLK toggle rate) and the clock "
                     "power behind each, uW:",
                     ["Gate", "Tree", "Open %", "Gate", "Buffers", "Register pins", "Registers", "Total"], rows))

    # Registers that hold their value
    quiet = breakdown.quiet_rows()
    lines = []
    for part, plural in LANE_PARTS.items():
        rows = [quiet[(f"Lane {lane}", part)] for lane in range(LANES)]
        lines.append((f"{plural} ({LANES})", [sum(row[index] for row in rows) for index in range(6)]))
    for name, _ in SHARED_UNITS:
        lines.append((name, quiet[("Shared", name)]))
    lines = [(label, row) for label, row in lines if row[0] or row[4]]
    lines.append(("Total", [sum(row[index] for _, row in lines) for index in range(6)]))
    rows = [(label, row[0], row[1], row[2], f"{row[3]:.3f}", row[4], f"{row[5]:.3f}") for label, row in lines]
    out.append(table(f"Registers whose output toggles in fewer than {100 * QUIET:g}% of their clock cycles, and "
                     f"the power of their clock pins, mW. Full rate is a clock pin at {100 * FULL_RATE:g}% of its "
                     "root or more. The last two columns count the quiet registers behind a gate:",
                     ["Unit", "Full rate", "Quiet", "Never", "Clock pins", "Gated quiet", "Clock pins"], rows))
    return "\n".join(out)


def comparison(before, after, names):
    old = before.summary()
    new = after.summary()
    rows = []
    for key in old:
        if key in new:
            digits = 0 if key == ("Quiet", "full-rate registers") else 3
            rows.append((f"{key[0]}: {key[1]}", f"{old[key]:.{digits}f}", f"{new[key]:.{digits}f}",
                         f"{new[key] - old[key]:+.{digits}f}"))
    return table(f"Before ({names[0]}) and after ({names[1]}), mW, and the count of quiet full-rate registers:",
                 ["Figure", "Before", "After", "Change"], rows)


# -----------------------------------------------------------------------------
# Command
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, unit and clock tree.")
    parser.add_argument("signoff", type=Path, help="sign-off folder of the block, holding report.json")
    parser.add_argument("layout", type=Path, help="database of the layout that the sign-off measured")
    parser.add_argument("--before", nargs=2, type=Path, metavar=("SIGNOFF", "LAYOUT"),
                        help="an earlier sign-off folder and its layout, for a table of both")
    parser.add_argument("--out", type=Path, default=Path("build/power"), help="folder of the timer sessions")
    parser.add_argument("--timer", default=os.environ.get("PNR_COMMAND"), help="command that runs a timer script")
    parser.add_argument("--limits", type=Path, default=LIMITS, help="limits file with the locked SRAM power")
    arguments = parser.parse_args()

    start = time.time()
    try:
        locked = read_locked(arguments.limits)
        after = Breakdown(arguments.signoff.resolve(), arguments.layout.resolve(), arguments.out / "session",
                          arguments.timer, locked)
        text = [f"Sign-off folder {arguments.signoff}, layout {arguments.layout}.", "", report(after)]
        sides = [("", after)]
        if arguments.before:
            before = Breakdown(arguments.before[0].resolve(), arguments.before[1].resolve(),
                               arguments.out / "before", arguments.timer, locked)
            report(before)
            text.append(comparison(before, after, (arguments.before[0], arguments.signoff)))
            sides.append(("before: ", before))
    except Failure as error:
        print(f"FAIL  {error}")
        return 1

    text = "\n".join(text)
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "power_breakdown.rst").write_text(text)
    print(text)
    for prefix, side in sides:
        for label in dict.fromkeys(side.checks):
            print(f"PASS  {prefix}{label}")
    sessions = sum(side.session_s for _, side in sides)
    print(f"timer sessions {sessions:.0f} s, breakdown {time.time() - start - sessions:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
