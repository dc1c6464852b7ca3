.. ============================================================================
.. README.rst - table of runs
.. ============================================================================

==============
FRLTX: runs
==============

Each run of the flow that decided something is listed below with the stage
it reached. Slack is at SS for setup and at FF for hold, in ps; area is the
standard-cell area in um2. A record of each run stands beside this file.

==========  ========  ===========  =========  ======  =====  ========  =====  ========  ==========================
Run         Commit    Stage        WNS        TNS     Hold   Overflow  DRC    Area      Record
==========  ========  ===========  =========  ======  =====  ========  =====  ========  ==========================
place-r48   2e9a4ac   placement    -24.0      -106    -      -         -      13,546    trial_synthesis.rst
place-r33   ba256ee   placement    +26.1      0       -      -         -      11,086    trial_synthesis.rst
route-1     654eeea+  GDS          -17.5      -81.5   -26.4  0         2      11,850    routing.rst
route-2     654eeea+  GDS          -30.4      -199    -46.3  0         0      -         clock_trees.rst
route-3     654eeea+  GDS          -12.2      -22.9   +9.6   0         0      11,850    clock_trees.rst
route-4     654eeea+  GDS          -24.5      -51.9   +9.6   0         0      11,870    routing.rst
route-5     654eeea+  GDS          +8.4       0       +9.5   0         0      11,731    routing.rst
route-6     654eeea+  GDS          -21.6      -46.4   +10.0  0         0      11,870    routing.rst
route-7     654eeea+  GDS          -5.8       -5.8    +8.7   0         0      11,928    routing.rst
flow-1      d5a9e12   sign-off     +45.2      0       +15.6  0         0      11,928    signoff_first_pass.rst
irfix       c2325f9+  sign-off     +30.8      0       +15.0  0         0      11,862    power_grid.rst
flow-2      d0019fb   sign-off     +30.8      0       +15.0  0         0      11,862    signoff_second_pass.rst
htree-1     d0019fb+  GDS          -5.9       -9.2    +10.2  0         0      -         clock_trunk.rst
htree-2     ddb48b4   sign-off     +24.1      0       +13.9  0         0      -         clock_trunk.rst
vss-1       92f72f6+  sign-off     +35.9      0       +11.5  0         0      -         power_grid_vss.rst
flow-3a     627bab3   GDS          -17.3      -33.6   +6.4   0         0      -         signoff_third_pass.rst
flow-3b     627bab3+  GDS          -13.3      -31.7   +9.0   0         0      -         signoff_third_pass.rst
flow-3      c0dacfb   sign-off     +24.4      0       +14.4  0         0      11,875    signoff_third_pass.rst
skew-1      e87f35a+  sign-off     +36.3      0       +14.8  -         -      -         clock_sram_copies.rst
skew-2      2720470+  GDS          +21.4      0       +10.3  -         -      -         clock_sram_copies.rst
flow-4      2720470   sign-off     +36.3      0       +14.8  0         0      12,000    signoff_fourth_pass.rst
skew-3      dcdd3e4+  GDS          +24.8      0       +10.7  -         -      -         clock_sram_copies.rst
skew-4      dcdd3e4+  GDS          +28.3      0       +12.0  -         -      -         clock_sram_copies.rst
skew-5      dcdd3e4+  GDS          +29.8      0       +10.8  -         -      -         clock_sram_copies.rst
skew-6      dcdd3e4+  GDS          +27.7      0       +11.2  -         -      -         clock_sram_copies.rst
flow-5      a91e93a   sign-off     +48.7      0       +13.2  0         0      11,927    signoff_fifth_pass.rst
release     2e3158f   sign-off     +48.7      0       +13.2  0         0      11,927    release_1_0.rst
flow-6      cde155e   sign-off     +46.0      0       +14.7  0         0      11,910    signoff_sixth_pass.rst
rel11-a     2a07b2c   checks       -          -       -      0         0      -         release_1_1.rst
release-11  ce88a59   sign-off     +46.0      0       +14.7  0         0      11,910    release_1_1.rst
power-1     a6eeed3+  tree         -          -       -      -         -      -         power_recovery.rst
power-2     0371f85   sign-off     +36.0      0       +8.6   0         0      11,802    power_recovery.rst
fifo-1      0371f85+  GDS          -9.9       -9.9    +8.9   0         0      -         power_recovery.rst
fifo-2      0371f85+  tree         -          -       -      -         -      -         power_recovery.rst
fifo-3      0371f85+  tree         -          -       -      -         -      -         power_recovery.rst
fifo-4      0371f85+  tree         -          -       -      -         -      -         power_recovery.rst
fifo-5      0371f85+  tree         -          -       -      -         -      -         power_recovery.rst
flow-7      a90aacc   sign-off     +35.2      0       +9.7   0         0      11,951    power_recovery.rst
release-12  104d751   sign-off     +35.2      0       +9.7   0         0      11,951    release_1_2.rst
eco-0       1986ba3+  ECO GDS      -          -       -      0         0      -         eco_1_3.rst
eco-7       af15823+  sign-off     +5.4       0       +14.4  0         0      12,098    eco_1_3.rst
eco-11      3e99cee+  ECO GDS      +22.0      0       +9.6   0         0      -         eco_1_3.rst
eco-12      3ce1d0a   sign-off     +35.0      0       +14.5  0         0      12,078    eco_1_3.rst
rev2-1      ee7a3c8   sign-off     +35.0      0       +14.5  0         0      12,078    eco_1_4.rst
rev2-2      20fcc8f   sign-off     +35.0      0       +14.5  0         0      12,078    eco_1_4.rst
release-14  8cf6f6f   sign-off     +35.0      0       +14.5  0         0      12,078    release_1_4.rst
g1500-0     8cf6f6f   timing       -36.9      -2,280  +14.5  -         -      12,078    grade_1500.rst
grade-1     5f7a621   sign-off     +21.4      0       +12.8  0         0      12,108    grade_1500.rst
release-20  3ba25e1   sign-off     +21.4      0       +12.8  0         0      12,108    release_2_0.rst
lp-0        ba4eb3d+  placement    -79.5      -       -      -         -      -         derivative_lp.rst
lp-1        0086c75   sign-off     +20.9      0       +12.9  0         0      12,562    derivative_lp.rst
grade-2     0086c75   sign-off     +26.8      0       +14.6  0         0      11,931    grade_2.rst
grade-t1    8937ae5+  routing      +16.8      0       +11.1  0         0      -         lp_closure.rst
lp-2        92f4fa6   sign-off     +29.1      0       +12.0  0         0      12,497    lp_closure.rst
grade-3     92f4fa6   sign-off     +48.2      0       +14.9  0         0      11,997    lp_closure.rst
release-21  149d7a5   sign-off     +48.2      0       +14.9  0         0      11,997    release_2_1.rst
rel-21-lp   149d7a5   sign-off     +29.1      0       +12.0  0         0      12,497    release_2_1.rst
grade-4     f4687d9   sign-off     +33.1      0       +15.8  0         0      11,987    core_reset.rst
lp-3        f4687d9   sign-off     +23.4      0       +12.9  0         0      12,487    core_reset.rst
grade-4c    e328e83   sign-off     +33.1      0       +15.8  0         0      11,987    core_reset.rst
lp-3c       e328e83   sign-off     +23.4      0       +12.9  0         0      12,487    core_reset.rst
==========  ========  ===========  =========  ======  =====  ========  =====  ========  ==========================

