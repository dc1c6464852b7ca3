.. ============================================================================
.. lp_power_wire.rst - where LP's power and wire go against the base design
.. ============================================================================

==============================================
Derivative LP: power and wire against grade-2
==============================================

Run lp-1 of derivative LP draws 86.37 mW on the workload at TT, and run
grade-2 of the base design, built from the same sources with
``LONG_PATTERNS`` = 0, draws 83.47 mW. LP's plan expected about 2 mW less
than release 2.0's 84.5 mW and got 1.9 mW more. Release 2.0 and grade-2 have
the same netlist and differ by 1.0 mW from their layouts alone, so LP is
compared with grade-2 below, and its increase there is 2.90 mW. LP routes
680,305 um of wire against grade-2's 547,750 um (+24.2%) on a die 15.5%
larger.

1. Runs and method
==================

Every figure comes from the saved data of runs lp-1 and grade-2 (the flow's
``final.odb``, ``final.def``, ``cts.def`` and logs, and each sign-off's
``report.json``, ``power/`` and ``activity/``). The commands were::

    make power-breakdown PRODUCT=lp BUILD=build/lp POWER_SIGNOFF=<lp-1 sign-off> \
        POWER_BEFORE="<grade-2 sign-off> build/grade2/final.odb"
    make power-breakdown BUILD=build/grade2 POWER_SIGNOFF=<grade-2 sign-off>
    make wire-classes PRODUCT=lp BUILD=build/lp WIRE_SIGNOFF=<lp-1 sign-off>
    make wire-classes BUILD=build/grade2 WIRE_SIGNOFF=<grade-2 sign-off>
    make wire-classes-negative PRODUCT=lp BUILD=build/lp
    make congestion-picture PRODUCT=lp BUILD=<copy of lp-1's cts.def>

The power breakdown needed LP's limits file for the locked power of
``fakeram_256x128``, so ``make power-breakdown`` now takes the limits of the
product's sign-off configuration (``POWER_LIMITS``). It also splits the power
into SRAMs, clock trees, signal nets and cells, which it did not before. A
net's switching power is counted with the cell that drives it, so the clock
nets go with the tree cells. Both runs passed every check of the script,
among them the new one that the parts add up to the sign-off's total within
0.01 mW (lp-1: 27 s, grade-2: 27 s).

2. Power
========

The power of both runs by part is given in the following table, in mW.

=================================  =======  ======  ======
Part                               grade-2    lp-1  Change
=================================  =======  ======  ======
SRAMs (20), locked 2 mW included    49.204  48.821  -0.382
Clock trees, cells                   3.476   4.041  +0.564
Clock trees, nets                    5.640   6.304  +0.664
Clock trees, register clock pins    16.097  16.983  +0.886
Signal nets                          4.835   5.892  +1.058
Cells                                4.221   4.332  +0.111
Total                               83.472  86.373  +2.901
=================================  =======  ======  ======

The units whose power changed by more than 0.02 mW are listed below, in mW,
with the part of each unit's power that switches its nets.

=====================  =======  ======  ======  =============  ============
Unit                   grade-2    lp-1  Change  Nets, grade-2  Nets, lp-1
=====================  =======  ======  ======  =============  ============
Assemblers (4)           2.808   3.739  +0.931          0.229         0.290
Read and merge (4)       2.032   2.163  +0.130          0.238         0.339
Rule bank                1.682   1.751  +0.070          0.116         0.122
Sequencer                0.967   0.992  +0.025          0.084         0.099
Capture ranks            8.179   9.040  +0.861          3.052         3.898
Pattern tables (4)       1.320   0.937  -0.383          0.011         0.017
Clock-tree cells         9.116  10.345  +1.229          5.640         6.304
=====================  =======  ======  ======  =============  ============

Every other unit, the other SRAM kinds among them, stays within 0.02 mW.
The pattern tables' clock pins draw 0.784 mW in grade-2 and 0.399 mW in
lp-1. Their gated clock runs on 4.9% of the core_clk cycles in grade-2 and
on 2.5% in lp-1. The core_clk tree has 693 buffers in lp-1 against 573 in
grade-2 (8.137 against 6.962 mW) and 13,517 register sinks against 12,941.
The assemblers have 1,932 registers against 1,420, and 1,399 of them hold
their value in more than 99% of the cycles although they are clocked in
every one (538 in grade-2), with 2.356 mW of clock pins (0.926 mW).

3. Wire by class
================

