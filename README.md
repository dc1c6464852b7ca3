# Doldenhorn-FRLTX

Doldenhorn-FRLTX is the source engine of an HDMI 2.1 fixed-rate-link (FRL)
compliance source with fault injection. A sequence table steps through
pattern, packet, gap and training segments; four lanes build 16-bit FRL
characters into character blocks and super-blocks, scramble them, add
Reed-Solomon parity, code them 16b/18b and pack them into 40-bit PHY words. A
bank of fault rules corrupts characters, parity, markers or training patterns
at exact lane positions, so that the sink sees correctable or uncorrectable
blocks as programmed. A 576-bit capture bus passes through the block on its own
clock. The block is one flat level, `frltx`, built on ASAP7 at a 1.35 GHz core
clock with 20 SRAMs and `RULE_COUNT` = 33 rules.

![Routed layout](doc/layout.png)

The picture shows the routed design of a90aacc (wires on M2 to M4, `make
picture-final`): the fault log and sequence-table SRAMs in the control column
on the west, the capture band with the bus wires running north, the lane array
with two rows of SRAM pairs facing their channels and the rule bank between
them, and the PHY strip on the east.

## Releases

Release 1.4, design revision 2, adds `STATUS.rearmed`, which shows whether
the last start re-armed the fault rules, and reads revision 2 in
`CONFIG[15:12]` (specification, section 5.6). It is made as a metal-only
ECO on release 1.3's routed database: eight of release 1.3's spare cells
are connected in the metal and via layers, and no cell is added, removed,
resized or moved ([runs/eco_1_4.rst](runs/eco_1_4.rst)). The RTL,
testbench and model changes are patches in `eco/rev2/`, applied after
revision 1's. Release 1.4 is commit 8cf6f6f. From a fresh clone of it,
with `build/` on an empty folder, `make release` built release 1.2's
layout, the ECO of release 1.3 on it and revision 2 on that, ran the
project's checks, the mask comparison and the hand-off views on revision
2's layout, and ran the whole sign-off command with its release bars in 64
minutes on 8 cores. It ended **SIGNOFF PASS** with 30 checks passed and
nothing pending, the goals check holding cells added, removed, resized and
moved to 0 and nets rerouted to 23 of at most 60
([runs/release_1_4.rst](runs/release_1_4.rst)). The targets table below
holds the figures of that run. To rebuild it, check out 8cf6f6f and run
`make flow eco rev2 rev2-handoff` (the layout and the hand-off views) or
`make release` (the same with the project's checks and the whole
sign-off).

Release 1.3, design revision 1, is commit 6b66eaf and is **not signed
off**. It adds `CONTROL.rearm`, with which every start arms the fault rules
afresh (specification, section 5.5), made as an ECO on release 1.2's routed
database with 64 groups of spare cells for later fixes in metal only
([runs/eco_1_3.rst](runs/eco_1_3.rst)). Its layout passes every check of
the sign-off command and every check of the project's own, but two of the
ECO's own goals, set in its plan before the first run, are missed: 1,092
cells added against at most 1,000 and 1,157 nets rerouted against at most
650. The plan under-counted the loads of each rule's state strobe and the
hold buffers of the 35 new scan flops, and three ways of making the change
came no nearer. Both goals stand in `signoff/pending`, so the sign-off of
its configuration ends SIGNOFF OPEN (`make signoff` from a fresh clone of
3ce1d0a, whose layout 6b66eaf rebuilds bit for bit). It is the base of
release 1.4, whose change is made on its spare cells. To rebuild it, check
out 6b66eaf and run `make flow eco` (the layout) or `make signoff` (with
its checks and sign-off). At later commits `make signoff-eco` does the
same.

Release 1.2, commit 104d751, is the last signed-off release before 1.4.
Each SRAM is clocked through a clock gate that its chip enable opens, which
takes the block from 148.6 mW to 82.2 mW on the workload at TT, with every
limit of release 1.1 held and every pin where release 1.1 has it. From a fresh clone of it, with `build/` on an
empty folder, `make release` rebuilt the block to the GDS, ran the
project's checks and the hand-off views, and ran the whole sign-off command
with its release bars in 40 minutes on 8 cores. It ended **SIGNOFF PASS**
with 29 checks passed and nothing pending, the record check comparing every
main figure with the record renewed for release 1.2
([runs/release_1_2.rst](runs/release_1_2.rst)). To rebuild it, check out
commit 104d751 and run `make flow handoff` (the layout and the hand-off
views) or `make release` (the same with the project's checks and the whole
sign-off).