The slack of the flow and sign-off runs is the sign-off command's own reading
on the extracted layout, in both modes at every corner. Placement slack is
taken with ideal clocks. Hold is not judged before the clock tree.

A commit marked + holds the sources that the run was built from, apart from
the following change, which stood in the working tree on top of them:

- power-1 carried the SRAM gates of fda439b in the RTL and the clock tree
  script of release 1.1 with the gate moved to the SRAM pin, without the
  choice of gate drive that 0371f85 added.
- fifo-1 to fifo-5 carried the PHY FIFO storage word gates in the RTL and
  the reset check, and fifo-2 to fifo-5 each a form of the word branch
  tuning in the clock tree script (power_recovery.rst, section 3).
- route-1 to route-7 carried the flow from scan stitch to GDS that 7554426
  and d5a9e12 committed later, at successive stages of the fixes in
  routing.rst and clock_trees.rst. The commits made after 654eeea and
  before 7554426 changed only the testbench, the reference model, the
  documents and the sign-off configuration, so every route run read the RTL
  of baa3cf7. Run route-7 had the flow as it was committed, and flow-1
  rebuilt the same layout from d5a9e12.
- htree-1 carried the core_clk trunk of ddb48b4, with a rule that doubled
  the width as well as the spacing. No commit between d0019fb and ddb48b4
  changed what the layout is built from.
- irfix carried the power grid of d0019fb, which gives the same layout and
  figures as flow-2.
- vss-1 carried the VSS strap of 627bab3.
- skew-1 carried the SRAM clock copies that 2720470 committed, and gives the
  same layout as flow-4.
- skew-2 lowered the tree builder's skew bound from 40 to 30 ps.
- skew-3 to skew-6 carried the stitch clean-up of 28555df and, in turn, the
  steps of clock_sram_copies.rst that a91e93a committed in their final
  form.
- flow-3b fed every SRAM copy of a core_clk leaf buffer one level higher,
  which was the first form of the change in c0dacfb.

