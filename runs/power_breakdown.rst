.. ============================================================================
.. power_breakdown.rst - where the power of release 1.1 goes
.. ============================================================================

==========================================
FRLTX run: power breakdown of release 1.1
==========================================

Release 1.1 (commit ce88a59) draws 148.56 mW on the workload at TT in the
functional mode. The figure is the sign-off command's own, from its release
run of release 1.1 (``build/signoff/frltx`` of a fresh clone). Of it,
95.47 mW is internal, 10.48 mW switching and 2.60 mW leakage power from the
Liberty views, and 40 mW is the locked 2 mW of each of the 20 SRAMs. This
record breaks the figure down by group, unit and clock tree with
``scripts/power_breakdown.py``. The layout that was read is
``build/flow/final.odb``, whose ``final.def`` has the hash that the
sign-off's report records for its input.

The tables were made by::

    make power-breakdown BUILD=build/flow POWER_SIGNOFF=build/signoff/frltx

which writes them to ``build/flow/power/power_breakdown.rst``. The run took
21 s on one core and 0.85 GB: 15 s for the timer session and 6 s for the
breakdown.

1. Method
=========

Every figure is taken from the sign-off's own per-instance file
(``power/instances.tsv``), with the sign-off's clock and sequential cells
from its clock session (``power/clocks.log``). The SRAMs are the 20 macros
of the layout. The locked power comes from the limits file.

The clock-pin share of a register or an SRAM is part of its internal power.
It is taken from a second timer session on the same layout, parasitics,
port loads and workload activity. In that session every pin except the
Liberty clock pins is set to zero toggle density, with its duty kept,
because the clock-pin tables of the flops are chosen by the state of D and
QN. The internal power of a register is then that of its clock pin alone.
The same session first repeats the sign-off's power with the full activity.
It meets the sign-off's file to 0.011 uW at the worst instance and to
0.0005 mW in total.

The clock trees are walked from the clock ports through the sign-off's
clock cells. Cells ahead of the root mux are port buffers, cells after it
are tree buffers or clock gates, and the register and SRAM clock pins that
the walk reaches belong to that tree. The scan_clk tree runs through plain
buffers up to the root muxes. Its port toggles at 200 MHz in the workload,
although no clock is defined on it in the functional mode, so the sign-off
counts its 13 buffers as combinational.

Units are found from the hierarchy in the instance names. Inside a lane,
the stage S registers go with the scrambler and the stage P registers with
the 16b/18b code. The lane's other registers (stages A to M, the run copies
and the log record) form its read and merge part. A cell without a unit in
its name (a repair or hold buffer, a port buffer, a top-level or unnamed
lane cell) is given to the unit that most of the first named pins on its
loads belong to, looking through other such cells. A cell that reaches no
named pin on its loads is given to the unit of its drivers in the same way.
Unnamed lane cells are kept within their lane.

2. Kinds and groups
===================

The sign-off's figures are split as follows.

============================  ======  =======
Kind                           Power  Share %
============================  ======  =======
Internal                       95.47     64.3
Switching                      10.48      7.1
Leakage                         2.60      1.8
SRAMs, locked 2 mW each (20)   40.00     26.9
Total                         148.56    100.0
============================  ======  =======

The groups below are the sign-off's clock (9.69 mW), sequential
(18.68 mW), combinational (4.80 mW) and macro (115.38 mW) figures, with the
registers and the SRAMs split further.

============================  ======  =======
Group                          Power  Share %
============================  ======  =======
Clock-tree cells                9.69      6.5
Registers, clock pins          14.68      9.9
Registers, other                4.01      2.7
Logic                           4.80      3.2
SRAMs, clock pins              72.70     48.9
SRAMs, other pins               0.10      0.1
SRAMs, leakage                  2.58      1.7
SRAMs, locked 2 mW each (20)   40.00     26.9
Total                         148.56    100.0
============================  ======  =======

