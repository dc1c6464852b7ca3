.. ============================================================================
.. signoff_fourth_pass.rst - whole sign-off judged against the record
.. ============================================================================

================================================
FRLTX run: fourth whole sign-off, against record
================================================

The fourth whole run of the sign-off command (version 1.6d) read the design
that ``make flow`` builds at commit 2720470: the outline of RTL freeze held
as fixed boxes in the floorplan settings (ae38764), the die-area goal in the
locked limits (1a97688), and the SRAM clock copies sized to the core_clk
register latency (clock_sram_copies.rst). The RTL is frozen at baa3cf7. The
run was made from commit 13222b1, whose later changes touch no input of the
layout, ran in ``func`` and ``shift`` at SS, TT and FF without ``--record``,
took 28 minutes on 8 cores, and ended::

    PASS  slack        42 of 42 items passed, 310 s
    PASS  ir           2 of 2 items passed, 1222 s
    PASS  clocks       22 of 22 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1442 s
    PASS  mutants      2 of 2 items passed, 1690 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1. Record
=========

The ``record`` check compared the run's figures with ``runs/signoff.csv``,
which holds those of the third pass (c0dacfb). Every figure lies within its
bound (2%, or 2% of the period for a slack), as the following lines of the
report show::

    record cell_area_um2   12000, recorded as 11875 (within 237)
    record hold_slack_ns   0.014769, recorded as 0.014402 (within 0.0148)
    record power_mw        148.14, recorded as 148.04 (within 2.96)
    record setup_slack_ns  0.036277, recorded as 0.024393 (within 0.0148)
    record wire_length_um  5.5086e+05, recorded as 5.4327e+05 (within 1.09e+04)

Setup moved most, by 11.9 ps of the 14.8 ps allowed, and improved. Its
worst paths at SS are scan input ports timed in ``func`` against core_clk
(``scan_in[6]`` to ``u_csr_port.req_wdata[29]``, +36.3 ps). The path reports
of the third pass were not kept, so which of its paths gained is not shown
here. Cell area (+1.1%) and wire length (+1.4%) rose with the larger SRAM
copies and the repair that followed them. The run was not recorded, so the
record still holds the figures of the third pass.

2. Results
==========

The main figures are given in the following table, with the third pass
beside them.

=====================================  ================  ================
Figure                                 Third pass        Fourth pass
=====================================  ================  ================
Setup slack, func, SS                  +24.4 ps          +36.3 ps
Setup slack, shift, SS                 +347.6 ps         +279.2 ps
Hold slack, worst (FF, both modes)     +14.4 ps          +14.8 ps
core_clk skew, SS (sign-off)           49.6 ps           49.0 ps
core_clk registers, SS (clock report)  285.5 to 330.6    285.6 to 333.4
SRAM clock pins, SS (clock report)     289.7 to 333.8    299.1 to 313.7
Clock-pin slew, TT                     28.0 ps           27.8 ps
Static drop, VDD and VSS               2.52 %, 2.39 %    2.47 %, 2.38 %
DRC beyond a stock block's rules       none              none
Gate-level bench, 12 runs x 4 starts   24 of 24          24 of 24
Power, workload at TT                  148.0 mW          148.1 mW
Hold-fix cell share                    3.95 %            3.89 %
Placed cells (taps and SRAMs aside)    81,584            82,488
Die area, goal at most 33,511 um2      33,510 um2        33,510 um2
=====================================  ================  ================

The clock report of the third pass is the one that OpenROAD's extraction
gave; the report now runs in the layout tool, whose reading of the same
layout differs by up to 2 ps (tools/README.rst). Shift setup fell by 68 ps
to 279 ps, with its worst path from ``dma_rst_n``.

The project's own checks on the same build pass: the floorplan check with
the frozen outline and its negative cases, the region density, the clock
report at SS, TT and FF (every SRAM pin inside the registers' spread), the
trunk check (46 ruled nets, 88% of their wire on M6 and M7), the hold-cell
share by source, the SLVT share (0%), the utilization (67.1%), the chain
flush and the capture simulation of all sixteen chains, the four-state reset
simulation, the equivalence of both netlists with the RTL, and the hand-off
view check with its three negative cases.

The SRAM timing and power rest on typical-only views and are estimates. The
DRC deck ran on 72 of the die's 360 windows. The two mutants of all logic
and three of control logic that survive are listed in the sign-off report
and in the verification plan.