``make wire-classes`` reads the routed wires of ``final.def`` and classes
every net by the units of its pins. A pin of a cell with a unit in its name
takes that unit: lane N (``u_lane_N``, ``u_assembler_N``, ``u_phy_fifo_N``
and its SRAMs ``u_pattern_table_N``, ``u_packet_table_N``,
``u_reencode_buffer_2N`` and ``2N+1``), the rule bank (``u_rule_bank``), the
control column (``u_sequencer``, ``u_table_loader``, ``u_csr_port``,
``u_csr_regs``, ``u_fault_log_logic``, ``u_resets``, the sequence table and
fault log SRAMs, and the west ports), the capture bus (``u_capture_pipe``
and the ``cap_`` and ``bus_`` ports) or the PHY strip (``u_phy_start`` and
the ``phy_`` ports). A pin of a cell without a unit in its name (a repair,
hold or port buffer, or top-level logic) stands for the named cells beyond
it: on a load, those its outputs reach, on the driver, those that reach its
inputs. Clock nets (``USE CLOCK``) are a class of their own, then any net
that touches the capture bus, then nets whose every load is a scan input or
enable. The total must equal the sign-off's ``wire_length_um`` to 0.01 um
and the router's log, which rounds to whole microns, to 1 um; otherwise the
target fails. It matched both exactly in both runs (680,304.837 um and
547,750.178 um). The negative case drops the M3 segments of the first nets
of the DEF, and the target then fails with::

    FAIL  total 680027.598 um against 680304.000 um of the router's log (within 1 um)

The wire length by class is given in the following table, in um, with the
switching power of each class's nets from the sign-off's instance file, in
mW.

============================  =======  =======  ========  ==========  =======
Class                         grade-2     lp-1    Change  grade-2 mW  lp-1 mW
============================  =======  =======  ========  ==========  =======
Within a lane                 100,387  139,155   +38,768       1.432    1.613
Rule bank to lanes              7,916   13,504    +5,588       0.003    0.028
Control column to lanes        37,468   62,978   +25,510       0.071    0.053
Between lanes                   1,090    2,451    +1,361       0.006    0.017
Within the rule bank          171,305  201,173   +29,868       0.110    0.111
Within the control column      68,043   69,655    +1,612       0.116    0.133
Control column and rule bank   11,641   11,999      +358       0.001    0.004
Lanes and PHY strip             4,273    3,950      -323       0.039    0.038
Capture bus                   100,165  121,712   +21,547       3.052    3.898
Scan                           18,606   21,960    +3,354       0.021    0.021
Clock                          26,416   31,324    +4,908       5.640    6.304
Other                             441      443        +2       0.000    0.000
Total                         547,750  680,305  +132,555      10.490   12.219
============================  =======  =======  ========  ==========  =======

The wire of the lanes, the rule bank and the control column grows by
103,000 um but switches only 0.22 mW more, because these nets toggle
rarely on the workload. Control column to lanes grows most for its size
(+68%, 25,146 um of it on M6 in lp-1 against 14,894 um), as the wires to the
far lanes pass the tall tables. The capture bus grows by 21.5% where its
band is only 7.5% taller. Its horizontal wire (M2, M4 and M6) doubles, from
12,302 um to 25,769 um. Timing-driven placement buffers the long
rank-to-rank wires with pairs of inverters, about 1,360 cells in lp-1
against 440 in grade-2, and the fences of the band keep about half of them
out of it, so the bits detour into the control column and the lane array.

4. Congestion
=============

The map below is a fresh global route of run lp-1's ``cts.def`` in OpenROAD
(``scripts/congestion_picture.tcl``, its heat map of routing congestion over
all layers), with the four pattern tables outlined and named. The SRAMs read
as full because they block M2 to M4.

.. image:: ../doc/lp_congestion.png

That route ends without overflow (0 on every layer; usage M2 30.5%, M3 41.3%,
M4 13.5%, M5 11.7%, M6 14.9%, M7 1.1%, 833,456 um). Of 78,180 gcells outside
the SRAMs, 46 are at 90% or more and 4 at 100%: 20 below
``u_pattern_table_3`` (x 150 to 170 um, y 60 to 70 um), 12 below
``u_pattern_table_2`` (x 100 to 120 um, y 60 to 70 um) and 14 at the north-west
corner of ``u_pattern_table_0`` beside the capture band (x 60 to 70 um, y 80
to 90 um). The row from y = 60 to 70 um across the lane array, the passage
between the tops of the south SRAMs and the feet of the north pattern
tables, averages 59% against 26 to 53% in the other rows.

The flow's own global route of run lp-1 (``route.log``) finds the same
places tightest: 119% of what detailed routing can fill at (68.4, 73.0) um
in the first route, beside the band at the middle rank, and 119% at
(107.2, 91.2) um over ``u_pattern_table_2`` after repair, with 3.1% of the
die above 100%. For grade-2 it reports 108% at its tightest and 0.1% of the
die above 100%. Detailed routing of lp-1 ended with no violation.

5. The plan's estimate
======================

The plan (first full pass, section 1.4) expected about 2.0 mW less for the
halved pattern reads and about 0.5 mW more for the 512 capture flops, which
is about 1.5 mW below release 2.0. The measured changes against grade-2 are
set against it below, in mW.

