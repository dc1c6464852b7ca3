.. ============================================================================
.. eco_1_4.rst - release 1.4, revision 2 in metal on release 1.3's spares
.. ============================================================================

=========================================
Release 1.4: revision 2 as a metal-only ECO
=========================================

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
