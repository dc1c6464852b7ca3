.. ============================================================================
.. release_1_4.rst - release run of frltx 1.4
.. ============================================================================

=======================
FRLTX run: release 1.4
=======================

Release 1.4 is commit 8cf6f6f. Design revision 2 adds ``STATUS.rearmed`` and
reads 2 in ``CONFIG[15:12]``, made in the metal and via layers of release
1.3 on eight of its spare cells (Release 1.4: revision 2 as a metal-only
ECO, section 1). The release run started from a fresh clone of that commit,
with the locked limits beside it and ``build/`` on an empty folder, and
ran::

    make release THREADS=8

which builds release 1.2's layout (``make flow``), the ECO of release 1.3 on
it (``make eco``) and revision 2 on that (``make rev2``), runs the project's
checks on revision 2's layout with their negative cases, the model's tests,
the timed re-arm run, the hand-off views with their check, the mask
comparison with its negative case and the picture of the spares, then the
whole sign-off command with its release bars::

    signoff run signoff/frltx_rev2.toml -D build=build/flow -j 8 --release --out build/signoff/frltx_rev2

and the SRAM gate check on the sign-off's workload. The run took 64 minutes
on 8 cores: the three layouts to their GDS 8 minutes, the project's checks,
hand-off views, masks and picture 14 minutes, and the sign-off command 42
minutes. A CI dry run of bb8c039 ran beside it for its first 22 minutes.
The DEF of release 1.2, of release 1.3 and of revision 2 are bit for bit
those of the runs flow-7, eco-12 and rev2-1. The sign-off command (version
1.6d) ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 233 s
    PASS  slack        42 of 42 items passed, 818 s
    PASS  power        8 of 8 items passed, 868 s
    PASS  clocks       22 of 22 items passed, 1640 s
    PASS  drc          3 of 3 items passed, 1827 s
    PASS  mutants      2 of 2 items passed, 2294 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing of revision 2's configuration was pending. The goals check gave::

    goals cells_added pass 0 (at most 0)
    goals cells_removed pass 0 (at most 0)
    goals cells_resized pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    goals nets_rerouted pass 23 (at most 60)
    goals power_mw pass 82.287 (at most 133.7)
    goals die_area_um2 pass 33510 (at most 33511)

and the frozen check, whose start is release 1.3's DEF, found no change of
ports, pins, pin order, outline, base layers or clock tree but the spare
flop's clock pin that the configuration lists. The record check compared
every main figure with the row of run rev2-rec. The checks that did not
apply are antennas (the kit has no antenna rules), rebuilt views (none is
committed), levels (no hardened block) and faults (no project fault is
listed). The SRAM gate check ended::

    PASS  20 SRAM clock gates open only on the cycles that access their SRAM

A first release run, from a fresh clone of bb8c039, was stopped after 20
minutes in the project's checks, once run rev2-2 had shown that the record
check had no row for revision 2's configuration and so would fail. The row
was written by run rev2-rec, committed with 8cf6f6f, and the run above
started afresh from an empty folder.

The mask comparison of the same run ended::

    changed metal and via layers: 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing,
        30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing,
        55/0 V5 drawing, 60/0 M6 drawing, 65/0 V6 drawing, 70/0 M7 drawing
    changed base layers: none
    PASS: only metal and via layers differ

1. Figures
==========

The main figures of the run are given in the following table, beside those
of the release runs of 1.2 and of make signoff of release 1.3.

=====================================  ====================  ====================  ====================
Figure                                 Release 1.2           Release 1.3           Release 1.4
=====================================  ====================  ====================  ====================
Power, workload at TT                  82.2 mW               82.3 mW               82.3 mW
Setup slack, func, SS                  +35.2 ps              +35.0 ps              +35.0 ps
Setup slack, shift, SS                 +317.5 ps             +317.5 ps             +317.4 ps
Hold slack, worst (FF, both modes)     +9.7 ps               +14.5 ps              +14.5 ps
core_clk skew, SS (sign-off)           30.5 ps               30.6 ps               30.6 ps
Static drop, VDD and VSS               2.20 %, 2.13 %        2.20 %, 2.13 %        2.20 %, 2.13 %
Standard-cell area                     11,951 um2            12,078 um2            12,078 um2
Placed cells (taps and SRAMs aside)    81,494                82,543                82,543
Die area                               33,510 um2            33,510 um2            33,510 um2
Wire length                            544,730 um            549,143 um            549,330 um
Cells added, removed, moved            none (not an ECO)     1,092, 43, 0          0, 0, 0
Nets rerouted                          none (not an ECO)     1,157                 23
Mutants caught                         28 of 30, 17 of 20    28 of 30, 17 of 20    28 of 30, 17 of 20
Line and branch coverage               99.6 %, 99.6 %        99.6 %, 99.6 %        99.6 %, 99.6 %
=====================================  ====================  ====================  ====================

The project's own checks in the same run passed on revision 2's layout: the
floorplan check with every pin at its frozen place, the region density
(57.6, 17.2, 62.5 and 63.1% before repair), the clock report at SS, TT and
FF with every SRAM pin inside the registers' spread (core_clk 300.1 to
338.2 ps at SS over 12,961 sinks), the trunk, hold share (3.90%), SLVT
share (0%) and utilization (67.4%) checks, the four-state reset simulation
of the revision 2 RTL and of the netlist, the chain flush with chain 3 at
1,124 flops, the capture of every domain, the hand-off check with the
abstract placed in R0 and MY, the plain constraints timed at every corner
and every model arc held to the block, the timed re-arm run, the SRAM gate
check, and every negative case of these checks, the mask comparison's
among them.

What rests on estimates or was not judged: the SRAM timing and power come
from typical-only views, one RC model serves every corner, the DRC deck
judged 72 of the die's 360 windows, and the equivalence tool gives no
answer on revision 2's netlist, so equivalence rests on the sign-off's
equiv and rtl checks.
