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

![Placed layout](doc/layout.png)

The picture shows the placed design (commit ba256ee): the fault log and
sequence-table SRAMs in the control column on the west, the capture band with
its three register ranks, the lane array with two rows of SRAM pairs facing
their channels, and the PHY strip on the east.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and
the flow through placement are complete at full size; clock trees, routing,
GDS and the whole sign-off run are open.

The targets and the figures measured so far are listed below. Each figure
names the run and the commit that produced it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lane characters per 1000 unheld core cycles | at least 1000 | 1000 | bench `test=workload` | 654eeea |
| PHY words per 1000 phy_clk cycles | at least 1000 | 1000 | bench `test=workload` | 654eeea |
| Bench runs passing | 12 of 12 | 12 of 12 | `make bench` | 654eeea |
| Setup at SS, placed, ideal clocks (core_clk) | WNS within about -37 ps | +26.1 ps | `make place` | ba256ee |
| Region density before tree, repair and hold cells | under about 65% | 57%, 17%, 61%, 63% | `make density` | ba256ee |
| Placed instances (before tree and hold cells) | about 80,000 in the end | 74,609 | `make place` | ba256ee |
| Synthesized cells | at most 1.5 x 133,000 | 68,583 | `make synth` | ba256ee |
| Setup at SS, hold at SS/TT/FF, both modes | no negative slack | not run yet | | |
| Clock skew and insertion delay | 60 ps, 380 ps | not run yet | | |
| Hold-fix cell area | under 7% | not run yet | | |
| SLVT share of cells | at most 28% | 0% (LVT and RVT only) | `make synth` | ba256ee |
| Static IR drop | within 3% | not run yet | | |
| Outline | 1.6:1, long edges N and S | 231.6 x 144.7 um die | `make floorplan` | ba256ee |

## Building and testing

The project needs the machine's installed tools: the `signoff` command, which
is the project's sign-off and is required, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst)
with their versions, plus OpenROAD, Verilator, KLayout and Python 3 with
pytest.

The test command is:

    make ci

It runs the testbench under the sign-off command (`lock`, `design` and `bench`),
the reference model's tests, the SRAM model check, the four-state reset
simulation, the flow at full size through placement with the floorplan check,
and `signoff run --early` on the placed DEF.

Other targets: `make synth`, `make floorplan`, `make place`, `make density`,
`make picture`, `make check-floorplan`, `make bench`, `make model-test`,
`make reset-x`. Build output goes to `build/`.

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