Release 1.1 is commit ce88a59. Its block may be placed in R0 and in MY, with
every north and south pin on M7 and the M9 straps symmetric about the middle
of the die, and its timing models are held to the block on every boundary
arc at SS, TT and FF. From a fresh clone of it, with `build/` on an empty
folder, `make release` rebuilt the block to the GDS, ran the project's checks
and the hand-off views, and ran the whole sign-off command with its release
bars in 40 minutes on 8 cores. It ended **SIGNOFF PASS** with 29 checks
passed and nothing pending, the record check comparing every main figure with
the record of release 1.0 ([runs/release_1_1.rst](runs/release_1_1.rst)). To
rebuild it, check out commit ce88a59 and run `make flow handoff` or `make
release`.

Release 1.0 is commit 2e3158f. From a fresh clone of it, with `build/` on an
empty folder, `make release` rebuilt the block to the GDS, ran the project's
checks and the hand-off views, and ran the whole sign-off command with its
release bars in 33 minutes on 8 cores. It ended **SIGNOFF PASS** with 29
checks passed and nothing pending
([runs/release_1_0.rst](runs/release_1_0.rst)). Its block may be placed in R0
only. To rebuild it, check out commit 2e3158f and run `make flow handoff`
(the layout and the hand-off views) or `make release` (the same with the
project's checks and the whole sign-off).

## Status

Release 1.4, design revision 2 in metal on release 1.3, is the design that
the sources describe. Its sign-off gives **SIGNOFF PASS** in both modes at
SS, TT and FF with nothing pending (release run 1.4). Its layout changes
release 1.3's in the metal and via layers alone: eight spare cells are
connected, 23 nets are routed again, no cell is added, removed, resized or
moved, and the GDS of releases 1.3 and 1.4 differ on M2 to M7 and V1 to V6
only (`make rev2-masks`). Its slacks are release 1.3's within 1.5 ps at
every mode and corner, its LEF is byte for byte release 1.3's, and the
project's own checks pass on its layout. The spares used and the groups left are marked in
[doc/rev2_layout.png](doc/rev2_layout.png) (layout of run rev2-1, `make
rev2-picture`).

The paragraphs below describe release 1.2, the start of releases 1.3 and
1.4, whose floorplan, pins, clock tree and power grid are theirs too.

The whole sign-off run gives **SIGNOFF PASS** on the layout that `make flow`
builds at commit a90aacc: both modes (`func`, `shift`) at SS, TT and FF, with
the bench on the RTL and on both netlists, equivalence, crossings, DRC, LVS,
static IR drop, the hold budget, the die-area goal of the outline and the
project's power goal ([runs/power_recovery.rst](runs/power_recovery.rst)).
Each SRAM is clocked through a clock gate that its chip enable opens, which
takes the block from 148.6 mW to 82.2 mW on the workload at TT, against a
goal of at most 133.7 mW (10% under release 1.1). The power breakdown of
release 1.1 that led to the change is in
[runs/power_breakdown.rst](runs/power_breakdown.rst), and `make
power-breakdown` gives the same tables for any sign-off run. The record was
renewed by that run, because the power and cell figures moved on purpose.
The project's own checks pass on the same build. Every pin stands where
release 1.1 has it, every north and south pin is on M7 and the M9 straps are
symmetric about the middle of the die, so the block may be placed in R0 and
in MY; the hand-off check places the abstract
both ways on one top. The RTL is frozen at commit baa3cf7 apart from the
SRAM clock gates (fda439b), and the floorplan holds the outline of RTL freeze
as fixed die and core boxes. The core_clk tree runs from the north pin over a
trunk to a root mux at the centre, its upper levels route on M6 and M7 under
the block's own rule ([runs/clock_trunk.rst](runs/clock_trunk.rst)), and
every SRAM clock pin is clocked inside the spread of the core_clk registers
at SS, TT and FF.

The targets and the measured figures are listed below. Each figure names the
run and the commit that produced it; `runs/` holds the records.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lane characters per 1000 unheld core cycles | at least 1000 | 1000 | bench `test=workload`, release run 1.4 | 8cf6f6f |
| PHY words per 1000 phy_clk cycles | at least 1000 | 1000 | bench `test=workload`, release run 1.4 | 8cf6f6f |
| Setup at SS with 5% OCV, func | no negative slack | +35.0 ps | sign-off, release run 1.4 | 8cf6f6f |
| Setup at SS, shift | no negative slack | +317.4 ps | sign-off, release run 1.4 | 8cf6f6f |
| Hold at SS, TT and FF, both modes | no negative slack | +14.5 ps worst (FF) | sign-off, release run 1.4 | 8cf6f6f |
| Clock skew within each domain, SS | at most 60 ps | 30.6 ps (core_clk; 38.1 ps by `make check-clocks`, every SRAM pin inside the registers' spread) | sign-off, release run 1.4 | 8cf6f6f |
| Insertion delay of every functional tree, SS | at most 380 ps | 338.2 ps (core_clk; dma_clk 331.3 ps) | `make check-clocks`, release run 1.4 | 8cf6f6f |
| Hold-fix buffers and delay cells | under 7% of cell area | 3.90% | `make check-hold`, release run 1.4 | 8cf6f6f |
| SLVT share of cells | at most 28% | 0% | `make check-vt`, release run 1.4 | 8cf6f6f |
| Static IR drop per rail, 2 mW per SRAM | within 3% | VDD 2.20%, VSS 2.13% | sign-off, release run 1.4 | 8cf6f6f |
| DRC, kit deck | no rule beyond a stock block's | none, on the 72 of the die's 360 windows that the deck judged | sign-off, release run 1.4 | 8cf6f6f |
| Region density before tree, repair and hold cells | under about 65% | 57.6%, 17.2%, 62.5%, 63.1% | `make check-floorplan`, release run 1.4 | 8cf6f6f |
| Outline | 1.6:1, long edges N and S, 62% start; die area at most 33,511 um2 | 231.552 x 144.720 um die, 33,510 um2 | sign-off, release run 1.4 | 8cf6f6f |
| Placed instances | about 80,000 (the project's own figure) | 85,312 (82,543 cells with 768 spares, 2,749 taps, 20 SRAMs) | sign-off, release run 1.4 | 8cf6f6f |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | sign-off, release run 1.4 | 8cf6f6f |
| RTL line and branch coverage | 90% each | 99.6%, 99.6% | sign-off, release run 1.4 | 8cf6f6f |
| Power on the workload, TT | at most 133.7 mW (the project's goal, 10% under release 1.1) | 82.3 mW (SRAMs at 2 mW each on top of their Liberty power) | sign-off, release run 1.4 | 8cf6f6f |
| ECO goals of release 1.4 | no cell added, removed, resized or moved; at most 60 nets rerouted | 0, 0, 0, 0; 23 nets | sign-off, release run 1.4 | 8cf6f6f |

The size target of about 80,000 placed instances is the project's own
figure; the locked `cells` setting bounds only what synthesis settings can do
to the count (67,595 synthesized cells of the revision 2 RTL against its
bound).

## Open items and estimates

- Release 1.3 stays not signed off: its ECO missed two of its own goals,
  1,092 cells added (at most 1,000) and 1,157 nets rerouted (at most 650),
  by the sign-off command's frozen figures. The plan counted 110 to 195
  cells and 110 to 150 changed nets for the change; each rule's word 0
  strobe turned out to feed some 80 loads of both the state and the
  configuration through shared gates, the new state strobe needs five
  cells a rule, and the 35 new scan flops took 71 hold buffers. Three ways
  of making the change came no nearer (runs/eco_1_3.rst). Both rows stay in
  `signoff/pending` for its configuration.
- The equivalence tool gives no answer on the netlists of releases 1.3 and
  1.4 (INCONCLUSIVE). On revision 2's it found no relation between the
  registers in 530 s (`make rev2-equiv`), and with the five resets named it
  used up its search budget at 1,243 s, and at 1,793 s with unset registers
  chosen after the reset (tools/README.rst). The sign-off command's equiv
  check (the layout's netlist against the resynthesized revision 2 RTL) and
  rtl check (against the revision 2 RTL) pass, so `make rev2-equiv` stays
  out of CI and `make signoff`.
- The timed runs of the bench (`rearm_edges`, and the 25 timed starts and
  the late cancelled stop of the `registers` run) are tuned to the nominal
  core_clk period and phy_clk rate. `rearm_edges` classifies its trials by
  a probe of internal signals and runs outside the sign-off's bench (`make
  rev2-bench-edges`). A STATUS read in the few cycles right after a start
  from the stopped state cannot be placed from the ports, since no read can
  be sent before the acknowledge of the write that starts. Rule numbers
  above `RULE_COUNT` other than `RULE_COUNT` and 63, and the rule state
  right after a start at a slow phy_clk, are not checked.
- The spare cells stand where legalization could place them: in the full
  rows some groups lie up to about 24 um from their centre.
- The mask comparison counts a layer as changed only where its shapes
  differ geometrically; M1, which gained via placements whose M1 lies inside
  the cells' pins, compares the same.

- The SRAM timing and power rest on the kit's typical-only SRAM views, so
  the slack of paths through the SRAMs, the power and the IR drop are
  estimates. Most of the power saved by the SRAM clock gates (66.2 of
  66.5 mW) is clock energy that these views charge on every edge whatever
  the chip enable; a compiled SRAM that stops its own clock would show
  little of it.
- Further power measures from the breakdown were not taken: clock gates on
  the PHY FIFO storage words (about 4.3 mW) were tried and left out, since
  they set both ends of the core_clk spread, put an SRAM pin outside it at
  FF and nearly doubled the scan hold cells; gates on the other registers
  that hold their value (about 3 mW) would change the RTL of five units;
  smaller tree drives, RVT swaps and smaller repair cells would save under
  1 mW each ([runs/power_recovery.rst](runs/power_recovery.rst)).
- A gate held open at an SRAM would cost only power, so no bench run can
  see it; `make check-sram-gates` compares each gate's open share with its
  chip enable on the sign-off's workload, after the sign-off.
- The kit's extraction rules hold one RC model, so one SPEF serves every
  corner.
- The DRC deck judged 72 of the die's 360 windows.
- Two mutants of all logic and three of control logic survive. None can
  change an output under the port sequences that the interface allows, but
  each is too deep for the equivalence proof to finish: `position_valid` of
  rule group 0 stuck at 1 (read only while the lanes are held, in a slot
  that carries no character), bit 9 of lane 1's scrambler key inverted at a
  reload (taken only on the marker position, which is sent unscrambled),
  `run` stuck at 1 on the return from STATE_STARTING (a stop reaches the
  core a full handshake after the four cycles of that state), `write_now`
  inverted as the address load of lane assembler 2 (the address register
  already holds the same word), and the gearbox input valid of lane 3 stuck
  at 1 (the gearbox never waits with 22 or more bits). The verification plan
  gives the details.
- MX and R180 are not allowed: they turn the capture bus to run from north
  to south, and the M8 straps are not symmetric in y, so a copy mirrored in
  y misses the top's grid.
- The timing models carry the constraints' derates in their check tables
  only; the top must derate their delay arcs as its own cells. No top that
  instantiates the models is timed by make. Timed once in a top with the
  plain constraints of each corner, the models gave port slacks within
  1.2 ps of the block's, except the reset inputs, 165 to 277 ps more
  optimistic. The block bounds the path from each reset port to its
  synchronizer by a maximum delay that ignores the clock latency, while the
  model's recovery arc holds the clock insertion, so that bound does not
  carry over to the top through the model.
- The least period of scan_clk in the shift models is the timer's own,
  because the model writer gave a longer one at TT and FF; it was confirmed
  by a period sweep once, outside make.
- The H-tree below the core_clk trunk is the tree builder's topology from
  the central root.

## Building and testing

The project needs the machine's installed tools: the `signoff` command, which
is the project's sign-off and is required, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst)
with their versions, plus OpenROAD, Verilator, KLayout and Python 3 with
pytest.

The test command is:

    make ci

It runs the testbench under the sign-off command with coverage and mutants,
the reference model's tests, the SRAM model check, the four-state reset
simulation with its negative case, the flow at full size through the routed
database with the floorplan and clock trunk checks, the reset simulation of
the routed netlist with its negative case, the sign-off command's placement, macro,
grid, routing and slack checks on that database, the equivalence check of
the synthesized and routed netlists against the RTL, the scan chain flush,
the hand-off views with their check, and `signoff run --early` on the placed
DEF. It then runs the ECO of release 1.3 on that database (`make eco-ci`:
the stage, the check that the committed frozen table fits its layout and
the model's tests on the patched copy) and revision 2 in metal on the ECO's
layout (`make rev2-ci`: the stage, the model's tests, the bench, design and
lock checks of revision 2's sign-off configuration and the timed re-arm
run). Release 1.3's own bench and timed run, the comparison of the GDS of
releases 1.3 and 1.4 layer by layer with its negative case, and the
sign-off command's equivalence checks of both ECOs run in `make signoff` or
`make signoff-eco` only, to keep CI near 30 minutes.

`make signoff` builds release 1.2's database, the ECO of release 1.3 on it
(`make eco`) and revision 2 on that (`make rev2`), runs the project's
checks on revision 2's layout (`make rev2-checks`: clock report, trunk,
hold cells, SLVT, utilization, density, floorplan, the negative cases, the
reset check on the revision 2 RTL and on the netlist, scan flush and
capture), the model's tests, the timed re-arm run, the hand-off views with
their check (`make rev2-handoff`), the mask comparison with its negative
case and the picture of the spares, signs off revision 2's configuration
(`signoff/frltx_rev2.toml`) and runs the SRAM gate check on its workload.
`make release` does the same with the sign-off command's release bars.
`make signoff-eco` does the same for release 1.3 with its configuration
(`signoff/frltx_eco.toml`), and ends SIGNOFF OPEN on its two pending goals,
and `make signoff-base` does it for release 1.2 alone.

The hand-off views for chip integration are built by `make handoff` into
`build/flow/handoff`: the merged GDS, the abstract LEF, the routed netlist,
the SPEF, plain SDC for `func` and `shift` at SS, TT and FF (no sign-off
helper needed), and Liberty timing models at SS, TT and FF for the
functional mode and for scan shift, each corner written in a session of its
own. `make handoff-check` holds them to each other and to the layout, places
the LEF in every orientation on the platform's tracks, times the block with
the plain constraints against its own at every corner, and holds every arc
of the models to the block timed in place; `make handoff-negative` shows the
check failing on faulty view sets. The integration notes describe the views.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make flow` (to the GDS with the
clock, hold, SLVT and utilization checks), `make density`, `make picture`,
`make check-floorplan`, `make check-trunk`, `make bench`, `make model-test`, `make reset-x`,
`make equiv`, `make scan-flush`, `make scan-capture`, `make power-breakdown`
(power by group, unit and clock tree from a sign-off run), `make
power-estimate` (workload power of one stage's database) and `make
check-sram-gates`. Build output goes to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.2, top module `frltx` |
| `tb/` | self-checking top-level testbench and the SRAM and clock gate models of release 1.2 |
| `model/` | Python reference model with a two-error RS decoder, of release 1.2 |
| `eco/` | the RTL, testbench and model changes of release 1.3 as patches, and in `eco/rev2/` those of release 1.4, which `eco.mk` and `rev2.mk` apply to copies |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | layout scripts in OpenROAD commands, the ECO stages among them (`eco_*.tcl` for release 1.3, `rev2_*.tcl` for release 1.4) |
| `tools/` | the tool commands, synthesis script and tool notes |
| `scripts/` | floorplan, density, scan, reset and mask checks, and the pictures' marks |
| `signoff/` | sign-off configurations of release 1.2 (`frltx.toml`), of release 1.3's ECO (`frltx_eco.toml`, with its generated frozen table) and of release 1.4 (`frltx_rev2.toml`), their shared part, the specification's limits and the pending items |
| `runs/` | table of runs and run records |
| `tests/` | test inputs written by the project |
