.. ============================================================================
.. derivative_lp.rst - derivative LP, plan and first full pass
.. ============================================================================

==========================================
Derivative LP: plan and first full pass
==========================================

Derivative LP is design revision 2 at speed grade 1500 with pattern tables of
256 words of 128 bits (``fakeram_256x128``, 16.72 x 84.0 um), eight
characters a word, where release 2.0 has ``fakeram_256x64`` (16.72 x 42.0
um) with four. ``LONG_PATTERNS`` = 1 builds it from the same sources
(specification, section 14). Its limits are those of the grade with a cell
ceiling of 137,000 and the new macro (``signoff/frltx_lp.limits.toml``), its
sign-off configuration ``signoff/frltx_lp.toml`` and its design description
``design_lp.json``. The flow builds it with ``make PRODUCT=lp`` in
``build/lp``, with the outline and floorplan settings of
``flow/settings_lp.tcl``.

1. Plan
=======

The plan was made before the first layout run of LP, from a trial synthesis
at 666.67 ps and the kit's Liberty and LEF figures.

1.1 Trial synthesis
-------------------

Synthesis at SS and 666.67 ps with LVT, RVT and SLVT, as for release 2.0,
gave the cells below (``scripts/unit_cells.py``; LP with its pattern table
wrapper). The base design at the head synthesizes to release run 2.0's
cells one for one (the flat cell report is identical); only names inside
the pattern table wrappers differ.

==============================  ================  ================  ===============
Unit                            Release 2.0       LP                Change
                                cells, um2        cells, um2        cells, um2
==============================  ================  ================  ===============
Rule bank                       27,840  3,700.6   27,707  3,699.5   -133  -1.1
Lanes (4)                       11,028  1,599.6   11,028  1,604.4   0  +4.8
Lane assemblers (4)             4,682  712.4      6,622  995.1      +1,940  +282.7
PHY FIFOs (4) and start         10,587  1,573.5   9,688  1,561.1    -899  -12.4
Register port and file          1,925  278.2      1,914  278.2      -11  0
Sequencer                       1,695  255.9      1,675  253.9      -20  -2.0
Capture pipe                    3,468  658.9      3,471  659.2      +3  +0.3
Table loader                    2,360  344.2      2,477  371.1      +117  +26.9
Fault log                       1,986  297.3      2,009  297.3      +23  0
Resets and clock muxes          58  13.2          58  13.2          0  0
Top level and SRAM wrappers     2,161  120.6      2,213  122.9      +52  +2.3
Total                           67,790  9,554.4   68,862  9,855.9   +1,072  +301.5
Registers                       15,548            16,125            +577
==============================  ================  ================  ===============

The assemblers grow by their two capture registers of 128 bits a lane (512
flops) and the eight-way character select, the loader by the 64 bits of a
whole pattern beat. The other changes are synthesis noise of under 1% a
unit. Synthesis estimates that LP meets 666.67 ps with 7 ps to spare
(release 2.0: 13 ps). The 68,862 cells lie under the ceiling of 137,000.

1.2 Outline
-----------

The specification's rule (section 13.1) sizes the core for a starting
utilization of 62%: the cells after the scan swap (11,030.1 um2, each flop
as its SDFH or SDFL twin), the taps (about 94.5 um2) and the 20 SRAMs
(12,149.7 um2) over the core area, in a 1.6:1 die with the long edges north
and south. The die is a whole number of 2.16 um steps high (eight rows).
Release 2.0 took the die whose utilization lies nearest 62% without going
under it (63.0%, against 61.1% for the next larger die), and LP takes it by
the same rule:

====================  =====================  =================  ===========
Die (um)              Core (um)              Core area (um2)    Utilization
====================  =====================  =================  ===========
245.376 x 153.360     241.056 x 149.040      35,927.0           64.8%
248.832 x 155.520     244.512 x 151.200      36,970.2           63.0%
252.288 x 157.680     247.968 x 153.360      38,028.4           61.2%
====================  =====================  =================  ===========

LP's outline is therefore a die of 248.832 x 155.520 um (38,698.3 um2) with
a core of 244.512 x 151.200 um, 17.28 um wider and 10.80 um taller than
release 2.0's. The floorplan reports 62.7% without the taps, as it does
62.8% for release 2.0.

1.3 Floorplan
-------------

The regions keep release 2.0's order and widths from west to east: control
column 31 um, capture band 35 um, lane array, PHY strip 22 um. The lane array
takes the 17.28 um of extra width (156.5 um). Every SRAM pair still faces a
channel of 11.28 um that holds its registers, and every SRAM touches the
core edge.

