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

The picture shows the routed design (wires on M2 to M4, `make picture-final`):
the fault log and sequence-table SRAMs in the control column on the west, the
capture band with the bus wires running north, the lane array with two rows
of SRAM pairs facing their channels and the rule bank between them, and the
PHY strip on the east.

## Status

The design is **not signed off**. The RTL is frozen at commit baa3cf7. The
flow takes it from RTL to a routed database and GDS in about four minutes,
and the whole sign-off run in both modes at SS, TT and FF passes every check
but the ones listed in `signoff/pending`: the kit's DRC deck finds two rules
broken in the power grid's M6 to M9 via stacks, and the static drop on VDD
stands at 3.01% against 3%. Setup and hold are met in both modes at every
corner, and the hold budget is met.

The targets and the measured figures are listed below. Each figure names the
run and the commit that produced it; `runs/` holds the records.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lane characters per 1000 unheld core cycles | at least 1000 | 1000 | bench `test=workload` | d5a9e12 |
| PHY words per 1000 phy_clk cycles | at least 1000 | 1000 | bench `test=workload` | d5a9e12 |
| Setup at SS with 5% OCV, func | no negative slack | +45.2 ps | sign-off, first pass | d5a9e12 |
| Setup at SS, shift | no negative slack | +398.4 ps | sign-off, first pass | d5a9e12 |
| Hold at SS, TT and FF, both modes | no negative slack | +15.6 ps worst | sign-off, first pass | d5a9e12 |
| Clock skew within each domain, SS | at most 60 ps | 53.0 ps (core_clk) | `make check-clocks` | d5a9e12 |
| Insertion delay of every functional tree, SS | at most 380 ps | 376 ps (core_clk) | `make check-clocks` | d5a9e12 |
| Hold-fix buffers and delay cells | under 7% of cell area | 3.8% | `make check-hold` | d5a9e12 |
| SLVT share of cells | at most 28% | 0% | `make check-vt` | d5a9e12 |
| Static IR drop per rail | within 3% | VDD 3.01%, VSS 2.60% | sign-off, first pass | d5a9e12 |
| DRC, kit deck | no rule beyond a stock block's | M7.W.2 (68), V6.S.1-2-3 (776) | sign-off, first pass | d5a9e12 |
| Region density before tree, repair and hold cells | under about 65% | 57%, 17%, 61%, 63% | `make density` | ba256ee |
| Outline | 1.6:1, long edges N and S, 62% start | 231.552 x 144.720 um die, 33,510 um2 | `make floorplan` | d5a9e12 |
| Placed instances | about 80,000 | 84,349 (81,580 cells, 2,749 taps, 20 SRAMs) | `make flow` | d5a9e12 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | sign-off `mutants` | f15a855 |
| RTL line and branch coverage | 90% each | 99.6%, 99.6% | sign-off `coverage` | f15a855 |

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
floorplan check, the sign-off command's placement, macro, grid, routing,
constraint and slack checks on that database, the equivalence check of the
synthesized and routed netlists against the RTL, the scan chain flush, and
`signoff run --early` on the placed DEF. The whole sign-off is
`signoff run signoff/frltx.toml` after `make flow`; it runs outside CI.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make flow` (to the GDS with the
clock, hold, SLVT and utilization checks), `make density`, `make picture`,
`make check-floorplan`, `make bench`, `make model-test`, `make reset-x`,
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
