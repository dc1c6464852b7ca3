# Doldenhorn-FRLTX

Doldenhorn-FRLTX is the source engine of an HDMI 2.1 fixed-rate-link (FRL)
compliance source with fault injection. A sequence table steps through
pattern, packet, gap and training segments; four lanes build 16-bit FRL
characters into character blocks and super-blocks, scramble them, add
Reed-Solomon parity, code them 16b/18b and pack them into 40-bit PHY words. A
bank of fault rules corrupts characters, parity, markers or training patterns
at exact lane positions, so that the sink sees correctable or uncorrectable
blocks as programmed. A 576-bit capture bus passes through the block on its own
clock. The block is one flat level, `frltx`, built on ASAP7 with 20 SRAMs and
`RULE_COUNT` = 33 rules, in two speed grades of design revision 2: a 1.5 GHz
core clock (speed grade 1500, release 2.0, the released design) and a
1.35 GHz core clock (release 1.4). Both take the same slot: one die, the same
pins and the same straps. Derivative LP (long patterns), in development,
builds from the same sources with pattern tables of 128-bit words, eight
characters a word, in an outline of its own (`make PRODUCT=lp`).

![Routed layout of speed grade 1500](doc/layout.png)

The picture shows the routed layout of speed grade 1500 (run grade-1, whose
DEF release run 2.0 rebuilt bit for bit; wires on M2 to M4, `make
picture-final`): the fault log and sequence-table SRAMs in the control
column on the west, the capture band with the bus wires running north, the
lane array with two rows of SRAM pairs facing their channels and the rule
bank between them, and the PHY strip on the east.

## Releases

Release 2.0 is speed grade 1500: design revision 2, the function of release
1.4, laid out anew from synthesis with core_clk at 1.5 GHz and dma_clk at
750 MHz, signed off by `signoff/frltx_1500.toml` against the grade's limits
([runs/grade_1500.rst](runs/grade_1500.rst)). Every pin stands where
release 1.4 has it, on the same layer, and the die and the M9 straps are
release 1.4's, so the block drops into the slot of releases 1.0 to 1.4. The
RTL, testbench and model of revision 2, which releases 1.3 and 1.4 kept as
patches, are the sources, and no RTL changed for the grade. The layout
carries release 1.3's 64 groups of spare cells. Release 2.0 is commit
3ba25e1. From a fresh clone of it, with `build/` on an empty folder, `make
release` built the grade's layout, ran the project's checks, the hand-off
views with the pin comparison against release 1.4, and the whole sign-off
command with its release bars in 53 minutes on 8 cores. It ended **SIGNOFF
PASS** with 29 checks passed and nothing pending, the record check comparing
every main figure with the row of run grade-1
([runs/release_2_0.rst](runs/release_2_0.rst)). The targets table below
holds the figures of that run. To rebuild it, check out 3ba25e1 and run
`make flow handoff` (the layout and the hand-off views) or `make release`.

Release 1.4, commit 8cf6f6f, stays the released 1.35 GHz block. It adds
`STATUS.rearmed` and reads revision 2 in `CONFIG[15:12]` (specification,
section 5.6), made as a metal-only ECO on eight of release 1.3's spare cells
([runs/eco_1_4.rst](runs/eco_1_4.rst)). From a fresh clone of it `make
release` ended **SIGNOFF PASS** with 30 checks passed and nothing pending
([runs/release_1_4.rst](runs/release_1_4.rst)).

Release 1.3, commit 6b66eaf, design revision 1 (`CONTROL.rearm`), is **not
signed off**: its ECO on release 1.2's database missed two of its own goals,
1,092 cells added (at most 1,000) and 1,157 nets rerouted (at most 650)
([runs/eco_1_3.rst](runs/eco_1_3.rst)).

Release 1.2, commit 104d751, clocks each SRAM through a gate that its chip
enable opens (82.2 mW on the workload at TT, from 148.6 mW), and ended
**SIGNOFF PASS** from a fresh clone
([runs/release_1_2.rst](runs/release_1_2.rst)). Release 1.1, commit ce88a59,
allows R0 and MY and holds its timing models to the block on every boundary
arc ([runs/release_1_1.rst](runs/release_1_1.rst)). Release 1.0 is commit
2e3158f ([runs/release_1_0.rst](runs/release_1_0.rst)). Both ended
**SIGNOFF PASS** from a fresh clone.