A north and a south SRAM in one column leave 151.2 - 42 - 42 = 67.2 um
between them in release 2.0's arrangement. A tall pattern table in the same
column as another tall one would leave nothing, and one against a short SRAM
leaves 25.2 um. The plan therefore places each pattern table across the
middle from a short SRAM, by the order of each lane's two pairs:

==========  ==============================================  ===================
Lane        SRAM pairs from west to east                    Pattern table x (um)
==========  ==============================================  ===================
0 (south)   pattern and packet table, re-encode buffers     68.16 to 84.88
2 (north)   re-encode buffers, pattern and packet table     97.30 to 114.02
3 (north)   packet and pattern table, re-encode buffers     153.30 to 170.02
1 (south)   re-encode buffers, packet and pattern table     182.44 to 199.16
==========  ==============================================  ===================

Every lane keeps release 2.0's x, so its assembler and lane logic stand as
far from the sequencer, the loader and the rule bank as there, and the
25.5 um that the SRAM rows leave lies at the east end of the array beside
the PHY strip, free of SRAMs over the full height. A first placement with
lanes 1 and 3 against the PHY strip, which kept the middle of the array
free of tall tables, stretched the sequencer's commands and the loader's
requests to those lanes (review finding P1) and was dropped.

The rule bank stands in the middle of the array and broadcasts positions to
the four lanes and sends winners to each. In each group of columns a north
and a south pattern table overlap in y by 16.8 um, so no straight M2 or M4
track crosses a group between the rows: east-west wires pass the 25.2 um
passages on M2 and M4 where they fit and cross the tall tables on M6, since
a macro blocks M1 to M4 only. The reviewer counted 1,068 nets across
x = 105 um against 913 M2 and M4 tracks in the passage and 2,013 M6 tracks
over the full height, a demand of 0.45 of the capacity. The pattern table
pins of each lane face its channel: read data on the lowest 36.6 um of the
macro, write data above it, address and clock at the top, which for a north
table is the core's top edge. A north table's read data pins face the
middle of the array below its packet table.

At the first global placement the regions were filled as follows, every one
under 65%, before clock tree, repair and hold cells:

==================  ==========  ============  =========
Region              Width (um)  Release 2.0   LP
==================  ==========  ============  =========
Control column      31.0        57%           53.9%
Capture band        35.0        17%           15.9%
Lane array          156.5       61%           58.8%
PHY strip           22.0        63%           59.9%
==================  ==========  ============  =========

The capture band keeps its three ranks of 576 registers and the bus_clk
spine, and the bus pins keep one M7 window with each bit at the same x at
both edges. Every other pin keeps its place in release 1.1's order: the west
pins and the west clocks at release 2.0's heights, the east pins at their
heights on the east edge, core_clk and dma_clk at the middle of the north
edge. The M9 straps are placed symmetric about the middle of the die by the
same rule as release 2.0's, and every SRAM gets its macro grid.

1.4 Budgets
-----------

The kit's Liberty view of ``fakeram_256x128`` has the figures of
``fakeram_256x64``: 218 ps from clock to read data (240 ps with the 10%
derate), 50 ps of setup and hold, 1.345 pJ on each clock edge. A lane reads
its pattern table once in eight cycles, and the read data is taken by one of
two capture registers in the next cycle, through the register's enable
gate, as in release 2.0.

=============================  ========  ========================================
Pattern read at SS (ps)        Budget    Basis
=============================  ========  ========================================
Period                         666.7
Uncertainty                    20.0
Access, with derate            240       218 ps, 10% late derate
Enable gate before the flop    65        AO32x1 at SS, from the timer
Wire, farthest read pin        45        36.6 um along the macro edge and 11 um
                                         across the channel, one BUFx2
Capture flop setup             35        RVT SDFH at a 30 ps slew
Skew and OCV on the clock      65        SRAM pin late in the registers'
                                         spread (48 ps) and 5% on the
                                         uncommon clock path
Left                           197
=============================  ========  ========================================

The read path keeps about a third of the period. The character select after
the capture registers is one level deeper than in release 2.0 (8 to 1 in
place of 4 to 1), about 25 ps more in a path that had over 150 ps to spare.

The review asked for the paths from the control column and the rule bank to
the lanes, which the floorplan lengthens. The timer on LP's placement (ideal
clocks, the flow's constraints with their derates, before any repair) gives
the worst slack of each class below. The worst endpoint of the whole
placement is -38.4 ps in the sequencer's stop logic (``tail_slots``,
``running``), logic that LP shares unchanged with the base design, whose
placement starts at -33.2 ps in release run 2.0 and at -50.0 ps at this
head; repair at the tree stage brings LP to +2.1 ps.

