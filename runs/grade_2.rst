.. ============================================================================
.. grade_2.rst - base design laid out and signed off again, run grade-2
.. ============================================================================

==========================================
Run grade-2: the base design at LP's head
==========================================

Release 2.0 stays the released design. The sources that build derivative LP
also build the base design with ``LONG_PATTERNS`` = 0, and the base design
at this head was laid out and signed off again, because its netlist is no
longer bit for bit release run 2.0's.

1. Cause
========

The parameter chooses the pattern table macro, which takes a generate block
in the pattern table wrapper (``frltx_sram_pattern``). Synthesis keeps the
base design's cells one for one: the flat cell report of the head's base
netlist equals release run 2.0's line for line. The made-up net names inside
a kept module carry that module's path, and the macros now stand at
``u_pattern_table_N.g_macro.u_macro``, so names in the four wrappers differ.
With other names the placement differs from its first step on, and so
does every later stage. The constraints' SRAM derates, now one wildcard over
every fakeram, time the same cells.

2. Run
======

Run grade-2 is the base design at commit 0086c75's sources (RTL cb7f61c,
flow f0ed8bd): ``make gds`` (3 min 18 s on 8 threads), the project's checks,
the hand-off views with their checks, then ``signoff run
signoff/frltx_1500.toml -D build=build/flow --record`` (67 min on 8 threads,
beside a CI run). It ended **SIGNOFF PASS** with 28 checks passed and
nothing pending, and renewed the grade's row of ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 1008 s
    PASS  mutants      2 of 2 items passed, 3122 s
    SIGNOFF PASS frltx_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the following table against release run 2.0.

========================================  ==================  ==================
Figure                                    Release run 2.0     Run grade-2
========================================  ==================  ==================
Synthesized cells (sign-off's count)      67,790              67,790
Placed cells (with 768 spares)            83,923              82,020
Setup, func SS (ps)                       +21.4               +26.8
Setup, shift SS (ps)                      +373.3              +332.0
Hold, FF (ps)                             +12.8               +14.6
core_clk skew, SS (sign-off, ps)          36.7                39.2
core_clk insertion, SS (clock report, ps) 324.5               298.5
Hold cells, share of cell area            4.99%               4.17%
SLVT share of cells                       10.31%              7.08%
Utilization (cells, taps, SRAMs)          67.48%              66.93%
Power on the workload, TT (mW)            84.5                83.5
Static IR drop, worst rail                2.25%               2.30%
Wire length (um)                          550,420             547,750
Router and DRC violations                 0                   0
Mutants (all, control)                    28/30, 17/20        28/30, 17/20
Line and branch coverage                  99.6%, 99.6%        99.6%, 99.6%
========================================  ==================  ==================

The sign-off bench now runs core_clk at the grade's 666.67 ps with the
re-arm windows taken from the clock periods, where release run 2.0 ran the
locked bench at 1.35 GHz.

3. Project checks
=================

Every project check passes on grade-2's layout: floorplan (frozen outline,
regions 57.0, 17.2, 61.6 and 62.7% before repair), clock report at SS, TT
and FF (core_clk 30.8 ps of spread and 298.5 ps of insertion at SS, every
SRAM pin inside the registers' spread), trunk, hold cells, SLVT, utilization,
scan flush and capture (16 chains, 15,530 flops), the reset check on the RTL
and the routed netlist, equivalence of the synthesized and routed netlists
with the RTL, the SRAM gate check on the workload, and the hand-off views
(``make handoff-check``; ``make handoff-pins``: 1,575 of 1,575 pins as
release 1.4's, so the block keeps its slot), each with its negative case.
