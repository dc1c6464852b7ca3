.. ============================================================================
.. routing.rst - routing, repair on extracted wires and port buffers
.. ============================================================================

=======================
FRLTX run: routing
=======================

1. Cause
========

The first route of the full chain closed global routing with no overflow
(17 % of the routing resource used, the tightest gcells in the rule bank at
97 %), but detailed routing left two M4 spacing violations. Both stood where
two SRAMs of the control column abut, at the pin edge::

    violation type: Metal Spacing
        srcs: net:_3036_ inst:u_sequence_table_0.u_macro
        bbox = (18.8560, 23.7600) - (18.8800, 23.8080) on Layer M4

The lowest pin of the upper SRAM (``rd_out[0]``) lies 48 nm above its edge,
and its wire came too close to the obstruction of the SRAM below.

Timing on extracted wires missed by 17.5 ps of setup and 26.4 ps of hold
after repair on global routes alone. Repair on extracted wires mended the
paths inside the block, but the scan_in paths, whose port driver charges up
to 21 fF of wire to the first flop of a chain, stayed 10 to 25 ps short::

    u_csr_port.response_hold[17]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_R)  941.90  966.44  -24.54 (VIOLATED)

Sign-off of that layout passed setup and hold in both modes, but its
electrical check failed::

    fail slew/func/SS: 1 pins over; worst hold10063/Y 0.3265 ns (at most 0.32)
    fail port_buffers: 624 ports meet logic with no buffer or pad between: axis_tdata[12], ...

The slew was that of an HB1 delay cell driving the write data pins of both
sequence tables.

2. Fix
======

The SRAMs of each control-column stack stand 2.16 um apart (eight rows, a
whole number of M4 pitches). After detailed routing the router repairs setup
and hold on extracted wires in rounds, every net extracted exactly. Every
data port gets a buffer at its pin before repair, kept from later resizing,
since hold repair had turned one scan_in buffer into a delay cell with a
311 ps slew. The buffers of the capture bus join the fence of their rank.
After each hold repair, slews are repaired with 10 % of each limit in hand.

3. Results
==========

The table gives the final layout. Slack is the router's own reading after
fill on extracted wires, setup at SS and hold at FF, and the sign-off
figures of the last run follow in the second table.

=================================  ============  ============
Figure                             First route   Last run
=================================  ============  ============
Global route overflow              0             0
Router DRC violations              2             0
Worst setup slack (ps)             -17.5         -5.8
Total negative setup slack (ps)    -81.5         -5.8
Worst hold slack (ps)              -26.4         8.7
Standard-cell area (um2)           11,850        11,928
=================================  ============  ============

The remaining 5.8 ps of the router's reading is one scan_in path
(``u_fault_log_logic.log1_addr[5]``), which its repair on extracted wires
does not take on and sign-off reads as met. Sign-off of the last run
(``signoff run ... --only slack,electrical,clocks``) gave the slack below,
in ps, with no failing endpoint, and passed the electrical check.

======  ======  ===========  =========
Mode    Corner  Setup WNS    Hold WNS
======  ======  ===========  =========
func    SS      45.2         45.9
func    TT      135.3        29.7
func    FF      183.4        15.6
shift   SS      398.4        45.9
shift   TT      509.0        29.7
shift   FF      569.3        15.6
======  ======  ===========  =========

ASAP7 has no antenna rules, so ``check_antennas`` had nothing to find and no
diode was placed. Metal fill was not added, and DRC and LVS of the GDS were
not run in this record.
