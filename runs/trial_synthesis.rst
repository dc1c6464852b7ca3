.. ============================================================================
.. trial_synthesis.rst - cell count and the choice of RULE_COUNT
.. ============================================================================

=====================================
Run record: trial synthesis and sizing
=====================================

The first synthesis of the full RTL at ``RULE_COUNT`` = 48 gave 81,500 cells
with 17,545 registers, against the plan's estimate of 66,200. The rule bank
came out at 860 cells a rule (plan: 646), because every stored bit of a rule
carries a hold multiplexer and each group of twelve rules has four 25-bit
priority trees. The PHY FIFOs came out at 2,650 cells each (plan: 1,375),
mostly the write enables of the 16 x 40 storage and the 16-to-1 read
multiplexer.

The cells per unit at the two sizes are given in the following table
(synthesis at SS in LVT and RVT, registers kept).

==============================  =====================  =====================
Unit                            Cells at 48 rules      Cells at 33 rules
==============================  =====================  =====================
Rule bank                       41,312                 28,728
Lanes (4)                       11,142                 10,915
Lane assemblers (4)             4,739                  4,668
PHY FIFOs (4) and start         10,606                 10,616
Register port and file          1,956                  1,903
Sequencer                       1,682                  1,684
Capture pipe                    3,471                  3,467
Table loader                    2,340                  2,330
Fault log                       1,994                  1,991
Resets, muxes, top, wrappers    2,258                  2,261
Total                           81,500                 68,563
==============================  =====================  =====================

The placed design at 48 rules held 88,399 instances (80,873 netlist cells,
4,641 placement buffers, 2,865 taps and 20 SRAMs) before the clock tree and
hold repair. With the plan's estimate of about 3,000 tree and repair cells
and 6,000 hold cells on top of the synthesized cells and the taps, the
instance count is

   N(R) = 1.035 (40,190 + 860 R) + 9,000

where 0.035 is the tap share per synthesized cell of this floorplan. N(R)
comes nearest 80,000 at R = 33 (79,990). ``RULE_COUNT`` is therefore set to 33,
which is within the accepted range of 12 to 56.

At 33 rules the placed design holds 74,609 instances (68,583 synthesized
cells, 3,249 repair and scan-enable buffers, 2,757 taps and 20 SRAMs) on a
core of 227.2 x 140.4 um, and the
regions stand at 57% (control column), 17% (capture band), 61% (lane array)
and 63% (PHY strip) before repair buffers, all under the 65% limit.
