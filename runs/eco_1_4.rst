.. ============================================================================
.. eco_1_4.rst - release 1.4, revision 2 in metal on release 1.3's spares
.. ============================================================================

===========================================
Release 1.4: revision 2 as a metal-only ECO
===========================================

Design revision 2 adds ``STATUS.rearmed`` and reads 2 in ``CONFIG[15:12]``
(specification, sections 1 and 5.6). Release 1.3's base layers are taken as
they are, so the change is made in the metal and via layers alone, on the
spare cells that release 1.3 placed. The stage (``make rev2``,
``flow/rev2_eco.tcl`` with the mapping in ``flow/rev2_mapping.tcl``) reads
release 1.3's routed database, connects pins, routes the touched nets again
and writes the database, DEF and GDS. No cell is added, removed, resized or
moved.

1. Plan
=======

The plan below was written before the first run, from the revision 2 RTL,
release 1.3's netlist and a timing trial on placement wires with the
connections made and nothing routed.

1.1 Logic on the spare kinds
----------------------------

The RTL adds one register in the sequencer, ``rearmed``, loaded with ``rearm``
when ``pipe_run`` rises and cleared by the core reset, and reads it in bit 6
of STATUS. Release 1.3's netlist already holds every signal that it needs:
``rearm & pipe_run & ~pipe_run_q`` is the D input of the re-arm pulse
(``eco_net15607``), ``~pipe_run`` and ``pipe_run_q`` are the flop output
``_2234_`` and its buffer ``net3241``, and ``net4751`` is a one-load branch
of ``~core_rst``. The read mux of the register file is an AND-OR tree that
synthesis built from inverted terms. Bit 6 of the local data is low at the
AND5 ``u_csr_regs._1453_``, whose input E is ``~select[0]``, the ID term. Bit
12 of CONFIG is the term ``~select[1]`` on input D of the AND4
``u_csr_regs._1501__eco16103``, and bit 13 has no CONFIG term. The gates are
mapped onto the spare kinds as given in the following table, where ``S`` is
``pipe_run & ~pipe_run_q``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Spare
     - Kind
     - Function
   * - ``spare_control_5_nor2x1_0``
     - NOR2
     - ``S = ~(~pipe_run | pipe_run_q)``
   * - ``spare_control_5_nor2x1_1``
     - NOR2
     - ``kept = ~(~rearmed | S)``, the register holds
   * - ``spare_control_5_ao22x1_0``
     - AO22
     - ``D = ~rst & (rearm & S) | ~rst & kept``
   * - ``spare_control_5_sdfhx1_0``
     - SDFHx1
     - the ``rearmed`` register, QN gives ``~rearmed``
   * - ``spare_control_5_bufx2_0``
     - BUFx2
     - drives ``~rearmed`` some 100 um to the register file
   * - ``spare_control_6_nor2x1_0``
     - NOR2
     - ``select[4] & rearmed = ~(~select[4] | ~rearmed)``
   * - ``spare_control_6_nor2x1_1``
     - NOR2
     - new input E of the AND5: ``~(select[0] | select[4] & rearmed)``
   * - ``spare_control_6_ao22x1_0``
     - AO22
     - bit 13 of CONFIG: input A3 of the AO32 ``u_csr_regs._1506_`` becomes
       ``_0351_ & ~select[1]``, the second AND left on the tie net
   * - none
     - none
     - bit 12 of CONFIG: input D of the AND4 moves to the net of its input C,
       which takes ``~select[1]`` out of the AND

The sign-off's equiv and rtl checks compare the result with the resynthesized
revision 2 RTL and with the RTL itself, register by register.

1.2 Groups
----------

Group ``control_5`` lies at (68.2, 46.4) to (69.7, 48.3) um, 4 um from the
leaf buffer of ``pipe_run_q`` and 4 to 15 um from every input of the
register (``pipe_run`` at 72.0, 52.4; the re-arm pulse's AND3 at 82.5, 60.8;
``net4751`` from 78.1, 47.2). Group ``control_6`` lies at (26.4, 106.1) to
(28.5, 107.2) um, beside the AND5 at (28.6, 105.8) and 7 um from the AO32
of bit 13. The register therefore sits beside its inputs, and the one long
wire, ``~rearmed`` to the register file, is driven by the group's buffer. The
other 62 groups are untouched.

1.3 Tie pins, nets and the spare flop
-------------------------------------

