.. ============================================================================
.. power_grid.rst - DRC in the grid's via stacks, and the drop at the north edge
.. ============================================================================

================================
FRLTX run: power grid rework
================================

The first whole sign-off run failed two rules of the kit's DRC deck, both in
the grid's M6 to M9 via stacks, where a horizontal M6 strap (0.288 um) crosses
a vertical M9 strap (1.6 um)::

    fail rule/M7.W.2: 68 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 776 of 'Min. spacing between V6 : 45nm'

The markers were 1.576 x 0.26 um M7 landings on the 10.8 um grid of the
crossings. The stack used the kit's wide V6 bars, which stood 34 nm apart,
and left a landing as wide as the M9 strap. The stacks now use single cuts at
a 0.078 um pitch, at most eight columns, so the landing is 0.578 um wide.
Keeping the bars but only the two columns that fit raised the drop to 3.72% on
VDD and 3.96% on VSS, because too few cuts were left.

The static drop on VDD stood at 3.005% against the 3% limit, at the
capture-bus output buffers along the north edge. The regular M6 pitch of
5.4 um left the top rows 4.9 um beyond the last M6 pair. One more pair now
mirrors the bottom one there.

The figures before and after are given below (build ``irfix`` on c2325f9
with the grid that d0019fb committed, sign-off ``--only grid,ir,drc,slack``).

==========================  ======================  ======================
Figure                      Before (flow-1)         After (irfix)
==========================  ======================  ======================
DRC                         2 rules, 844 markers    pass
Drop on VDD                 3.007 %                 2.54 %
Drop on VSS                 2.60 %                  2.95 %
Setup slack, SS             +45.2 ps                +30.8 ps
Hold slack                  +15.6 ps                +15.0 ps
==========================  ======================  ======================

The drop on VSS rose with the single-cut stacks and now peaks at the
south-west sequence-table SRAM, with 0.05% left. Its cause and fix are given
in power_grid_vss.rst. The
deck judges 72 of the die's 360 windows, so the other windows were not read
by it; a reduced deck for M4 to M9 over the whole die found no marker.
