.. ============================================================================
.. release_2_1.rst - release run of frltx 2.1, base design and derivative LP
.. ============================================================================

=======================
FRLTX run: release 2.1
=======================

Release 2.1 is commit 149d7a5 and releases both products of design revision
2 at speed grade 1500: the base design in the slot of releases 1.0 to 2.0,
and derivative LP with 128-bit pattern words in its own outline. The
release runs started from a fresh clone of that commit, with ``build/`` a
link to an empty folder and the lock's folder beside the clone, and ran side
by side on the machine's 15 cores::

    make release THREADS=7
    make release PRODUCT=lp THREADS=7

Each builds its product's layout from synthesis to the GDS with the clock
report at SS, TT and FF, the trunk, hold, SLVT and utilization checks, runs
the project's checks on it with their negative cases (floorplan, region
density, the final report's reader, the reset check on the RTL and on the
netlist, scan flush and capture, the equivalence check of both netlists
with its negative case, the timed re-arm runs, every run of the product's
bench at the grade's clocks, and for the base design the workload and
crossing runs at the grade's clocks and the model's tests), builds the
hand-off views with their check, negative cases and pin comparison (the
base design's pins against release 1.4's, LP's against ``flow/lp_pins.txt``
and the base slot's order on every edge), draws the picture, runs the whole
sign-off command with its release bars::

    signoff run signoff/frltx_1500.toml -D build=build/flow -j 7 --release --out build/signoff/frltx_1500
    signoff run signoff/frltx_lp.toml -D build=build/lp -j 7 --release --out build/signoff_lp/frltx_lp

and the SRAM gate check on the sign-off's workload.

1. Verdicts
===========

The base design's run took 87 minutes (the layout, the project's checks
and the views about 20, the sign-off command 67), LP's 94 (about 21 and
73), side by side with seven threads each. The sign-off command (version
1.6d) ended for the base design::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1117 s
    PASS  power        8 of 8 items passed, 1466 s
    PASS  ir           2 of 2 items passed, 2164 s
    PASS  clocks       22 of 22 items passed, 2545 s
    PASS  drc          3 of 3 items passed, 3049 s
    PASS  mutants      2 of 2 items passed, 3774 s
    PASS  gatesim      24 of 24 items passed, 4004 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and for LP::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 885 s
    PASS  power        8 of 8 items passed, 2227 s
    PASS  clocks       22 of 22 items passed, 2370 s
    PASS  ir           2 of 2 items passed, 3136 s
    PASS  drc          3 of 3 items passed, 3304 s
    PASS  mutants      2 of 2 items passed, 4009 s
    PASS  gatesim      24 of 24 items passed, 4352 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending in either. The goals checks gave::

    frltx_1500: bench lane characters 1000, PHY words 1000 (at least 1000 each),
                die_area_um2 33510 (at most 33511), power_mw 83.662 (at most 133.7)
    frltx_lp:   bench lane characters 1000, PHY words 1000 (at least 1000 each),
                die_area_um2 38698 (at most 38699), power_mw 86.654 (at most 133.7)

Each record check compared the run's main figures with its own row of
``runs/signoff.csv``. The checks that did not apply are the frozen check
(neither configuration freezes an earlier layout), antennas (the kit has
no antenna rules), rebuilt views (none is committed), levels (no hardened
block) and faults (no project fault is listed). The SRAM gate check ended
on both::

    PASS  20 SRAM clock gates open only on the cycles that access their SRAM

2. Identity with the closure runs
=================================

The synthesized netlists and the DEF of both products are byte for byte
those of runs grade-3 and lp-2 (``cmp`` of ``synth.v`` and ``final.def``),
which ``make signoff ... SIGNOFF_FLAGS=--record`` built at commit 92f4fa6
with the same thread count and whose figures are the rows of
``runs/signoff.csv`` that the record checks compared with. The GDS files
differ in their header's date alone.

3. Figures
==========

The main figures of the two runs are given in the following table, beside
those of release run 2.0.

=====================================  ==============  ==============  ==============
Figure                                 Release 2.0     2.1, base       2.1, LP
=====================================  ==============  ==============  ==============
Power, workload at TT                  84.5 mW         83.7 mW         86.7 mW
Setup slack, func, SS                  +21.4 ps        +48.2 ps        +29.1 ps
Setup slack, shift, SS                 +373.3 ps       +325.3 ps       +314.2 ps
Hold slack, worst (FF, both modes)     +12.8 ps        +14.9 ps        +12.0 ps
core_clk skew, SS (sign-off)           36.7 ps         36.5 ps         37.0 ps
core_clk insertion, SS (clock report)  324.5 ps        299.2 ps        359.0 ps
Static drop, VDD and VSS               2.20%, 2.25%    2.12%, 2.11%    2.19%, 1.93%
Standard-cell area                     12,108 um2      11,997 um2      12,497 um2
Placed cells (taps and SRAMs aside)    83,923          81,907          85,826
Die area                               33,510 um2      33,510 um2      38,698 um2
Wire length                            550,420 um      546,329 um      672,008 um
Hold cells, SLVT share                 4.99%, 10.31%   4.18%, 9.97%    4.21%, 8.94%
Mutants caught                         28/30, 17/20    27/30, 17/20    28/30, 17/20
Line and branch coverage               99.6%, 99.6%    99.6%, 99.6%    99.6%, 99.6%
=====================================  ==============  ==============  ==============

The base design's mutant draw left three survivors of all logic, where
release 2.0's and LP's left two: the third (number 28) holds the reset
condition of ``u_assembler_2.packet_read_q`` inactive, and run grade-2's
draw had set the same mutant aside by rule. The testbench is locked in
this release, so it stays a listed survivor.

4. Project checks
=================

The project's own checks in the same runs passed on both layouts: the
floorplan check (frozen outline, every west and east pin at its frozen
place; LP with its own outline), the region density (base 60.1, 19.4, 63.7
and 64.4%; LP 57.3, 18.5, 60.8 and 60.8% before repair), the clock report
at SS, TT and FF with every SRAM clock pin inside the registers' spread
(base core_clk 268.3 to 299.2 ps at SS over 12,961 sinks, LP 318.9 to
359.0 ps over 13,537), the trunk, hold share, SLVT share and utilization
(67.13% and 66.90%) checks, the final report's reader with no endpoint
missed under any constraints, the four-state reset simulation of the RTL
and of the routed netlist, the chain flush of 16 chains (15,530 and 16,107
flops) and the capture of every domain, the equivalence tool (EQUIVALENT on
the synthesized and the routed netlist, NOT-EQUIVALENT on a netlist with one
gate changed), the timed re-arm runs (base at 0.74075 and 0.66667 ns, LP at
0.66667 ns), every run of the product's bench at the grade's clocks (17 on
each product) and for the base design the workload and crossing runs and
the model's tests, the hand-off check of each product (the abstract placed
in R0 and MY, the plain constraints timed at every corner, every model arc
held to the block), every pin of the base design's abstract as in release
1.4 (1,575), every pin of LP's as ``flow/lp_pins.txt`` and in release 2.0's
order on every edge, the SRAM gate check, and every negative case of these
checks.

5. Not judged or estimated
==========================

The SRAM timing, power, IR drop and clock pin loads come from typical-only
views, one RC model serves every corner, and the DRC deck judged 72 of the
base die's 360 windows and 80 of LP's 400. The plain shift constraints
leave the scan flops' SI inputs unconstrained in a stand-alone OpenSTA
session, which the layout tool times (design review, section 8, V2), and
the models' reset arcs count the clock insertion that the constraints'
bound ignores (V1). The README lists every open item.
