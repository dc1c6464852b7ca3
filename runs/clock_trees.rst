.. ============================================================================
.. clock_trees.rst - clock tree structure and latency balance
.. ============================================================================

==========================
FRLTX run: clock trees
==========================

1. Cause
========

The tree builder with its defaults built core_clk with 275 ps of skew,
because it spends skew on setup slack unless a limit is given::

    [INFO CTS-0901]  Latency 85.9 - 360.7 ps, skew 274.8 ps, largest slew at a register 44.2 ps

With ``-max_skew 40`` the registers were balanced, but the slowest core_clk
register still arrived at 382 ps on estimated wires at SS. Of that, 100 ps
came before the tree: the root mux stood at the centre of the block, and
the tree builder put a root and a leaf buffer of its own between each clock
port and its mux.

Three more faults showed in the clock report of the routed layout:

- SRAM clock pins hung directly on a register leaf loaded it with 25 fF each.
  Copies of the nearest leaf buffer fixed that, but copies of a leaf that
  also fed lower buffers clocked three SRAMs 35 to 45 ps before the
  registers, which set the core_clk skew to 73 ps.
- dma_clk was padded behind its root mux. The scan_clk tree had been
  balanced to the dma tree as built, so in shift the dma registers were
  clocked 105 ps after the others, and the first flops of chains 2 to 5 kept
  26 ps of hold violation on their scan_in paths that repair could not mend.
- The constraints were read a second time in the same session after the
  tree. The shift-mode delays of ``scan_en``, set with ``-add_delay``, stayed
  twice, once without the reference pin of the mean clock arrival, and 13,600
  scan enable pins showed up to 300 ps of hold violation.

2. Fix
======

Every root mux now stands beside its clock pin and the tree builder's
buffers between pin and mux are removed, so core_clk and dma_clk start at the
middle of the north edge and the core tree runs its trunk from there. Each
SRAM takes a copy of the nearest leaf buffer that drives registers alone,
and is padded to the mean core_clk register latency if it still comes out
early. dma_clk is padded between its port and its mux (three BUFx4 cells),
which leaves the scan_clk tree as balanced. The repair stages read the
constraints once, after the tree, in a session of their own.

The clock report reads the extracted parasitics back as SPEF. Without
that, the timer saw pin loads alone and gave latencies 60 to 100 ps low.

3. Results
==========

The table gives the clock report of the routed layout at SS, with extracted
wires and the late derate, for the run before the last two fixes and for the
last run. The last run also has a buffer at every clock pin, so that each
port meets a buffer first, and its core_clk latency rose by about 40 ps.

==================================  =============  =============
Figure at SS                        Before         After
==================================  =============  =============
core_clk latency, all sinks (ps)    248 to 321     323 to 376
core_clk latency, SRAMs (ps)        from 248       331 to 376
core_clk skew (ps)                  72.7           53.0
dma_clk latency (ps)                299 to 311     322 to 334
Loader registers, core / dma (ps)   296 / 310      335 / 333
==================================  =============  =============

The latest core_clk sink is ``u_fault_log_0``, whose copied leaf buffer
stands 44 um from the leaf that it copies. Insertion delay and skew at TT
and FF are lower and are given by ``make check-clocks``. The SRAM latencies
rest on the typical-only SRAM views and are estimates.
