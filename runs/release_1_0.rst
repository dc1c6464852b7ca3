.. ============================================================================
.. release_1_0.rst - release run of frltx 1.0
.. ============================================================================

===============================
FRLTX run: release 1.0
===============================

Release 1.0 is commit 2e3158f. The release run started from a fresh clone
of that commit with ``build/`` on an empty folder and ran::

    make release THREADS=8

which rebuilds the block from the RTL to the GDS (``make flow``), runs the
project's own checks with their negative cases and the hand-off views, and
then runs the whole sign-off command with its release bars::

    signoff run signoff/frltx.toml -D build=build/flow -j 8 --release --out build/signoff/frltx

The run took 33 minutes on 8 cores: synthesis 4 s, the layout to the GDS
under 3 minutes, the project's checks and the hand-off views 3 minutes, and
the sign-off command 27 minutes. The synthesized netlist and the routed DEF
are bit for bit those of the builds in signoff_fifth_pass.rst. The
sign-off command (version 1.6d) ended::

    PASS  slack        42 of 42 items passed, 217 s
    PASS  clocks       22 of 22 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1351 s
    PASS  gatesim      24 of 24 items passed, 1514 s
    PASS  mutants      2 of 2 items passed, 1626 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending, and the record check compared every main figure with
``runs/signoff.csv``. The checks that did not apply are the frozen-layout
check (the configuration freezes nothing), antennas (the kit has no antenna
rules), rebuilt views (none is committed), levels (no hardened block) and
faults (no project fault is listed).

Figures
=======

The main figures of the run are given in the following table.

=====================================  ===================================
Figure                                 Release run
=====================================  ===================================
Setup slack, func, SS                  +48.7 ps
Setup slack, shift, SS                 +105.3 ps
Hold slack, worst (FF, both modes)     +13.2 ps
core_clk skew, SS                      31.3 ps (limit 60 ps)
Static drop, VDD and VSS               2.53 %, 2.46 % (limit 3 %)
Power, workload at TT                  148.1 mW
Standard-cell area                     11,927 um2
Placed cells (taps and SRAMs aside)    80,981
Synthesized cells                      68,812
Die area                               33,510 um2 (goal at most 33,511)
Wire length                            546,021 um
Mutants caught                         28 of 30, 17 of 20
Line and branch coverage               99.6 %, 99.6 %
=====================================  ===================================

The project's own checks in the same run passed: the clock report at SS,
TT and FF with every SRAM pin inside the registers' spread, the trunk, hold
share (3.78%), SLVT share (0%) and utilization (66.9%) checks, the floorplan
check and the region density, the four-state reset simulation, the chain
flush and capture of all sixteen chains, the hand-off view check, and every
negative case of these checks.

What rests on estimates or was not judged: the SRAM timing and power come
from typical-only views, one RC model serves every corner, and the DRC deck
judged 72 of the die's 360 windows.