The SRAM power by kind is given in the following table. Enabled is the share
of time that ce_in is high, averaged over the kind.

=================  =====  =========  =========  ==========  =======  ======  =======
SRAMs              Count  Enabled %  Clock pin  Other pins  Leakage  Locked    Total
=================  =====  =========  =========  ==========  =======  ======  =======
Pattern tables         4        5.4     14.540       0.014    0.516   8.000   23.069
Packet tables          4        4.3     14.540       0.008    0.516   8.000   23.064
Sequence tables        2        0.2      7.270       0.000    0.258   4.000   11.528
Re-encode buffers      8       17.4     29.081       0.080    1.031  16.000   46.192
Fault log SRAMs        2        0.1      7.270       0.000    0.258   4.000   11.528
Total                 20                72.702       0.102    2.578  40.000  115.381
=================  =====  =========  =========  ==========  =======  ======  =======

3. Units
========

The power of each unit is given below, in mW. Clock pins are those of the
unit's registers and SRAMs, and Other is the rest of its cells' power.

============================  =====  =========  ==========  ======  =======  =======
Unit                          Cells  Registers  Clock pins   Other    Total  Share %
============================  =====  =========  ==========  ======  =======  =======
Assemblers (4)                 5225       1420       2.163   0.391    2.554      1.7
Read and merge (4)             5585       1212       1.473   0.428    1.901      1.3
Scramblers (4)                 1161        272       0.330   0.206    0.536      0.4
RS encoders (4)                3633        512       0.592   0.684    1.276      0.9
16b/18b encoders (4)            892         76       0.088   0.117    0.205      0.1
Gearboxes (4)                  2030        336       0.395   0.348    0.743      0.5
PHY FIFOs (4)                 11881       3060       4.302   0.396    4.698      3.2
Rule bank                     31384       4736       1.240   0.205    1.445      1.0
Sequencer                      1965        474       0.753   0.128    0.881      0.6
Table loader                   2810        635       0.437   0.005    0.442      0.3
Fault log                      2529        548       0.009   0.002    0.011      0.0
Register port                  2410        463       0.548   0.059    0.607      0.4
Capture ranks                  6757       1728       2.297   5.708    8.005      5.4
Resets                          129         36       0.042   0.000    0.043      0.0
PHY start                        15          4       0.004   0.000    0.004      0.0
Scan                             40          5       0.004   0.000    0.004      0.0
Top level                         1          0       0.000   0.000    0.000      0.0
Pattern tables (4)              162          0      14.540   0.536   15.076     10.1
Packet tables (4)               265          0      14.540   0.532   15.072     10.1
Sequence tables (2)             223          0       7.270   0.259    7.529      5.1
Re-encode buffers (8)           573          0      29.081   1.210   30.291     20.4
Fault log SRAMs (2)             256          0       7.270   0.258    7.528      5.1
SRAMs, locked 2 mW each (20)      0          0       0.000  40.000   40.000     26.9
Clock-tree cells                984          0       0.000   9.710    9.710      6.5
Total                         80910      15517      87.379  61.180  148.559    100.0
============================  =====  =========  ==========  ======  =======  =======

Besides the macros, the SRAM rows hold their wrapper cells and the hold,
repair and top-level cells that feed their inputs. The clock-tree cells are those of the clock
group and the 13 scan_clk buffers. The lanes are nearly equal, as the next
table shows.

===============  ======  ======  ======  ======  ==========
Part             Lane 0  Lane 1  Lane 2  Lane 3  Clock pins
===============  ======  ======  ======  ======  ==========
Assembler         0.637   0.642   0.637   0.638       2.163
Read and merge    0.489   0.468   0.478   0.467       1.473
Scrambler         0.132   0.136   0.134   0.134       0.330
RS encoder        0.317   0.319   0.325   0.315       0.592
16b/18b encoder   0.048   0.055   0.050   0.052       0.088
Gearbox           0.185   0.185   0.187   0.186       0.395
PHY FIFO          1.173   1.176   1.175   1.174       4.302
Total             2.981   2.980   2.986   2.965       9.343
===============  ======  ======  ======  ======  ==========

