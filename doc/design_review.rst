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

2. SRAM clock gates
===================

The SRAM clock gates of release 1.2 (section 10 of the specification) were
reviewed before the layout was built with them, from the requirements, the
specification with the new text, the change and the figures of the power
breakdown of release 1.1. The reviewers replayed the change on the clock
tree database of release 1.1 and ran the wrapper against the bare macro in
simulation (20,000 random cycles, no difference). Their findings are listed
below. Slack figures are SS unless noted, from the routed layout of the
first build with the gates (sign-off parasitics).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The RTL's ICGx1 takes about 185 ps into the macro's 25 fF at SS, so
       the SRAM copy search left every SRAM pin 100 to 165 ps after the
       middle of the core_clk registers' spread: all 20 outside the spread,
       insertion over 380 ps and about 170 ps of skew.
     - serious
     - The copy search also chooses the gate's drive, from ICGx4 to ICGx8DC
       in LVT. Every SRAM then lands within +11.5 ps of the middle at
       placement.
     - ``make check-clocks`` at SS, TT and FF: 0 of 20 SRAM pins outside
       the spread, core_clk skew 34.5 ps at SS
   * - G2
     - ICGx1's output slew is 380 ps at SS against its 320 ps limit, and
       285 ps at the SRAM pin against the macro's 227 ps.
     - serious
     - As G1. The chosen gates give about 30 ps.
     - sign-off ``electrical`` and ``clocks`` checks
   * - G3
     - A small gate slows less than the tree from SS to FF, so an SRAM
       centred at SS lands up to 35 ps early at FF, outside the spread.
     - minor
     - As G1. The DC gates track the tree.
     - ``make check-clocks`` at FF
   * - G4
     - The gate's enable setup is tighter than the macro's own ``ce_in``
       check, by the gate's delay and its larger setup time.
     - minor
     - None needed with the chosen gates.
     - sign-off ``slack``; on the routed layout with the sign-off's
       parasitics the worst gate enable has +127.8 ps of setup at SS and
       +62.0 ps of hold at FF
   * - G5
     - With ICGx1 the late SRAM clocks need about 1,100 hold buffers on
       the macro inputs at FF.
     - minor
     - As G1.
     - ``make check-hold``: 3.02% hold cells
   * - G6
     - A gate held open behaves exactly as release 1.1, so neither the
       bench nor a mutant can see it, and the power goal would still pass
       with 15 of the 20 gates open.
     - minor
     - ``scripts/sram_gate_check.py`` compares each gate's open share in
       the sign-off's workload activity with the duty of its chip enable.
     - ``make check-sram-gates`` after the sign-off, and
       ``make check-sram-gates-negative`` (one gated clock at the full
       rate)
   * - G7
     - The clock report's negative case pads between the gate and the SRAM
       pin, where one pad adds 58 ps and takes core_clk past its skew
       limit, so the case no longer shows the SRAM check alone.
     - minor
     - The case pads ahead of the gate's clock pin and stops if the SRAM
       is already outside the spread.
     - ``make negative-checks``
   * - G8
     - The saving rests on the kit's abstract SRAM view, which charges
       every clock edge whatever ``ce_in`` is. A compiled SRAM that gates
       its own clock would show little of it.
     - minor
     - Stated in section 10 of the specification and in the run record.
     - none
   * - G9
     - The sign-off record holds 148.14 mW, so its 2% bar fails on the new
       power.
     - minor
     - The record is renewed once with the written cause.
     - the record check of the release run
   * - G10
     - The reset check's probe is bound to ICGx1 alone, so a gate that the
       layout resized is not probed in a netlist run.
     - minor
     - The probe is bound into every clock gate cell that the run compiles,
       and the check fails unless it probes every clock gate of the design.
     - ``make reset-x``, ``make reset-x-gate`` and
       ``make reset-x-gate-negative``
   * - G11
     - The copy search's second round, over other leaves, tries the nearest
       leaf again through its parent and so looks at one leaf fewer than
       its count. This was so before the gates.
     - minor
     - None. Every SRAM ends within +11.5 ps of its target at placement.
     - the clock tree log (``cts.log``)

3. Re-arm at a start
====================

