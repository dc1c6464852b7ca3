.. ============================================================================
.. eco_1_3.rst - release 1.3 as an ECO on release 1.2
.. ============================================================================

============================================
FRLTX run: release 1.3, re-arm at a start
============================================

Release 1.3 adds ``CONTROL.rearm`` and the design revision field
(specification, sections 1, 4.4 and 5.5) to the routed database of release
1.2 (commit 104d751) as an ECO. The RTL, testbench and model changes are
patches in ``eco/``, and ``make eco`` applies them to a copy, synthesizes
the copy and changes the routed database of ``make flow``. The same stage
spreads spare cells over the core for later metal-only fixes.

1. Plan
=======

The plan below was written before the first ECO run, from the RTL patch, a
synthesis of the patched copy (69,227 cells against 68,572, 15,517 registers
against 15,512) and one trial of the stage scripts on a change of the
revision field alone, which added the spares and one gate
(section 3, run eco-0).

1.1 What the change adds
------------------------

The change adds five core_clk flops and changes the cones of 1,091 flops
(the 1,089 state flops of the 33 rules and two read-data flops) and of the
33 rule clock gates, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Register
     - Change of its cone
     - Where the new cells land
   * - ``u_csr_regs.rearm`` (new)
     - loaded by every CONTROL write, read back at bit 2
     - control column, beside ``u_csr_regs.run``
   * - ``u_sequencer.rearm_start`` (new)
     - ``rearm`` in the cycle that sets ``pipe_run``, 0 otherwise
     - control column, beside the sequencer's state
   * - ``u_rule_bank.g_group[0..2].rearm_q`` (new, three)
     - a copy of ``rearm_start``
     - rule bank, beside each group's ``pipe_run_q``
   * - ``armed``, ``next_sb[15:0]``, ``remaining[15:0]`` of each of the
       33 rules
     - loaded when word 0 is written or ``rearm_q`` is set; ``armed`` takes
       ``enable`` on a re-arm
     - rule bank, beside each rule's state flops
   * - clock gate enable of each of the 33 rules
     - one more term, ``rearm_q``
     - rule bank, at each rule's gate
   * - ``u_csr_regs.rsp_rdata[2]`` and ``[12]``
     - CONTROL bit 2 and the revision field in the read mux
     - control column

Each rule should take three to five cells: an OR of the word 0 strobe and
``rearm_q`` for the select of its 33 state flops, a mux for the data of
``armed``, one more input on the gate enable and at most one buffer for the
select. With the register file and the sequencer (four to eight cells) and
repair on the new nets (five to 20 buffers), the change should add 110 to
195 cells and leave up to 70 start cells without a load, which the netlist
change removes. The spares (section 2) add 768 cells.

1.2 Nets and risks
------------------

About 110 to 150 nets get new pins: the 33 select nets, the 33 gate enables,
the 33 ``armed`` data nets, the ``rearm_start`` net from the sequencer to the
three groups (up to 180 um, across the capture band on the horizontal
layers) and the three ``rearm_q`` nets of 11 or 12 loads each. The 64 tie
nets of the spares are new. In the trial the router moved 75 start nets to
reach the spares' pins, and moving two to three times as many neighbours of
the rule cones gives 350 to 590 rerouted nets.

The rule bank lies between the two rows of SRAM pairs at 64% cell density.
Its new cells take the room of fillers near their loads. The rows are full
enough that a legalized cell can move up to 24 um (seen in the trial), which
would lengthen the select nets of a rule, so the stage holds each new cell
within 20 um where it can. No start cell may move. The new flops lengthen
three scan chains by one or two flops, and their short hops may need hold
cells. The ``rearm_start`` path has a whole core cycle for up to 180 um and
should meet setup with two or three buffers.

1.3 Goals
---------

The ECO's own goals, set from the estimate above and kept after every run,
are given in the following table. The sign-off configuration of the ECO
holds them as ``[[goal]]`` entries.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Bound
     - Basis
   * - ``cells_added``
     - at most 1,000
     - 768 spares and at most 195 cells of the change, with 4% to spare
   * - ``cells_removed``
     - at most 100
     - up to 70 start cells without a load
   * - ``cells_moved``
     - 0
     - no start cell moves
   * - ``nets_rerouted``
     - at most 650
     - 139 nets of the trial and 350 to 590 of the change
   * - ``power_mw``
     - at most 133.7
     - the power goal of release 1.2
   * - ``die_area_um2``
     - at most 33,511
     - the outline of the specification's limits, unchanged

2. Spare cells
==============

The spares are meant for the fixes that this block's logic is most likely to
need late: a qualifier added to an enable or a strobe, a changed select or a
merged term, a polarity, a buffer for a slow or long net, and one more state
bit. A group holds two inverters, two NAND2 and two NOR2 gates for the first
and third, one AOI22, one OAI22 and one AO22 for the second (the library has
no 2:1 mux, and an AO22 with an inverter makes one), one BUFx2 and one scan
flop (SDFHx1), all RVT at drive 1 or 2, with their inputs tied low by one
TIELO cell of the group. A group takes 1.37 um2.

