.. ============================================================================
.. power_grid_vss.rst - ground drop at the west SRAM column
.. ============================================================================

=====================================
FRLTX run: ground strap at west edge
=====================================

1. Cause
========

After the grid rework the static drop on VSS stood at 2.95% against the 3%
limit, with its peak on the south-west sequence-table SRAM. The sign-off run
of the build at 92f72f6 reported::

    drop/VDD  2.5419 % (at most 3), 17.8 mV at input5487 (66.96, 4.05)
    drop/VSS  2.9526 % (at most 3), 20.7 mV at u_sequence_table_0.u_macro (10.52, 12.576)

The analysis feeds each net at its M9 straps, which are the block pins. The
M9 straps stand at a 21.6 um pitch with VDD first, 2.0 um in from the west
core edge, and VSS half a pitch later. The sequence tables and fault logs
lie against the west edge between x = 2.16 and 18.88 um. VDD has a strap
over each of them (x = 4.16) and another 7 um beyond their east edge
(x = 25.76). VSS has only the strap at x = 14.96, and its next one stands at
36.56. The ground current of the two sequence tables therefore left the M5
straps over them and ran east on M6 to the single column of stacks at 14.96.
The current files of the solver give the load on the stacks nearest
``u_sequence_table_0`` as follows.

======================  ==========================  ==========================
Net                     Stacks at y = 8 and 19 um   Largest on the net
======================  ==========================  ==========================
VSS, x = 14.96          4.05 and 3.80 mA            4.05 mA
VDD, x = 4.16           2.80 and 2.73 mA            3.07 mA
VDD, x = 25.76          2.26 and 1.78 mA
======================  ==========================  ==========================

The VSS stacks beside this SRAM carried the largest current of either net.
This is the likely reason why VSS rose from 2.60% to 2.95% when the stacks
went to single cuts. The drop across a stack is its resistance times its
current, so the loss of cuts cost most where the current was highest.

A smaller share comes from the M5 straps. The VSS strap at x = 18.852
overlaps the east ends of the SRAM's M4 bars, which stop at 18.832, by 40 nm,
so the grid generator places no via there. VSS has three M5 taps on each
west SRAM and VDD has four. The same happens at x = 84.792 on pattern tables
0 and 2 (276 crossings in all).

2. Fix
======

One more VSS strap on M9 stands halfway between the first VDD and VSS straps
(x = 9.56, an offset of 2.0 um plus a quarter pitch). It has the stacks and
the pin of any other strap, 14 stacks from M6 to M9 at the same 10.8 um
spacing in y. The M8 strap of VSS now reaches it as well. Nothing else in the
grid was changed.

The position was chosen on the database of the first run, with the strap and
its stacks added before the solver ran. The result for each trial is given
below.

=============================  ==================  ===================
Trial                          Worst VSS drop      At the SRAM
=============================  ==================  ===================
Strap at x = 7.4               2.44 %              11.6 mV
Strap at x = 9.56              2.46 %              12.9 mV
Strap at x = 11.5              2.47 %              14.3 mV
Vias on the M5 strap at 18.85  2.64 %              18.5 mV
=============================  ==================  ===================

The middle position was kept. It leaves 3.8 um to both neighbouring straps,
and the other two differ from it by less than 0.03%.

3. Results
==========

The layout was rebuilt from the grid on (``make gds``) and read by the
sign-off command with ``--only grid,ir,drc,routing,slack``::

    drop/VDD  2.4486 % (at most 3), 17.1 mV at input5487 (66.96, 2.43)
    drop/VSS  2.2884 % (at most 3), 16 mV at u_capture_pipe._4596_ (66.96, 5.94)
    note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1164 s

The peak of both nets is now at the capture-bus input stage along the
south edge, and the sequence table has 12.9 mV on VSS. The table compares
the build at 92f72f6 with the rebuilt one.

=================================  ======================  ======================
Figure                             Before (92f72f6)        After (92f72f6 + fix)
=================================  ======================  ======================
Drop on VDD                        2.54 %                  2.45 %
Drop on VSS                        2.95 %                  2.29 %
VSS drop at u_sequence_table_0     20.7 mV                 12.9 mV
Largest current in a VSS stack     4.05 mA                 3.42 mA
VSS straps on M9, stacks           10, 140                 11, 154
DRC beyond a stock block's rules   none                    none
Router checker                     0 markers               0 markers
Setup slack, func, SS              +30.8 ps                +35.9 ps
Hold slack, worst (FF)             +15.0 ps                +11.5 ps
=================================  ======================  ======================

The drop figures before are those of the first run (``--only grid,ir``), and
the DRC, router and slack figures before come from the same sign-off command
on a copy of that build. Both drop analyses took 148 mW at TT, with 2 mW for
each SRAM. The placer moved 58,880 of 76,797 cells with the new grid, and
the worst hold path is now a write data pin of ``u_reencode_buffer_1`` at FF
(+11.5 ps, was +15.0 ps on a capture-bus scan path). It rests on the
typical-only SRAM view and is an estimate. Setup and hold are met in both
modes at every corner.

4. Not checked
==============

The DRC deck judges 72 of the die's 360 windows. The same deck was run on
a strip from x = 0 to 25 um over the full height, which holds the new strap,
its stacks and the four west SRAMs, and it found no marker beyond the rules
that stock blocks break. The bench, equivalence, power, clock, electrical
and LVS checks of the sign-off were not run on this build.

The missing M5 vias at the SRAM edges were left as they are, because they
would take a new M5 offset for the whole control column.
At the east edge VSS still has no strap in the last 19.2 um of the core. The
drop there is at most 8.8 mV, because the PHY strip draws little current.
