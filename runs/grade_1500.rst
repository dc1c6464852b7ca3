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
with the sign-off's parasitics) and ``scripts/path_classes.py``. The timer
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
the cell figures. The SRAM paths take the macro's setup or access time, with
its 10% derate, in place of a flop's.

=====================  ======  ========  ========  ==========  ==========
Item (ps)              Flops   Rule      Lanes     SRAM input  SRAM read
=====================  ======  ========  ========  ==========  ==========
Period                 666.7   666.7     666.7     666.7       666.7
Uncertainty            20.0    20.0      20.0      20.0        20.0
Clock to output        75      75        75        75          access
Setup                  25      25        25        50          25
Skew after CRPR        10      25        10        45          10
Logic and wire         537     522       537       477         rest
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