The block gets 64 groups, 768 cells and 87.7 um2, which is 0.7% of the
standard-cell area of release 1.2 (11,951 um2). Each region gets groups in
proportion to the cell area of its units, outside the capture band, and each
group stands at the centre of its share of the region's cells, so that
groups are densest where the logic is. The regions and their units are
given in ``flow/eco_settings.tcl``. The integration notes list the groups by
region and kind.

3. Runs
=======

Every ECO run that decided something is given in the following table, in
order. The cell and net counts of the netlist step are those of the stage's
own report (``eco_cells.txt``); added, removed and rerouted figures from the
sign-off command's frozen check are marked as such. Slacks are those of the
flow's constraints at SS on extracted wires, from the stage's logs.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Run
     - Change
     - Result
     - Decision
   * - eco-0
     - stage scripts on the revision field alone, with the spares
     - 1 gate replaced; frozen check: 769 added, 1 removed, 0 moved, 139
       nets rerouted
     - the plan (section 1)
   * - eco-1
     - first RTL patch, compare left apart, netlist change
     - stopped at the scan step: 33 ``enable`` registers were named by
       another inferred kind (``$_SDFF_PP0_`` for ``$_SDFFE_PP0P_``); after
       renaming, 734 register inputs changed, 1,270 cells came and 587 went,
       and legalization failed
     - registers take their start names; the compare and the state share
       their strobe
   * - eco-2
     - compare takes the re-arm with the state
     - 425 cells came, 310 went
     - kept, and the start's operator choices given to synthesis
   * - eco-3
     - synthesis with the start's operator choices
     - 394 came, 257 went; 30 start gates' names were taken by new gates of
       another kind, which the stage then held off the site grid
       (DPL-0033)
     - such a gate is renamed and counts as new
   * - eco-4
     - first complete stage
     - setup -547 ps after routing, -265 ps after repair, 127 pins over the
       slew limit: the re-arm pulse drove 24 to 32 loads with 227 ps slews
     - repair on placement wires before routing
   * - eco-5
     - repair on placement wires
     - nothing repaired: the stage had not read the constraints
     - constraints read after the placement estimate
   * - eco-6
     - repair with constraints
     - setup -566 ps repaired with 302 buffers and 428 resized cells; the
       repair after routing padded 2,215 start endpoints at its 10 ps hold
       margin
     - hold margin of 5 ps after routing
   * - eco-7
     - whole sign-off of that layout
     - 27 checks passed; frozen check failed on 287 unlisted changes; goals
       failed (sign-off figures: 1,700 added, 257 removed, 30 moved, 2,648
       rerouted); setup +5.4 ps; the spare groups were split in two by an
       index error
     - exceptions generated (``make eco-frozen``), spare groups mended;
       a smaller patch sought
   * - eco-8
     - probes: a configuration strobe in each rule, and a compare that
       takes a re-arm as a bus write
     - 423 came, 233 went; 712 came, 508 went
     - not taken
   * - eco-9
     - RTL with a state strobe flop in each rule, netlist change alone
     - 397 came, 244 went, setup -528 ps at placement
     - the rule bank wired by hand ahead of the netlist change
   * - eco-10
     - state loads of the word 0 strobe moved to the new strobe by hand
     - 372 came, 147 went; a setup repair of four scan-shift endpoints
       8 ps short resized 389 cells and added 222 buffers
     - only slews repaired on placement wires
   * - eco-11
     - gates that serve state and configuration split in two
     - 306 came, 43 went; setup -1.1 ps after routing, +22.0 ps after
       repair with 67 hold buffers; frozen check: 1,151 added, 43 removed,
       0 moved, 1,148 rerouted
     - fewer inverters
   * - eco-12
     - the strobe's existing inverter reused, an OAI22 for the true
       polarity of armed's choice
     - 240 came, 43 went; setup -81.6 ps after routing, +21.1 ps after
       repair with 71 hold buffers; frozen check: 1,092 added, 43 removed,
       0 moved, 1,157 rerouted
     - the release candidate (section 4)

The netlist change works by cones: where a register's next-state function
changes it brings in the new netlist's gates for that register, and reuses
only nets that it proves equal. In this block each rule's word 0 strobe
feeds some 80 loads of both the state and the configuration, in gates that
synthesis shares between the two, so any re-arm term on that strobe changed
the cones of a whole side of every rule (eco-1 to eco-9). Wiring the new
state strobe by hand, one load at a time, left the netlist change 36 gates
to bring and 43 start cells to sweep.

