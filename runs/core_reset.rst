.. ============================================================================
.. core_reset.rst - core reset mend at two crossings, runs grade-4 and lp-3
.. ============================================================================

==================================================
FRLTX runs grade-4 and lp-3: core reset mend
==================================================

A core reset alone may come at any time (specification, section 2.2). Two
crossings that both products share lost data when it did. Commit f4687d9
mends both in the RTL, adds a run of the testbench for each, and both
products were laid out and signed off again from it: run grade-4 for the
base design and run lp-3 for derivative LP.

1. Faults and mends
===================

1.1 Register read across a core reset
-------------------------------------

A read of ID whose response had reached the first flop of the reg_clk
synchronizer ``u_response_sync`` when ``core_rst_n`` fell, 1 to 15 ns before
``csr_ack`` rose, was acknowledged with ``csr_rdata`` = 0. A requester that
held ``csr_req`` saw the acknowledge with 0 for one or two reg_clk cycles,
then the right data after the reset. The core-side reset of the register
port, about three core_clk cycles after the fall, cleared
``response_hold``; the reg side, reset through its own synchronizer some
reg_clk cycles later, still saw ``response_level`` rise and loaded
``csr_rdata`` from the cleared hold.

``response_hold`` now has no reset. It is loaded only on the core_clk edge
that raises ``response_level``, so the reg side always takes the data of
the response that it acknowledges, and the crossing's reason in the
sign-off configuration (qualified by the synchronized response, held until
the core side serves the next request) is true under every reset.

1.2 Last beat of a frame in the first reset cycle
-------------------------------------------------

While the loader's DMA-side reset was set, ``frame_state`` moved to
``FRAME_DROP`` for a frame in progress, but kept its value when the next
state was ``FRAME_IDLE``. ``axis_tready`` is a register and is still 1 in the
first dma_clk cycle of that reset, so a last beat taken then left
``FRAME_DATA`` in place, which the next reset cycle turned into
``FRAME_DROP``: the loader then dropped the sender's next frame, header and
all. Under the reset, ``frame_state`` now follows the next state to
``FRAME_IDLE`` when the beat ended the frame and becomes ``FRAME_DROP``
otherwise.

1.3 Other crossings
-------------------

The other places where one side keeps data or state for the other across a
reset were read for the same fault. The PHY FIFOs' pointers and the start
flag change under the core-side reset, but the read side's own reset takes
effect on the same phy_clk edge at the latest on which a change can leave
its two-flop synchronizer, and the FIFO words have no reset. The loader's
beat buffer data has no reset, and its toggles only understate the room on
the DMA side. The register port's request fields are cleared on the reg
side only, which is reset after the core side at every clock rate that the
specification allows. None of them needed a change.

2. Tests
========

Two runs of the testbench, ``reset_read`` and ``reset_frame`` (verification
plan, section 12), run on both products in the extra bench of both
sign-off configurations, in ``make bench-all`` and in ``make bench-grade``.
``reset_read`` sweeps the fall of ``core_rst_n`` in 0.5 ns steps over the
round trip of reads of ID and CONFIG (362 trials) and checks every reg_clk
cycle of ``csr_ack``; ``reset_frame`` offers a frame's last beat on each
dma_clk edge around the reset's effect and checks the next frame's words in
the PHY stream. Each fails unless its sweep reached the failing case.

On the RTL of commit bccb7f0, before the mend, both runs fail on both
products::

    ERROR 21292.750 ns: reset_read: csr_ack with csr_rdata 00000000, expected 46524c54
    ERROR 21632.800 ns: reset_read: read of 0x0000 with core_rst_n at 20.25 ns gives 00000000
    BENCH FAIL 216 errors        (37 of 181 trials on ID, 36 of 181 on CONFIG)

    ERROR 64264.250 ns: lane 0 sb 0 word 0: got d65152c3a5, expected 05b972c3a5
    ERROR 67738.478 ns: reset_frame: 52 PHY words checked after the trial of cycle 3
    BENCH FAIL 205 errors        (the trial whose last beat is taken on the third
                                  dma_clk edge after the fall)

