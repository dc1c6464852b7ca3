.. ============================================================================
.. signoff_sixth_pass.rst - whole sign-off of the mirror-legal layout
.. ============================================================================

============================================================
FRLTX run: sixth whole sign-off, pins and straps that mirror
============================================================

Release 1.0 could be placed in R0 only. Its north and south pins stood on
M5 (even capture bits, core_rst_n, dma_rst_n, bus_rst_n) and M7 (odd bits
and the clocks). A pin at x of a copy mirrored in x lands at
origin + 231.552 um - x, which is on an M5 track only for an origin of
0.024 mod 0.048 um and on an M7 track only for one of 0.032 mod 0.064 um.
No origin meets both, since the first is 8 mod 16 nm and the second
0 mod 16 nm. The M9 straps started 4.16 um from the west edge and ended
11.392 um from the east edge, so their mirror image missed the grid of an
R0 copy as well.

1. Change
=========

Commit cde155e puts every north and south pin on M7. The odd capture bits
stay on their tracks, each even bit moves from M5 to the M7 track east of
its odd neighbour, and bus_clk and bus_rst_n take the middle pair, so the
bus fills 578 consecutive M7 tracks from x = 32.192 um to 69.152 um.
core_rst_n and dma_rst_n move to M7 beside their clocks. The M9 straps are
centred half the width left over by whole pitches in from the west edge,
7.776 um for the first VDD strap, since 231.552 um - 2 x 7.776 um is ten
pitches of 21.6 um, and the grid is its own mirror image. The extra VSS
strap over the west SRAM column moves with it to x = 13.176 um. The RTL,
the outline and every other setting are unchanged.

The change was judged at global route first. The router's global route had
no overflow on any layer, with 699,779 um of wire against 694,786 um for
release 1.0, and M7 usage rose from 13.28% to 13.73% of its resources. In
the capture band (x = 33.16 to 68.16 um) the routed wire on M7 fell from
22,059 to 21,895 um (28% of the band's M7 tracks) and on M5 rose from
34,807 to 35,027 um. Near the north clock pins (x = 105 to 126 um above
y = 130 um) M6 carries 1,601 um against 1,640 um, and M7 189 um against
183 um. The core_clk trunk and upper tree levels kept their rule, 60 nets
with 5,297 um of wire, 88.0% of it on M6 and M7 (make check-trunk). The
detailed router finished with 0 violations, so the run went on to the
GDS.

2. Whole sign-off
=================

The sign-off command (version 1.6d) read the design that ``make flow``
builds at cde155e, without ``--record``, in ``func`` and ``shift`` at SS, TT
and FF, in 30.5 minutes on 8 cores, and ended::

    PASS  ir           2 of 2 items passed, 945 s
    PASS  drc          3 of 3 items passed, 1458 s
    PASS  mutants      2 of 2 items passed, 1821 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frltx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every main figure with the record of release 1.0
and found none outside its bound, so the record was not renewed. The
project's checks passed on the same build: the floorplan check (1158 north
and south pins on M7), the clock report at SS, TT and FF, the hold, SLVT and
utilization checks, and handoff-check with the abstract placed in R0 at
(259.2, 43.2) um and in MY at (21.6, 43.2) um on one top, every pin on its
track and every strap but the extra VSS one on the top's grid.

The clock report's negative case now finds the earliest SRAM by its arrival.
On this layout that is ``u_reencode_buffer_7`` at 308.0 ps, not
``u_fault_log_0`` as on release 1.0. One pad put it at 349.7 ps, 24.7 ps after
the latest register, and the report failed::

    SS         sram     1 of 20 SRAM clock pins outside the registers' spread  FAIL

3. Before and after
===================

The figures of release 1.0 (layout of a91e93a, release run of 2e3158f) and
of this pass are compared in the following table. Slack and IR drop are the
sign-off command's; tree figures are the clock report's (registers and SRAM
pins, late arrivals with the constraints' derates); wire length is the
detailed router's.

=======================================  =======================  =======================
Figure                                   Release 1.0              cde155e
=======================================  =======================  =======================
Setup, func SS / TT / FF                 +48.7 / 138.9 / 185.0    +46.0 / 143.7 / 188.1
Setup, shift SS / TT / FF                +105.3 / 301.9 / 416.4   +297.1 / 435.8 / 516.7
Hold, both modes SS / TT / FF            +41.5 / 24.4 / 13.2      +44.1 / 27.3 / 14.7
Hold-cell share of cell area             3.78%                    3.61%
core_clk at SS, insertion and skew       304.9-335.7, 30.8 ps     296.6-325.1, 28.5 ps
core_clk skew by sign-off                31.3 ps                  31.1 ps
dma_clk at SS                            322.8-334.1, 11.3 ps     326.9-334.2, 7.4 ps
bus_clk at SS                            257.3-268.2, 10.9 ps     254.4-271.2, 16.8 ps
phy_clk at SS                            187.2-190.9, 3.7 ps      194.1-201.8, 7.8 ps
reg_clk at SS                            175.7-178.4, 2.8 ps      174.4-176.5, 2.1 ps
core_clk at FF, insertion and skew       179.2-202.8, 23.6 ps     174.5-195.8, 21.3 ps
IR drop, VDD / VSS                       2.53% / 2.46%            2.61% / 2.54%
Global route overflow                    0                        0
Wire length, detailed route              546,021 um               551,507 um
Vias                                     775,798                  786,308
Cells (instances with taps and SRAMs)    80,981 (83,750)          80,890 (83,659)
Standard-cell area                       11,927 um2               11,910 um2
Power on the workload, TT                148.1 mW                 148.6 mW
=======================================  =======================  =======================

The shift setup figure of release 1.0 was the max-delay path from
core_rst_n to the loader's dma reset synchronizer, which ran through repair
buffers at 0.665 of 0.74 ns. The new placement routes it shorter, and the
worst shift figure is now the recovery of the reg_clk reset synchronizer
(+297.1 ps), the same path as in ``func``. The worst ``func`` setup path is
now a register path in the rule bank (``period[0]`` to ``position_match`` of
group 2, slot 8) at +46.0 ps, where release 1.0 had a scan input port path
at +48.7 ps. Hold at FF is set by the capture ranks' scan path in both
modes. Every tree stays within 60 ps of skew and 380 ps of insertion at SS.
bus_clk and phy_clk come out with more skew than before but far below the
limit. The IR drop rose by 0.08 points on each rail, because the M9 straps
over the capture band moved. The worst VDD point stays at the band's south
input buffers (66.96, 4.05 um).

The picture of the routed design is doc/layout.png at the run's commit,
drawn from this layout.

4. Not checked
==============

The congestion of the capture band and the north clock pins was judged from
the router's overflow and the routed wire in those areas, not from a
congestion map. The DRC deck again judged 72 of the die's 360 windows.
