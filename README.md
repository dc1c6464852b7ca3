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
`RULE_COUNT` = 33 rules. Release 2.1 holds two products of design revision 2
at speed grade 1500 (a 1.5 GHz core clock), built from the same sources: the
base design, in the slot of releases 1.0 to 2.0 (one die, the same pins and
the same straps), and derivative LP (long patterns, `make PRODUCT=lp`), with
pattern tables of 128-bit words, eight characters a word, in an outline of
its own. Release 1.4 stays the 1.35 GHz block. The head holds both products
with two core reset faults mended since release 2.1, each laid out and
signed off again.

![Routed layout of the base design, run grade-4](doc/layout.png)

The picture shows the routed layout of the base design in run grade-4 at
the head (wires on M2 to M4, `make picture-final`): the fault log and
sequence-table SRAMs in the control column on the west, the capture band
with the bus wires running north, the lane array with two rows of SRAM pairs
facing their channels and the rule bank between them, and the PHY strip on
the east. LP's layout in run lp-3, with its four tall pattern tables, is
[doc/lp_layout.png](doc/lp_layout.png).

## Since release 2.1

Commit f4687d9 mends two faults that a core reset alone caused at the clock
crossings of both products (specification, section 2.2): a register read
acknowledged just after `core_rst_n` fell returned 0, because the core-side
reset cleared the read data that the reg side was about to take; and a
frame whose last beat was taken in the first dma_clk cycle of the loader's
reset made the loader drop the sender's next frame. The testbench gains a
run for each, `reset_read` and `reset_frame` (verification plan, section
12), which fail on the RTL before the mend and pass after it on both
products. Both products were laid out again from that commit and signed off
with `--record`: run grade-4 (base design) and run lp-3 (LP) each ended
**SIGNOFF PASS** with 28 checks passed and nothing pending, the record check
not being judged in a run that writes the record. From a fresh clone of the
commit that holds their records (e328e83), `make signoff THREADS=6` and
`make signoff PRODUCT=lp THREADS=6` rebuilt both layouts byte for byte and
ended **SIGNOFF PASS** with 29 checks passed, the record check among them. Their hand-off views pass
their checks, with the models' pulse widths timed as the model writer
gives them since commit 7d59b2a (integration notes, section 6.6). The
targets tables below hold these runs' figures; the story, the tests and the
figures against release 2.1 are in
[runs/core_reset.rst](runs/core_reset.rst). Both layouts come from the
sources by `make flow`; no ECO script or patch is involved. To rebuild them,
check out 7d59b2a and run `make signoff THREADS=6` and `make signoff
PRODUCT=lp THREADS=6` (the layout depends on the thread count).

## Releases

