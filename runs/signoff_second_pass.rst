.. ============================================================================
.. signoff_second_pass.rst - whole sign-off run after the grid rework
.. ============================================================================

===========================================
FRLTX run: second whole sign-off, both modes
===========================================

The second whole run of the sign-off command read the design that
``make flow`` builds at commit d0019fb (power grid rework, frozen RTL of
baa3cf7), in ``func`` and ``shift`` at SS, TT and FF, with the bench on the
RTL, the synthesized and the routed netlist. It took 25 minutes on 10 cores
and ended::

    PASS  slack        42 of 42 items passed, 320 s
    PASS  ir           2 of 2 items passed, 1018 s
    PASS  drc          3 of 3 items passed, 1287 s
    PASS  gatesim      24 of 24 items passed, 1316 s
    PASS  mutants      2 of 2 items passed, 1461 s
    SIGNOFF PASS frltx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``. The main ones are given in
the following table, with the first pass beside them.

=====================================  ================  ================
Figure                                 First pass        Second pass
=====================================  ================  ================
Setup slack, func, SS                  +45.2 ps          +30.8 ps
Setup slack, shift, SS                 +398.4 ps         +416.5 ps
Hold slack, worst (FF, both modes)     +15.6 ps          +15.0 ps
core_clk insertion delay, SS           323 to 376 ps     304 to 344 ps
core_clk skew, SS                      53.0 ps           39.9 ps
Clock-pin slew, TT                     32.8 ps           26.9 ps
Static drop, VDD and VSS               3.01 %, 2.60 %    2.54 %, 2.95 %
DRC beyond a stock block's rules       844 markers       none
Gate-level bench, 12 runs x 4 starts   23 of 24          24 of 24
Power, workload at TT                  147.7 mW          148.1 mW
Hold-fix cell share                    3.8 %             3.8 %
Placed cells (taps and SRAMs aside)    81,580            80,976
=====================================  ================  ================

The project's own checks on the same build pass as well: the clock report
at SS, TT and FF (``make check-clocks``), the hold-cell share by source, the
SLVT share (0%) and the utilization (66.7%), the chain flush and the capture
simulation of all sixteen chains, the four-state reset simulation and the
equivalence of both netlists with the RTL.

The SRAM timing and power rest on typical-only views and are estimates. The
DRC deck ran on 72 of the die's 360 windows. The core_clk tree is the tree
builder's from the north-middle root, not the hand-built central H-tree of
the plan.
