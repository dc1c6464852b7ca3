.. ============================================================================
.. power_recovery.rst - power recovery of release 1.2
.. ============================================================================

==============================================
FRLTX run: power recovery, SRAM clock gates
==============================================

Release 1.1 (commit ce88a59) draws 148.56 mW on the workload at TT in the
functional mode, by the sign-off command's own figure. Release 1.2 must take
at least 10% off, to at most 133.7 mW, with every limit and target of
release 1.1 held. The breakdown of that figure (power_breakdown.rst) shows
where it goes: 72.70 mW at the SRAM clock pins, 40.00 mW of locked SRAM
power (2 mW for each of the 20 macros), 14.68 mW at the register clock pins,
9.69 mW in the clock-tree cells, 4.80 mW of logic, 4.01 mW in the rest of
the registers and 2.68 mW of SRAM leakage and data pins. The standard cells
draw 33.2 mW in all, and their leakage is 0.02 mW.

1. Plan
=======

The measures that the breakdown supports are listed below with the saving
that each should give on the workload, how it is judged and what it risks.
The guard band on setup is +20 ps at SS in both modes. No measure may take
the worst setup slack below it, nor hold below 0 at FF, skew above 45 ps
(three quarters of the 60 ps limit) by the sign-off, or the hold-cell share
above 5%.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 22 28

   * - Measure
     - Cause in the breakdown
     - Saving
     - Judged by
     - Risk
   * - M1, a clock gate at each SRAM opened by its chip enable
     - 72.70 mW at the SRAM clock pins. The macros' view charges 1.345 pJ on
       every edge, and the chip enables are high 0.1 to 17.4% of the time.
     - 66.2 mW
     - the copy search at the tree, the clock report at SS, TT and FF, the
       whole sign-off
     - an SRAM pin outside the registers' spread, gate enable setup at SS,
       macro input hold at FF, a new mutant the bench cannot see
   * - M2, a clock gate on each PHY FIFO storage word
     - 2,600 PHY FIFO registers on a free-running clock hold their value in
       99% of cycles, with 3.90 mW at their clock pins.
     - 3.8 mW
     - as M1
     - 64 gates in the tree (skew, the register spread), scan hops between
       gated branches (hold cells)
   * - M3, smaller drives in the tree
     - 7.52 mW in the core_clk tree cells, and 4.55 mW in the block's 492
       BUFx8 clock buffers
     - under 1 mW, not estimated further
     - the clock report
     - skew and insertion, every SRAM pin against the spread
   * - M4, RVT for LVT cells with slack, and downsizing of repair cells
     - leakage of all standard cells 0.02 mW, repair buffers under 1 mW,
       hold cells 0.42 mW
     - under 0.2 mW
     - none
     - setup at SS, hold at FF
   * - M5, clock gates on the other registers that hold their value
     - 2,399 more registers of the rule bank, assemblers, sequencer, loader
       and register port, 3.3 mW at their clock pins
     - about 3 mW
     - as M1
     - RTL changes in five units, each gate a new mutant

M1 takes the block under its goal alone, and was put in first. M2 was tried
and not taken (section 3). M3 to M5 were not tried: M3 and M4 would save
under 1 mW each against the risk to skew and slack, and M5 changes the RTL of
five units for about 3 mW.

2. SRAM clock gates
===================

The change is in the SRAM wrappers (commit fda439b): each puts the
project's clock gate between its clock and the macro, opened by ``ce``,
with the test enable and the reset override tied low. ``ce_in`` stays on the
macro. It was reviewed before the layout was built with it (section 2 of
the design review). In the layout (commit 0371f85) each gate is moved onto
its SRAM's clock pin and taken off the tree before the tree is built, and
the copy search that brings each SRAM pin to the middle of the core_clk
registers also chooses the gate's drive.

Run power-1 built the layout with the RTL's ICGx1 and the copy search of
release 1.1. It was stopped after the tree: the search could not bring any
SRAM within 71 ps of the middle of the registers (332.4 ps at SS on
placement wires), and most came out 100 to 165 ps late, since ICGx1 takes
about 185 ps into the macro's 25 fF at SS. Its power was not read.

Run power-2 added the gate drive to the search (ICGx4, ICGx5p33DC,
ICGx6p67DC and ICGx8DC, LVT). Every SRAM then landed within 1.3 ps of the
middle on placement wires, except the two fault log SRAMs (+6.1 and
+3.9 ps), pattern table 2 (+4.6 ps) and sequence table 0 (+11.5 ps). The
timer's power estimate on the
clock-tree database, with the workload activity of the sign-off run below,
gave 82.90 mW (``make power-estimate POWER_STAGE=cts``), against 149.36 mW
for the clock-tree database of release 1.1 with its own activity. The whole
sign-off then read the routed layout: 82.06 mW, every check passed but the
record, whose power figure had moved on purpose. The project's SRAM gate
check found each gate open on exactly the cycles with its chip enable high::

    u_reencode_buffer_0      0.1745      0.1745     +0.0000  PASS
    u_fault_log_0            0.0026      0.0026     +0.0000  PASS
    PASS  20 SRAM clock gates open only on the cycles that access their SRAM

