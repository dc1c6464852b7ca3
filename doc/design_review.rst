.. ============================================================================
.. design_review.rst - review findings and their coverage
.. ============================================================================

========================
FRLTX: design review
========================

1. Findings
===========

The plan was reviewed before design work, from the requirements and the plan
alone. A second reading of the plan found five more cases (S1 to S5). Each
finding is listed below with its failing case, severity, fix and the test or
run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three corrupted bytes in one RS(255,251) codeword are miscorrected about
       half of the time, so a byte count does not make a block uncorrectable.
     - serious
     - FEC_CORR changes at most two bytes of a codeword per block. FEC_UNCORR
       adds v (x+1)(x+a)(x+a^2) to the parity, which no one- or two-byte error
       imitates.
     - reference model test of every kind with every codeword decoded; bench
       run ``test=decode`` decodes every block of every lane
   * - R2
     - Lanes held by their own FIFO flags drift apart, and one rule state spends
       a burst on the leading lane only.
     - serious
     - One registered OR of the almost-full flags holds all lanes; the read
       sides start together.
     - bench run ``test=burst`` with multi-lane burst rules under changing
       phy_clk phase
   * - R3
     - The kit's SRAM models OR a write into the old word, so a buffer reads the
       OR of two blocks from the third block on.
     - serious
     - Own models of all four macros with overwrite, read-before-write and a
       held output.
     - SRAM model check (fails on an OR-ing model); ``test=workload`` runs past
       the third block of every buffer
   * - R4
     - The lane array was 81% full before growth and the capture band 11%.
     - serious
     - Regions resized from unit areas; every region under about 65%.
     - per-region density of the placed design, held by the floorplan check
   * - R5
     - A one-cycle compare and merge misses 740 ps at SS by about 100 ps.
     - serious
     - Compare one cycle ahead on the next position; winner registered beside
       each lane; local merge.
     - placed timing of the rule paths at SS; ``test=decode`` with adjacent
       characters taking different rules
   * - R6
     - A west-edge core_clk root reaches the PHY FIFO sinks at 357 to 380 ps.
     - serious
     - Pin at the middle of the north edge, trunk to a root mux at the
       centre, H-tree with its upper levels on M6 and M7 under the rule
       ``clock_trunk``.
     - ``make check-clocks`` (insertion delay and skew per domain at SS, TT
       and FF on the routed layout) and ``make check-trunk``
   * - R7
     - A reset of one side of a PHY FIFO corrupts the pointers, so stale or
       repeated words reach the PHY.
     - serious
     - Each side's reset crosses to the other; both sides idle until both are
       out of reset; minimum length counts phy_clk at 75 MHz.
     - ``test=resets`` and ``test=reset_min``
   * - R8
     - Registers behind a closed clock gate miss their synchronous reset.
     - serious
     - The gate wrapper ORs the domain reset into the enable.
     - four-state reset simulation with every gate closed
   * - R9
     - In ``shift`` the functional outputs had no clock; in ``func`` scan hops
       between asynchronous trees were timed as crossings.
     - serious
     - Every port clocked in both modes; chains stay inside one domain;
       ``scan_en`` free in the flow.
     - ``signoff run --early`` in both modes; chain flush simulation
   * - R10
     - The fault log received four records a cycle, and its full case was open.
     - serious
     - One record per lane and block with the rule mask; a full log keeps its
       first 256 records and counts drops.
     - ``test=log``
   * - R11
     - A load sent right after a swap command overwrites the running table.
     - minor
     - ``swap_pending`` bit; sequence data beats held while it is set.
     - ``test=loads``
   * - R12
     - The instance estimate left out most hold cells.
     - minor
     - Hold cells budgeted by source; delay cells allowed for hold repair.
     - hold-cell area report by source on the final database
   * - R13
     - 577 capture-bus pins do not fit one layer of the 45 um window.
     - minor
     - Every north and south pin on M7, on consecutive tracks placed one by
       one (37 um for 578 pins), each bit at the same x at both edges, so a
       mirrored copy stays on the top's tracks.
     - pin side and layer checks of the floorplan check; R0 and MY placement
       of the abstract by the hand-off check
   * - S1
     - An asynchronous reset assertion clears some register bits one edge
       before the write enable, so a table write lands on a wrong word.
     - serious
     - Two plain flops after every reset synchronizer; all synchronous resets
       and gate enables taken from the last, so both edges are clocked.
     - ``test=reset_min`` with the reset swept over the cycles of a transfer
   * - S2
     - After a core reset in mid-frame the loader takes a data beat as a header.
     - serious
     - An in-frame flag on dma_clk that only the DMA reset clears; beats are
       discarded through ``axis_tlast``.
     - ``test=resets``
   * - S3
     - The SRAM channels are too short for automatic taps.
     - serious
     - Taps placed in every row segment of the channels and the control column
       before placement.
     - tap check of the floorplan check and the sign-off tap rule
   * - S4
     - A swap requested while the sequencer is stopped never completes.
     - serious
     - A swap while stopped takes effect at once.
     - ``test=loads`` and the model scenario (``test=model``)
   * - S5
     - The scan capture cycle is neither defined nor timed.
     - minor
     - Capture defined with one functional domain pulsed at a time and clocks
       stopped while ``test_mode`` or ``scan_en`` change.
     - integration notes; ``make scan-capture`` loads, captures and unloads
       each domain on the routed netlist, drawing new loads (up to 16) until
       every domain has captured a new value, and every flop of the other
       domains holds its loaded value; ``make scan-capture-negative`` holds
       reg_clk low behind its port buffer and must fail