With the mend both pass on both products, as does every other run (19 on
each product at the grade's clocks).

3. Runs
=======

Both runs were built from commit f4687d9, side by side with six threads
each (``make flow THREADS=6``, 12 minutes for each product), and signed off
by ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` (``PRODUCT=lp`` for
lp-3): the project's checks, the hand-off views with their checks, the
whole sign-off command, which renewed the products' rows of
``runs/signoff.csv``, and the SRAM gate check. LP's run stopped at
``make handoff-check`` (section 5); with the pulse width timing of commit
7d59b2a its remaining steps ran as the target runs them::

    make PRODUCT=lp THREADS=6 handoff-check handoff-negative handoff-pins handoff-pins-negative \
        handoff-order handoff-order-negative picture-final
    signoff run signoff/frltx_lp.toml -D build=build/lp -j 6 --record --out build/signoff_lp/frltx_lp
    make PRODUCT=lp THREADS=6 check-sram-gates check-sram-gates-negative

The base design's views passed their check before that commit and again
after it (``make handoff-check handoff-negative``). The sign-off command
took 59 minutes on the base design and 64 on LP.

The sign-off command (version 1.6d) ended for the base design::

    PASS  slack        42 of 42 items passed, 1256 s
    PASS  ir           2 of 2 items passed, 1644 s
    PASS  clocks       22 of 22 items passed, 2346 s
    PASS  drc          3 of 3 items passed, 2628 s
    PASS  mutants      2 of 2 items passed, 3526 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS frltx_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and for LP::

    PASS  slack        42 of 42 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 2638 s
    PASS  drc          3 of 3 items passed, 3013 s
    PASS  mutants      2 of 2 items passed, 3822 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS frltx_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Nothing was pending in either. A run with ``--record`` writes the record
rather than judging it. The SRAM gate check passed on both workloads (20
gates open only on the cycles that access their SRAM).

The main figures are given in the following table against release 2.1,
whose layouts are those of runs grade-3 and lp-2.

=====================================  ==============  ==============  ==============  ==============
Figure                                 2.1, base       grade-4         2.1, LP         lp-3
=====================================  ==============  ==============  ==============  ==============
Synthesized cells (sign-off's count)   67,790          67,847          68,862          69,959
Placed cells (with 768 spares)         81,907          82,234          85,826          85,717
Setup slack, func, SS                  +48.2 ps        +33.1 ps        +29.1 ps        +23.4 ps
Setup slack, shift, SS                 +325.3 ps       +374.4 ps       +314.2 ps       +291.8 ps
Hold slack, worst (FF)                 +14.9 ps        +15.8 ps        +12.0 ps        +12.9 ps
core_clk skew, SS (sign-off)           36.5 ps         34.0 ps         37.0 ps         49.5 ps
core_clk insertion, SS (clock report)  299.2 ps        310.7 ps        359.0 ps        357.8 ps
Static drop, VDD and VSS               2.12%, 2.11%    2.28%, 2.35%    2.19%, 1.93%    2.17%, 1.99%
Power, workload at TT                  83.7 mW         83.7 mW         86.7 mW         87.1 mW
Standard-cell area                     11,997 um2      11,987 um2      12,497 um2      12,487 um2
Wire length                            546,329 um      546,023 um      672,008 um      662,686 um
Hold cells, SLVT share                 4.18%, 9.97%    4.26%, 10.63%   4.21%, 8.94%    4.01%, 8.30%
Mutants caught                         27/30, 17/20    28/30, 17/20    28/30, 17/20    28/30, 17/20
Line and branch coverage               99.6%, 99.6%    99.6%, 99.6%    99.6%, 99.6%    99.6%, 99.6%
=====================================  ==============  ==============  ==============  ==============

The mend itself is small: ``response_hold`` loses the reset of its 32
flops, and ``frame_state`` gains one term. Synthesis of the old and the new
RTL at this head gives the base design 67,810 and 67,867 cells, LP 68,882
and 69,979 (its own count). LP's rise sits mostly in the four PHY FIFOs
(2,326 to 2,419 cells each before, 2,601 to 2,604 after, as on the base
design), which the mend does not touch: synthesis maps them otherwise once
its input changes. Every later stage differs from its first step on, so
the figures above are those of two new layouts. Setup falls on both
products and stays at least +23 ps at SS; LP's core_clk skew rises to
49.5 ps, within the 60 ps limit, a spread of the whole tree rather than of
a few registers (at SS the 1st to 99th percentile of LP's 13,537 core_clk
sinks lie between 309.2 and 350.4 ps; the earliest are in the fault log
and lanes 0 to 2, the latest in the rule bank, the sequencer and
assemblers 2 and 3). The base design's draw of mutants sets aside mutant 28
by rule, as run grade-2's did, where release 2.1's draw kept it as a third
survivor.

3.1 From a fresh clone
----------------------

Once the records were committed (commit e328e83), a fresh clone of that
commit with ``build/`` a link to an empty folder ran ``make signoff
THREADS=6`` and ``make signoff PRODUCT=lp THREADS=6`` side by side, without
``--record``: runs grade-4c and lp-3c. Their synthesized netlists and DEF
are byte for byte those of grade-4 and lp-3 (``cmp``), and they ended in 77
and 79 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as the table above and every project check, hand-off
check and SRAM gate check passing. The pulse width timing of the hand-off
check was already that of commit 7d59b2a in both.

4. Project checks
=================

Every project check passed on both layouts within the same runs: the
floorplan check, region density (base 60.5, 19.4, 63.8 and 64.3%; LP 56.4,
18.4, 60.7 and 60.9% with placement repair), the clock report at SS, TT and
FF with every SRAM clock pin inside the registers' spread (base core_clk
271.2 to 310.7 ps at SS over 12,961 sinks, LP 303.8 to 357.8 ps over
13,537), the trunk, hold share (4.26% and 4.01%), SLVT share (10.63% and
8.30%) and utilization (67.10% and 66.87%) checks, the final report's
reader with no endpoint missed under any constraints, the four-state reset
simulation of the RTL and the routed netlist, the chain flush of 16 chains
(15,530 and 16,107 flops) and the capture of every domain, the equivalence
tool (EQUIVALENT on the synthesized and routed netlists, NOT-EQUIVALENT on
the negative case), the timed re-arm runs, every run of the product's bench
at the grade's clocks (19 on each product) and for the base design the
workload and crossing runs and the model's tests, the hand-off views with
their check (section 5), negative cases and pins (the base design's 1,575
pins as release 1.4's; LP's as ``flow/lp_pins.txt`` and in release 2.0's
order on every edge), and every negative case of these checks.

5. Hand-off views
=================

LP's renewed views first failed ``make handoff-check`` on two pulse width
arcs: dma_clk low at func SS, where the model gave 128.2 ps at 80 ps of
clock transition and the block timed in place 122.9 ps, and scan_clk high
at shift SS, 156.0 against 146.6 ps at 80 ps and 157.7 against 151.9 ps at
the sign-off point. Timed again without the credit of the clock path that
the opening and closing edges share, the block gives the model's figures to
0.05 ps, so the model writer leaves that credit out and its pulse widths
are bounds. The check now times the pulse widths the same way (integration
notes, section 6.6) and writes both figures to its log. The credit is
5.3 ps on LP's dma_clk and 9.4 ps on its scan_clk at SS (80 ps of clock
transition), 4.2 ps on the base design's scan_clk, and none on the other
clocks, whose worst pin shares no derated path between its edges. The models themselves are unchanged.

6. Not judged or estimated
==========================

The SRAM timing, power, IR drop and clock pin loads rest on typical-only
views, one RC model serves every corner, and the DRC deck judged 72 of the
base die's 360 windows and 80 of LP's 400. The runs did not build release
2.1's views again, so the hand-off views of the head are checked against
their own layouts but not compared arc by arc with release 2.1's.