The change that the plan of section 1 describes is that of the first RTL
patch. The final patch (from commit 3e99cee) adds 35 flops:
``u_csr_regs.rearm``, ``u_sequencer.rearm_start``, which follows the rise
of the sequencer's own copy of ``pipe_run``, and one state strobe
``arm_q`` in each rule, which a word 0 write or the re-arm pulse sets and
which loads ``armed``, ``next_sb`` and ``remaining``, while the
configuration keeps the write strobe ``write_q[0]``. Its new cells are, in
all 33 rules alike, the strobe flop and its inverter, the two gates that
served both state and configuration split in two, armed's choice of
``enable``, and an OR on the gate enable, 231 cells in the rule bank; with
the register file, the sequencer and repair, 324 cells beside the 768
spares.

4. Closure
==========

The layout of eco-12 was signed off with the ECO's configuration
(``signoff/frltx_eco.toml``), and again by ``make signoff`` from a fresh
clone of commit 3ce1d0a with ``build/`` on an empty folder, which rebuilt
release 1.2's DEF bit for bit and the ECO's layout from it. Every check of
the sign-off command passes but the goals, whose two misses stand in
``signoff/pending``, so the verdict is SIGNOFF OPEN. The project's own checks
pass on the ECO's layout (``make eco-checks``, ``make eco-frozen-check``,
``make eco-handoff``, ``make eco-bench-edges``). Its figures against release
1.2 (the release run of 104d751) are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2
     - ECO (eco-12)
   * - cells added, removed, resized, moved (frozen check)
     - -
     - 1,092 (768 spares), 43, 0, 0
   * - nets rerouted (frozen check)
     - -
     - 1,157
   * - placed cells, cell area
     - 81,494, 11,950.8 um2
     - 82,543, 12,077.6 um2
   * - utilization (cells, taps and SRAMs)
     - 66.99%
     - 67.39%
   * - setup func at SS, TT, FF
     - +35.2, +141.4, +188.6 ps
     - +35.0, +131.7, +182.2 ps
   * - hold func at SS, TT, FF
     - +44.6, +26.9, +9.7 ps
     - +41.5, +26.9, +14.5 ps
   * - setup shift at SS, TT, FF
     - +317.5, +455.5, +531.2 ps
     - +317.5, +455.5, +531.2 ps
   * - hold shift at SS, TT, FF
     - +44.6, +23.9, +9.7 ps
     - +41.5, +24.3, +14.5 ps
   * - core_clk skew (sign-off), latency
     - 30.5 ps, 342.7 ps
     - 30.6 ps, 342.9 ps
   * - core_clk at SS by the clock report: sinks, insertion, skew
     - 12,925, 300.0 to 337.2 ps, 37.3 ps
     - 12,960, 300.1 to 338.2 ps, 38.1 ps
   * - dma_clk, bus_clk, phy_clk, reg_clk at SS (clock report skew)
     - 8.8, 14.2, 4.4, 1.1 ps
     - 8.8, 14.2, 4.4, 1.1 ps
   * - SRAM clock pins outside the registers' spread (SS, TT, FF)
     - 0, 0, 0
     - 0, 0, 0
   * - hold-cell share
     - 3.93% (7,132 cells)
     - 3.90% (7,161 cells)
   * - power on the workload, TT
     - 82.18 mW
     - 82.28 mW
   * - IR drop VDD, VSS
     - 2.20%, 2.13%
     - 2.20%, 2.13%
   * - wire length
     - 544,730 um
     - 549,143 um
   * - mutants, coverage
     - 28 of 30, 17 of 20; 99.6%, 99.6%
     - 28 of 30, 17 of 20; 99.6%, 99.6%

The ``make signoff`` run from a fresh clone of 3ce1d0a took 47 minutes on
8 cores. It rebuilt release 1.2's DEF bit for bit and the ECO's DEF the
same as eco-12's, passed every project check on the ECO's layout and the
hand-off views with their negative cases, and ended as follows. The record
row of the ECO's configuration in ``runs/signoff.csv`` was written by this
run (``--record``), since the configuration had none.

.. code-block:: text

    FAIL  goals        6 of 8 items passed, 0 s
            fail cells_added: 1092 (at most 1000) [open: ...]
            fail nets_rerouted: 1157 (at most 650) [open: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN frltx_eco (not signed off): 28 passed; open: goals; not
    applicable: antenna, rebuilt, levels, faults, record
    PASS  20 SRAM clock gates open only on the cycles that access their SRAM

The picture below shows the ECO's layout (``make eco-picture``), with the
spare groups in magenta squares and the change's other new cells as blue
dots: the new cells lie in the rule bank between the SRAM rows, beside each
rule's word 0 strobe, and the spares over the control column, the lanes,
the rule bank and the PHY strip, none in the capture band.

.. image:: ../doc/eco_layout.png

The equivalence tool was run on the ECO's netlist against the patched RTL
and gave no answer (INCONCLUSIVE, no relation between the registers found),
with the hints of the patched synthesis and, on the eco-7 netlist, without
them. The sign-off command's equiv and rtl checks pass on the same
netlist.
