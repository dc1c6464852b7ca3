.. ============================================================================
.. lp_closure.rst - closure of derivative LP, runs lp-2 and grade-3
.. ============================================================================

==============================================
Derivative LP: closure (runs lp-2 and grade-3)
==============================================

Run lp-1, LP's first full pass, ended **SIGNOFF PASS** but left four items
open: the clock report failed at FF on one SRAM, the flow's own final report
read -27.6 ps under its merged constraints, power came out 1.9 mW above
release 2.0's where the plan expected 2 mW below, and LP had no hand-off
views. This record gives the cause and the fix of each, the flow changes
that they took, and run lp-2, LP's closed layout. The flow is shared, so the
base design was laid out and signed off again with it (run grade-3). LP's
RTL stayed frozen at cb7f61c; no RTL, testbench or constraint changed.

1. SRAM clock pins at every corner
==================================

1.1 Cause
---------

The tree stage feeds each SRAM's clock gate from a copy of a nearby leaf
buffer, and chose the copy's feed, pad and drive and the gate's drive for
the middle of the core_clk registers' latency spread at the slow corner
alone. Lane 2's pattern table stands at the core's top edge, 45.9 um from
its nearest leaf; every choice there landed 37.5 ps early, and an RVT pad
brought it to 3.5 ps under the middle at SS. The pad, copy and gate scale
from SS to FF unlike the tree above them, and the routed pin came 2.1 ps
before the earliest register at FF (run lp-1).

Choosing against SS and FF together was not enough on its own. In trial
grade-t1 (the base design, the tree stage choosing for the most room at
SS, TT and FF on estimated wires, every SRAM with 13 ps of room) the routed
layout put three SRAM pins after the latest register at SS (+0.3, +2.3 and
+2.8 ps). Against the routed and extracted layout, the estimate after the
tree's repair placed the SRAM pins 10.2 to 18.0 ps late and the registers
11.8 ps late at the early end and 21.3 ps late at the late end, so the
SRAMs' place within the spread moved by up to a third of it from estimate
to routing. No estimate of the tree stage decides it.

1.2 Fix
-------

- The tree stage chooses each SRAM's feed, pad, copy and gate for the most
  room inside the registers' spread at SS and FF together. One query of
  the timer gives the slow corner's late arrival and the fast corner's
  early one, which the derates' ratio turns into its late one; three
  queries a try took the stage from under a minute to eight.
  A late pad may be any of six drives and thresholds.
- A new stage, the SRAM clock trim (``make trim``, ``flow/clock_trim.tcl``),
  runs between routing and fill. It extracts the routed layout, reads the
  SPEF at SS, TT and FF in one session, and gives each SRAM pin with less
  than 3 ps of room at some corner the copy and gate drives that give it
  the most room. The router then places the changed cells and routes their
  nets in detail, the layout is extracted again, and rounds go on while a
  pin is short of room. Its measure of every pin equals the clock report's.

1.3 Result
----------

The trim changed one SRAM of LP (``u_packet_table_2``, from 2.1 to 4.3 ps
of room) and two of the base design (``u_packet_table_1`` from 0.5 to
10.2 ps, ``u_pattern_table_1`` from -1.6 to 10.2 ps), with no router
violation. ``make check-clocks`` passes at SS, TT and FF on both products,
and ``make flow PRODUCT=lp`` runs to its end. The clock report of each
product is given in the following table.

==================================  ============  ============  ============
Figure, core_clk                    SS            TT            FF
==================================  ============  ============  ============
LP, registers (ps)                  318.9-359.0   236.5-269.1   191.7-219.5
LP, SRAM pins outside the spread    0 of 20       0 of 20       0 of 20
Base, registers (ps)                268.3-299.2   198.9-223.4   160.8-183.6
Base, SRAM pins outside the spread  0 of 20       0 of 20       0 of 20
==================================  ============  ============  ============

2. The flow's final report
==========================

Run lp-1's final report read -27.6 ps of setup at SS (-48.0 ps in all) on
the scan input of ``u_csr_regs.held_cycles[20]`` from ``scan_in[11]``, and
release 2.0's -18.7 ps on the table loader's. The report timed the merged
constraints, which leave ``scan_en`` free, on parasitics that the session
extracted for itself. Timed again on run lp-1's layout:

========================================================  ==============
Session, ``scan_in[11]`` to ``held_cycles[20]``, SS        Setup slack
========================================================  ==============
merged constraints, extraction inside the session          -27.6 ps
merged constraints, the same extraction read from SPEF     +18.2 ps
========================================================  ==============

