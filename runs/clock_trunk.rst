.. ============================================================================
.. clock_trunk.rst - central core_clk root and the trunk rule
.. ============================================================================

=====================================
FRLTX run: core_clk trunk and H-tree
=====================================

1. Cause
========

The signed-off layout of d0019fb (run flow-2) had its core_clk root mux
beside the north pin, as the clock tree record describes. The tree builder
ran its own H-tree from there and gave its top half of the levels its own
rule, double spacing on whatever layer the router chose. The plan asks for a
trunk from the north pin to the centre and an H-tree on M7 and M6 with a
rule of the block's own. The latest core_clk register arrived at 344 ps at
SS, with 39.9 ps of skew.

2. Fix
======

The root mux of core_clk now stands at the centre of the box that holds its
registers, gates and SRAMs (115.0, 72.1 um). The port buffer at the pin
drives it over a 70 um trunk. The tree builder builds the rest from the mux,
with no rule of its own. After the tree, every core_clk net that drives no
register or SRAM and spans 40 um or more gets the rule ``clock_trunk`` and
the layers M6 and M7. These are the trunk, the levels of the H-tree and the
upper nets of the large gated branches (lanes, register file), 53 nets in
all. Routing reads the rule back from the database and sets the layers
again.

The first run (htree-1) gave the rule twice the width and twice the
spacing. The router wrote all 4,833 um of those wires as taper, without the
rule, and said why::

    [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are
    written as taper, without the rule's spacing, since the cuts under them have
    to be as wide as the metal, or the layer's table of widths lacks theirs.

The kit's width table on M6 and M7 allows 0.032 um and then 0.16 um, so no
double width exists. The rule now doubles only the spacing, and 10 um of the
ruled wire is taper (run htree-2). ``make check-trunk`` reads the routed DEF:
the trunk carries the rule, the mux lies within 15% of the die of its centre,
and 80% of the ruled wire is on M6 and M7. It fails on a DEF with the trunk
on M4 and the mux at the north edge (``tests/cases/clock_trunk``).

3. Results
==========

The table compares the two layouts. Slack, mean arrival and skew are the
sign-off command's own (``--only slack,clocks,electrical`` for htree-2), the
latency range is the project's clock report, both at SS with extracted
wires.

=====================================  ===============  ===============
Figure                                 flow-2           htree-2
=====================================  ===============  ===============
core_clk latency, all sinks (ps)       304 to 344       285 to 325
core_clk skew, clock report (ps)       39.9             39.7
core_clk mean arrival (ps)             291              270
Clock skew, sign-off (ps)              28.8             21.9
Ruled core_clk wire on M6, M7 (um)     none             4,851 of 5,493
Setup slack, SS (ps)                   +30.8            +24.1
Hold slack, FF (ps)                    +15.0            +13.9
=====================================  ===============  ===============

The root is 20 ps earlier, which comes from the shorter way to the far
corners. Setup lost 6.7 ps. The worst path is a rule compare path inside one
rule in both layouts (``period[0]`` to ``position_occurrence`` of rule 17 in
htree-2, ``write_q[1]`` to ``position_match`` of rule 12 in flow-2). The figures
of htree-2 were taken on the grid of d0019fb. The SRAM clock latencies rest
on the typical-only SRAM views and are estimates.
