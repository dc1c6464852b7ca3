.. ============================================================================
.. scan_stitch.rst - scan chain order and the scan-out gate
.. ============================================================================

===============================
FRLTX run: scan chain stitching
===============================

1. Cause
========

The first placement of the stitched design (RULE_COUNT 33, layout
constraints) missed setup by 1011 ps. Two faults of the stitch caused it.

The scan-out gate ANDed the last bit of each chain with ``scan_en``. The
layout constraints leave ``scan_en`` free and give it and every output 2.5 ns
on scan_clk, so the gate made a path from port to port with no time left::

    scan_out[10] (output)                 2350.00 3360.98 -1010.98 (VIOLATED)

The chains were cut from one serpentine over the whole block, so most of
them ended far from their ports on the west edge. Against its 370 ps port
budget on core_clk the worst chain end missed by 170 ps, and the hop from
the dma_clk flops to the core_clk flops of chain 0 crossed the block::

    scan_out[10] (output)                  348.14  517.88 -169.74 (VIOLATED)
    u_resets.u_dma_reset.reset_third$_DFF_P_/SI   1372.42 1428.91 -56.49 (VIOLATED)

2. Fix
======

The scan-out gate now takes ``test_mode``, which the layout constraints
declare false and both signed-off modes hold constant. In functional mode
the port still reads 0, as in the RTL.

Each chain now takes one horizontal strip of its group, equal in flop count,
and runs east along the lower half of the strip and back west along the upper
half, in columns of 2 um. Both ends lie near the scan ports. In the group of
core_clk and dma_clk, the dma_clk flops of each strip lead the chain, so
chains 1 to 5 pass between the two trees once, with one lockup latch each.

3. Results
==========

The table gives the placed design after repair and detailed placement, on
estimated wires at the slow corner.

====================================  ============  ============
Figure                                Before        After
====================================  ============  ============
Worst setup slack (ps)                -1011.0       22.0
Total negative setup slack (ps)       -12577.9      0.0
Longest chain (flops)                 1120          1120
Scan wire, chain 0 to 11 (um)         1689 to 2834  1647 to 3283
Scan wire, bus_clk chains (um)        1132, 1124    1822, 1838
Lockup latches                        1             5
====================================  ============  ============

The bus_clk chains are longer because each runs through two ranks. Whether
the chains shift correctly was not simulated in this run.