The saving of power-2 is 66.50 mW, 44.8% of release 1.1: 66.20 mW at the
SRAM clock pins, 0.22 mW in the clock-tree cells and 0.13 mW in the
registers' data.
It rests on the macros' abstract view, which charges its clock energy on
every edge. A compiled SRAM that stops its own clock with its chip enable
would show little of it.

The pin placer had placed the west and east interface pins of power-2 anew
from its netlist: 393 of the 410 pins of the AXI4-Stream, register, test
and PHY ports stood up to 51.8 um from their place in release 1.1, on the
same edges and layer. The pin placement must stay as in release 1.1, so the
410 pins are now held at their release 1.1 boxes (``flow/side_pins.tcl``,
written by ``scripts/freeze_pins.py`` from the release 1.1 layout), and the
floorplan check fails on a pin off its frozen place (negative case: one pin
moved by 0.576 um). Run flow-7 rebuilt the layout with the frozen pins, and
its figures are the ones of section 4.

3. PHY FIFO storage gates, not taken
====================================

Run fifo-1 added M2 on top of power-2: each of the 16 words of each PHY
FIFO in a generate block, loaded on every edge of its own clock gate, which
``staged_q`` and the word's write address open. The FIFO alone matched the
old one over about 1.5 million words in a review simulation, and the bench,
coverage and the reset check passed on the RTL. The routed layout failed the
clock report at FF: sequence table 1 came 1.6 ps before the earliest core_clk
register, because the word branches set both ends of core_clk (302.1 to
347.5 ps at SS, 45.3 ps of skew, against 302.6 to 337.1 ps). The review of
the change found the hold cells nearly doubled (3.02% to 4.88%), since the
scan chains, stitched by location, hop between the words' gated branches,
and one mutant (``staged_q`` dropped from the word enable) that the bench
cannot see.

Runs fifo-2 to fifo-5 rebuilt the tree only, with the word branches tuned
after the tree, and were judged on placement wires. Sizing each gate up to
ICGx8DC (fifo-2) left the words 2 to 34 ps late, since the DC gates' 5.7 fF
clock inputs slowed the leaves that they share. A BUFx4 pad ahead of the
earliest word (fifo-3) moved it from 17.8 ps early to 20.4 ps late. Gates of
equal input load and a choice of drive for the buffers below them (fifo-4)
left most words 0 to 17 ps late and four of FIFO 3 27 to 31 ps late. With
the net one level up as a second choice of feed (fifo-5), 54 of the 64
words came within 2 ps of the middle, but ten stayed 3 to 17 ps late. Read by the sign-off command's power check alone, the fifo-1 layout drew
76.84 mW against 82.06 mW for power-2, 5.2 mW (6%) less. The measure needs
the scan stitch to keep each word's flops together, a check on the word
gates' open share and a finer tree around the words, and was not taken for
release 1.2.

4. Closure
==========

Run flow-7 is the layout that ``make flow`` builds at commit a90aacc: the
SRAM clock gates of power-2 with the interface pins of release 1.1. The
whole sign-off read it in both modes at SS, TT and FF with ``--record`` and
ended::

    PASS  power        8 of 8 items passed, 542 s
    PASS  slack        42 of 42 items passed, 255 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frltx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was renewed by this run, once, because the power and cell
figures moved on purpose with the SRAM clock gates. The project's checks
passed on the same build: the clock report at every corner, the trunk, the
hold cells, the SLVT share, the utilization, the floorplan check with its
frozen pins and region density, the scan flush and capture, the SRAM gate
check, the equivalence of both netlists, the hand-off check and every
negative case. The power goal of the sign-off configuration (at most
133.7 mW) passed with 82.18 mW, 44.7% under release 1.1.

