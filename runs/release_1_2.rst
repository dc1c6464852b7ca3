.. ============================================================================
.. release_1_2.rst - release run of frltx 1.2
.. ============================================================================

=======================
FRLTX run: release 1.2
=======================

Release 1.2 is commit 104d751. Each SRAM is clocked through a clock gate
that its chip enable opens, which takes the block from 148.6 mW to 82.2 mW
on the workload at TT (power_recovery.rst), with every limit of release 1.1
held and every pin where release 1.1 has it. The release run started from a
fresh clone of that commit, with the locked limits beside it and ``build/``
on an empty folder, and ran::

    make release THREADS=8

which rebuilds the block from the RTL to the GDS (``make flow``), runs the
project's own checks with their negative cases and the hand-off views,
runs the whole sign-off command with its release bars::

    signoff run signoff/frltx.toml -D build=build/flow -j 8 --release --out build/signoff/frltx

and then the SRAM gate check on the sign-off's workload. The run took
40 minutes on 8 cores: the layout to the GDS, the project's checks and the
hand-off views with their negative cases 9.5 minutes, and the sign-off
command 30.4 minutes. A CI dry run of the same commit ran beside it for
its first 22 minutes. The routed DEF is bit for bit the one of run flow-7
(power_recovery.rst, section 4). The sign-off command (version 1.6d)
ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 379 s
    PASS  power        8 of 8 items passed, 932 s
    PASS  clocks       22 of 22 items passed, 1446 s
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  mutants      2 of 2 items passed, 1824 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending. The goals check held the power to the project's goal
of at most 133.7 mW, and the record check compared every main figure with
``runs/signoff.csv``, the record renewed by run flow-7. The checks that did
not apply are the frozen-layout check (the configuration freezes nothing),
antennas (the kit has no antenna rules), rebuilt views (none is
committed), levels (no hardened block) and faults (no project fault is
listed). The SRAM gate check ended::

    PASS  20 SRAM clock gates open only on the cycles that access their SRAM

1. Figures
==========

The main figures of the run are given in the following table, beside those
of release 1.1.

=====================================  ====================  ====================
Figure                                 Release 1.1           Release 1.2
=====================================  ====================  ====================
Power, workload at TT                  148.6 mW              82.2 mW
Setup slack, func, SS                  +46.0 ps              +35.2 ps
Setup slack, shift, SS                 +297.1 ps             +317.5 ps
Hold slack, worst (FF, both modes)     +14.7 ps              +9.7 ps
core_clk skew, SS                      31.1 ps               30.5 ps
Static drop, VDD and VSS               2.61 %, 2.54 %        2.20 %, 2.13 %
Standard-cell area                     11,910 um2            11,951 um2
Placed cells (taps and SRAMs aside)    80,890                81,494
Synthesized cells                      68,812                68,552
Die area                               33,510 um2            33,510 um2
Wire length                            551,507 um            544,730 um
Mutants caught                         28 of 30, 17 of 20    28 of 30, 17 of 20
Line and branch coverage               99.6 %, 99.6 %        99.6 %, 99.6 %
=====================================  ====================  ====================

The project's own checks in the same run passed: the floorplan check with
every west and east pin at its frozen place and every north and south pin
on M7, the region density, the clock report at SS, TT and FF with every
SRAM pin inside the registers' spread (core_clk 300.0 to 337.2 ps at SS),
the trunk, hold share (3.93%), SLVT share (0%) and utilization (67.0%)
checks, the four-state reset simulation, the chain flush, the capture of
every domain (one draw), the hand-off check with the abstract placed in R0
and MY, the plain constraints timed at every corner and every model arc
held to the block, the SRAM gate check, and every negative case of these
checks.

What rests on estimates or was not judged: the SRAM timing and power come
from typical-only views, and most of the power saved is clock energy that
these views charge on every edge; one RC model serves every corner, and
the DRC deck judged 72 of the die's 360 windows.
