.. ============================================================================
.. clock_sram_copies.rst - SRAM clock pins inside the register spread
.. ============================================================================

=====================================
FRLTX: SRAM clock pins and skew
=====================================

Cause
=====

On the layout of c0dacfb the latest core_clk sinks were SRAM clock pins. Each
SRAM was clocked by a copy of the nearest register leaf buffer (BUFx4), fed
from the leaf's own input or from one level higher, and padded in BUFx4
steps when early. The SRAM pin loads its copy more than the registers load
the leaf, so a copy came out up to 40 ps late beside its leaf and up to
22 ps early one level higher, and a pad added about 40 ps. With those steps
two SRAM pins stood after the latest register at SS and one before the
earliest at TT and FF, so the skew figure rested partly on the SRAM views,
which are typical only.

Fixes
=====

Each step below was judged on the clock report at SS, TT and FF
(``make check-clocks``) of the routed layout.

1. The copy tries both feed levels and the drives BUFx2 to BUFx16f, and
   keeps the pair nearest the mean latency of the core_clk registers
   (2720470, run skew-1). Every SRAM pin came inside the spread.
2. The scan stitch left 513 buffers and inverters without a load, which
   timing-driven placement had put on the nets that held the scan inputs
   and enables. Removing them (28555df) changed the placement, and with it
   the tree: the registers' spread fell from 47.7 to 30.5 ps at SS, but
   ``u_packet_table_0``, whose nearest leaf is early, came out 5.7 ps before
   the earliest register at FF (skew-3).
3. A BUFx2 pad may stand ahead of the copy (skew-4). That SRAM moved to
   0.1 ps before the earliest register at FF.
4. The target became the middle of the registers' spread instead of their
   mean, which keeps the most room on both sides (skew-5). The SRAM stood
   0.1 ps inside at FF. Its copy was a BUFx2 tuned at SS, and a copy weaker
   than the leaf slows more at SS than the tree does, so it lands early at
   FF.
5. Copies of BUFx4 and stronger only (skew-6). The SRAM then needed a
   40 ps pad and landed 0.1 ps inside the latest register at SS.
6. Where the nearest leaf leaves more than 5 ps, the four nearest other
   leaves within 25 um are tried too (a91e93a, skew-7). ``u_packet_table_0``
   now copies a later leaf with a BUFx12f.

Runs
====

Runs skew-3 to skew-6 were built on a working tree from dcdd3e4 with the
change of the step named. Skew-2 is described below. The figures are the
clock report's, in ps, for the core_clk registers alone and for the 20 SRAM
clock pins; the last column counts the SRAM pins outside the registers'
spread.

=========  ======  =================  =================  =======
Run        Corner  Registers          SRAM pins          Outside
=========  ======  =================  =================  =======
c0dacfb    SS      285.5 to 330.6     289.7 to 333.8     2
c0dacfb    TT      211.8 to 247.1     211.5 to 243.0     1
c0dacfb    FF      169.6 to 203.6     167.7 to 192.7     1
skew-1     SS      285.6 to 333.4     299.1 to 313.7     0
skew-1     TT      212.1 to 248.3     220.9 to 231.3     0
skew-1     FF      169.6 to 204.9     175.9 to 187.6     0
skew-3     SS      305.4 to 335.9     310.9 to 327.9     0
skew-3     TT      224.4 to 250.3     222.5 to 240.3     1
skew-3     FF      179.4 to 203.2     173.8 to 192.9     1
skew-4     FF      178.8 to 203.1     178.7 to 191.0     1
skew-5     FF      178.6 to 203.6     178.7 to 192.8     0
skew-6     SS      303.5 to 336.1     310.2 to 336.0     0
skew-7     SS      304.9 to 335.7     310.1 to 326.6     0
skew-7     TT      224.1 to 250.0     227.6 to 239.3     0
skew-7     FF      179.2 to 202.8     181.7 to 192.5     0
=========  ======  =================  =================  =======

In skew-7 every SRAM pin lies at least 5.2 ps inside the registers' spread
at SS, 3.5 ps at TT and 2.5 ps at FF, so core_clk skew is that of the
registers alone: 30.8 ps at SS, 25.8 ps at TT and 23.6 ps at FF. The loader's
core_clk and dma_clk registers lie 9.0 ps apart at SS.

Run skew-2 was built from the sources of 2720470 with the tree builder's
skew bound lowered from 40 to 30 ps (``CTS_ARGS``). It took core_clk skew to
29.0 ps at SS by delaying the early leaves, which raised insertion delay by
24 ps to 357.1 ps of the 380 ps limit, and one SRAM pin fell 0.4 ps before
the earliest register at FF. It was not kept. The placement of 28555df gave
nearly the same skew at the bound of 40 ps without that cost.