Nineteen inputs leave the tie nets: thirteen in group ``control_5`` (the
flop's D, SI, SE and CLK, the two NOR2, the AO22 and the buffer) and six in
group ``control_6`` (the two NOR2 and the AO22's A1 and A2, while its B1 and
B2 stay tied). The nets that change are the 23 in the following list, each
routed afresh.

* new: ``rev2_start``, ``rev2_rearmed_kept``, ``rev2_rearmed_d``,
  ``rev2_rearmed_n``, ``rev2_rearmed_far``, ``rev2_status_rearmed``,
  ``rev2_local6_n``, ``rev2_local13_n``;
* gaining pins: ``_2234_``, ``net3241``, ``net4751``, ``eco_net15607``,
  ``net6736`` (scan enable), ``clknet_leaf_43__3212_``,
  ``u_csr_regs._0001_`` (``~select[4]``), ``u_csr_regs._0655_``
  (``select[0]``), ``u_csr_regs._0343_``;
* losing or trading pins: ``net522``, ``u_csr_regs._0044_``,
  ``u_csr_regs._0351_``, ``net11895`` (the scan hop), and the tie nets
  ``spare_control_5_low`` and ``spare_control_6_low``.

The spare flop joins ``clknet_leaf_43__3212_``, the leaf of ``pipe_run_q``,
driven by ``clkbuf_leaf_43__3212_`` (BUFx4 at 71.6, 49.7 um). The leaf goes
from 8 to 9 sinks, and its load grows by the flop's CLK pin (0.45 fF) and
some 4 um of wire, a few picoseconds on the leaf's own sinks and none
elsewhere. The flop goes on scan chain 3, after ``u_table_loader.ack_q[3]``
and its hold buffer ``hold12422`` and before ``u_sequencer.pipe_run_q``, so
chain 3 grows from 1,123 to 1,124 flops and gains one inversion. The scan
flush and capture checks run at the new length, and its scan enable is
``net6736``, the branch beside the group.

1.4 Timing
----------

The trial on placement wires gave the slacks in the following table. The
only limit that it broke was the slew of ``~rearmed`` driven straight from
the flop over 100 um (332 ps against 320), which the group's buffer mends.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path end
     - Setup SS (func)
     - Hold FF (func)
     - Hold FF (shift)
   * - ``rearmed`` D
     - +190.3 ps
     - +52.1 ps
     - +54.5 ps
   * - ``rearmed`` SI (hop from ``ack_q[3]``)
     - n/a
     - n/a
     - +33.7 ps
   * - ``pipe_run_q`` SI (hop from ``rearmed``)
     - n/a
     - n/a
     - +31.7 ps
   * - bit 6 read data, through the AND5
     - +165.3 ps
     - +124.5 ps
     - n/a
   * - bit 13 read data, through the AO32
     - +131.8 ps
     - +101.6 ps
     - n/a
   * - bit 12 read data, through the AND4
     - +157.7 ps
     - +93.6 ps
     - n/a

Routing can lengthen the long wire by a few tens of um, which leaves more
than 100 ps of setup. The scan hops have some 30 ps of hold, and the
group's second inverter pair and the buffers of nearby groups stand by if a
hop falls short after routing.

1.5 Goals
---------

The ECO's goals, set from this plan and kept after every run, are given in
the following table. The sign-off configuration of revision 2 holds them as
``[[goal]]`` entries.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Bound
     - Basis
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - at most 60
     - the 23 nets above and up to 37 neighbours that the router moves
       where some 300 um of new wire passes
   * - ``power_mw``
     - at most 133.7
     - the power goal of release 1.2
   * - ``die_area_um2``
     - at most 33,511
     - the outline of the specification's limits, unchanged

2. Stage
========

``flow/rev2_eco.tcl`` reads release 1.3's routed database, fill included,
and opens an incremental global route. For each row of the mapping it takes
the pin off its net (a spare's off its group's tie net) and connects it to
the named net, creating the eight ``rev2_*`` nets. The wires of every net
whose pins changed are removed, so that no wire is left on a pin that left
the net, and the incremental global route and the detailed router route
those nets again, leaving every other wire as it is. The stage then fails
unless every cell of the start stands with the same master, place and
orientation, and writes the chain report with the new flop in chain 3. The
final step of the flow (``flow/final.tcl``) writes the views, and its
filler step places no cell, since release 1.3's rows are full.

3. Runs
=======

Each run that decided something is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Run
     - Commit
     - Result
   * - rev2-1
     - ee7a3c8
     - The stage connected 31 pins and touched the 23 nets of the plan.
       The detailed router needed two passes for two violations, then
       none. No cell changed, the filler step placed none, and the frozen
       check of the sign-off gave 0 cells added, removed, resized or moved
       and 23 nets rerouted, no neighbour among them. The logic, timing,
       layout and decks groups of the sign-off passed (20 checks, equiv and
       rtl among them, DRC on the kit's deck). Power and IR failed because
       their workload ran release 1.3's bench, which reads
       ``CONFIG = 0x2421`` as a failure; the bench of revision 2 was not
       yet written.
   * - rev2-2
     - 20fcc8f
     - The same layout with the revision 2 bench. The whole sign-off gave
       29 checks passed and failed only the record check, which had no row
       for the new configuration yet: bench 12 of 12 runs, coverage
       99.6/99.6%, mutants 28 of 30 and 17 of 20 (release 1.3's survivors),
       gate simulation of both netlists, power 82.29 mW, IR 2.20%, DRC and
       LVS, equiv and rtl. 50 minutes on 8 cores beside other runs.
   * - rev2-rec
     - bb8c039
     - The checks that give the record's figures, run with ``--record`` to
       write the configuration's row into ``runs/signoff.csv``.

The stage was not run again after rev2-1: the layout of every later run is
the one that rev2-1 made, and make rebuilds it from the committed files.

4. Closure
==========

Revision 2's layout against release 1.3's is given in the following table.
The sign-off figures come from the runs eco-12 (release 1.3, make signoff
of 3ce1d0a) and rev2-2, the clock spreads from ``make check-clocks`` on each
layout, and the slacks of the new paths from the timer on revision 2's
extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - cells added, removed, resized, moved (frozen check)
     - 1,092, 43, 0, 0 (against release 1.2)
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     - 1,157
     - 23
   * - placed cells, cell area
     - 82,543, 12,077.6 um2
     - 82,543, 12,077.6 um2
   * - setup func SS / TT / FF
     - +35.0 / +131.7 / +182.2 ps
     - +35.0 / +131.2 / +182.7 ps
   * - setup shift SS / TT / FF
     - +317.5 / +455.5 / +531.2 ps
     - +317.4 / +455.4 / +531.1 ps
   * - hold func SS / TT / FF
     - +41.5 / +26.9 / +14.5 ps
     - +41.5 / +26.9 / +14.5 ps
   * - hold shift SS / TT / FF
     - +41.5 / +24.3 / +14.5 ps
     - +41.5 / +22.9 / +14.5 ps
   * - core_clk at SS: sinks, insertion, spread
     - 12,960, 300.1 to 338.2 ps, 38.1 ps
     - 12,961, 300.1 to 338.2 ps, 38.1 ps
   * - core_clk at TT and FF: spread
     - 29.9 ps, 25.2 ps
     - 29.9 ps, 25.2 ps
   * - bus_clk, dma_clk, phy_clk, reg_clk at SS: spread, largest insertion
     - 14.2, 8.8, 4.4, 1.1 ps; 282.9, 331.3, 217.1, 167.9 ps
     - the same
   * - every SRAM clock pin inside the registers' spread (SS, TT, FF)
     - yes
     - yes
   * - hold cells of the cell area
     - 3.90%
     - 3.90%
   * - power on the workload, TT
     - 82.28 mW
     - 82.29 mW
   * - static IR drop, VDD
     - 2.20%
     - 2.20%
   * - wire length, vias
     - 549,143 um, 785,314
     - 549,330 um, 785,391
   * - scan chain 3
     - 1,123 flops
     - 1,124 flops

The new paths on extracted wires have the slacks in the following table,
close to the plan's estimate on placement wires.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path end
     - Setup SS (func)
     - Hold FF (func)
     - Hold FF (shift)
   * - ``rearmed`` D
     - +205.0 ps
     - +51.1 ps
     - +53.5 ps
   * - ``rearmed`` SI
     - n/a
     - n/a
     - +36.6 ps
   * - ``pipe_run_q`` SI
     - n/a
     - n/a
     - +30.8 ps
   * - bit 6, bit 13, bit 12 read data
     - +187.4, +153.8, +174.2 ps
     - +125.7, +97.5, +90.3 ps
     - n/a

Every goal of section 1.5 is met. The GDS of the two releases differ on M2
to M7 and V1 to V6 alone (``make rev2-masks``), so the masks of M2 to M7
and V1 to V6 are made again and every other mask of release 1.3 stands. The
picture of the spares used and left, from the layout of run rev2-1, is
``doc/rev2_layout.png``.

Not checked: the equivalence tool gives no answer on revision 2's netlist
(three settings, see the README), so equivalence rests on the sign-off's
equiv and rtl checks. The slacks of the new paths were read by the
project's own timing session on the flow's extraction; the sign-off's slack
check times every path on its own extraction and passes.
