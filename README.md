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

Release 1.2 (commit 104d751) stays the released design. Release 1.3, design
revision 1, adds `CONTROL.rearm`, with which every start arms the fault
rules afresh, and reads revision 1 in `CONFIG[15:12]` (specification,
sections 4.4 and 5.5). It is made as an ECO on the routed database of
release 1.2, with the RTL, testbench and model changes as patches in `eco/`
and 64 groups of spare cells for later fixes in metal only
([runs/eco_1_3.rst](runs/eco_1_3.rst)). The ECO's layout passes every check
of the sign-off command and every check of the project's own, but two of
the ECO's own goals, set in its plan before the first run, are missed:
1,092 cells added against at most 1,000 and 1,157 nets rerouted against at
most 650. Both stand in `signoff/pending` with their cause, so the sign-off
of the ECO's configuration ends SIGNOFF OPEN and release 1.3 is not
released. `make signoff` builds release 1.2's database, the ECO on it and
its views and checks, and signs off the ECO's configuration.

Release 1.2 is commit 104d751. Each SRAM is clocked through a clock gate
that its chip enable opens, which takes the block from 148.6 mW to 82.2 mW
on the workload at TT, with every limit of release 1.1 held and every pin
where release 1.1 has it. From a fresh clone of it, with `build/` on an
empty folder, `make release` rebuilt the block to the GDS, ran the
project's checks and the hand-off views, and ran the whole sign-off command
with its release bars in 40 minutes on 8 cores. It ended **SIGNOFF PASS**
with 29 checks passed and nothing pending, the record check comparing every
main figure with the record renewed for release 1.2
([runs/release_1_2.rst](runs/release_1_2.rst)). The targets table below
holds the figures of that run. To rebuild it, check out commit 104d751 and
run `make flow handoff` (the layout and the hand-off views) or `make
release` (the same with the project's checks and the whole sign-off).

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

The release 1.3 candidate, the ECO of design revision 1 on release 1.2's
routed database, passes every check of the sign-off command on its
configuration but the ECO's own goals on cells added and nets rerouted,
which stand in `signoff/pending` (SIGNOFF OPEN; `make signoff` from a fresh
clone of 3ce1d0a, [runs/eco_1_3.rst](runs/eco_1_3.rst)). Its timing is that
of release 1.2 within 10 ps at every mode and corner (setup +35.0 ps func
SS, hold +14.5 ps FF), no start cell moved, its LEF is byte for byte release
1.2's, and the project's own checks pass on its layout. The marked picture
is [doc/eco_layout.png](doc/eco_layout.png). The rest of this section and
the targets table describe release 1.2, the released design.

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
| Lane characters per 1000 unheld core cycles | at least 1000 | 1000 | bench `test=workload`, release run 1.2 | 104d751 |
| PHY words per 1000 phy_clk cycles | at least 1000 | 1000 | bench `test=workload`, release run 1.2 | 104d751 |
| Setup at SS with 5% OCV, func | no negative slack | +35.2 ps | sign-off, release run 1.2 | 104d751 |
| Setup at SS, shift | no negative slack | +317.5 ps | sign-off, release run 1.2 | 104d751 |
| Hold at SS, TT and FF, both modes | no negative slack | +9.7 ps worst (FF) | sign-off, release run 1.2 | 104d751 |
| Clock skew within each domain, SS | at most 60 ps | 30.5 ps (core_clk; 37.3 ps by `make check-clocks`, every SRAM pin inside the registers' spread) | sign-off, release run 1.2 | 104d751 |
| Insertion delay of every functional tree, SS | at most 380 ps | 337.2 ps (core_clk; dma_clk 331.3 ps) | `make check-clocks`, release run 1.2 | 104d751 |
| Hold-fix buffers and delay cells | under 7% of cell area | 3.93% | `make check-hold`, release run 1.2 | 104d751 |
| SLVT share of cells | at most 28% | 0% | `make check-vt`, release run 1.2 | 104d751 |
| Static IR drop per rail, 2 mW per SRAM | within 3% | VDD 2.20%, VSS 2.13% | sign-off, release run 1.2 | 104d751 |
| DRC, kit deck | no rule beyond a stock block's | none, on the 72 of the die's 360 windows that the deck judged | sign-off, release run 1.2 | 104d751 |
| Region density before tree, repair and hold cells | under about 65% | 57.0%, 17.2%, 61.4%, 62.5% | `make check-floorplan`, release run 1.2 | 104d751 |
| Outline | 1.6:1, long edges N and S, 62% start; die area at most 33,511 um2 | 231.552 x 144.720 um die, 33,510 um2 | sign-off, release run 1.2 | 104d751 |
| Placed instances | about 80,000 (the project's own figure) | 84,263 (81,494 cells, 2,749 taps, 20 SRAMs) | sign-off, release run 1.2 | 104d751 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | sign-off, release run 1.2 | 104d751 |
| RTL line and branch coverage | 90% each | 99.6%, 99.6% | sign-off, release run 1.2 | 104d751 |
| Power on the workload, TT | at most 133.7 mW (the project's goal, 10% under release 1.1) | 82.2 mW (SRAMs at 2 mW each on top of their Liberty power) | sign-off, release run 1.2 | 104d751 |

The size target of about 80,000 placed instances is the project's own
figure; the locked `cells` setting bounds only what synthesis settings can do
to the count (68,552 synthesized cells against its bound).

## Open items and estimates

- Release 1.3 misses two of the ECO's own goals: 1,092 cells added (at
  most 1,000) and 1,157 nets rerouted (at most 650), by the sign-off
  command's frozen figures. The plan counted 110 to 195 cells and 110 to 150
  changed nets for the change; each rule's word 0 strobe turned out to feed
  some 80 loads of both the state and the configuration through shared
  gates, the new state strobe needs five cells a rule, and the 35 new scan
  flops took 71 hold buffers. Three ways of making the change came no
  nearer (runs/eco_1_3.rst), so release 1.2 stays the released design.
- The equivalence tool gives no answer on the ECO's netlist (INCONCLUSIVE,
  no relation between the registers found, with the synthesis hints and,
  on an earlier ECO netlist, without them). The sign-off command's equiv
  check (ECO netlist against the patched synthesized netlist) and rtl check
  (against the patched RTL) pass.
- The timed re-arm run places rule writes on the edges around the re-arm
  edge by a probe of internal signals, which only classifies each trial; it
  runs outside the sign-off's bench, and is tuned to the nominal core_clk
  period and phy_clk rate. The new `period` and the counting of a new
  `repeat` after the re-arm edge are not checked by the bench, and a stop
  is cancelled only early in a super-block.
- The spare cells stand where legalization could place them: in the full
  rows some groups lie up to about 24 um from their centre.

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
DEF. It then runs the ECO of release 1.3 on that database (`make eco-ci`):
the stage itself, the check that the committed frozen table fits its
layout, the model's tests and the timed re-arm run on the patched copy, and
the bench, design and lock checks of the ECO's sign-off configuration. The
ECO's equivalence runs only in `make signoff`, as the sign-off command's
equiv and rtl checks, because the equivalence tool gives no answer on the
ECO's netlist (`make eco-equiv` ends INCONCLUSIVE).

`make signoff` builds release 1.2's database, the ECO on it (`make eco`),
runs the project's checks on the ECO's layout (`make eco-checks`: clock
report, trunk, hold cells, SLVT, utilization, density, floorplan, the
negative cases, the reset check on the patched RTL and on the netlist, scan
flush and capture), the timed re-arm run, the model's tests and the
hand-off views with their check (`make eco-handoff`), signs off the ECO's
configuration (`signoff/frltx_eco.toml`) and runs the SRAM gate check on its
workload. `make signoff-base` does the same for release 1.2 alone with its
own configuration. `make release` runs `make signoff` with the sign-off
command's release bars, under which nothing may be pending, so it fails
while the ECO's two goals stand in `signoff/pending`.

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
| `eco/` | the RTL, testbench and model changes of release 1.3 as patches, which `eco.mk` applies to a copy |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | layout scripts in OpenROAD commands, the ECO's stages among them (`eco_*.tcl`) |
| `tools/` | the tool commands, synthesis script and tool notes |
| `scripts/` | floorplan, density, scan and reset checks |
| `signoff/` | sign-off configurations of release 1.2 (`frltx.toml`) and of the ECO (`frltx_eco.toml`, with its generated frozen table), their shared part, the specification's limits and the pending items |
| `runs/` | table of runs and run records |
| `tests/` | test inputs written by the project |
