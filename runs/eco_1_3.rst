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

Run eco-0 tried the stage scripts on a copy whose only change was the
revision field in CONFIG, before the plan was written. The netlist change
found one gate of the read mux to replace, the spares were placed, and the
start database took both in 40 seconds: no start cell moved, the router
moved 75 start nets, and the sign-off's frozen check counted 769 cells added,
one removed, 139 nets rerouted, and as changes one removed start cell and
the 64 spare flops as new clock sinks.