The route runs were made at RULE_COUNT 33, and their slack is the router's
own reading on extracted wires after fill. Run route-2 placed the root muxes
wrongly and was stopped before its area was read. Sign-off read route-5 and
route-7 as met in both modes at every corner (route-7: setup +45.2 at SS,
hold +15.6 at FF). The scan chain order of every route run is described in
scan_stitch.rst. Runs htree-1, flow-3a and flow-3b give the router's
reading, whose worst paths are scan input paths that only the flow's
constraints time (scan_en free). Run htree-2 was read by the sign-off
command with ``--only slack,clocks,electrical``, so its area was not read,
and run vss-1 with ``--only grid,ir,drc,routing,slack``. Run flow-3b was
stopped at the clock report (61.2 ps of core_clk skew) and not signed off.
Run skew-1 was read with ``--only slack,clocks,electrical``, and runs skew-2
to skew-6 give the router's reading and the clock report only. Run flow-5
failed the sign-off command's record check on its setup figure and was
recorded by a second whole run of the same layout (signoff_fifth_pass.rst).
The release run rebuilt the block from a fresh clone of release 1.0 with
``make release`` and gave the same layout. Run flow-6 put every north and
south pin on M7 and the M9 straps symmetric about the middle of the die
(signoff_sixth_pass.rst); its record check compared every figure with the
record of release 1.0. Run rel11-a, the first attempt at the release run of
1.1, stopped at the project's scan capture check, before the sign-off
command (release_1_1.rst). The release-11 run rebuilt the layout of flow-6
bit for bit from a fresh clone of release 1.1.

Runs power-1 and power-2 put a clock gate at each SRAM (power_recovery.rst).
Run power-1 used the RTL's ICGx1 and was stopped after the tree, with every
SRAM clock pin late. Run power-2 was built from the sources of 0371f85 before
that commit was made, and the whole sign-off passed on it but for the record
check, whose power figure had moved on purpose (148.56 to 82.06 mW). Runs
fifo-1 to fifo-5 added clock gates to the PHY FIFO storage words on top of
power-2, and were not taken: fifo-1 failed the clock report at FF, and its
figures are the router's reading, whose worst path is a scan input path that
only the flow's constraints time. Runs fifo-2 to fifo-5 rebuilt the tree
only. Run flow-7 rebuilt the layout of power-2 with the west and east
interface pins held at their release 1.1 places, which the pin placer had
moved in power-2, and was read by the whole sign-off with ``--record``. The
release-12 run rebuilt the layout of flow-7 bit for bit from a fresh clone
of release 1.2. Runs eco-0 to eco-12 change the routed
database of release 1.2 as an ECO for release 1.3; eco-0 tried the stage
scripts before the plan, and the runs between the rows listed here are
given in the ECO's record. Their slacks of an ECO GDS are the router's
reading after its repair on extracted wires. The eco-12 layout was read by
the whole sign-off and by make signoff from a fresh clone. Runs rev2-1 and rev2-2 make
revision 2 in metal on the eco-12 layout for release 1.4 and were read by
the sign-off; rev2-2 read the same layout with the revision 2 bench. The
release-14 run rebuilt the layouts of flow-7, eco-12 and rev2-1 bit for
bit from a fresh clone of release 1.4.

Speed grade 1500 starts from run g1500-0, the sign-off's timing of release
1.4's routed layout (release run 1.4) with the grade's constraints, and no
layout change. Its setup slack misses at SS in func only, over 160
endpoints; its hold is that of release 1.4. Run grade-1 is the first layout
of the grade, from synthesis at 666.67 ps to the GDS, read by the whole
sign-off with ``--record`` and by the power and IR checks again with the
workload at the grade's clock. The release-20 run rebuilt the layout of
grade-1 bit for bit from a fresh clone of release 2.0.

Derivative LP starts from run lp-0, the placement of its first floorplan
with lanes 1 and 3 against the PHY strip, whose slack is the placement's
before any repair. Run lp-1 is LP's first full pass at RTL freeze, read by
the whole sign-off of ``signoff/frltx_lp.toml`` with ``--record``.
Run grade-2 is the base design laid out again from the same sources, whose
netlist keeps release 2.0's cells but not its names, signed off with
``--record``.

Run grade-t1 is the base design with the tree stage choosing each SRAM's
clock copy against SS, TT and FF on estimated wires and no trim after
routing; its slack is the flow's own final report, and its clock report
found three SRAM clock pins after the latest register at SS, which led to
the SRAM clock trim. Runs lp-2 and grade-3 are the closed flow on both
products, each read by the whole sign-off with ``--record``.
Runs release-21 and rel-21-lp rebuilt the layouts of grade-3 and lp-2 byte
for byte from a fresh clone of release 2.1, side by side.
