.. ============================================================================
.. signoff_third_pass.rst - whole sign-off run after the clock and grid work
.. ============================================================================

==========================================
FRLTX run: third whole sign-off, both modes
==========================================

The third whole run of the sign-off command (version 1.6d) read the design
that ``make flow`` builds at commit c0dacfb: the central core_clk root with
its trunk rule (clock_trunk.rst), the VSS strap over the west SRAMs
(power_grid_vss.rst) and the SRAM clock feed described below, with the RTL
frozen at baa3cf7. It ran in ``func`` and ``shift`` at SS, TT and FF, took
30 minutes on 8 cores with ``--record``, and ended::

    PASS  slack        42 of 42 items passed, 280 s
    PASS  ir           2 of 2 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1373 s
    PASS  gatesim      24 of 24 items passed, 1722 s
    PASS  mutants      2 of 2 items passed, 1775 s
    SIGNOFF PASS frltx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``, so its own ``record``
check compared nothing. Before it, the same command of version 1.6d read the
layout of d0019fb again (run recheck) and also gave SIGNOFF PASS with 29
checks, the record included.

1. SRAM clock feed
==================

The first build with the new grid (flow-3a) moved the placement, and the
copies of the nearest register leaf clocked ``u_packet_table_2`` 58 ps after
the earliest core_clk register at SS. The SRAM pin loads a copy more than
the registers load their leaf, so the copies came out 9 to 37 ps late on
estimated wires. Feeding every copy one level higher (flow-3b) made most of
them early, and a BUFx4 pad then added about 45 ps and overshot to 61.2 ps
of skew. Now only a late copy is fed one level higher, and only where that
is closer to the mean register latency, and a pad that moves a latency
further from its target is taken out again (flow-3).

=========================  ============  ============  ============
core_clk at SS, routed     flow-3a       flow-3b       flow-3
=========================  ============  ============  ============
Latency (ps)               284 to 343    284 to 345    284 to 333
Skew (ps), limit 60        58.4          61.2          49.6
Result of check-clocks     pass          fail          pass
=========================  ============  ============  ============

2. Results
==========

The main figures are given in the following table, with the second pass
beside them.

=====================================  ================  ================
Figure                                 Second pass       Third pass
=====================================  ================  ================
Setup slack, func, SS                  +30.8 ps          +24.4 ps
Setup slack, shift, SS                 +416.5 ps         +347.6 ps
Hold slack, worst (FF, both modes)     +15.0 ps          +14.4 ps
core_clk insertion delay, SS           304 to 344 ps     284 to 333 ps
core_clk skew, SS                      39.9 ps           49.6 ps
Loader core_clk and dma_clk, SS        not read          7.6 ps apart
Clock-pin slew, TT                     26.9 ps           28.0 ps
Static drop, VDD and VSS               2.54 %, 2.95 %    2.52 %, 2.39 %
DRC beyond a stock block's rules       none              none
Gate-level bench, 12 runs x 4 starts   24 of 24          24 of 24
Power, workload at TT                  148.1 mW          148.0 mW
Hold-fix cell share                    3.8 %             3.95 %
Placed cells (taps and SRAMs aside)    80,976            81,584
=====================================  ================  ================

The core_clk skew rose with the SRAM pins, which are the latest sinks in
both layouts. The registers alone spread less, and the sign-off command
reads 18 to 20 ps of port skew at the core_clk port registers against
37 ps allowed. The peak of both rails is now along the south edge, at the
capture-bus input stage.

The project's own checks on the same build pass: the clock report at SS,
TT and FF, the trunk check (45 ruled nets, 90% of their wire on M6 and M7),
the hold-cell share by source, the SLVT share (0%), the utilization
(66.8%), the chain flush and the capture simulation of all sixteen chains,
the four-state reset simulation, the equivalence of both netlists with the
RTL, and the hand-off view check with its negative case.

The bench was extended afterwards (commit cfc8e76) with fault-log swaps
timed against block ends and a rule that follows its own occurrence. The
sign-off command's bench, coverage, mutant and gate-level checks were run
again with it on the same layout and pass: 28 of 30 and 17 of 20 mutants,
99.6% of lines and branches, 24 of 24 gate-level runs. The second draw of
mutants (``--seed 2``) rose from 16 to 18 of 20 in control logic.

The SRAM timing and power rest on typical-only views and are estimates. The
DRC deck ran on 72 of the die's 360 windows. The two mutants of all logic
and three of control logic that survive are listed in the sign-off report
and in the verification plan.