===================================  ======  ========  =========================================
Item                                 Plan    lp-1 vs   What the plan missed
                                             grade-2
===================================  ======  ========  =========================================
Pattern table reads                  -2.0     -0.382   the tables are enabled on 4.9% of the
                                                       cycles, not on one in four in every lane
Capture registers, clock pins        +0.5     +0.851   1.66 uW a flop, clocked every cycle
                                                       while holding their value
Other register clock pins               0     +0.035
Clock tree cells and nets               0     +1.228   120 more buffers on the larger die
Capture bus nets                        0     +0.846   taller band and buffers outside it
Other signal nets                       0     +0.212   longer lane and rule bank wires
Cells                                   0     +0.111
Total                                -1.5     +2.901
===================================  ======  ========  =========================================

The plan scaled the pattern tables' read energy (2.69 pJ a read) with a read
in every fourth cycle of every lane all the time, 4.0 mW, and halved it.
Pattern segments take about a fifth of the workload, and the gated table
clocks draw 0.78 mW in grade-2, so halving them saves 0.38 mW. Of the 2 mW
the plan took off, 1.6 mW was never there. The capture registers cost 0.35
mW more than planned. The plan counted nothing for the larger die, which
adds 1.23 mW in the clock tree and 1.06 mW in signal nets, 0.85 mW of it on
the capture bus, whose bits toggle in about half of the bus_clk cycles.

6. Measures
===========

6.1 Floorplan settings
----------------------

The order of a lane's SRAM pairs, the place of a unit and the passages past
the tall tables act on the classes within a lane, rule bank to lanes,
control column to lanes and between lanes. Their switching power grew by
0.20 mW from grade-2 to lp-1 in all, 0.18 mW of it within the lanes, and
the three classes between units switch 0.10 mW together in lp-1. A change
that took back all of the growth between units would save about 0.02 mW,
and half of the growth within the lanes about 0.09 mW. This is far below
the 1.0 mW that release 2.0 and grade-2 differ by with the same netlist, so
no such change can be shown to pay, and none was tried.

6.2 Capture bus buffers in the band
-----------------------------------

The capture bus holds the largest growth that a layout setting can reach.
In trial lp-band the flow of run lp-1 was run again from detailed placement
with one change in ``flow/detail_place.tcl``: each placement buffer
(``rebuffer*``) whose nets reach capture cells and other such buffers alone
joins the ``capture_spine`` fence before detailed placement (703 cells).
It ran ``make place`` and then the clock tree stage with 4 threads, and
``make power-estimate POWER_STAGE=cts`` with the activity of run lp-1. The
same estimate on lp-1's own ``cts.odb`` is the reference.

=====================================  ===========  ===========
Figure, clock tree stage               lp-1         lp-band
=====================================  ===========  ===========
Workload power estimate (mW)           86.85        86.61
Standard cells in it (mW)              38.03        37.79
Capture buffer pins outside the band   1,436        288
Worst setup slack at placement (ps)    -38.4        -43.6
Worst setup slack after repair (ps)    +2.1         +7.5
Worst hold slack before routing (ps)   -3.7         -5.7
Hold TNS before routing (ps)           -13.0        -48.8
Hold buffers inserted                  3,264        3,082
Design area (um2)                      24,453       24,379
=====================================  ===========  ===========

The estimate falls by 0.24 mW, as expected from the shorter capture
detours, with fewer hold buffers and less area. Repair inserted 1,214
buffers for setup in lp-band against 17 in lp-1, and the hold at FF,
the SLVT share and the clock insertion were not measured, because the trial
was not routed or signed off. The gain lies within the spread between two
layouts of one netlist.

6.3 Recommendation
------------------

No change to ``flow/settings_lp.tcl`` is proposed: the figures above show
that no floorplan setting pays. The capture buffer fence of trial lp-band
is the one candidate, worth about 0.2 mW at the clock tree stage. It is a
change of the flow script shared with the base design, and it should only
be adopted after a routed LP run and a sign-off keep setup at func SS
(+20.9 ps), hold at FF (+12.9 ps), hold cells (4.41%), SLVT (8.97%),
core_clk insertion (350.8 ps) and IR drop (2.11%). The larger lever is the
assemblers' capture registers, 1,399 registers clocked in every cycle while
holding their value (2.36 mW of clock pins in lp-1), which is an RTL matter
outside this study.

7. Not run or not checked
=========================

- Trial lp-band was not routed or signed off, and was not run on the base
  design. Its figures are estimates on placement wires at TT.
- The congestion map is OpenROAD's global route, not the flow router's,
  whose usage by layer differs (the flow's route of lp-1 puts 24.2% on M6
  and 16.0% on M7). The peaks agree in place.
- The SRAM figures rest on typical-only fakeram views and are estimates.
- The class of a net through unnamed cells is a rule of the script, and
  top-level logic can join units that are not directly connected.
