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

The picture shows the routed design of c0dacfb (wires on M2 to M4, `make picture-final`):
the fault log and sequence-table SRAMs in the control column on the west, the
capture band with the bus wires running north, the lane array with two rows
of SRAM pairs facing their channels and the rule bank between them, and the
PHY strip on the east.

## Status

The whole sign-off run gives **SIGNOFF PASS** on the layout that `make flow`
builds at commit c0dacfb: both modes (`func`, `shift`) at SS, TT and FF, with
the bench on the RTL and on both netlists, equivalence, crossings, DRC, LVS,
static IR drop and the hold budget
([runs/signoff_third_pass.rst](runs/signoff_third_pass.rst)). The project's
own checks pass on the same build. The RTL is frozen at commit baa3cf7. The
core_clk tree runs from the north pin over a trunk to a root mux at the
centre, and its upper levels route on M6 and M7 under the block's own rule
([runs/clock_trunk.rst](runs/clock_trunk.rst)). `make handoff` builds the
views for chip integration (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC), described in the integration notes. Figures that rest on the
typical-only SRAM views are estimates. The kit's extraction rules hold one
RC model, so one SPEF serves all corners.

The targets and the measured figures are listed below. Each figure names the
run and the commit that produced it; `runs/` holds the records.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lane characters per 1000 unheld core cycles | at least 1000 | 1000 | bench `test=workload` | c0dacfb |
| PHY words per 1000 phy_clk cycles | at least 1000 | 1000 | bench `test=workload` | c0dacfb |
| Setup at SS with 5% OCV, func | no negative slack | +24.4 ps | sign-off, third pass | c0dacfb |
| Setup at SS, shift | no negative slack | +347.6 ps | sign-off, third pass | c0dacfb |
| Hold at SS, TT and FF, both modes | no negative slack | +14.4 ps worst | sign-off, third pass | c0dacfb |
| Clock skew within each domain, SS | at most 60 ps | 49.6 ps (core_clk, SRAM pins included) | `make check-clocks` | c0dacfb |
| Insertion delay of every functional tree, SS | at most 380 ps | 333 ps (core_clk) | `make check-clocks` | c0dacfb |
| Hold-fix buffers and delay cells | under 7% of cell area | 3.95% | `make check-hold` | c0dacfb |
| SLVT share of cells | at most 28% | 0% | `make check-vt` | c0dacfb |
| Static IR drop per rail, 2 mW per SRAM | within 3% | VDD 2.52%, VSS 2.39% | sign-off, third pass | c0dacfb |
| DRC, kit deck | no rule beyond a stock block's | none | sign-off, third pass | c0dacfb |
| Region density before tree, repair and hold cells | under about 65% | 59%, 17%, 63%, 64% | `make density` | c0dacfb |
| Outline | 1.6:1, long edges N and S, 62% start | 231.552 x 144.720 um die, 33,510 um2 | sign-off, third pass | c0dacfb |
| Placed instances | about 80,000 | 84,353 (81,584 cells, 2,749 taps, 20 SRAMs) | sign-off, third pass | c0dacfb |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | sign-off, third pass | c0dacfb |
| RTL line and branch coverage | 90% each | 99.6%, 99.6% | sign-off, third pass | c0dacfb |
| Power on the workload, TT | - | 148.0 mW (SRAMs at 2 mW each) | sign-off, third pass | c0dacfb |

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
simulation, the flow at full size through the routed database with the
floorplan and clock trunk checks, the sign-off command's placement, macro,
grid, routing and slack checks on that database, the equivalence check of
the synthesized and routed netlists against the RTL, the scan chain flush,
the hand-off views with their check, and `signoff run --early` on the placed
DEF. `make signoff` rebuilds the design to
the GDS, runs the project's scan and reset checks, and runs the whole
sign-off command; it runs outside CI and takes about 40 minutes.
`make handoff` writes the hand-off views into `build/flow/handoff` and
`make handoff-check` holds them to each other and to the layout.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make flow` (to the GDS with the
clock, hold, SLVT and utilization checks), `make density`, `make picture`,
`make check-floorplan`, `make check-trunk`, `make bench`, `make model-test`, `make reset-x`,
`make equiv`, `make scan-flush`, `make scan-capture`. Build output goes to
`build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top module `frltx` |
| `tb/` | self-checking top-level testbench and the SRAM and clock gate models |
| `model/` | Python reference model with a two-error RS decoder |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | layout scripts in OpenROAD commands |
| `tools/` | the tool commands, synthesis script and tool notes |
| `scripts/` | floorplan, density, scan and reset checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs and run records |
| `tests/` | test inputs written by the project |