Release 2.1 is commit 149d7a5 and releases both products of speed grade 1500:
the base design (`signoff/frltx_1500.toml`) and derivative LP
(`signoff/frltx_lp.toml`). From a fresh clone of it, with `build/` on an
empty folder, `make release THREADS=7` and `make release PRODUCT=lp
THREADS=7` ran side by side on the machine's 15 cores. Each built its
product's layout, ran the project's checks, made the hand-off views with
their checks and pin comparison (the base design's pins against release
1.4's, LP's against its own table and release 2.0's pin order), and ran the
whole sign-off command with its release bars. The base design ended
**SIGNOFF PASS** with 29 checks passed and nothing pending in 87 minutes, and
LP **SIGNOFF PASS** with 29 checks passed and nothing pending in 94 minutes; each
record check compared its main figures with its own row of
`runs/signoff.csv`, written by runs grade-3 and lp-2 of the same sources,
whose layouts the release runs rebuilt bit for bit
([runs/release_2_1.rst](runs/release_2_1.rst)). The targets tables below
hold the figures of these runs. To rebuild them, check out 149d7a5 and run
`make flow handoff` and `make flow handoff PRODUCT=lp`, or the two release
runs.

Release 2.1's base design is release 2.0's netlist cell for cell (the flat
cell report of synthesis is identical) with other names inside the four
pattern table wrappers, which now choose their macro in a generate block,
laid out again with the closed flow of LP: the SRAM clock copies chosen
against SS and FF and trimmed on the routed layout at SS, TT and FF, and the
spare flops held from repair. Its outline, pins and straps are release
2.0's, so it keeps the slot, but its layout is not release 2.0's.

Release 2.0, commit 3ba25e1, was speed grade 1500's first release: design
revision 2, the function of release 1.4, laid out anew from synthesis with
core_clk at 1.5 GHz and dma_clk at 750 MHz, signed off by
`signoff/frltx_1500.toml` against the grade's limits
([runs/grade_1500.rst](runs/grade_1500.rst)). Every pin stands where
release 1.4 has it, on the same layer, and the die and the M9 straps are
release 1.4's. The RTL, testbench and model of revision 2, which releases
1.3 and 1.4 kept as patches, became the sources, and no RTL changed for the
grade. From a fresh clone of 3ba25e1 `make release` ended **SIGNOFF PASS**
with 29 checks passed and nothing pending in 53 minutes on 8 cores
([runs/release_2_0.rst](runs/release_2_0.rst)). To rebuild it, check out
3ba25e1 and run `make flow handoff` or `make release`.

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
made them; their sign-off against today's locked files is not run. The lock
has since gained LP's limits and test cases, which commit 3ba25e1 of release
2.0 lacks, so its release run would stop at the lock check too; that was not
run.

## Targets at the head

The targets and the measured figures of both products are listed below.
Each figure comes from run grade-4 (base design) or lp-3 (LP), laid out
from commit f4687d9 with the core reset mend ([runs/core_reset.rst](runs/core_reset.rst));
release 2.1's figures are in [runs/release_2_1.rst](runs/release_2_1.rst),
and `runs/` holds the records. The closure of LP and what it changed
in the shared flow are in [runs/lp_closure.rst](runs/lp_closure.rst), LP's
power and wire against the base in
[runs/lp_power_wire.rst](runs/lp_power_wire.rst).

Base design (`signoff/frltx_1500.toml`, the slot of releases 1.0 to 2.0):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane characters per 1000 unheld core cycles in the steady state of a run | at least 1000 | 1000 (and 1000 at 1.5 GHz in `make bench-grade` and the power workload) | bench `test=workload` |
| PHY words per 1000 phy_clk cycles | at least 1000 | 1000 | bench `test=workload` |
| Setup at SS with 5% OCV, func, core_clk 666.67 ps | no negative slack | +33.1 ps | sign-off |
| Setup at SS, shift | no negative slack | +374.4 ps | sign-off |
| Hold at SS, TT and FF, both modes | no negative slack | +15.8 ps worst (FF) | sign-off |
| Clock skew within each domain, SS | at most 60 ps | 34.0 ps (core_clk; 39.5 ps by `make check-clocks`) | sign-off |
| Insertion delay of every functional tree, SS | at most 380 ps | 310.7 ps core_clk, 299.4 dma_clk, 254.8 bus_clk, 241.0 phy_clk, 159.1 reg_clk | `make check-clocks` |
| SRAM clock pins inside the core_clk registers' spread | every corner | 20 of 20 at SS, TT and FF | `make check-clocks` |
| Hold-fix buffers and delay cells | under 7% of cell area | 4.26% | `make check-hold` |
| SLVT share of cells | at most 28% | 10.63% | `make check-vt` |
| Static IR drop per rail, 2 mW per SRAM | within 3% | VDD 2.28%, VSS 2.35% | sign-off |
| DRC, kit deck | no rule beyond a stock block's | none, on the 72 of the die's 360 windows that the deck judged | sign-off |
| Region density before tree, repair and hold cells | under about 65% | 60.5%, 19.4%, 63.8%, 64.3% | `make density` |
| Outline and slot | die of 231.552 x 144.720 um, at most 33,511 um2; every pin as in release 1.4 | 33,510 um2; 1,575 of 1,575 pins as release 1.4's | sign-off, `make handoff-pins` |
| Placed instances | about 80,000 (the project's own figure) | 85,003 (82,234 cells with 768 spares, 2,749 taps, 20 SRAMs) | sign-off |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | sign-off |
| RTL line and branch coverage | 90% each | 99.6%, 99.6% | sign-off |
| Power on the workload, TT, core_clk 1.5 GHz | at most 133.7 mW (the project's goal since release 1.2) | 83.7 mW (SRAMs at 2 mW each on top of their Liberty power) | sign-off |

Derivative LP (`signoff/frltx_lp.toml`, an outline of its own):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane characters and PHY words per 1000 cycles in the steady state of a run | at least 1000 each | 1000, 1000 | bench `test=workload` |
| Setup at SS with 5% OCV, func, core_clk 666.67 ps | no negative slack | +23.4 ps | sign-off |
| Setup at SS, shift | no negative slack | +291.8 ps | sign-off |
| Hold at SS, TT and FF, both modes | no negative slack | +12.9 ps worst (FF, both modes) | sign-off |
| Clock skew within each domain, SS | at most 60 ps | 49.5 ps (core_clk; 54.0 ps by `make check-clocks`) | sign-off |
| Insertion delay of every functional tree, SS | at most 380 ps | 357.8 ps core_clk, 331.4 dma_clk, 271.8 bus_clk, 193.1 phy_clk, 172.3 reg_clk | `make check-clocks PRODUCT=lp` |
| SRAM clock pins inside the core_clk registers' spread | every corner | 20 of 20 at SS, TT and FF | `make check-clocks PRODUCT=lp` |
| Hold-fix cells | under 7% of cell area | 4.01% | `make check-hold PRODUCT=lp` |
| SLVT share of cells | at most 28% | 8.30% | `make check-vt PRODUCT=lp` |
| Static IR drop per rail, 2 mW per SRAM | within 3% | VDD 2.17%, VSS 1.99% | sign-off |
| DRC, kit deck | no rule beyond a stock block's | none, on the 80 of the die's 400 windows that the deck judged | sign-off |
| Region density before tree, repair and hold cells | under about 65% | 56.4%, 18.4%, 60.7%, 60.9% | `make density PRODUCT=lp` |
| Outline | die of 248.832 x 155.520 um, at most 38,699 um2 (LP's limits) | 38,698 um2; pins as `flow/lp_pins.txt`, every edge in release 2.0's pin order | sign-off, `make handoff-pins handoff-order PRODUCT=lp` |
| Cells | at most 137,000 (LP's limits) | 69,959 synthesized, 85,717 placed with 768 spares | sign-off |
| Mutants, coverage | 85% of 30, 70% of 20; 90% | 28 of 30, 17 of 20; 99.6%, 99.6% | sign-off |
| Power on the workload, TT | at most 133.7 mW | 87.1 mW | sign-off |

The size target of about 80,000 placed instances is the project's own
figure; the locked `cells` setting bounds only what synthesis settings can do
to the count (67,847 synthesized cells of the base design against its
bound).

Against release 2.1, the new layouts give up margin in a few figures, each
the result of a new placement and tree rather than of the mend's few
registers: the base design's setup falls from +48.2 to +33.1 ps, its
core_clk insertion rises from 299.2 to 310.7 ps and its IR drop from 2.12
to 2.35%; LP's setup falls from +29.1 to +23.4 ps and its core_clk skew
rises from 37.0 to 49.5 ps, a spread of the whole tree (the 1st to 99th
percentile of its registers span 41 ps at SS), within the 60 ps limit. LP's
synthesized cells rise by 1,097 over release 2.1's, about 800 of them in
the four PHY FIFOs, which synthesis now maps as it does on the base design
(runs/core_reset.rst, section 3).

## Open items and estimates

Nothing is pending in either configuration: `tb/pending`, the one list of
open items, holds only its locked row `*`. What stays open, estimated or
weak is the following.

Testbench (verification plan, sections 11.3 and 12.4):

- `load_traffic` does not check a write of new contents meeting a lane's
  read of the same word; the specification leaves that order free.
- The windows of the timed starts in `registers` and `rearm_edges` come from
  the core_clk and reg_clk periods but assume the runs' phy_clk rate. A
  STATUS read in the few cycles right after a start from the stopped state
  cannot be placed from the ports. Rule numbers above `RULE_COUNT` other
  than `RULE_COUNT` and 63, and the rule state right after a start at a
  slow phy_clk, are not checked.
- `reset_frame` reaches the failing case, a last beat taken on the third
  dma_clk edge after `core_rst_n` falls, in one trial of its 18, with two
  places of the fall; it does not check the words of the interrupted
  frame, and sends the next frame only after the reset. `reset_read` does
  not sweep the phase of core_clk against reg_clk, and places writes
  across the reset only as `reset_min` does.
- The design descriptions hold twelve runs at most, so the five runs added
  for LP (`table_wrap`, `table_loop`, `load_traffic`, `fault_every`,
  `product_field`) and the two core reset runs (`reset_read`,
  `reset_frame`) stand in an extra bench of both configurations, which
  counts for coverage and mutants but not for the sign-off's bench check;
  `make bench-all` runs all nineteen on both products.
- Two mutants of all logic and three of control logic survive the
  sign-off's draw on both products (28 of 30 and 17 of 20; verification
  plan, section 7.2): none of the five can change an output under the port
  sequences that the interface allows, but each is too deep for the
  equivalence proof to finish. The base design's draw sets aside by rule
  mutant 28 (the reset condition of `u_assembler_2.packet_read_q` held
  inactive), as run grade-2's did; release 2.1's draw kept it as a third
  survivor, and no run is known to catch it.

Estimates of the kit and the flow:

- The SRAM timing and power rest on the kit's typical-only SRAM views, so
  the slack of paths through the SRAMs, the power, the IR drop and the SRAM
  clock pins' place in the registers' spread are estimates, and the
  constraints derate the macros instead. The kit's extraction rules hold
  one RC model, so one SPEF serves every corner. The DRC deck judged only
  some of the die's windows (72 of 360 on the base design, 80 of 400 on LP).
- MX and R180 are not allowed: they turn the capture bus to run from north
  to south, and the M8 straps are not symmetric in y. The abstracts carry no
  `SYMMETRY` statement, so a placer must be told that MY is allowed.
- The timing models carry the constraints' derates in their check tables
  only; the top must derate their delay arcs as its own cells. The reset
  inputs' bound (a maximum delay that ignores the clock latency) does not
  carry over to the top through the models' recovery arcs, which include
  the clock insertion (up to 279 ps optimistic against the bound on LP at
  func SS; design review, section 8, V1). The least period of scan_clk in the
  shift models is the timer's own, because the model writer gives a longer
  one. The models' pulse widths leave out the credit of the clock path that
  both edges share, so they ask more than the block does (up to 9.4 ps on
  LP's scan_clk at SS; integration notes, section 6.6). The models' area is
  the cells', not the die's.
- The plain shift constraints hold `scan_en` at 1, as the signed-off shift
  mode does: a stand-alone OpenSTA session that reads them flat reports
  about 10,800 unconstrained endpoints (the SI inputs of the scan flops
  among them), which the layout tool times and which pass in the flow's
  final report (design review, section 8, V2).
- The H-tree below the core_clk trunk is the tree builder's topology from
  the central root. Nothing in the flow bounds the SLVT share while it
  repairs; the share is checked on the final layout only.
- Every spare cell of the base design is RVT, as release 1.3's kinds are,
  so a fix in metal alone on a path near zero slack may not meet the grade's
  clock; LP's spares are LVT, flops included.
- A gate held open at an SRAM would cost only power, so no bench run can
  see it; `make check-sram-gates` compares each gate's open share with its
  chip enable on the sign-off's workload, after the sign-off.

Left open:

- LP's power is 87.1 mW, 3.4 mW above the base design's 83.7 mW at the
  head (86.7 and 83.7 mW at release 2.1), where its plan expected about 2 mW
  below release 2.0's: the halved
  pattern reads save 0.38 mW and the larger die costs about 2 mW of clock
  tree and capture bus (runs/lp_power_wire.rst). No floorplan setting within
  the frozen outline and pins was shown to pay; the one candidate, the
  capture bus's placement buffers kept in the band (about 0.24 mW at the
  tree stage), was not taken. The assemblers' capture registers clocked on
  every cycle while they hold (2.36 mW of clock pins) are an RTL matter.
- The head's layouts give up margin against release 2.1 in setup (both
  products), LP's core_clk skew (49.5 ps of 60) and the base design's
  insertion and IR drop (targets, above). Each is within what two layouts
  of nearly one netlist have differed by in this project; no run sought to
  win it back.
- The SRAM clock trim places each SRAM clock pin on extracted wires, but
  with the SRAMs' typical-only clock pin loads, so its room is an estimate
  too. The tree stage takes the fast corner's late arrival from its early
  one and the derates' ratio; the trim measures every corner.
- LP's M9 grid lies 2.16 um west of release 2.0's, which is not a multiple
  of the track and site step, so a chip top must lay its grid for LP
  (integration notes, section 11.2). No chip top with LP's models was timed
  beyond the reviewer's top of one model, and no top of two copies or
  routing in MY was tried.

Limits:

- The locked `cells = 133000` of both grades' limits is about twice the
  plan's 66,200 synthesized cells; it bounds what synthesis settings can do
  rather than the design's size. LP's `cells = 137000` likewise lies above
  the ~110,000 cells that the sign-off fits on this machine.
- Release 1.3 stays not signed off: its ECO missed two of its own goals
  (1,092 cells added of at most 1,000, 1,157 nets rerouted of at most 650);
  runs/eco_1_3.rst gives the cause and the three ways that came no nearer.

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
second runs LP's flow at full size through the routed database (with the
SRAM clock trim and the final report under each sign-off mode), with the
floorplan, region density, clock report at SS, TT and FF and clock trunk
checks and the negative cases of the layout checks, the
reset simulation of LP's routed netlist with its negative case, the sign-off
command's placement, macro, grid, routing and slack checks on that database,
the equivalence check of LP's synthesized and routed netlists against its
RTL, the scan chain flush, and `signoff run --early` on LP's placed DEF.

Every target takes `PRODUCT=lp` for derivative LP, which builds in
`build/lp` and signs off `signoff/frltx_lp.toml` into `build/signoff_lp`;
the checks of each product work in its own build folder, so both
products' runs can go side by side. `make signoff` builds the layout (`make
flow`, with the clock, trunk, hold, SLVT and utilization checks), runs the
project's checks on it (floorplan, density, the negative cases, the reset
check on the RTL and on the netlist, scan flush and capture, equivalence
with its negative case, the timed re-arm run, every run of the product's
bench at the grade's clocks, and for the base design the workload and
crossing runs at the grade's clocks and the model's tests), builds the
hand-off views with their check, negative cases and the pin comparison
(with release 1.4 for the base design, with its own table and release 2.0's
pin order for LP), draws the picture, signs off the product's
configuration and runs the SRAM gate check on its workload. `make release`
does the same with the sign-off command's release bars.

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

The layout runs synthesis, floorplan, placement, clock trees and their
repair, routing, the SRAM clock trim (`make trim`: each SRAM clock pin with
less than 3 ps of room inside the core_clk registers' spread at SS, TT or
FF gets other copy and gate drives on the extracted layout, placed and
routed again) and fill. The final stage writes `final_timing.rpt` in the
build folder: the extracted layout timed under `frltx_func.sdc` and
`frltx_shift.sdc` and, apart, under the merged constraints that the repair
stages use, with every endpoint that misses only under those.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make trim`, `make final`, `make gds`, `make flow`, `make density`, `make
picture`, `make check-floorplan`, `make check-trunk`, `make bench`, `make
model-test`, `make reset-x`, `make equiv`, `make scan-flush`, `make
scan-capture`, `make power-breakdown` (power by group, unit, SRAMs, clock trees,
signal nets and cells from a sign-off run), `make wire-classes` (routed wire
by class of net, which must add up to the router's total), `make
congestion-picture` (global-route congestion with the pattern tables
marked), `make power-estimate` (workload power of one stage's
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