====================================  ==========  ====================================
Class, LP placement at SS             Slack (ps)  Worst endpoint
====================================  ==========  ====================================
Sequencer commands                    -21.4       ``u_sequencer.command_value[26]``
Assembler S0 from commands            +168.0      ``u_assembler_1.s0_position[1]``
Loader acknowledge                    +45.1       ``u_table_loader.ack_q[0]``
Pattern table write data              +49.6       ``u_pattern_table_3`` ``wd_in[22]``
Pattern table address                 +20.1       ``u_pattern_table_2`` ``addr_in[0]``
Pattern table enables                 +116.1      ``u_pattern_table_3`` ``ce_in``
Pattern read capture                  +159.6      ``u_assembler_3.pattern_word[1][112]``
Lane merge, winner to lane            +75.6       ``u_lane_1.m_value_q[5]``
====================================  ==========  ====================================

No LP path lies beyond 5% of the period at placement, so no RTL change for
timing is planned before LP's RTL freeze.

From the centre of the core_clk sinks the farthest sink lies about 122 um
east or west and 76 um north or south, 198 um against release 2.0's 185 um,
which scales release 2.0's 324.5 ps of insertion to about 348 ps, under 380.
The SRAM clock copies bring each macro pin inside the registers' spread;
lane 2's tables take their clock at the core's top edge, more than 18 um
from the nearest leaf, and are fed from up to two tree levels above it.

The grid keeps release 2.0's pitches and widths on a wider die (11 M9
pitches in place of 10), and the sign-off feeds it at every M9 strap, so the
drop per strap should stay near release 2.0's (2.20% of VDD and 2.25% of
VSS) with 2 mW on each SRAM, under 3%; the first pass runs it. Power on the
workload was 84.5 mW at TT for release 2.0. LP reads its pattern tables
half as often (2.69 pJ a read over both clock edges, about 2.0 mW less for
four lanes in pattern segments) and clocks 512 more capture flops (about
0.5 mW); the plan is about 83 to 85 mW, under the goal of 133.7 mW. Hold
repair at FF took 4.99% of the cell area in release 2.0. LP's new hold
exposure is the scan shift of its 577 more flops, about 160 hold cells at
release 2.0's ratio, so about 5% is expected, under 7%.

1.5 Spares
----------

LP places release 2.0's 64 groups of spares by the same script, with every
gate in LVT (``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``,
``AO22x1``, ``BUFx2`` and ``SDFHx1``, all ``_L``). Repair leaves LVT and
SLVT cells on the paths near zero slack, and an RVT spare patched onto one
of them would be about a quarter slower, so a metal-only fix near zero slack
could miss the grade's clock. The spares' leakage at LVT is a few microwatts.

1.6 Review
----------

A reviewer with no part in the plan worked concrete cases through it from the
requirements, the specification and this section. The findings, with what
covers each, are in the design review, section 7.

2. First full pass
==================

2.1 Runs
--------

