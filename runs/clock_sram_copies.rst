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

Fix
===

The clock tree stage (2720470) now tries, for each SRAM, both feed levels and
nine drives of the copy (BUFx2 to BUFx16f) and keeps the pair nearest the
mean latency of the core_clk registers. By the placement estimate every copy
lands within 7 ps of that mean, and no SRAM needs a pad.

Runs
====

Run skew-1 was built on a working tree from e87f35a with this change, and
gives the same layout as ``make flow`` at 2720470. Run skew-2 was built from
the sources of 2720470 with the tree builder's skew bound lowered from 40 to
30 ps (``CTS_ARGS``), to see whether the register spread itself can shrink. The figures below are the clock report's (``make check-clocks``), in
ps, for the core_clk registers alone and for the 20 SRAM clock pins.

=========  ======  =================  =================  ===============
Run        Corner  Registers          SRAM pins          SRAM outside
=========  ======  =================  =================  ===============
c0dacfb    SS      285.5 to 330.6     289.7 to 333.8     2
c0dacfb    TT      211.8 to 247.1     211.5 to 243.0     1
c0dacfb    FF      169.6 to 203.6     167.7 to 192.7     1
skew-1     SS      285.6 to 333.4     299.1 to 313.7     0
skew-1     TT      212.1 to 248.3     220.9 to 231.3     0
skew-1     FF      169.6 to 204.9     175.9 to 187.6     0
skew-2     SS      328.1 to 357.1     333.0 to 351.1     0
skew-2     TT      243.0 to 262.3     244.8 to 258.2     0
skew-2     FF      195.0 to 213.3     194.6 to 206.2     1
=========  ======  =================  =================  ===============

In skew-1 the SRAM pins lie between 11 and 20 ps inside the registers'
spread at SS, so core_clk skew is that of the registers alone: 47.7 ps at
SS, 36.2 ps at TT and 35.2 ps at FF by the clock report. The skew that
remains comes from the tree builder's register leaves, from
u_rule_bank.g_group[1].count_block[11] (285.6 ps) to
u_assembler_3.buf_wr_data[13] (333.4 ps).

Skew-2 takes core_clk skew to 29.0 ps at SS, but the tree builder reaches
that by delaying the early leaves: insertion delay rises by 24 ps to
357.1 ps of the 380 ps limit, the loader's core and dma registers move to
9.9 ps apart, and one SRAM pin falls 0.4 ps before the earliest register at
FF. Skew-1 keeps 47 ps of insertion margin and 12 ps of skew margin and is
the layout kept. The sign-off command reads 49.0 ps of core_clk skew on it
at SS, against 49.6 ps on the layout of c0dacfb (signoff_fourth_pass.rst).
