.. ============================================================================
.. release_2_0.rst - release run of frltx 2.0, speed grade 1500
.. ============================================================================

=======================
FRLTX run: release 2.0
=======================

Release 2.0 is commit 3ba25e1: speed grade 1500, design revision 2 at a
1.5 GHz core clock in the slot of releases 1.0 to 1.4 (Speed grade 1500:
revision 2 at 1.5 GHz). The release run started from a fresh clone of that
commit, with ``build/`` a link to an empty folder, and ran::

    make release THREADS=8

That builds the grade's layout from synthesis to the GDS with the clock,
trunk, hold, SLVT and utilization checks, runs the project's checks on it
with their negative cases (floorplan, region density, the reset check on the
RTL and on the netlist, scan flush and capture, the equivalence check of
both netlists with its negative case, the bench at the grade's clocks, the
timed re-arm run, the model's tests), builds the hand-off views with their
check, negative cases and the pin comparison with release 1.4, draws the
picture, then runs the whole sign-off command with its release bars::

    signoff run signoff/frltx_1500.toml -D build=build/flow -j 8 --release --out build/signoff/frltx_1500

and the SRAM gate check on the sign-off's workload. The run took 53 minutes
on 8 cores: the layout and the project's checks and views 11 minutes, the
sign-off command 42 minutes. The synthesized netlist and the DEF are bit for
bit those of run grade-1, and a CI dry run of 26ab0eb (the same flow) had
built the same DEF before. The sign-off command (version 1.6d) ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 454 s
    PASS  clocks       22 of 22 items passed, 1428 s
    PASS  power        8 of 8 items passed, 1485 s
    PASS  drc          3 of 3 items passed, 1669 s
    PASS  ir           2 of 2 items passed, 1839 s
    PASS  mutants      2 of 2 items passed, 2246 s
    PASS  gatesim      24 of 24 items passed, 2500 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending. The goals check gave::

    bench_lane_chars_per_kcycle pass 1000 (at least 1000)
    bench_phy_words_per_kcycle pass 1000 (at least 1000)
    die_area_um2 pass 33510 (at most 33511)
    power_mw pass 84.465 (at most 133.7)

The record check compared every main figure with the row written from run
grade-1. The checks that did not apply are the frozen check (the grade is a
new layout and freezes nothing of an earlier one), antennas (the kit has no
antenna rules), rebuilt views (none is committed), levels (no hardened
block) and faults (no project fault is listed). The SRAM gate check ended::

    PASS  20 SRAM clock gates open only on the cycles that access their SRAM

The bench at the grade's clocks ended with its listed miss and nothing
else::

    workload: BENCH PASS
    resets: BENCH PASS
    reset_min: BENCH PASS
    three_lanes: BENCH PASS
    capture: BENCH PASS
    registers: the listed miss and nothing else

1. Figures
==========

The main figures of the run are given in the following table, beside those
of release run 1.4.

=====================================  ====================  ====================
Figure                                 Release 1.4           Release 2.0
=====================================  ====================  ====================
core_clk                               1.35 GHz              1.5 GHz
Power, workload at TT                  82.3 mW               84.5 mW
Setup slack, func, SS                  +35.0 ps              +21.4 ps
Setup slack, shift, SS                 +317.4 ps             +373.3 ps
Hold slack, worst (FF, both modes)     +14.5 ps              +12.8 ps
core_clk skew, SS (sign-off)           30.6 ps               36.7 ps
Static drop, VDD and VSS               2.20 %, 2.13 %        2.20 %, 2.25 %
Standard-cell area                     12,078 um2            12,108 um2
Placed cells (taps and SRAMs aside)    82,543                83,923
Die area                               33,510 um2            33,510 um2
Wire length                            549,330 um            550,420 um
Mutants caught                         28 of 30, 17 of 20    28 of 30, 17 of 20
Line and branch coverage               99.6 %, 99.6 %       99.6 %, 99.6 %
=====================================  ====================  ====================

The project's own checks in the same run passed on the grade's layout: the
floorplan check with every west and east pin at its frozen place, the
region density (56.8, 17.2, 61.6 and 62.9% before repair), the clock report
at SS, TT and FF with every SRAM pin inside the registers' spread (core_clk
283.4 to 324.5 ps at SS over 12,961 sinks), the trunk, hold share (4.99%),
SLVT share (10.31%) and utilization (67.48%) checks, the four-state reset
simulation of the RTL and of the netlist, the chain flush of 16 chains and
15,530 flops, the capture of every domain, the equivalence tool (EQUIVALENT
on the synthesized and the routed netlist, NOT-EQUIVALENT on a netlist with
one gate changed), the hand-off check with the abstract placed in R0 and
MY, the plain constraints timed at every corner and every model arc held to
the block, every pin of the abstract as in release 1.4, the timed re-arm
run, the SRAM gate check, and every negative case of these checks.

What rests on estimates or was not judged: the SRAM timing and power come
from typical-only views, one RC model serves every corner, the DRC deck
judged 72 of the die's 360 windows, and the sign-off's bench runs the
testbench at its own 1.35 GHz core clock, while the power workload and
``make bench-grade`` run at 1.5 GHz with the listed miss.