The cells without a unit in their name were placed as follows. The one
rebuffer placed by neither rule drives the select pins of two root muxes
from test_mode, and draws leakage alone.

===============  =====  ========  ==========  =======  ========
Cells            Count  By loads  By drivers  Neither  Power mW
===============  =====  ========  ==========  =======  ========
hold              6477      6476           1        0     0.421
input              772       772           0        0     0.411
lane logic        4364      4364           0        0     0.279
load_slew          502       500           2        0     0.027
output             790         0         790        0     0.769
rebuffer          3109      3108           0        1     0.921
remap              300       300           0        0     0.028
top-level logic   2016      1276         740        0     0.195
===============  =====  ========  ==========  =======  ========

4. Clock trees and gates
========================

The power of each clock tree is given below, in mW, with the count of cells
or pins in parentheses. Register and SRAM pins are the internal power of
their clock pins. The clock nets' switching power is counted with the
buffers that drive them.

========  ============  ========  ===========  ==========  ==============  ===========  ======  =======
Tree      Port buffers  Root mux      Buffers       Gates   Register pins    SRAM pins   Total  Share %
========  ============  ========  ===========  ==========  ==============  ===========  ======  =======
core_clk         0.015     0.004  7.517 (740)  0.046 (40)  11.839 (12905)  72.702 (20)  92.122     62.0
dma_clk          0.009     0.002   0.221 (30)   0.000 (0)     0.444 (543)    0.000 (0)   0.676      0.5
phy_clk          0.002     0.001   0.069 (26)   0.000 (0)     0.080 (250)    0.000 (0)   0.152      0.1
bus_clk          0.008     0.003  1.782 (115)   0.000 (0)    2.304 (1732)    0.000 (0)   4.097      2.8
reg_clk          0.001     0.000    0.010 (7)   0.000 (0)      0.010 (87)    0.000 (0)   0.021      0.0
scan_clk         0.000     0.000   0.021 (13)   0.000 (0)       0.000 (0)    0.000 (0)   0.021      0.0
Total            0.034     0.011        9.620       0.046          14.678       72.702  97.089     65.4
========  ============  ========  ===========  ==========  ==============  ===========  ======  =======

All 40 clock gates are on core_clk. Their open share on the workload (GCLK
over CLK toggle rate) and the clock power behind each are given below, in
uW. The script lists the 33 rule gates one by one. They are summed in one
row here, and each is open 0.5 or 0.6% of the time.

============================  ========  ==========  ====  =======  =============  =========  ======
Gate                              Tree      Open %  Gate  Buffers  Register pins  Registers   Total
============================  ========  ==========  ====  =======  =============  =========  ======
u_csr_regs.u_counter_gate     core_clk        76.9   3.2    113.9          234.0        192   351.0
u_fault_log_logic.u_log_gate  core_clk         1.0   0.6      4.5            8.9        548    14.0
u_lane_0.u_clock_gate         core_clk        76.9   3.0    419.4          719.7        602  1142.2
u_lane_1.u_clock_gate         core_clk        76.9   3.1    384.8          716.8        602  1104.6
u_lane_2.u_clock_gate         core_clk        76.9   3.4    439.9          721.2        602  1164.5
u_lane_3.u_clock_gate         core_clk        76.9   3.2    403.1          719.8        602  1126.1
u_table_loader.u_core_gate    core_clk         1.5   0.6      1.6            2.5        104     4.7
u_rule_bank, 33 rule gates    core_clk  0.5 to 0.6  28.5     17.0           36.3       3993    81.4
============================  ========  ==========  ====  =======  =============  =========  ======