The figures of release 1.1 (its release run, commit ce88a59) and of flow-7
are compared in the following table. Power is in mW on the workload at TT,
from ``make power-breakdown`` on both runs, and slack in ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power, total
     - 148.56
     - 82.18
   * - Internal, switching, leakage
     - 95.47, 10.48, 2.60
     - 29.12, 10.45, 2.60
   * - Sign-off groups: clock, sequential, combinational
     - 9.69, 18.68, 4.80
     - 9.25, 18.75, 4.99
   * - Sign-off group: macro
     - 115.38
     - 49.19
   * - SRAM clock pins
     - 72.70
     - 6.51
   * - Register clock pins
     - 14.68
     - 14.65
   * - SRAMs, locked 2 mW each
     - 40.00
     - 40.00
   * - Tree core_clk (buffers, gates, clock pins)
     - 92.12
     - 25.60
   * - Trees bus_clk, dma_clk, phy_clk, reg_clk
     - 4.10, 0.68, 0.15, 0.02
     - 3.96, 0.67, 0.16, 0.02
   * - Re-encode buffers (8)
     - 30.29
     - 6.28
   * - Pattern and packet tables (8)
     - 30.15
     - 2.48
   * - Sequence tables and fault log SRAMs (4)
     - 15.06
     - 0.54
   * - Capture ranks
     - 8.01
     - 8.28
   * - PHY FIFOs (4)
     - 4.70
     - 4.69
   * - Lanes from assembler to gearbox (4)
     - 7.22
     - 7.21
   * - Rule bank
     - 1.45
     - 1.46
   * - Setup func SS, TT, FF
     - +46.0, +143.7, +188.1
     - +35.2, +141.4, +188.6
   * - Setup shift SS, TT, FF
     - +297.1, +435.8, +516.7
     - +317.5, +455.5, +531.2
   * - Hold func SS, TT, FF
     - +44.1, +27.3, +14.7
     - +44.6, +26.9, +9.7
   * - Hold shift SS, TT, FF
     - +44.1, +27.3, +14.7
     - +44.6, +23.9, +9.7
   * - Hold cells, share of cell area
     - 6,477, 3.61%
     - 7,132, 3.93%
   * - core_clk skew by the sign-off, SS
     - 31.1
     - 30.5
   * - IR drop VDD, VSS
     - 2.61%, 2.54%
     - 2.20%, 2.13%
   * - Placed cells (synthesized)
     - 80,890 (68,812)
     - 81,494 (68,552)
   * - Cell area, um2
     - 11,909.8
     - 11,950.8
   * - LVT cells, area um2
     - 10,233, 1,284.1
     - 10,880, 1,346.1
   * - RVT cells, area um2
     - 70,657, 10,625.8
     - 70,614, 10,604.7
   * - SLVT cells
     - 0
     - 0
   * - Wire length, um
     - 551,507
     - 544,730
   * - Vias
     - 786,308
     - 778,124

The insertion delay and skew of every tree, from the clock report on the
extracted layout, are given below in ps (earliest and latest register or
SRAM pin, and skew).

==========  ======  ==========================  ==========================
Tree        Corner  Release 1.1                 Release 1.2
==========  ======  ==========================  ==========================
core_clk    SS      296.6 to 325.1, 28.5        300.0 to 337.2, 37.3
core_clk    TT      218.1 to 241.3, 23.2        219.9 to 249.2, 29.4
core_clk    FF      174.5 to 195.8, 21.3        175.4 to 200.2, 24.8
dma_clk     SS      326.9 to 334.2, 7.4         322.4 to 331.3, 8.8
bus_clk     SS      254.4 to 271.2, 16.8        268.7 to 282.9, 14.2
phy_clk     SS      194.1 to 201.8, 7.8         212.7 to 217.1, 4.4
reg_clk     SS      174.4 to 176.5, 2.1         166.8 to 167.9, 1.1
==========  ======  ==========================  ==========================

Every SRAM clock pin lies inside the spread of the core_clk registers at
SS, TT and FF on both layouts. The core_clk skew by the clock report rose
from 28.5 to 37.3 ps at SS, since the tree now ends 12 ps later at its
latest register; it stays under the guard of 45 ps, and the sign-off's own
skew figure fell from 31.1 to 30.5 ps. The worst func setup path at SS,
+35.2 ps, is above the guard band of +20 ps. Read in the timer on the
routed layout of power-2 with the sign-off's parasitics, the SRAM gate
enables had at least +127.8 ps of setup at SS and +62.0 ps of hold at FF.
Hold at FF fell from +14.7 ps (capture ranks) to +9.7 ps, now at the data
inputs of re-encode buffer 0, whose clock arrives through its gate. The
hold cells rose from 3.61% to 3.93% of the cell area, within the guard of
5%, and the LVT cells by 647. The IR drop fell with the current of the SRAM
clocks. The picture of the routed layout is ``doc/layout.png`` at the run's
commit.

5. Not checked
==============

- The saving is judged by the sign-off's power check alone. The estimate at
  the tree (82.90 mW for power-2) used the workload activity of the routed
  netlist of the same design, since no simulation of the placed netlist was
  run.
- Measures M3 to M5 were not tried, and M2 was not signed off as a whole.
- The SRAM figures rest on the kit's typical-only views, as in every run.