The arrival differs by 51.9 ps between the two. The path exists in the
functional mode too, since the constraints time every scan input against
its chain's clock, and passes there. The figure was the report's own.

The final report now times the extracted layout under ``frltx_func.sdc``
and ``frltx_shift.sdc``, a session each with the SPEF read for every
corner, and under the merged constraints apart, which the repair stages
still use. ``scripts/final_timing.py`` prints the three and names every
endpoint that misses only under the merged constraints
(``final_timing.rpt``). On run lp-2 no endpoint misses in any of them:

=========  ======  ===========  ==========  ==========
Mode       Corner  Setup (ps)   Hold (ps)   Misses
=========  ======  ===========  ==========  ==========
func       SS      +30.4        +43.3       0
func       FF      +157.1       +14.3       0
shift      SS      +309.3       +43.3       0
shift      FF      +479.4       +12.8       0
merged     SS      +24.3        +43.3       0
merged     FF      +149.4       +5.7        0
=========  ======  ===========  ==========  ==========

The negative case of ``make negative-checks`` cuts the total off one slack
line of the shift report, and the summary then fails on the unread line.

3. Findings on the way
======================

- **Spare flops.** LP's 64 spare flops are placed as LVT ``SDFHx1``, but the
  repair after the tree turned all of them into RVT in run lp-1; the other
  spare gates, held by ``dont_touch`` from their placement, stayed LVT. The
  flops take ``dont_touch`` from the repair on (the tree builder must see
  them free), and run lp-2 has 64 LVT spare flops.
- **East clock pins.** The new order check of the hand-off views
  (``make handoff-order PRODUCT=lp``) failed on run lp-1's east edge:
  phy_clk and phy_rst_n stood at the middle of LP's taller edge, 5.4 um
  above their place in the base, and phy_clk lay above eight PHY data pins
  that lie above it in the base, so a chip's wires to either product would
  cross. LP's settings keep the base's heights (``east_clock_y``), and run
  lp-2 keeps the base's order on every edge. ``flow/lp_pins.txt`` is
  generated from run lp-2's abstract.
- **dma_clk pulse width in the SS model.** On run lp-1's views the
  functional SS model gave dma_clk a least pulse width 5.9 ps above the
  block's at an 80 ps input slew, over the 5 ps that the hand-off check
  allows. On run lp-2's views every arc of the six models lies within the
  check's bounds; the cause on lp-1 was not found.

4. Power and wire
=================

The breakdown of runs lp-1 and grade-2 by SRAMs, clock trees, signal nets
and units, the wire length by class of net and LP's congestion map are in
the run record of LP's power and wire. The plan's -2.0 mW for halved
pattern reads was 0.38 mW (the tables run on 4.9% of the cycles), and the
larger die adds 1.23 mW of clock tree and 0.85 mW on the capture bus. No
floorplan setting within the frozen outline and pins can be shown to save
more than about 0.1 mW, below the 1.0 mW that two layouts of one netlist
differ by, so none was taken.

5. Runs lp-2 and grade-3
========================

Runs lp-2 and grade-3 are the closed flow at commit 92f4fa6 (the
flow of 8a84b39, the hand-off checks of a504a9e), built side by side with
``make signoff PRODUCT=lp THREADS=7 SIGNOFF_FLAGS=--record`` and ``make
signoff THREADS=7 SIGNOFF_FLAGS=--record``: the layout and its checks, the
project's checks with their negative cases, the hand-off views with their
checks, the whole sign-off and the SRAM gate check, in 88 and 83 minutes.
Both ended **SIGNOFF PASS** with 28 checks passed and nothing pending, and
renewed their rows of ``runs/signoff.csv``::

    SIGNOFF PASS frltx_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frltx_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

LP's margins against run lp-1 are given in the following table.

========================================  ==============  ==============
Figure                                    Run lp-1        Run lp-2
========================================  ==============  ==============
Setup, func SS (sign-off, ps)             +20.9           +29.1
Setup, shift SS (sign-off, ps)            +174.1          +314.2
Hold, worst of both modes (ps)            +12.9 (FF)      +12.0 (shift FF)
Hold cells, share of cell area            4.41%           4.21%
SLVT share of cells                       8.97%           8.94%
core_clk insertion, SS (clock report)     350.8 ps        359.0 ps
core_clk skew, SS (sign-off / report)     33.0 / 36.1 ps  37.0 / 40.1 ps
SRAM pins outside the spread, SS/TT/FF    0 / 0 / 1       0 / 0 / 0
Static IR drop, worst rail                2.11%           2.19%
Power on the workload, TT                 86.4 mW         86.7 mW
Utilization (cells, taps, SRAMs)          67.07%          66.90%
Placed cells (with 768 spares)            85,950          85,826
Wire length                               680,305 um      672,008 um
Router and DRC violations                 0, 0            0, 0
Mutants (all, control), coverage          28/30, 17/20;   28/30, 17/20;
                                          99.6%, 99.6%    99.6%, 99.6%
