.. ============================================================================
.. release_1_1.rst - release run of frltx 1.1
.. ============================================================================

=======================
FRLTX run: release 1.1
=======================

Release 1.1 is commit ce88a59. Its block may be placed in R0 and in MY, and
its timing models are held to the block on every boundary arc at SS, TT and
FF. The release run started from a fresh clone of that commit with
``build/`` on an empty folder and ran::

    make release THREADS=8

which rebuilds the block from the RTL to the GDS (``make flow``), runs the
project's own checks with their negative cases and the hand-off views, and
then runs the whole sign-off command with its release bars::

    signoff run signoff/frltx.toml -D build=build/flow -j 8 --release --out build/signoff/frltx

The run took 40 minutes on 8 cores: the layout to the GDS, the project's
checks and the hand-off views with their negative cases 9.4 minutes, and
the sign-off command 31 minutes. The routed
DEF is bit for bit the one of the sixth pass (signoff_sixth_pass.rst). The
sign-off command (version 1.6d) ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 284 s
    PASS  clocks       22 of 22 items passed, 1279 s
    PASS  ir           2 of 2 items passed, 1355 s
    PASS  drc          3 of 3 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1847 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending, and the record check compared every main figure with
``runs/signoff.csv``, the record of release 1.0. The checks that did not
apply are the frozen-layout check (the configuration freezes nothing),
antennas (the kit has no antenna rules), rebuilt views (none is committed),
levels (no hardened block) and faults (no project fault is listed).

1. Attempts before the release run
==================================

Two earlier attempts did not become the release run.

- From a fresh clone of 2a07b2c the run stopped at the project's scan
  capture check after 4.8 minutes: the reg domain captured no new value
  under the load of seed 1, so the check took the pulse for lost. Its 85
  flops hold their value with the register port's inputs tied low, and the
  new chain order gave its one synchronizer pair equal values; seed 2
  captured one flop. The check now draws new loads until every domain has
  captured a new value, up to 16 draws, and checks every draw (cf691b9).
  Its negative case holds reg_clk low behind the port buffer and fails
  after 16 draws.
- The run of cf691b9 was stopped during the sign-off command, to make the
  hand-off check fail on an output that misses with the plain constraints
  alone (ce88a59).

A first run of ce88a59, in a clone without the locked limits beside it,
gave the same figures and ``SIGNOFF PASS`` with 28 checks passed, the lock
check not applying. The release run was made again with the locked limits
in place, so that the lock check compared them.

2. Figures
==========

The main figures of the run are given in the following table, beside those
of release 1.0.

=====================================  ====================  ====================
Figure                                 Release 1.0           Release 1.1
=====================================  ====================  ====================
Setup slack, func, SS                  +48.7 ps              +46.0 ps
Setup slack, shift, SS                 +105.3 ps             +297.1 ps
Hold slack, worst (FF, both modes)     +13.2 ps              +14.7 ps
core_clk skew, SS                      31.3 ps               31.1 ps
Static drop, VDD and VSS               2.53 %, 2.46 %        2.61 %, 2.54 %
Power, workload at TT                  148.1 mW              148.6 mW
Standard-cell area                     11,927 um2            11,910 um2
Placed cells (taps and SRAMs aside)    80,981                80,890
Synthesized cells                      68,812                68,812
Die area                               33,510 um2            33,510 um2
Wire length                            546,021 um            551,507 um
Mutants caught                         28 of 30, 17 of 20    28 of 30, 17 of 20
Line and branch coverage               99.6 %, 99.6 %        99.6 %, 99.6 %
=====================================  ====================  ====================

The project's own checks in the same run passed: the floorplan check with
1158 north and south pins on M7, the region density, the clock report at
SS, TT and FF with every SRAM pin inside the registers' spread, the trunk,
hold share (3.61%), SLVT share (0%) and utilization (66.9%) checks, the
four-state reset simulation, the chain flush, the capture of every domain
(two draws), the hand-off check with the abstract placed in R0 and MY, the
plain constraints timed at every corner and every model arc held to the
block, and every negative case of these checks.

What rests on estimates or was not judged: the SRAM timing and power come
from typical-only views, one RC model serves every corner, and the DRC deck
judged 72 of the die's 360 windows.
