.. ============================================================================
.. signoff_fifth_pass.rst - whole sign-off after the stitch clean-up
.. ============================================================================

================================================
FRLTX run: fifth whole sign-off, record renewed
================================================

The fifth whole run of the sign-off command (version 1.6d) read the design
that ``make flow`` builds at commit a91e93a: the layout of the fourth pass
with the unloaded buffers of the scan stitch removed (28555df) and the SRAM
clock copies aimed at the middle of the registers' spread
(clock_sram_copies.rst). The RTL is frozen at baa3cf7. The run was made from
commit 81a488a, whose later changes touch no input of the layout, without
``--record``, in ``func`` and ``shift`` at SS, TT and FF, took 28 minutes on
8 cores, and ended::

    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
    SIGNOFF FAIL frltx (not signed off): 28 passed; failed: record

Every other check passed. The record check failed on one figure::

    record setup_slack_ns  0.04873, recorded as 0.024393 (within 0.0148)

1. Cause of the moved figure
============================

The record holds the third pass (c0dacfb). Setup rose from +24.4 ps there to
+36.3 ps in the fourth pass and +48.7 ps here, 24.3 ps in all against the
14.8 ps allowed. In both the fourth and the fifth pass the worst ``func``
paths at SS are scan input ports, which the sign-off configuration times in
``func`` against a budget of half a core_clk period from the reference
register of the clock. Their slack is set by the hold cells that repair
puts on these port paths and by the capture register's clock arrival, and
both follow each new placement and tree:

=========================  ===================================  ===================================
Pass                       Fourth (2720470)                     Fifth (a91e93a)
=========================  ===================================  ===================================
Worst func path, SS        scan_in[6] to u_csr_port,            scan_in[4] to u_table_loader,
                           req_wdata[29], +36.3 ps              buffer_data[3][9], +48.7 ps
Hold cells on that path    HB4xp67, BUFx2, BUFx4 (0.207 ns)     HB3xp67, HB2xp67, HB1xp67 (0.179 ns)
The other pass's port      scan_in[4] path +65.8 ps             scan_in[6] path not among the 30
                                                                worst
=========================  ===================================  ===================================

No register-to-register path sets the figure: the worst of them here is
``u_lane_2.hold_q`` to ``u_reencode_buffer_4`` at +57.4 ps. The path reports
of the third pass were not kept, so its worst path is not known. The gain is
therefore a re-ranking of the scan input paths with the hold cells and the
tree of each build, not a change of the design's internal timing. A second
whole run of the same layout with ``--record`` (27 minutes) gave the same
figures and ended ``SIGNOFF PASS frltx: 28 passed``, its record check not
comparing; ``runs/signoff.csv`` now holds the figures of this layout.

2. Results
==========

The main figures are given in the following table, with the two passes
before beside them.

=====================================  ==============  ==============  ==============
Figure                                 Third pass      Fourth pass     Fifth pass
=====================================  ==============  ==============  ==============
Setup slack, func, SS                  +24.4 ps        +36.3 ps        +48.7 ps
Setup slack, shift, SS                 +347.6 ps       +279.2 ps       +105.3 ps
Hold slack, worst (FF, both modes)     +14.4 ps        +14.8 ps        +13.2 ps
core_clk skew, SS (sign-off)           49.6 ps         49.0 ps         31.3 ps
core_clk registers, SS (report)        285.5 to 330.6  285.6 to 333.4  304.9 to 335.7
SRAM clock pins, SS (report)           289.7 to 333.8  299.1 to 313.7  310.1 to 326.6
Clock-pin slew, TT                     28.0 ps         27.8 ps         26.6 ps
Static drop, VDD and VSS               2.52 %, 2.39 %  2.47 %, 2.38 %  2.53 %, 2.46 %
DRC beyond a stock block's rules       none            none            none
Gate-level bench, 12 runs x 4 starts   24 of 24        24 of 24        24 of 24
Power, workload at TT                  148.0 mW        148.1 mW        148.1 mW
Hold-fix cell share                    3.95 %          3.89 %          3.78 %
Placed cells (taps and SRAMs aside)    81,584          82,488          80,981
Die area, goal at most 33,511 um2      33,510 um2      33,510 um2      33,510 um2
=====================================  ==============  ==============  ==============

Shift setup fell to +105.3 ps on the maximum-delay path from ``core_rst_n``
to the loader's dma reset synchronizer (0.665 ns of 0.74 ns, through the
repair buffers of a long wire). The figure is a maximum delay, not a
scan_clk path, and holds in both modes.

The project's own checks on the same build pass: the floorplan check with
the frozen outline and its negative cases, the region density, the clock
report at SS, TT and FF with every SRAM pin inside the registers' spread
and its negative case, the trunk check (57 ruled nets, 89.5% of their wire
on M6 and M7), the hold-cell share by source, the SLVT share (0%), the
utilization (66.9%), the chain flush and the capture simulation of all
sixteen chains, the four-state reset simulation, the equivalence of both
netlists with the RTL, and the hand-off view check with its three negative
cases.

The SRAM timing and power rest on typical-only views and are estimates. The
DRC deck ran on 72 of the die's 360 windows. The two mutants of all logic
and three of control logic that survive are listed in the sign-off report
and in the verification plan.