The re-arm of release 1.3 (sections 4.4 and 5.5 of the specification) was
reviewed before its RTL patch was written, from the requirements, the
change, the specification and interface description with the new text and
the reference model's patch. The reviewers ran the frozen sequencer and
rule bank in simulation to find the start latency and the first compared
position. Their findings are listed below, merged where both reviews found
the same case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Clearing ``run`` and setting it again one register request later
       cancels the stop, since the write pass ends its super-block only
       after some 2,040 advances. No start takes place and no rule is
       re-armed.
     - major
     - Section 4.4 defines the start edge and the cancellation, and asks
       software to wait for ``STATUS.running`` to read 0. The interface
       row on a write of ``run`` during a stop says the same.
     - ``registers`` run (a stop cancelled early in the write pass's
       super-block)
   * - E2
     - A start while the lanes stop comes 6 cycles after
       ``STATUS.running`` clears (7 with a swap pending), not on the next
       edge.
     - major
     - Section 4.4 gives the 6 and 7 cycles.
     - ``registers`` run (starts while stopping)
   * - E3
     - The existing testbench fails every run on revision 1: it checks
       that ``CONFIG[31:12]`` reads 0 and that CONTROL reads 0 after a
       write of ``0xFFFF_FFFC``.
     - major
     - The testbench patch changes those two lines only, named in the
       verification document.
     - every bench run of the ECO's sign-off
   * - E4
     - The outcome of a rule write against the re-arm is given by internal
       edges that a register port on reg_clk cannot place, and ``repeat``
       written on the re-arm edge can leave a count that wraps.
     - major
     - The interface gives order-free outcomes at the ports. The edge
       table stays in section 5.5 with the wrap spelled out.
     - ``rearm_edges`` run (``make bench-edges``)
   * - E5
     - When ``rearm`` is sampled was ambiguous, and sampling it at the rule
       bank needs a one-cycle path from the register file across the die.
     - major
     - The sequencer registers the pulse beside its own copy of
       ``pipe_run``, and each rule registers its state strobe from it, so no
       path crosses the die from the register file within a cycle.
     - the sign-off's slack check on the ECO's layout
   * - E6
     - The specification did not say how a re-arm passes a rule's clock
       gate, nor which update wins on one edge.
     - major
     - The re-arm comes to each rule as a word 0 strobe, which opens its
       gate. A word 0 write wins over the re-arm, which wins over an
       occurrence end (section 5.5).
     - ``registers`` run, ``rearm_edges`` run
   * - E7
     - Putting the re-arm into the compare one cycle ahead lengthens the
       block's critical path.
     - minor
     - No position is valid in the first slot of a run (section 5.5). The
       ECO's runs showed that a compare left apart from the state doubles
       each rule's multiplexers, so the state and its compare take one
       strobe flop of their own, as the word 0 strobe did, and the
       configuration keeps the write strobe (the ECO's run record).
     - the sign-off's slack check on the ECO's layout
   * - E8
     - In the loop the PHY FIFOs are still full at the start, so the lanes
       are held while the rules re-arm.
     - minor
     - The re-arm does not wait for the lanes (section 5.5).
     - ``registers`` run (starts while stopping)
   * - E9
     - The claim that revision 1 with ``rearm`` clear is revision 0 cycle
       for cycle does not hold for CONFIG or the scan chains.
     - minor
     - Section 1 names both exceptions, and section 2.5 names the new
       flops.
     - scan flush and capture on the ECO's layout
   * - E10
     - Software that writes reserved bits as 1 turns the re-arm on, and
       probing ``CONTROL[2]`` also writes ``run``.
     - minor
     - Reserved bits must be written 0, and revision 1 is found by
       ``CONFIG[15:12]`` only.
     - ``registers`` run (CONFIG and CONTROL reads)
   * - E11
     - A write of ``rearm`` while a start waits for the stop races the
       start.
     - minor
     - Order free at the ports (interface, section 6).
     - ``registers`` run, for a write that reaches the core well before
       the start; a write on or next to the start edge is not placed
   * - E12
     - A disabled rule also loads its next occurrence and count, which
       words 4 and 5 show.
     - minor
     - Stated in section 5.5.
     - ``registers`` run (disabled rule)
   * - E13
     - Re-armed runs log records with the same block numbers.
     - minor
     - Section 5.5 advises a log swap between runs.
     - none
   * - E14
     - A sequence swap while running is not a start, and a swap pending at
       a start delays it by a cycle.
     - minor
     - Stated in section 4.4.
     - none beyond the existing ``loads`` run
   * - E15
     - The model re-arms on every write of ``run``, with no stop timing.
     - minor
     - The model works in whole super-blocks and takes each such write as
       a completed stop. Its tests also cover words written between runs.
     - ``make model-test`` on the patched copy

4. Re-arm status
================

``STATUS.rearmed`` and revision 2 of ``CONFIG`` (sections 1 and 5.6 of the
specification) were reviewed before the RTL patch was written, from the
requirements, the specification and interface description with the change
and the reference model's patch. The findings are listed below. The
specification and model were revised for each before the RTL patch was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reading STATUS until ``running`` reads 1 and then once more does
       not give the value of a start that waits for a stop, because
       ``running`` stays set through the stop. Software can take the old
       value, and cannot tell a cancelled stop from a start.
     - major
     - Section 5.6 says that such a start does not show in STATUS, that
       ``rearmed`` gives its value once the start is known to have taken
       place, and that software which must know from the registers alone
       writes ``rearm`` only while ``running`` reads 0. The interface rows
       say the same.
     - ``registers`` run (25 timed starts while the lanes stop, with a
       ``rearm`` write or a STATUS read swept over the start, and a stop
       cancelled with ``rearm`` set)
   * - R2
     - The update edge and the one-cycle window disagreed, and the edge
       that serves a read was not defined.
     - major
     - Section 5.6 gives a table of the edges of a start (``rearmed`` on
       edge 1, the re-arm edge 3) and defines the serving edge.
     - equiv and rtl checks of the sign-off on the layout's netlist;
       ``registers`` run
   * - R3
     - No latency was given from the CONTROL write that sets ``run`` to
       the start edge, so no read after it was sure to see the start.
     - major
     - Section 4.4 states that the start edge follows within a few core
       cycles, so that a read requested after the write's acknowledge
       returns the start's value.
     - every bench run (each read requested after the acknowledge of a
       start from the stopped state must give the start's value)
   * - R4
     - STATUS reads 0x40 with the block idle after a re-armed run, which
       breaks software that compares whole STATUS words.
     - major
     - The interface asks software to ignore reserved bits on reads and
       names the idle value. Section 1 says that STATUS differs from
       revision 1 after a re-armed start.
     - every bench run (bit 6 of every STATUS read against the expected
       value; the three checks of whole STATUS words expect 0 where
       revision 2 reads 0)
   * - R5
     - The model completes a stop at once, so a write that sets ``run``
       again is a start there and a cancelled stop in the design. The
       same shortcut takes ``four_lanes`` during a stop.
     - major
     - The model's description states both, and its test names the
       completed stop. A cancelled stop is left to the bench.
     - ``make model-test``; ``registers`` run (cancelled stops)
   * - R6
     - The model's STATUS gave bit 6 alone, and the bench's model run
       reads neither STATUS nor CONFIG.
     - medium
     - The model returns the STATUS bits that it keeps and says which it
       does not. The bench checks STATUS and CONFIG itself.
     - ``make model-test``; every bench run
   * - R7
     - The chain that takes the new flop, its place and length were not
       given, and a chain that mixes clocks would need a lockup latch.
     - medium
     - Section 2.5 places the flop between two core_clk flops of the
       sequencer; the integration notes give the chain and its length.
     - scan flush and capture checks on the layout's netlist
   * - R8
     - One added flop is enough only if the netlist has a start-timed
       signal that does not depend on ``rearm``.
     - medium
     - The netlist has ``pipe_run`` and ``pipe_run_q``, which mark the
       start whatever ``rearm`` holds. The ECO's plan maps the register
       onto them.
     - equiv and rtl checks of the sign-off
   * - R9
     - The sentence of section 1 on what revision 2 keeps of revision 1
       was ambiguous.
     - minor
     - Section 1 names the two registers that differ and the longer
       chain.
     - none needed
   * - R10
     - The register's reset was not given, and the register port's
       core-side reset is also asserted by ``reg_rst_n``.
     - minor
     - Section 5.6 puts the register in the sequencer, cleared by the core
       reset alone.
     - ``registers`` run (each domain's reset alone, STATUS read in the
       first cycle after it)
   * - R11
     - What ``rearmed`` set means, and its value before the first start,
       were not defined.
     - minor
     - Section 5.6 defines it as the value that the start took, says that
       it rises two edges before the rules load and says nothing of rule
       words written near the start, and gives 0 before the first start.
     - ``registers`` run

5. Speed grade 1500
===================

The plan of the 1.5 GHz grade (run record of the grade, section 1) was
reviewed from the requirements, the specification, the grade's limits and
the plan, with release 1.4's layout timed at the grade's clocks as data. The
reviewer worked each case through the kit's Liberty tables and the timing
reports. The findings are listed below with what covers them. Run grade-1
is the first layout of the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Nothing in the flow holds the SLVT share down. Repair may swap any
       cell on a failing cone, and the 160 failing endpoints of release
       1.4's layout reach 21% of the cells. Leakage does not restrain the
       swap.
     - major
     - The share is checked on the final layout against the 28% limit.
       The plan's aim of 15% is an aim, not a bound.
     - ``make check-vt``: 10.31% SLVT in run grade-1 (8,654 of 83,923
       cells)
   * - G2
     - Three near-failing classes carry hold pads of 60 to 185 ps at SS
       on their worst paths, at endpoints whose hold slack at FF is 47 to
       70 ps, and SLVT cells make those paths no shorter.
     - major
     - None in the flow: setup repair on the grade's layout closes these
       endpoints with the pads in place. The pads stand because each SRAM
       input needs about 50 ps of hold.
     - sign-off slack of run grade-1 (setup func SS +21.4 ps, hold FF
       +12.8 ps)
   * - G3
     - The budget's 75 ps clock-to-output fits an LVT launch flop only.
       The worst launches are RVT (96 to 112 ps), the capture flops' setup
       is 23 to 35 ps, and core_clk and dma_clk paths share no clock path,
       so their budget is about 487 ps.
     - minor
     - The plan states the flop threshold that the budget assumes and
       gives the paths between core_clk and dma_clk their own figure.
     - path-class table of run grade-1
   * - G4
     - The flop figures of the plan's cell table are falls at 2.5 fF, and
       the gate figures are first arcs, not worst arcs.
     - minor
     - The table's caption says so. The ratios between thresholds, on
       which the plan rests, hold for the worst arcs too.
     - none needed
   * - G5
     - SLVT flops shorten every zero-logic scan path at FF by up to 12 ps,
       which calls for more hold pads.
     - note
     - None: even with every flop in SLVT the pads would reach about 5.1%
       of the cell area, under 7%.
     - ``make check-hold``: 4.99% in run grade-1
   * - G6
     - Clock gate enables (+2.8 ps) and core_clk scan inputs (+9.4 ps)
       were close to failing at the grade, and setup repair may move the
       clock tree, which the plan ruled out.
     - minor
     - None: the skew and insertion limits are checked after repair.
     - ``make check-clocks`` of run grade-1 (core_clk 41.1 ps skew and
       324.5 ps insertion at SS, every SRAM pin inside the registers'
       spread) and its sign-off slack
   * - G7
     - The sign-off bench runs core_clk at the locked testbench's
       1.35 GHz, so the power workload would be taken at that clock.
     - minor
     - The power workload is run with core_clk at the grade's period
       (``[power] workload`` of the grade's configuration).
     - sign-off power check of the release run
   * - G8
     - The power estimate scaled the 40 mW of the SRAMs, which does not
       change with the clock, and the IR estimate scaled with power,
       which release 1.2 showed it does not.
     - note
     - None: both estimates are upper bounds.
     - sign-off power and IR figures of the release run
   * - G9
     - The SRAM setup of 50 ps takes no derate; the 10% derate applies to
       the access time (240 ps late).
     - note
     - The wording of the plan is taken as loose; the figures hold.
     - none needed
   * - G10
     - The constraints notes still gave the 1.35 GHz clocks, scan budgets
       and crossing bounds, and the specification and interface named
       1.35 GHz.
     - minor
     - Constraints notes, specification sections 1, 2.1, 6.3 and 13 and
       the interface table name both grades.
     - none needed
   * - G11
     - The tree script read the clock of every register clock pin, and
       the spare flops, placed before the tree, carry none.
     - minor
     - The tree script passes by clock pins without a clock.
     - run grade-1 (clock trees built)
   * - G12
     - All spares are RVT, which a metal-only fix cannot speed up, and the
       rule bank and lanes end near zero slack.
     - minor
     - None: the spares keep release 1.3's kinds, which the grade keeps
       by plan. A fix on a critical path in metal alone may miss timing.
     - listed in the README's open items
   * - G13
     - Gate counts of the plan's worst paths were off by one or two, and
       the loader path runs from dma_clk to core_clk.
     - note
     - The plan's text was corrected.
     - none needed
   * - G14
     - The checkout has no project pending list.
     - note
     - None: the sign-off takes one list of open items, and the locked
       testbench's ``tb/pending`` is that list.
     - sign-off lock check

6. Derivative LP: function
==========================

Derivative LP changes the function that the bench checks, so each change of
the specification (section 14) and of the interface description is listed
here with the test that is to cover it, before the RTL changes. Bench runs
are named by their plusargs and run on both products; LP's runs are those of
its own design description and make target. Section 7 takes the findings of
the review of LP's plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Case
     - Severity
     - Requirement
     - Covered by
   * - L1
     - A pattern word holds eight characters, character c at bits
       [16c+15:16c], and ``base`` and ``words`` count 128-bit words.
     - major
     - Specification section 14.2; the reference model sends LP's
       characters from its own tables.
     - every bench run on LP against the bench's reference; the model's
       tests of both products
   * - L2
     - A segment that starts mid-table wraps from word 255 to word 0.
     - major
     - Addresses modulo 256 (section 14.2).
     - ``test=table_wrap``
   * - L3
     - A loop of 2,048 characters (all 256 words) repeats exactly.
     - major
     - ``words`` = 0 acts as 256 (section 14.2).
     - ``test=table_loop``
   * - L4
     - A pattern load while the lanes send from the same table never
       stalls a lane, and a word that is not being sent changes at once.
     - major
     - Table writes take cycles without a read (sections 7 and 14.2).
     - ``test=load_traffic``
   * - L5
     - A fault in every block at full rate with eight-character words.
     - major
     - One character per core cycle with a fault in every block
       (section 14.4); both throughput figures at least 1000.
     - ``test=fault_every`` and ``test=workload``
   * - L6
     - A pattern frame's data beat holds one 128-bit word in LP and two
       64-bit words in the base design.
     - major
     - Section 14.3.
     - ``test=table_wrap``, ``test=load_traffic`` and every run that
       loads a pattern table
   * - L7
     - Software tells the products apart and learns the pattern word size.
     - minor
     - ``CONFIG[17:16]`` reads 1 in LP and 0 in the base design
       (section 14.5).
     - ``test=product_field``
   * - L8
     - The base design changes in nothing.
     - major
     - ``LONG_PATTERNS`` = 0 builds release 2.0's synthesized netlist and
       layout bit for bit, or the base is laid out and signed off again.
       The base netlist keeps release run 2.0's cells one for one (the
       flat cell report is identical), but the names inside the pattern
       table wrappers change, and with them the placement, so the base is
       laid out and signed off again.
     - run grade-2 (``signoff/frltx_1500.toml``) and every bench run on
       the base design

7. Derivative LP: plan
======================

LP's plan (run record of derivative LP, section 1) was reviewed from the
requirements, the specification, LP's limits and the plan, with the kit's
Liberty and LEF views and a placed layout of LP as data. The reviewer worked
each case through the timer on that placement and by hand. The findings are
listed below with what covers them. Run lp-1 is the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With lanes 1 and 3 against the PHY strip, the sequencer's command
       to lane 1 ran about 330 um with three repeaters and missed by
       79.5 ps at placement, lane 3's merge by 48.3 ps, and the plan
       budgeted no path from the control column to the lanes.
     - major
     - Lanes 1 and 3 keep release 2.0's x, with the pattern tables still
       across from short SRAMs. The plan gives the placed figures of the
       command, loader handshake and table input paths.
     - detail placement report of run lp-1 (worst -30.4 ps before repair,
       release 2.0 -33.2 ps) and the sign-off setup of run lp-1
   * - P2
     - Lane 2's SRAM clock pins, at the core's top edge, were clocked 1.0
       and 1.5 ps after the latest register, since even the strongest
       copy fed from a leaf's input landed about 20 ps late.
     - major
     - A copy may be fed up to two tree levels above a leaf and padded
       (``sram_feed_levels``). Open at FF: chosen at SS, lane 2's pattern
       table copy comes 2.1 ps before the earliest register there.
     - ``make check-clocks PRODUCT=lp`` on run lp-1 (SS and TT pass, FF
       fails)
   * - P3
     - In each group a north and a south pattern table overlap in y by
       16.8 um, so no straight M2 or M4 track crosses the group; at
       x = 105 um 1,068 nets cross where M2 and M4 offer 913 tracks.
     - minor
     - The plan names M6 over the tall tables as the east-west layer for
       the rest. No blockage is placed; demand over M2, M4 and M6 is 0.45
       of capacity.
     - global route overflow and router violations of run lp-1
   * - P4
     - The pattern read budget left out the enable gate before each
       capture flop (65 ps) and the measured skew, and the write side of
       the tables had no budget.
     - minor
     - The plan's table takes the gate, the skew and OCV (about 245 ps
       left) and adds the input side.
     - sign-off setup at SS of run lp-1, path classes
   * - P5
     - Counting the taps (94.5 um2), as section 13.1 says, the chosen die
       starts at 62.95% and the next larger one at 61.20%, which lies
       nearer 62%.
     - minor
     - The rule is stated as applied to release 2.0 as well: the
       utilization nearest 62% without going under it, taps counted.
       Release 2.0 started at 63.0% against 61.2% for the next die.
     - ``make check-floorplan PRODUCT=lp`` (frozen outline)
   * - P6
     - The pattern tables were written out in the top, not behind a
       wrapper; the specification gave release 2.0's strap positions,
       tree distances and lane array width only; the locked limits'
       comment gives other cell counts than the plan.
     - minor
     - A pattern table wrapper holds the macro of either product. Section
       14 gives LP's floorplan figures. The locked comment stays as
       locked.
     - run lp-1 (netlist paths ``u_pattern_table_N.g_macro.u_macro``)
   * - P7
     - LP's spares are LVT, a difference that section 14 did not list.
     - note
     - Section 14 lists it with its reason.
     - none needed
   * - P8
     - Halving the pattern reads saves about 2.0 mW, since the macro's
       clock energy is charged on both edges; section 10's 3.63 mW a macro
       is the 1.35 GHz figure; LP's new hold exposure is the scan shift of
       576 more flops, not the SRAM hold.
     - note
     - The plan and section 10 carry the corrected figures.
     - sign-off power and ``make check-hold PRODUCT=lp`` of run lp-1
   * - P9
     - Static IR drop was inferred from release 2.0, while LP's grid has
       11 M9 pitches and 19.6 um without M8 at the top.
     - note
     - None beyond the run.
     - sign-off ir of run lp-1
   * - P10
     - No fault in the eight-character datapath or the loader's beat
       format; the interface description said only packet frames see
       back-pressure, while base pattern frames also run at half rate.
     - note
     - Interface section 6 is reworded.
     - ``test=load_traffic`` on both products
   * - P11
     - The cell ceiling of 137,000 lies above the 110,000 cells that the
       sign-off fits on this machine.
     - note
     - None: LP synthesizes to about 68,900 cells.
     - trial synthesis

8. Derivative LP: hand-off views
================================

LP's hand-off views of run lp-2 (abstract, GDS, netlist, SPEF, the six
timing models and the six plain constraint files) were read by a reviewer
with no part in them, as a chip integrator would read them, against run
lp-2's routed DEF and the integration notes. The reviewer compared every
pin, layer and rectangle of the abstract with the DEF and every GDS label
with the abstract, placed the pins on the platform's tracks at the origins
of section 11.2 of the integration notes, timed the block flat in a fresh
stand-alone timer session (OpenSTA, netlist, SPEF and the plain constraints,
no helper script) in both modes at SS, TT and FF, timed a top that only
instantiates the model with the same constraints and compared the slack of
every port, read the model tables for insertion, pulse width, least period
and corner order, and routed a small top to one pin of each edge. Not run:
routing in MY, a top of two copies, the sign-off command, power and IR drop,
and any timer other than OpenSTA and the layout tool.