Of the 12,905 core_clk registers, 7,245 are behind a gate (3.16 mW of clock
pins) and 5,660 are not (8.68 mW). Of the 7.52 mW of core_clk tree
buffers, 1.78 mW stands behind the gates, and 0.49 mW is in the 26 buffers
that clock the SRAMs.

5. Registers that hold their value
==================================

A register is counted here when its output toggles in fewer than 1% of its
clock cycles. Full rate is a clock pin that toggles at 99.9% of its root's
rate or more. Never counts the registers whose output did not toggle in the
whole workload (22.35 us). The clock-pin power of these registers is given
in mW, and the last two columns count the quiet registers behind a gate.

====================  =========  =====  =====  ==========  ===========  ==========
Unit                  Full rate  Quiet  Never  Clock pins  Gated quiet  Clock pins
====================  =========  =====  =====  ==========  ===========  ==========
Assemblers (4)             1420    460      0       0.715            0       0.000
Read and merge (4)            0      0      0       0.000          928       1.145
Scramblers (4)                0      0      0       0.000          132       0.168
16b/18b encoders (4)          0      0      0       0.000           12       0.014
Gearboxes (4)                 0      0      0       0.000            4       0.005
PHY FIFOs (4)              3060   2600      0       3.894            0       0.000
Rule bank                   743    700    327       1.137         3978       0.036
Sequencer                   474    399    206       0.641            0       0.000
Table loader                531    531      1       0.435           12       0.000
Fault log                     0      0      0       0.000          469       0.008
Register port               271    264    106       0.312          156       0.192
Capture ranks              1728      0      0       0.000            0       0.000
Resets                       36     36      0       0.042            0       0.000
PHY start                     4      4      0       0.004            0       0.000
Scan                          5      5      1       0.004            0       0.000
Total                      8272   4999    641       7.184         5691       1.569
====================  =========  =====  =====  ==========  ===========  ==========

6. Findings
===========

- The SRAMs draw 115.38 mW, 77.7% of the block. Their Liberty clock pins
  alone draw 72.70 mW (48.9%). The view charges 1.345 pJ for every clock
  edge whether ce_in is high or not, so each SRAM draws 3.635 mW at its
  clock pin. The sequence tables and fault log SRAMs (enabled 0.2% and 0.1%
  of the time) draw as much there as the re-encode buffers (enabled
  17.4%). The locked 2 mW each adds 40 mW (26.9%). All 20 SRAMs are clocked
  from core_clk ahead of every gate.
- Clock power in all is 97.09 mW (65.4%): 72.70 mW at the SRAM clock pins,
  14.68 mW at the register clock pins and 9.71 mW in the tree cells. Without
  the SRAM pins it is 24.39 mW (16.4%). core_clk carries 92.12 mW of it and
  bus_clk 4.10 mW.
- The register clock pins (14.68 mW) draw 3.7 times the rest of the
  registers' power (4.01 mW). The power that follows the data (the
  registers' other power, the logic and the SRAMs' other pins) is 8.91 mW
  (6.0%). Leakage is 2.60 mW, nearly all in the SRAMs.
- The capture ranks are the largest unit outside the SRAMs, at 8.01 mW
  (5.4%), 5.71 mW of it in the registers' data and the logic, because each
  capture bit toggles in about half of the bus_clk cycles. Next come the
  PHY FIFOs at 4.70 mW, of which 4.30 mW are clock pins, and the assemblers
  at 2.55 mW. The four lanes from assembler to PHY FIFO draw 11.91 mW
  together.
- The rule bank holds 31,384 cells and 4,736 registers but draws 1.45 mW,
  since each rule gate is open 0.5 or 0.6% of the time. The 3,993
  registers behind the rule gates draw 0.04 mW at their clock pins, and the
  743 ahead of them 1.20 mW.
- The lane gates and the register-file counter gate are open 76.9% of the
  time, the fault log gate 1.0% and the table loader gate 1.5%.
