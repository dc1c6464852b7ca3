.. ============================================================================
.. grade_1500.rst - speed grade 1500, design revision 2 at 1.5 GHz
.. ============================================================================

==========================================
Speed grade 1500: revision 2 at 1.5 GHz
==========================================

Release 2.0 implements design revision 2, the function of release 1.4, from
synthesis to GDS with core_clk at 1.5 GHz (666.67 ps) and dma_clk at 750 MHz.
The other clocks, every other target and the slot of releases 1.0 to 1.4
stay: the die of 231.552 x 144.720 um, every pin on its edge, layer and
position, and the M9 straps. The limits are those of the grade
(``signoff/frltx_1500.limits.toml``), signed off by
``signoff/frltx_1500.toml``.

1. Plan
=======

The plan was written before the first layout run of the grade, from a timing
run of release 1.4's routed layout with the grade's constraints and from two
trial syntheses at the grade's period.

1.1 Release 1.4's layout at the grade's clocks
----------------------------------------------

Release 1.4's routed layout (release run 1.4, ``build/flow/rev2``) was timed
by the sign-off with the grade's constraints and no layout change
(``signoff run signoff/frltx_1500.toml --only slack,clocks``). Setup misses
at SS in functional mode only: -36.9 ps, 160 of 32,245 endpoints, -2.28 ns
in all. TT and FF meet setup by 98.6 and 150.0 ps, shift mode by 243 ps or
more, and hold holds at every corner (FF +14.5 ps in both modes, as at 1.35
GHz, since no hold check depends on the core period).