The ECO stages of releases 1.3 and 1.4 left the head with the fold of their
patches, so releases 1.0 to 1.4 are rebuilt from their own commits: check out
the commit and run `make flow handoff` (1.0 to 1.2), `make flow eco` (1.3)
or `make flow eco rev2 rev2-handoff` (1.4) for the layout and views, or `make
release` for the whole sign-off. The locked testbench and limits have since
moved to revision 2 and grade 1500, so a release run of an earlier commit
now stops at the sign-off's lock check. At 8cf6f6f, `signoff run
signoff/frltx_rev2.toml --only lock` gives:

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 6 of 19 locked files are missing or changed: signoff/frltx_1500.limits.toml,
            tb/frltx_tb.f, tb/frltx_tb.sv, tb/frltx_tb_board_pkg.sv, tb/frltx_tb_probe.sv and 1 more

The layouts and views of those commits still rebuild as their release runs
made them; their sign-off against today's locked files is not run.

## Status

Release 2.0 is the released design, and the targets table below holds the
figures of its release run. The sources at this head build it with
`LONG_PATTERNS` = 0. The parameter and the pattern table wrapper that
serves both products keep the base design's synthesized cells one for one
with release run 2.0's (the flat cell report is identical), but rename the
nets inside the four pattern table wrappers, so the base design's netlist
and layout are no longer bit for bit release run 2.0's. The base design was
therefore laid out and signed off again at this head (run grade-2, commit
0086c75): `signoff run signoff/frltx_1500.toml --record` gave
**SIGNOFF PASS** with 28 checks passed and nothing pending, setup +26.8 ps at SS, hold +14.6 ps at FF,
power 83.5 mW and IR drop 2.30%, and the project's checks
(floorplan, density, clocks, trunk, hold, SLVT, utilization, scan flush and
capture, reset check on RTL and netlist, equivalence, the hand-off views
with 1,575 of 1,575 pins as release 1.4's, each with its negative case)
pass on its layout ([runs/grade_2.rst](runs/grade_2.rst)).

The testbench now takes its re-arm windows from the clock periods, so the
sign-off bench runs core_clk at the grade's 666.67 ps, and the release 2.0
miss of the `registers` run at 1.5 GHz is closed (verification plan,
section 10).

The targets and the measured figures of speed grade 1500 are listed below.
Each figure names the run and the commit that produced it; `runs/` holds the
records.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lane characters per 1000 unheld core cycles | at least 1000 | 1000 (and 1000 at 1.5 GHz in `make bench-grade` and the power workload) | bench `test=workload`, release run 2.0 | 3ba25e1 |
| PHY words per 1000 phy_clk cycles | at least 1000 | 1000 (and 1000 at 1.5 GHz) | bench `test=workload`, release run 2.0 | 3ba25e1 |
| Setup at SS with 5% OCV, func, core_clk 666.67 ps | no negative slack | +21.4 ps | sign-off, release run 2.0 | 3ba25e1 |
| Setup at SS, shift | no negative slack | +373.3 ps | sign-off, release run 2.0 | 3ba25e1 |
| Hold at SS, TT and FF, both modes | no negative slack | +12.8 ps worst (FF) | sign-off, release run 2.0 | 3ba25e1 |
| Clock skew within each domain, SS | at most 60 ps | 36.7 ps (core_clk; 41.1 ps by `make check-clocks`, every SRAM pin inside the registers' spread) | sign-off, release run 2.0 | 3ba25e1 |
| Insertion delay of every functional tree, SS | at most 380 ps | 324.5 ps core_clk, 290.4 dma_clk, 257.6 bus_clk, 212.7 phy_clk, 170.0 reg_clk | `make check-clocks`, release run 2.0 | 3ba25e1 |
| Hold-fix buffers and delay cells | under 7% of cell area | 4.99% | `make check-hold`, release run 2.0 | 3ba25e1 |
| SLVT share of cells | at most 28% | 10.31% | `make check-vt`, release run 2.0 | 3ba25e1 |
| Static IR drop per rail, 2 mW per SRAM | within 3% | VDD 2.20%, VSS 2.25% | sign-off, release run 2.0 | 3ba25e1 |
| DRC, kit deck | no rule beyond a stock block's | none, on the 72 of the die's 360 windows that the deck judged | sign-off, release run 2.0 | 3ba25e1 |
| Region density before tree, repair and hold cells | under about 65% | 56.8%, 17.2%, 61.6%, 62.9% | sign-off placement check, release run 2.0 | 3ba25e1 |
| Outline and slot | die of 231.552 x 144.720 um, at most 33,511 um2; every pin as in release 1.4 | 33,510 um2; 1,575 of 1,575 pins as release 1.4's (`make handoff-pins`) | sign-off and `make handoff-pins`, release run 2.0 | 3ba25e1 |
| Placed instances | about 80,000 (the project's own figure) | 86,692 (83,923 cells with 768 spares, 2,749 taps, 20 SRAMs) | sign-off, release run 2.0 | 3ba25e1 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | sign-off, release run 2.0 | 3ba25e1 |
| RTL line and branch coverage | 90% each | 99.6%, 99.6% | sign-off, release run 2.0 | 3ba25e1 |
| Power on the workload, TT, core_clk 1.5 GHz | at most 133.7 mW (the project's goal since release 1.2) | 84.5 mW (SRAMs at 2 mW each on top of their Liberty power) | sign-off, release run 2.0 | 3ba25e1 |

The size target of about 80,000 placed instances is the project's own
figure; the locked `cells` setting bounds only what synthesis settings can do
to the count (67,810 synthesized cells against its bound).

## Derivative LP

Derivative LP is design revision 2 at speed grade 1500 with each lane's
pattern table built from one `fakeram_256x128` (16.72 x 84.0 um), eight
characters a 128-bit word and 2,048 characters a lane (specification,
section 14). `CONFIG[17:16]` reads 1 on LP and 0 on the base design. Its
limits are `signoff/frltx_lp.limits.toml`, its configuration
`signoff/frltx_lp.toml` and its design description `design_lp.json`.

Stage: **RTL frozen** at commit cb7f61c, and **first full pass** done (run
lp-1, commit 0086c75): `signoff run signoff/frltx_lp.toml` ended **SIGNOFF
PASS** with 28 checks passed and nothing pending. Its outline is a die of
248.832 x 155.520 um (38,698 um2), sized by the specification's rule from
LP's synthesis, which joins LP's limits at its closure; closure and release
follow in a later job. The plan, its review and the first pass are in
[runs/derivative_lp.rst](runs/derivative_lp.rst) and the design review,
section 7; the picture of run lp-1 is [doc/lp_layout.png](doc/lp_layout.png).

| Target | Limit | LP, run lp-1 | Run | Commit |
|---|---|---|---|---|
| Lane characters and PHY words per 1000 cycles | at least 1000 each | 1000, 1000 | bench `test=workload` | 0086c75 |
| Setup at SS with 5% OCV, func, core_clk 666.67 ps | no negative slack | +20.9 ps | sign-off | 0086c75 |
| Setup at SS, shift | no negative slack | +174.1 ps | sign-off | 0086c75 |
| Hold at SS, TT and FF, both modes | no negative slack | +12.9 ps worst (FF) | sign-off | 0086c75 |
| Clock skew within each domain, SS | at most 60 ps | 33.0 ps (36.1 ps by `make check-clocks`) | sign-off | 0086c75 |
| Insertion delay of every functional tree, SS | at most 380 ps | 350.8 ps core_clk | `make check-clocks PRODUCT=lp` | 0086c75 |
| SRAM clock pins inside the registers' spread | every corner | SS and TT; **FF misses**: u_pattern_table_2 2.1 ps early | `make check-clocks PRODUCT=lp` | 0086c75 |
| Hold-fix cells | under 7% of cell area | 4.41% | `make check-hold PRODUCT=lp` | 0086c75 |
| SLVT share of cells | at most 28% | 8.97% | `make check-vt PRODUCT=lp` | 0086c75 |
| Static IR drop, 2 mW per SRAM | within 3% | 2.11% | sign-off | 0086c75 |
| Power on the workload, TT | at most 133.7 mW | 86.4 mW | sign-off | 0086c75 |
| Cells | at most 137,000 (LP's limits) | 68,862 synthesized, 85,950 placed | sign-off | 0086c75 |
| Mutants, coverage | 85% of 30, 70% of 20; 90% | 28 of 30, 17 of 20; 99.6%, 99.6% | sign-off | 0086c75 |
| Region density before repair | under 65% | 53.1%, 15.9%, 58.2%, 59.6% | `make check-floorplan PRODUCT=lp` | 0086c75 |

Open for LP: the SRAM clock copy of lane 2's pattern table, chosen at SS,
comes 2.1 ps before the earliest register at FF, so `make flow PRODUCT=lp`
stops at its clock report; power is 1.9 mW above release 2.0's, against a
plan of 2 mW below; no hand-off views are made; the flow's own report reads
-27.6 ps on register file scan inputs under its constraints with `scan_en`
free, which no signed-off mode times.

## Open items and estimates

- Release 1.3 stays not signed off: its ECO missed two of its own goals
  (1,092 cells added of at most 1,000, 1,157 nets rerouted of at most 650);
  runs/eco_1_3.rst gives the cause and the three ways that came no nearer.
- The timed starts of `registers` and `rearm_edges` take their window of
  delays from the core_clk and reg_clk periods (verification plan, section
  10), but they and the late cancelled stop of `registers` are tuned to the
  testbench's phy_clk rate. A STATUS read in the few cycles right after a
  start from the stopped state cannot be placed from the ports. Rule numbers above `RULE_COUNT`
  other than `RULE_COUNT` and 63, and the rule state right after a start at
  a slow phy_clk, are not checked.
- Nothing in the flow bounds the SLVT share while it repairs; the share is
  checked on the final layout only (10.31% of the cells, limit 28%).
- The flow's own final report, under its constraints that leave `scan_en`
  and `test_mode` free, reads negative slack on scan inputs of register
  file and table loader flops (-20.7 ps for the base design at
  this head, -27.6 ps for LP). No signed-off mode times these paths, and the
  sign-off passes both modes.
- Every spare cell of the base design is RVT, as release 1.3's kinds are,
  so a fix in metal alone on a path near zero slack may not meet the grade's
  clock; LP's spares are LVT.
- The SRAM timing and power rest on the kit's typical-only SRAM views, so
  the slack of paths through the SRAMs, the power and the IR drop are
  estimates. The kit's extraction rules hold one RC model, so one SPEF
  serves every corner. The DRC deck judged 72 of the die's 360 windows.
- Two mutants of all logic and three of control logic survive the
  sign-off's draw (28 of 30 and 17 of 20, as for release 1.4; verification
  plan, section 7.2):
  none can change an output under the port sequences that the interface
  allows, but each is too deep for the equivalence proof to finish.
- A gate held open at an SRAM would cost only power, so no bench run can
  see it; `make check-sram-gates` compares each gate's open share with its
  chip enable on the sign-off's workload, after the sign-off.
- MX and R180 are not allowed: they turn the capture bus to run from north
  to south, and the M8 straps are not symmetric in y.
- The timing models carry the constraints' derates in their check tables
  only; the top must derate their delay arcs as its own cells. The reset
  inputs' bound (a maximum delay that ignores the clock latency) does not
  carry over to the top through the models' recovery arcs. The least period
  of scan_clk in the shift models is the timer's own, because the model
  writer gives a longer one.
- The H-tree below the core_clk trunk is the tree builder's topology from
  the central root.
- The testbench left the lock for derivative LP, and the sign-off holds any
  row of `tb/pending` against a locked list, of which none is left, so
  `tb/pending` (one row `*`) was removed; open items of the sign-off would
  stand in `signoff/pending`. Nothing is pending in any configuration.
- The design descriptions hold twelve runs at most, so the five runs added
  for LP (`table_wrap`, `table_loop`, `load_traffic`, `fault_every`,
  `product_field`) stand in an extra bench of both configurations, which
  counts for coverage and mutants but not for the sign-off's bench check;
  `make bench-all` runs all seventeen on both products.
- The locked `cells = 133000` of both grades' limits is about twice the
  plan's 66,200 synthesized cells; it bounds what synthesis settings can do
  rather than the design's size. LP's `cells = 137000` likewise lies above
  the size that the sign-off fits on this machine.

## Building and testing

The project needs the machine's installed tools: the `signoff` command, which
is the project's sign-off and is required, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst)
with their versions, plus OpenROAD, Verilator, KLayout and Python 3 with
pytest.

The test command is:

    make ci

It runs two chains side by side. The first runs the sign-off's lock,
design and bench checks under the release's
configuration, and with coverage and mutants under LP's, the reference
model's tests, the SRAM model check with its negative case, the four-state
reset simulation on both products with its negative case, the workload and
crossing runs at the grade's clocks (`make bench-grade`), the timed re-arm
run at both grades' clocks and on LP (`make bench-edges`) and every run of
both sign-off benches on the base design and on LP (`make bench-all`). The
second runs LP's flow at full size through the routed database with the floorplan, region density
and clock trunk checks and the negative cases of the layout checks, the
reset simulation of LP's routed netlist with its negative case, the sign-off
command's placement, macro, grid, routing and slack checks on that database,
the equivalence check of LP's synthesized and routed netlists against its
RTL, the scan chain flush, and `signoff run --early` on LP's placed DEF.

Every target takes `PRODUCT=lp` for derivative LP, which builds in
`build/lp` and signs off `signoff/frltx_lp.toml` into `build/signoff_lp`.
`make signoff` builds the layout (`make flow`, with the clock, trunk, hold,
SLVT and utilization checks), runs the project's checks on it (floorplan,
density, the negative cases, the reset check on the RTL and on the netlist,
scan flush and capture, equivalence with its negative case, the bench at the
grade's clocks, the timed re-arm run, the model's tests), builds the
hand-off views with their check, negative cases and the pin comparison
(with release 1.4 for the base design, with its own table and release 2.0's
pin order for LP), draws the picture, signs off the
product's configuration and runs the SRAM gate check on its workload. `make release` does the same with the
sign-off command's release bars.

The hand-off views for chip integration are built by `make handoff` into
`build/flow/handoff`: the merged GDS, the abstract LEF, the routed netlist,
the SPEF, plain SDC for `func` and `shift` at SS, TT and FF (no sign-off
helper needed), and Liberty timing models at SS, TT and FF for the
functional mode and for scan shift, each corner written in a session of its
own. `make handoff-check` holds them to each other and to the layout, places
the LEF in every orientation on the platform's tracks, times the block with
the plain constraints against its own at every corner, and holds every arc
of the models to the block timed in place; `make handoff-negative` shows the
check failing on faulty view sets. `make handoff-pins` holds every pin of
the LEF to release 1.4's (`flow/slot_pins.txt`, generated from release run
1.4's abstract by `scripts/lef_pins.py`). With `PRODUCT=lp` the views go to
`build/lp/handoff`, `make handoff-pins` holds LP's pins to
`flow/lp_pins.txt` (from run lp-2's abstract), and `make handoff-order`
holds the pin order of every edge to the slot's and lists how far each pin
moves. The integration notes describe the views, in section 10 what the
grade changes for the chip, and in section 11 derivative LP.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make flow`, `make density`, `make
picture`, `make check-floorplan`, `make check-trunk`, `make bench`, `make
model-test`, `make reset-x`, `make equiv`, `make scan-flush`, `make
scan-capture`, `make power-breakdown` (power by group, unit and clock tree
from a sign-off run), `make power-estimate` (workload power of one stage's
database), `make check-sram-gates` and `make path-classes` (the endpoints
within `PATHS_SLACK` ps of failing by path class, at each mode and corner,
with the parasitics of a sign-off run). Build output goes to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of design revision 2, top module `frltx` |
| `tb/` | self-checking top-level testbench of both products, with the SRAM and clock gate models |
| `model/` | Python reference model with a two-error RS decoder |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC, at the grade's clocks |
| `flow/` | layout scripts in OpenROAD commands, and the pins of the slot |
| `tools/` | the tool commands, synthesis script and tool notes |
| `scripts/` | floorplan, density, clock, scan, reset, hand-off and path-class checks |
| `signoff/` | the sign-off configurations and limits of the grade and of derivative LP, the part shared by every configuration, and the limits of the 1.35 GHz grade |
| `runs/` | table of runs and run records |
| `tests/` | test inputs written by the project |