========================================  ==============  ==============

Three figures fall, each within the spread between two layouts of one
netlist. Release run 2.0 and run grade-2 have the same cells and differ
only in names, and their core_clk insertion differs by 26.0 ps, their power
by 1.0 mW and their IR drop by 0.05 points.

- Hold falls by 0.9 ps. The worst hold endpoint of lp-2 is the scan input
  of ``u_resets.u_loader_dma_reset.reset_third`` from ``scan_in[5]`` in
  shift at FF, which repair takes to its 10 ps margin; lp-1's was a capture
  bus input at +12.9 ps.
- core_clk insertion rises by 8.2 ps, still 21 ps within the 380 ps of the
  specification. LP's east clock pins moved, and with them the placement
  from its first step on; the tree builder then built another tree. The
  base design, whose placement did not change, moved by 0.7 ps
  (298.5 to 299.2 ps).
- IR drop rises by 0.08 points, at a placement-dependent hot spot beside
  the capture band (15.4 mV at a placement buffer at (67.0, 17.6) um).

Power rises by 0.3 mW, within the 1.0 mW above, and every other figure
holds or improves.

6. Paths by class
=================

The endpoints within 25 ps of failing, by class, with each run's sign-off
parasitics (``make path-classes PRODUCT=lp PATHS_SLACK=25``), are given in
the following table, worst slack in ps.

=========  ======  =====================  =============  =============
Scene      Check   Class                  lp-1           lp-2
=========  ======  =====================  =============  =============
func SS    setup   rule bank              4, +19.2       none
func SS    setup   control                1, +21.1       none
func FF    hold    capture bus            709, +12.9     706, +14.2
func FF    hold    lane pipeline          3,208, +17.0   3,146, +18.6
func FF    hold    control                688, +18.1     664, +17.1
func FF    hold    rule bank              1,242, +19.6   1,272, +20.4
func FF    hold    SRAM inputs            23, +19.8      29, +21.4
func FF    hold    ports                  none           2, +23.2
func FF    hold    core_clk and dma_clk   none           1, +21.9
shift FF   hold    ports                  306, +16.4     93, +10.7
=========  ======  =====================  =============  =============

No setup path of LP lies within 25 ps of failing. The shift hold of the
ports is the nearest figure, at the repair's margin. The same table for run
grade-3 has no setup path within 25 ps either; its nearest hold figures are
the capture bus at +14.9 ps and the shift ports at +15.2 ps at FF.

7. Run grade-3, the base design
===============================

The shared flow changed the base design's trees, so its layout was signed
off again. Its figures against run grade-2 are given in the following table.

========================================  ==============  ==============
Figure                                    Run grade-2     Run grade-3
========================================  ==============  ==============
Setup, func SS (ps)                       +26.8           +48.2
Setup, shift SS (ps)                      +332.0          +325.3
Hold, FF (ps)                             +14.6           +14.9
core_clk insertion, SS (clock report)     298.5 ps        299.2 ps
core_clk skew, SS (sign-off / report)     39.2 / 30.8 ps  36.5 / 30.9 ps
SRAM clock copies trimmed                 (no trim)       2
Hold cells, share of cell area            4.17%           4.18%
SLVT share of cells                       7.08%           9.97%
Utilization (cells, taps, SRAMs)          66.93%          67.13%
Static IR drop, worst rail                2.30%           2.12%
Power on the workload, TT                 83.5 mW         83.7 mW
Placed cells (with 768 spares)            82,020          81,907
Wire length                               547,750 um      546,329 um
Mutants (all, control)                    28/30, 17/20    27/30, 17/20
========================================  ==============  ==============

The placement of grade-3 is grade-2's; the trees differ in the SRAM
copies, and repair took another way from there, with more SLVT and 21 ps
more setup slack. Every pin stands as in release 1.4 (1,575 of 1,575).
The mutant draw of grade-3 left a survivor that grade-2's set aside by rule
and redrew (``u_assembler_2.packet_read_q``'s reset condition stuck
inactive); the testbench is locked in this job, so it stays a listed
survivor.