Run lp-0 placed LP with lanes 1 and 3 against the PHY strip, the first form
of the plan. Its placement missed by 79.5 ps on the sequencer's command to
lane 1 and its clock report put lane 2's SRAM pins after the latest register
at SS; the review took both up (findings P1 and P2), and the plan moved the
lanes back to release 2.0's x and let the SRAM clock copies feed from two
tree levels above a leaf. Run lp-1 is the first full pass of LP at RTL
freeze (commit cb7f61c for the RTL, f0ed8bd for the flow): synthesis, scan
swap and stitch, clock trees, routing and GDS with ``make gds PRODUCT=lp``
(3 min 31 s on 8 threads), then ``signoff run signoff/frltx_lp.toml -D
build=build/lp --record``, the whole sign-off in both modes at SS, TT and
FF (66 min on 8 threads, beside the project's checks), which wrote LP's row of ``runs/signoff.csv``.

It ended **SIGNOFF PASS** with 28 checks passed and nothing pending::

    PASS  slack        42 of 42 items passed, 921 s
    PASS  coverage     3 of 3 items passed, 1403 s
    PASS  bench        20 of 20 items passed, 1659 s
    PASS  drc          3 of 3 items passed, 2697 s
    PASS  ir           2 of 2 items passed, 2929 s
    PASS  mutants      2 of 2 items passed, 3375 s
    PASS  gatesim      24 of 24 items passed, 3534 s
    SIGNOFF PASS frltx_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the following table against release run 2.0.

========================================  ==================  ==================
Figure                                    Release run 2.0     Run lp-1
========================================  ==================  ==================
Synthesized cells (sign-off's count)      67,790              68,862
Placed cells (with 768 spares)            83,923              85,950
Die                                       231.552 x 144.720   248.832 x 155.520
Utilization (cells, taps, SRAMs)          67.48%              67.07%
Setup, func SS (ps)                       +21.4               +20.9
Setup, shift SS (ps)                      +373.3              +174.1
Hold, FF (ps)                             +12.8               +12.9
core_clk skew, SS (sign-off, ps)          36.7                33.0
core_clk insertion, SS (clock report, ps) 324.5               350.8
Hold cells, share of cell area            4.99%               4.41%
SLVT share of cells                       10.31%              8.97%
Power on the workload, TT (mW)            84.5                86.4
Static IR drop, worst rail                2.25%               2.11%
Wire length (um)                          550,420             680,305
Router violations                         0                   0
Mutants (all, control)                    28/30, 17/20        28/30, 17/20
Line and branch coverage                  99.6%, 99.6%        99.6%, 99.6%
========================================  ==================  ==================

Power rose by 1.9 mW, not fell as planned: the SRAMs take 48.8 mW of the
86.4 mW with their 2 mW each, and the larger die's clock tree (10.3 mW) and
wires (24% more wire length, from the larger die and the wires that pass
the tall tables) outweigh the halved pattern reads. Shift setup at SS drops to
+174.1 ps on the longer scan paths of the wider die, far inside 5 ns.

2.2 Project checks
------------------

The project's checks on run lp-1's layout, each run with ``PRODUCT=lp``:

==========================================  =========================================================
Check                                       Result
==========================================  =========================================================
``check-floorplan``                         passed: LP's frozen outline, regions 53.1, 15.9, 58.2 and
                                            59.6% before repair, SRAM pairs and halos, pins as frozen
``density``                                 control 56.7%, band 18.4%, lane 60.7%, PHY 61.3% with
                                            repair buffers
``check-clocks``                            SS and TT pass (core_clk 36.1 ps skew and 350.8 ps
                                            insertion at SS); **FF fails**: u_pattern_table_2's
                                            clock pin 2.1 ps before the earliest register
``check-trunk``                             passed, 91.3% of the ruled wire on M6 and M7
``check-hold``                              4.41% of the cell area, under 7%
``check-vt``                                SLVT 8.97% of 85,950 cells, under 28%
``check-utilization``                       67.07%, under 70%
``scan-flush``, ``scan-capture``            16 chains, 16,107 flops flushed; 4 domains captured
``reset-x``, ``reset-x-gate``               passed on LP's RTL and routed netlist
``check-sram-gates``                        20 gates open only on their SRAM's accesses
``equiv``                                   synthesized and routed netlists equivalent to LP's RTL
negative cases                              each check above that has one fails on its bad input
==========================================  =========================================================

The SRAM clock copy of lane 2's pattern table is fed two levels above a leaf
and padded to the registers' middle at SS, where it lands at 325.3 ps inside
the spread; at FF the copy's path is faster than the tree's, and the pin
comes 2.1 ps before the earliest register. The sign-off's hold into the
macro holds (the worst SRAM input has +19.8 ps at FF), but the plan's rule
that every SRAM pin stands inside the registers' spread at every corner is
missed, and stays open for LP's closure: the copy should be chosen for the
worst of SS and FF, not for SS alone.

2.3 Paths by class
------------------

No endpoint fails in either mode at any corner. The endpoints within 25 ps of
failing, by class (``make path-classes PRODUCT=lp PATHS_SLACK=25`` with the
parasitics of run lp-1):

=========  ======  =====================  ======  ===========
Scene      Check   Class                  Ends    Worst (ps)
=========  ======  =====================  ======  ===========
func SS    setup   rule bank              4       +19.2
func SS    setup   control                1       +21.1
func FF    hold    capture bus            709     +12.9
func FF    hold    lane pipeline          3,208   +17.0
func FF    hold    control                688     +18.1
func FF    hold    rule bank              1,242   +19.6
func FF    hold    SRAM inputs            23      +19.8
shift FF   hold    ports                  306     +16.4
=========  ======  =====================  ======  ===========

The setup paths nearest failing are the rule bank's, as in release 2.0; no
path of the pattern tables, the assemblers or the loader lies within 25 ps.

2.4 RTL freeze and outline
--------------------------

With placed timing within about 5% of the period and the first pass signed
off, LP's RTL is frozen at commit cb7f61c. Its die of 248.832 x 155.520 um
(38,698.4 um2) and core of 244.512 x 151.200 um stand as fixed numbers in
``flow/settings_lp.tcl``, which the floorplan check holds, and are to join
LP's limits.

2.5 Open
--------

* ``check-clocks`` at FF (section 2.2).
* The flow's own final report reads -27.6 ps on scan inputs of register file
  flops under its constraints that leave ``scan_en`` free; no signed-off mode
  times these paths.
* Power is 1.9 mW above release 2.0's, against a plan of 2 mW below.
* No hand-off views are made for LP yet.

The picture of run lp-1's routed layout (``make picture-final PRODUCT=lp``)
is ``doc/lp_layout.png`` at commit afefc52; the file now holds LP's release
run 2.1.