The failing endpoints were tabled by path class with
``scripts/path_classes.tcl`` (each mode and corner in a session of its own,
with the sign-off's parasitics) and ``scripts/path_classes.py``, which
``make path-classes`` runs. The timer
there reads 168 endpoints and -38.1 ps, within 1.2 ps of the sign-off.

==========================  =========  ========  =========
Class (func, SS, setup)     Endpoints  WNS (ps)  TNS (ps)
==========================  =========  ========  =========
Rule bank                   137        -30.2     -2,106.5
Lane pipeline               10         -38.1     -153.0
Control (counters, log)     16         -14.6     -68.2
SRAM inputs                 3          -8.8      -26.1
core_clk and dma_clk        2          -7.5      -8.1
SRAM read data              0          -         -
Capture bus, ports          0          -         -
==========================  =========  ========  =========

The worst path of each class shows where the time goes:

* Rule bank. ``position_match`` of rule 0 through an AND2 with 21 loads, an
  AND3 with 19 and a chain of eight AO and OA gates into ``win_mask[4]``:
  633 ps from clock to D, of which 86 ps is the clock-to-output of an LVT
  SDFHx2, and the capture flop is clocked 25 ps earlier than the launch flop
  after reconvergence.
* Lane pipeline. The scrambler's state loop, ``state_q[14]`` to
  ``state_q[0]``: an RVT SDFHx1 (102 ps to QN) and seven XOR and XNOR levels,
  six of them RVT. 667 ps from clock to D.
* SRAM inputs. ``u_assembler_0.hold_q`` to ``addr_in[1]`` of the packet table
  (fakeram7_256x32, setup 50 ps in its typical view with the 10% derate). Two
  hold pads (HB2xp67 and HB1xp67, 135 ps) stand on the path, since every
  SRAM input needs about 50 ps of hold.
* Control. The carry of a 32-bit lane character counter in the register
  file, an RVT flop into AND5 gates.
* core_clk and dma_clk. ``u_table_loader.write_toggle`` on dma_clk to the
  table's write data on core_clk, one core period between aligned edges.

1.2 Budgets at 666.67 ps
------------------------

The kit's SS figures at a 30 ps input slew were read from its Liberty
tables: the flop's clock to QN falling at 2.5 fF, each gate's first input
rising at 2 fF. SLVT is about a fifth faster than LVT, LVT about a quarter
faster than RVT, and the worst arcs of each gate keep these ratios.

=============================  =====  =====  =====
Cell, SS                       RVT    LVT    SLVT
=============================  =====  =====  =====
SDFHx1 clock to QN (ps)        98.7   72.0   56.2
XOR2x1 (ps)                    41.9   31.7   25.3
NAND2x1 (ps)                   32.5   26.5   22.6
AO221x1 (ps)                   55.3   42.9   35.7
=============================  =====  =====  =====

A register path at SS then has the budget below, with the 5% late derate in
the cell figures. The SRAM paths take the macro's figures in place of a
flop's: its access time of 218 ps with the 10% derate (240 ps), and its
setup of 50 ps, which takes no derate.

=====================  ======  ========  ========  ==========  ==========
Item (ps)              Flops   Rule      Lanes     SRAM input  SRAM read
=====================  ======  ========  ========  ==========  ==========
Period                 666.7   666.7     666.7     666.7       666.7
Uncertainty            20.0    20.0      20.0      20.0        20.0
Clock to output        75      75        75        75          240
Setup                  25      25        25        50          25
Skew after CRPR        10      25        10        45          10
Logic and wire         537     522       537       477         372
=====================  ======  ========  ========  ==========  ==========

The clock-to-output and setup figures assume LVT flops. An RVT launch flop
takes 96 to 112 ps and an RVT capture flop 30 to 35 ps of setup, which the
logic of its path must then give back. Paths between core_clk and dma_clk
share no clock path, so their launch and capture stand about 60 ps apart
and leave about 487 ps of logic and wire.

Release 1.4's worst paths used 547 ps (rule bank), 566 ps (scrambler) and
490 ps (SRAM address, with 135 ps of hold pads) of logic and wire after a
flop's output, so each class closes if its cells are made 3 to 15% faster,
the more where its flops stay RVT. That is within what LVT does for RVT
cells and SLVT for LVT cells, without a change of RTL or placement.

The plan was reviewed by a reviewer with no part in it. The findings (G1
to G14) and what covers each are in the design review, section 5. The text
above carries its corrections.

1.3 Measures
------------

* Synthesis at the grade's period with LVT, RVT and SLVT. With LVT and RVT
  alone the estimate missed the clock by 54 ps (67,816 cells); with SLVT as
  well it met it with 13 ps to spare (67,810 cells, the same area), and
  synthesis chose SLVT for 5.0% of the cells. Synthesis picks the threshold
  by delay and a leakage price; the SLVT cells stand on the late paths.
* Layout repair keeps every threshold free, so setup repair may swap a cell
  to SLVT where sizing and buffering do not close it. The SLVT share is
  checked on the final layout against the 28% limit (``make check-vt``); the
  plan is to stay under 15%.
* RTL retiming only for a class that no cell choice closes, with its timing
  report as the reason. None is planned.
* Placement and regions stay as in release 1.4: the outline, the control
  column, the capture band and the PHY strip.
* Clock trees as in release 1.4 (tree builder with a 40 ps skew bound,
  core_clk trunk on M6/M7, SRAM clock copies). No useful skew is planned;
  skew was 30.6 ps and insertion 338.2 ps at release 1.4, under 60 and 380.
* Hold repair at FF with a 10 ps margin, as before. SLVT goes to long paths,
  whose hold slack is large, so the hold pads should stay near release
  1.4's 3.9% of cell area, under the 7% budget.

1.4 Power, IR drop and pins
---------------------------

Release 1.4 used 82.29 mW on the workload at TT. Switching power follows the
core clock, so about 91 mW is expected, plus SLVT leakage, which is small at
TT. The goal is 133.7 mW. Static IR drop was 2.20% of VDD; scaled with the
current it comes to about 2.45%, under 3%.

Every pin keeps release 1.4's edge, layer and position, as the floorplan
places them from the frozen table. No port path failed in the timing run,
and the port budgets do not change in ns: ``axis_*`` keeps 0.6 ns on a
dma_clk of 1.33 ns, which leaves 0.73 ns inside.

1.5 Spares
----------

The main flow places release 1.3's 64 groups of spare cells after global
placement and the scan stitch (``flow/spares.tcl``): in each group a tie
cell, two INVx2, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an AO22x1,
a BUFx2 and an SDFHx1, every input tied low, the flop's clock too, on no
chain, named ``spare_REGION_N_KIND_M``. Groups go to the regions in
proportion to the cell area of their units, at the centres of their logic,
none in the capture band. The gates are kept from repair; the flop stays
free, since the tree builder stops on a flop that is kept.

2. Runs
=======

2.1 Run grade-1: the first layout of the grade
----------------------------------------------

The flow of commit 5f7a621 (``make flow``, 8 threads, 4 min 18 s from the
synthesis to the GDS and the layout checks): synthesis at 666.67 ps in three
thresholds, the floorplan, pins, grid and regions of release 1.4, the spare
groups after the scan stitch, the trees and repair as in release 1.4. Two
faults stopped the first try and were fixed before it: the tree script read
a clock on every register clock pin and met the spare flops, whose clock
pins are tied low, and the fill had no SLVT filler for rows beside SLVT
cells.

The flow's own reports along the way, on estimated wires up to the tree and
on extracted wires after routing, are given in the following table.

=================================  ==========  =========  =========
Stage                              Setup (ps)  TNS (ps)   Hold (ps)
=================================  ==========  =========  =========
Detailed placement                 -33.2       -78.4      -
Repair after the tree              +8.7        0          +5.1
Routing, repair on extraction      +6.0        0          +10.6
=================================  ==========  =========  =========

Routing ended with no router violation. The final stage's report under the
flow's constraints, which leave ``scan_en`` and ``test_mode`` free, reads
-18.7 ps on scan inputs of table loader registers timed on dma_clk. No
signed-off mode times those paths (func holds ``scan_en`` low, shift times
them on scan_clk), and the sign-off's slack check passes both modes.

The sign-off's timing on run grade-1 (``--only slack,electrical``) passed
every mode and corner: setup func SS +21.4 ps, TT +107.3, FF +149.7; shift SS
+373.3 ps; hold +12.8 ps at FF in both modes. The endpoints within 50 ps of
failing at SS in func are given by class in the following table, against
the failing ones of release 1.4's layout at the grade's clocks (section
1.1), from ``scripts/path_classes.tcl`` with the sign-off's parasitics.

==========================  ==================  ==================
Class (func, SS, setup)     Release 1.4         Run grade-1
                            ends < 0, WNS (ps)  ends < 50, worst
==========================  ==================  ==================
Rule bank                   137, -30.2          4, +16.7
Lane pipeline               10, -38.1           0
Control                     16, -14.6           9, +25.2
SRAM inputs                 3, -8.8             0
core_clk and dma_clk        2, -7.5             5, +20.4
Ports                       0                   5, +29.8
Capture bus                 0                   0
==========================  ==================  ==================

Each class closed without an RTL, placement or tree change: synthesis at the
grade's period with SLVT built the rule bank's compare and the scrambler
from faster cells, and the repair on the tree and the extracted wires did
the rest. The project's layout checks on run grade-1 are given in the
following table.

========================================  =========================================
Check                                     Run grade-1
========================================  =========================================
Clock trees at SS (``make check-clocks``) core_clk 41.1 ps skew, 324.5 ps insertion;
                                          dma_clk 10.7, 290.4; bus_clk 23.7, 257.6;
                                          phy_clk 5.1, 212.7; reg_clk 2.6, 170.0;
                                          every SRAM pin inside the registers'
                                          spread at SS, TT and FF
Trunk (``make check-trunk``)              pass, 83.9% of the ruled wire on M6/M7
Hold cells (``make check-hold``)          4.99% of the cell area (9,618 cells)
SLVT (``make check-vt``)                  10.31% of 83,923 cells
Utilization (``make check-utilization``)  67.48% of the core
Floorplan and regions                     pass; density 56.8, 17.2, 61.6, 62.9%
Scan flush and capture                    16 chains, 15,530 flops, pass
Reset check, RTL and netlist              pass, with both negative cases
Equivalence of the netlists with the RTL  EQUIVALENT (synthesis and layout)
Hand-off check, negative cases, pins      pass; 1,575 pins as release 1.4's
========================================  =========================================

3. Against release 1.4
======================

The figures of run grade-1 are given beside those of release run 1.4 in the
following table. Slacks, skew and area are the sign-off command's, the tree
figures those of ``make check-clocks`` at SS (late latency at every register
clock pin), power and IR drop the sign-off's with the workload at each
release's own core clock.

=====================================  ==========================  ==========================
Figure                                 Release 1.4 (1.35 GHz)      Grade 1500, run grade-1
=====================================  ==========================  ==========================
core_clk period                        740.75 ps                   666.67 ps
Setup WNS and TNS, func, SS            +35.0 ps, 0                 +21.4 ps, 0
Setup, shift, SS                       +317.4 ps                   +373.3 ps
Worst hold (FF, both modes)            +14.5 ps                    +12.8 ps
SLVT share of cells                    0%                          10.31%
Hold cells, share of cell area         3.90%                       4.99%
Synthesized cells                      67,595                      67,790
Placed cells (spares included)         82,543                      83,923
Placed instances                       85,312                      86,692
Standard-cell area                     12,078 um2                  12,108 um2
Utilization of the core                67.4%                       67.5%
Power, workload at TT                  82.3 mW                     84.5 mW
Static IR drop, VDD and VSS            2.20%, 2.13%                2.20%, 2.25%
core_clk skew (sign-off)               30.6 ps                     36.7 ps
core_clk, SS: insertion, spread        338.2 ps, 38.1 ps           324.5 ps, 41.1 ps
dma_clk, SS: insertion, spread         331.3 ps, 8.8 ps            290.4 ps, 10.7 ps
bus_clk, SS: insertion, spread         282.9 ps, 14.2 ps           257.6 ps, 23.7 ps
phy_clk, SS: insertion, spread         217.1 ps, 4.4 ps            212.7 ps, 5.1 ps
reg_clk, SS: insertion, spread         167.9 ps, 1.1 ps            170.0 ps, 2.6 ps
Wire length                            549,330 um                  550,420 um
=====================================  ==========================  ==========================

The trees came out shorter than release 1.4's from the same tree script;
the cause was not traced. The dma_clk tree is padded to the core registers
of the loader as before (9.5 ps apart at SS). What the grade gives up is
margin: 21 ps of
setup at SS against 35, and 1.7 ps of hold at FF, bought with 10% of the
cells in SLVT and a fifth more hold cells.

4. Release
==========

Release run 2.0 (``make release`` from a fresh clone of 3ba25e1, run record
of release 2.0) rebuilt the layout of run grade-1 bit for bit and ended
SIGNOFF PASS with 29 checks passed and nothing pending. No target of the
grade was missed, so nothing of it stands open in the sign-off's list.