Nothing was found against the pins (1,575 equal to the DEF's, on tracks in
R0 and MY, every edge in release 2.0's order, the capture bus straight), the
outline, the M9 straps, the corner order of the models (each corner written
with its own delays) or the reading of the plain files. The findings are
listed below with what covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 27 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The reset arcs of every model are optimistic under the hand-off
       SDC. The SDC bounds each reset input by ``set_max_delay 666
       -ignore_clock_latency``. Each model's reset arc, however, is the
       path plus recovery less the capture clock's insertion
       (``core_rst_n`` to core_clk -64.9 ps at the first index of
       frltx_SS.lib). With the model the top gains that insertion
       back: ``core_rst_n`` has 647.2 ps of slack with the model and
       440.1 ps flat (func SS). Across the five resets the model is
       138 to 279 ps optimistic in func at SS, 82 to 168 ps at FF,
       and 327 to 331 ps in shift at SS. A top whose reset reaches
       ``core_rst_n`` 500 ps after its source passes with the model
       (+147.2 ps) and misses the block's own bound (-59.9 ps flat).
     - major
     - None in release 2.1. The models of every release since 1.1 carry
       the reset inputs' recovery arcs with the clock insertion, which
       is the flops' own check, while the constraints' bound ignores the
       clock latency; the README lists this among the open items and
       section 11 of the integration notes tells the integrator to keep
       the bound on the reset nets at the top.
     - Open; the README's open items and the integration notes, section
       11.7.
   * - V2
     - The plain shift SDC leaves scan ports unconstrained in a
       stand-alone timer. Read with the netlist and SPEF in OpenSTA
       3.1.0, ``check_setup`` reports 10,778 unconstrained endpoints
       at each of SS, TT and FF. Among them are ``scan_in[9]``,
       ``[10]`` and ``[11]``, ``scan_out[2]``, ``[3]``, ``[4]``,
       ``[9]``, ``[10]`` and ``[11]``, and 7,303 scan flop SI pins.
       ``u_fault_log_logic.read_addr[5]`` has scan_clk at its clock
       pin and SE at 1, yet its SI is unchecked. The layout tool
       times the same ports (``scan_out[3]`` hold +22.7 ps at FF in
       its plain session), so the file's coverage depends on the
       timer. With ``scan_en`` freed and given a scan_clk input
       delay, the stand-alone timer finds no unconstrained endpoint,
       with a worst hold of +13.8 ps at FF and +43.3 ps at SS.
     - major
     - None in release 2.1: the plain files follow the signed-off shift
       mode, which holds ``scan_en`` at 1, and freeing it there changes
       the sign-off's constraints of both products. The layout tool
       times the SI inputs under these constraints, in the flow's final
       report and in the hand-off check's block and plain sessions.
     - Open; the README's open items and the integration notes, section
       11.7; the final report's shift figures of runs lp-2 and grade-3.
   * - V3
     - ``scan_en`` is not timed at a top that follows the notes. The
       shift models carry a ``scan_en`` setup of 1,270 ps at SS (848
       TT, 618 FF) and a hold of 261 ps (203, 171). The plain shift SDC
       holds ``scan_en`` at 1, so a top that reads it never checks
       these arcs (the top-with-model session shows ``scan_en`` as a
       constant). Section 11 gives no shift figures. Section 6.3 asks
       the top to settle ``scan_en`` 0.63 ns before the edge, which is
       640 ps short of LP's need at SS.
     - minor
     - Section 11.7 of the integration notes gives LP's ``scan_en``
       setup and hold from the shift models at every corner, to be met
       by the top's own constraint on the enable.
     - Integration notes, section 11.7.
   * - V4
     - With the functional model and the functional plain SDC, a top
       has 21 unconstrained endpoints at every corner. They are
       ``scan_out[15:0]`` and the five reset pins of the instance.
       The SDC sets output delays on ``scan_out``, but the functional
       model has no arc to it. Flat, ``scan_out`` is constant in
       functional mode (``scan_out_gate_<n>`` holds it low), so the
       flat block reports no unconstrained endpoint, only the 64
       unclocked spare flops. A top whose flow fails on unconstrained
       endpoints, as this project's CI does, stops here.
     - minor
     - Section 11.7 of the integration notes lists the endpoints that a
       top sees unconstrained with the functional model, and why.
     - Integration notes, section 11.7.
   * - V5
     - Some data arcs differ from the block by more than the check's
       5 ps at the top. The hold of ``axis_tvalid`` is 8.1 ps
       pessimistic at func SS, 6.0 ps at TT and 4.3 ps at FF (99.2
       against 107.3 ps of slack at SS). Setup of ``axis_tdata[1]`` is
       7.6 ps pessimistic at SS (``axis_tdata[0]`` 7.6 ps as well),
       ``cap_in_*`` hold 3.8 ps in shift SS, and every output 2 to
       4 ps in setup. All of these err on the
       safe side. Section 11.7 states that every data arc lies within
       1.0 ps of the block.
     - note
     - Section 11.7 gives the hand-off check's figures of the release
       run and these figures at a top, all on the safe side.
     - ``make handoff-check PRODUCT=lp`` (arcs within 5 ps or 2% at the
       sign-off point and at 80 ps); integration notes, section 11.7.
   * - V6
     - The models' least pulse width is far above the block's. The
       model asks for 136.9 ps high on bus_clk at func SS (276.8 ps of
       slack at the pin), while the worst pulse width check of any
       clock in the flat block leaves 352.5 ps (60.4 ps low at a
       bus_clk flop). In shift at SS the model asks 178.3 ps on
       scan_clk against 60.4 ps flat. The model drops the clock
       reconvergence credit (39.4 ps on the flat check). This is safe
       at LP's periods.
     - note
     - Section 11.7 says that the models' pulse widths are bounds.
     - Integration notes, section 11.7.
   * - V7
     - The Liberty header disagrees with the abstract. The cell area
       is 24,364.52 um2 in all six models against the 38,698.4 um2 of
       the LEF, so a top's area report undercounts each copy by
       14,334 um2. The models also carry no ``operating_conditions``
       group, which the kit libraries have.
     - note
     - None in release 2.1; the models of release 2.0 have the same
       header. Section 11.7 gives the die area to count.
     - Open; the README's open items.
   * - V8
     - The abstract has no ``SYMMETRY`` statement, although sections
       1.1 and 11.2 make MY legal for the west copy. The layout tool's
       ``place_macro`` places it in MY all the same (reads symmetry
       X = Y = R90 = 0). A placer that keeps to the LEF's symmetry
       would allow R0 only.
     - note
     - None in release 2.1; release 2.0's abstract has none either.
       Section 11.2 tells the integrator to allow MY in the placer.
     - Open; the README's open items and the integration notes,
       section 11.2.
   * - V9
     - The netlist holds fill and tap cells (``FILLER*``,
       ``TAPCELL_ASAP7_75t_R``) that have no Liberty view, so a timer
       reading frltx.v prints seven warnings and makes them black
       boxes. A SPEF read also reports 979 drivers without
       parasitics: 704 spare cell outputs, 249 full adder carry
       outputs and 26 unused sequence table read bits, all without a
       load. Section 6.1 names 267 such drivers for release 2.0.
     - note
     - Section 11.7 lists the warnings and their cause.
     - Integration notes, section 11.7.
   * - V10
     - Section 11 still gives run lp-1's pins. In lp-2's abstract
       phy_clk lies at y = 72.336 um and phy_rst_n at 74.384 um,
       each at release 2.0's height (dy 0, not +5.440 and +5.376 um),
       and every edge keeps release 2.0's order. The paragraph on
       crossing PHY wires, the east edge row of the difference table
       (11.1) and the failed ``make handoff-order`` (11.7) therefore
       no longer hold. Every other move of section 11.3 holds: west
       and south pins in place, 166 east pins +17.280 um in x, 576
       north bus pins +10.800 um in y, and the four north clock and
       reset pins +8.640 and +10.800 um.
     - note
     - Sections 11.1, 11.3 and 11.7 renewed from LP's release run.
     - ``make handoff-order PRODUCT=lp`` and ``make handoff-pins
       PRODUCT=lp`` in the release run.
   * - V11
     - Section 11.4 gives lp-1's insertion. lp-2's models at 20 ps
       without derate, earliest / latest, in ps at SS, TT and FF:
       core_clk 264.1 / 337.9, 198.4 / 254.1, 161.1 / 207.1; dma_clk
       287.9 / 340.0, 215.2 / 247.5, 171.2 / 196.6; phy_clk 149.7 /
       179.7, 112.1 / 133.9, 88.8 / 108.5; bus_clk 195.2 / 236.7, 147.2
       / 180.8, 121.0 / 149.7; reg_clk 124.0 / 160.5, 96.1 / 119.6,
       76.2 / 96.9; scan_clk 335.8 / 416.0, 255.9 / 314.9, 208.9 /
       261.6. reg_clk fell by 34 to 44 ps at SS, and core_clk now
       reaches 337.9 ps (section 11.1 gives 326.6 ps). lp-2's clock
       report gives core_clk registers 318.9 to 359.0 ps at SS, a skew
       of 40.1 ps, with all 20 SRAM clock pins inside the spread at
       every corner. The FF miss of ``u_pattern_table_2`` is gone.
     - note
     - Section 11.4 renewed from LP's release run.
     - ``make check-clocks PRODUCT=lp`` in the release run.
   * - V12
     - Sections 11.6 and 11.7 give lp-1's spares and slacks. In lp-2
       all 64 spare flops are LVT (``SDFHx1_ASAP7_75t_L``), not RVT,
       with 26, 18, 9 and 11 groups as stated. lp-2's own plain and
       block sessions give a setup / hold of 30.387 / 43.283 ps at
       func SS, 117.698 / 28.510 ps at TT and 157.749 / 14.326 ps at
       FF. In shift they give 309.324 / 43.283, 416.618 / 28.027 and
       479.357 / 12.129 ps. The section gives 12.392 ps for setup at
       func SS and 166.429 ps in shift. The stand-alone timer agrees
       within 0.4 ps in func and on shift setup. Its shift hold is
       higher (47.632 against 43.283 ps at SS, 13.821 against
       12.129 ps at FF), because of the paths that V2 leaves out.
     - note
     - Sections 11.6 and 11.7 renewed from LP's release run.
     - ``make handoff-check PRODUCT=lp`` in the release run.