- 4,999 of the 8,272 full-rate registers hold their value in more than 99%
  of their cycles, and their clock pins draw 7.18 mW (4.8%). The PHY FIFOs
  hold 2,600 of them (3.89 mW), mostly the 16 x 40 storage registers of each
  FIFO on core_clk. The rule bank, the assemblers, the sequencer, the table
  loader and the register port hold most of the rest. 641 registers did not
  toggle at all. Behind the gates, 5,691 more quiet registers draw 1.57 mW.

7. Release 1.0 against release 1.1
==================================

The comparison option was run once against the sign-off folder of the
release run of release 1.0 (commit 2e3158f, 148.14 mW, 80,981 placed cells),
with the layout of its own build (``REL10`` below). That layout's
``final.def`` has the hash that the folder's report records::

    make power-breakdown BUILD=build/flow POWER_SIGNOFF=build/signoff/frltx \
        POWER_BEFORE="REL10/signoff/frltx REL10/flow/final.odb"

It took 41 s. The main lines of its table are given below, in mW.

=============================  =======  =======  ======
Figure                          Before    After  Change
=============================  =======  =======  ======
Group: Clock-tree cells          9.252    9.689  +0.437
Group: Registers, clock pins    14.667   14.678  +0.011
Group: Registers, other          4.060    4.007  -0.053
Group: Logic                     4.779    4.804  +0.025
Group: SRAMs, clock pins        72.702   72.702  +0.000
Unit: Capture ranks              8.031    8.005  -0.026
Tree: core_clk                  91.775   92.122  +0.347
Tree: bus_clk                    4.017    4.097  +0.080
Total: power                   148.140  148.559  +0.419
=============================  =======  =======  ======

The 0.42 mW that release 1.1 adds lies in the clock-tree cells. The count
of quiet full-rate registers is 4,999 in both.

8. Checks
=========

The script fails with a message unless the parts meet the sign-off's
figures to 0.01 mW: internal, switching and leakage power, the clock,
sequential and combinational groups, the macro group with the locked power
of the limits file, the kind, group and unit rows against the total, and
the tree cells against the clock group. It also fails when a layout cell is
missing from the instance file, when the timer session differs from the
sign-off by more than 0.1 uW at any instance, when a register or SRAM has
no clock-pin power, and when a pin has no workload activity. On release 1.1
it ended::

    PASS  kinds against the total
    PASS  groups against the total
    PASS  units against the total
    PASS  tree cells against the clock group
    timer sessions 15 s, breakdown 6 s

A copy of the sign-off folder with the last 2,000 lines of
``power/instances.tsv`` cut off failed with::

    FAIL  layout cells in the instance file: 2000 missing, first ['u_table_loader._2568_']

A copy cut 5,000 bytes short failed on the broken last line, a report with
the clock figure raised by 0.1 mW failed on the clock group, and the
release 1.0 layout given with the release 1.1 sign-off failed in the timer
session on 5,856 pins without activity.

9. What was not broken down
===========================

- The locked 2 mW of each SRAM is one figure of the limits, with nothing
  behind it to split.
- The SRAM power rests on typical-only fakeram views, which charge a fixed
  energy per clock edge and 0.013 pJ per pin edge, with no read or write
  energy. The SRAM figures are estimates.
- The workload's activity comes from a simulation without cell delays, so
  glitch power is left out, as the sign-off notes.
- The 16b/18b code has no cells of its own after synthesis. Its row holds
  the stage P registers and the logic that feeds them, which includes the
  parity select and the correctable-fault mask.
- The clock-tree buffers are not split into their input and output pins,
  and a clock net's switching power stays with its driver. The register
  clock-pin figure is the internal power of the pin alone.
- Which unit a repair, hold or port buffer serves is a rule of the script,
  not a fact of the layout. The output buffers (0.77 mW) go to the units
  that drive the ports.
- Enabled is the duty of ce_in, not a count of SRAM accesses.
- The thresholds of 99.9% and 1% are the script's choices, and a register
  that never toggled did not toggle in this one workload.
