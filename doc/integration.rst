.. ============================================================================
.. integration.rst - notes for the chip integrator
.. ============================================================================

========================
FRLTX: integration notes
========================

1. Placement in the chip
========================

The chip carries two ``frltx`` blocks, one per output connector. Each is a
flat hard block of 231.552 um by 144.720 um (4,288 sites by 536 rows of the
asap7sc7p5t site) with its supply pins on M9 and its signal pins on M7 (north
and south edges) and M6 (east and west edges), as given in section 6.4. The
PHY ports face the transmit PHY on the east edge. The capture bus passes from
the south edge to the north edge at the same x for every bit, so the analyzer
and the memory controller can abut the block without a jog.

1.1 Orientation
---------------

The block may be placed in R0 and in MY. The copy on the east side of the
chip is placed in R0 and the copy on the west side in MY, so the PHY ports of
each face its own transmit PHY. The 166 PHY signals (``phy_tx_data``,
``phy_tx_valid``, phy_clk and phy_rst_n) of the west copy therefore run
straight to the PHY and no longer detour around the block. The wires of
phy_clk from the PHY and of the lane words back to it count against the
1.65 ns output budget of the lane words (Timing constraints, section 3),
together with the setup time of the PHY.

The figures below hold for a top whose origin is at 0,0, with the routing
tracks of the platform's ``make_tracks.tcl``, rows from the origin with an N
row at every even multiple of 0.27 um, and M8 and M9 supply straps 1.6 um
wide at a pitch of 21.6 um. The legal origins of the block's lower left
corner in each orientation are given in the following table, first for the
tracks, sites and rows alone and then with the supply straps of a top that
continues the block's own grid in R0 (M9 straps centred at x = 7.776 um for
VDD and 18.576 um for VSS, M8 straps at y = 4.16 um for VDD and 14.96 um for
VSS, each modulo 21.6 um).

===========  ==========  ===========  ==================  ================  ==================  ==================
Orientation  PHY edge    Capture bus  x, tracks           y, tracks         x, with straps      y, with straps
===========  ==========  ===========  ==================  ================  ==================  ==================
R0           east        S to N       0 mod 1.728 um      0 mod 8.64 um     0 mod 43.2 um       0 mod 43.2 um
MY           west        S to N       0.864 mod 1.728 um  0 mod 8.64 um     21.6 mod 43.2 um    0 mod 43.2 um
MX           east        N to S       0 mod 1.728 um      6.48 mod 8.64 um  0 mod 43.2 um       none
R180         west        N to S       0.864 mod 1.728 um  6.48 mod 8.64 um  21.6 mod 43.2 um    none
===========  ==========  ===========  ==================  ================  ==================  ==================

Every pin of the north and south edges is on M7, on consecutive tracks
0.016 um + k x 0.064 um from the west edge, and every pin of the east and west
edges is on M6. In R0 the x origin must be a multiple of the M7 pitch
(0.064 um) and of the site width (0.054 um). In MY a pin at x lands at
origin + 231.552 um - x, which is on an M7 track only for an origin of
0.032 mod 0.064 um, and with the site grid 0.864 mod 1.728 um. In both
orientations the y origin must be a multiple of the M6 pitch (0.064 um) and
of two rows (0.54 um). In MY the pins of the north and south edges, capture bus
included, lie in reverse order along x.

The M9 straps start 7.776 um (VDD) and 18.576 um (VSS) from the west edge and
end as far from the east edge, because 231.552 um - 2 x 7.776 um is ten
pitches. The grid is thus its own mirror image, and a top that continues it
meets an R0 copy and an MY copy alike at every x origin that is a multiple of
21.6 um. With the tracks, R0 takes the even multiples and MY the odd ones, so
both copies sit on one top grid. The check of section 6.5 places the west
copy in MY at (21.6 um, 43.2 um) and the east copy in R0 at
(259.2 um, 43.2 um). The M8 straps are placed as before, VDD from
y = 4.16 um and VSS from y = 14.96 um, and neither orientation moves them.

One more VSS strap on M9, centred at x = 13.176 um, lies halfway between the
first VDD and VSS straps over the SRAMs at the west edge. It is off the
21.6 um pitch and 3.8 um clear of the top's straps on either side, in R0 and
in MY alike, and is joined to the other VSS straps through every M8 VSS strap
that crosses it. The top does not reach it with a strap of its own.

MX and R180 fit the tracks, sites and rows, but they are not allowed. They
turn the capture bus to run from north to south, against the data flow from
the analyzer in the south to the memory controller in the north, and MX
leaves the PHY ports on the east edge, away from the PHY of the west copy.
The mirrored M8 straps would also miss the top's grid, because the VDD strap
nearest the north edge lies 10.96 um from it, against 4.16 um at the south
edge.

1.2 Capture bus
---------------

Each of the 576 bits enters on the south edge and leaves on the north edge
at the same x, on M7. The bits take consecutive M7 tracks, each odd bit just
west of the even bit below it, with bus_clk and bus_rst_n in the middle of
the window. The window runs from x = 32.192 um to x = 69.152 um of the
block. The analyzer and the memory controller must present the bus on the
same tracks, bit for bit, in reverse order for the copy placed in MY.

2. Clocks
=========

core_clk and dma_clk must come from the same PLL, with dma_clk divided by two
at the source and its rising edges aligned with core_clk. The block times the
paths between them in both directions, and its dma_clk tree is balanced to
core_clk at the crossing registers. phy_clk, bus_clk and reg_clk may have any
phase. phy_clk sets the lane rate: 75 MHz for 3 Gbit/s up to 300 MHz for
12 Gbit/s. Every clock must run while its reset is asserted.

3. Resets
=========

Each reset may be asserted at any time, alone or with others, and must stay
low for at least 120 ns. After ``dma_rst_n`` the DMA engine starts its next
transfer at a header beat. After ``core_rst_n`` it sends the rest of a frame in
progress, which the loader drops, and then a header. After any reset the register
port accepts a request once ``csr_ack`` is low and the reset has ended.

4. Bring-up sequence
====================

A typical start of a pattern runs as follows:

1. Release all resets.
2. Load the pattern and packet tables of each lane, and sequence table 1 (the
   inactive one after reset), over AXI4-Stream.
3. Write ``COMMAND[0]`` to swap the sequence tables. While stopped the swap takes
   effect at once, and ``STATUS.swap_pending`` reads 0 afterwards.
4. Write the rules, each with word 0 last.
5. Write ``CONTROL`` with ``run`` set, and ``four_lanes`` as the lane rate needs.

To change the sequence while it runs, load the inactive table, write
``COMMAND[0]``, and wait for ``STATUS.swap_pending`` to clear before the next
sequence load.

A pattern is restarted as follows. With ``CONTROL.rearm`` set (revision 1,
``CONFIG[15:12]`` = 1), the rules need no write between runs.

1. Write ``CONTROL`` with ``run`` clear.
2. Read ``STATUS`` until ``running`` (bit 0) and ``PHY started`` (bit 5) both
   read 0. Setting ``run`` before the stop has taken effect cancels it.
3. Write ``COMMAND[1]`` if the fault log of the run is to be read apart from
   the next one.
4. Change rules, lane count or tables as needed. On revision 0, or with
   ``rearm`` clear, write word 0 of every rule.
5. Write ``CONTROL`` with ``run``, ``rearm`` and ``four_lanes`` in one write,
   and every reserved bit 0.

5. Scan
=======

Shift uses ``test_mode`` = 1 and ``scan_en`` = 1, with every chain on ``scan_clk``.
Capture pulses one functional clock at a time, because the paths between
domains are asynchronous and no single capture edge serves them. A pattern
runs as follows:

1. With all clocks stopped, set ``test_mode`` = 1 and ``scan_en`` = 1, and shift
   the pattern in on ``scan_clk``.
2. Stop ``scan_clk``, then clear ``test_mode`` and ``scan_en``. Every reset input
   stays high.
3. Pulse the functional clock of one domain once (core_clk and dma_clk count as
   one domain and are pulsed together with their edges aligned). The other
   domains' flops hold, so a path from another domain launches nothing.
4. Stop the clock, set ``test_mode`` and ``scan_en``, and shift the response out.

The synchronized resets are held inactive while ``test_mode`` is set. Shifting
leaves every register with chain data, so all five resets must be applied
after test mode before the block is used again. Some
captured flops depend on another domain or on an SRAM and must be masked by
the tester. The capture simulation on the routed netlist counts them as
given in the following table.

==========  =======  ======================  ===================
Domain      Flops    Fed by another domain   Fed by SRAM data
==========  =======  ======================  ===================
core, dma   13,431   68                      1,072
bus         1,730    0                       0
phy         248      181                     0
reg         85       33                      0
==========  =======  ======================  ===================

The flops fed by another domain are the synchronizer first stages, the
register-port request fields on the core side and read data on the reg side,
and the PHY output data registers.

6. Hand-off views
=================

``make handoff`` builds the views of the routed block for chip integration in
``build/flow/handoff``, in about 80 seconds on four threads, from the routed
database and GDS that ``make gds`` leaves. ``make handoff-check`` holds the
views to each other, to the routed layout and to the block's own timing. No
view is kept in the repository. The figures of this section come from the
layout that ``make flow`` builds at commit a90aacc (release 1.2) and from its
views.

6.1 Views
---------

The views and the way each one is made are listed in the following table.

====================  ==========================================  ==========================================
File                  Content                                     Made from
====================  ==========================================  ==========================================
frltx.gds             merged layout, SRAMs as empty cells         routed GDS, copied
frltx.lef             abstract with pins and obstructions         routed database
frltx_SS.lib          functional timing model at SS               SS cell libraries, frltx.spef, func SDC
frltx_TT.lib          functional timing model at TT               TT cell libraries, frltx.spef, func SDC
frltx_FF.lib          functional timing model at FF               FF cell libraries, frltx.spef, func SDC
frltx_shift_SS.lib    scan shift timing model at SS               SS cell libraries, frltx.spef, shift SDC
frltx_shift_TT.lib    scan shift timing model at TT               TT cell libraries, frltx.spef, shift SDC
frltx_shift_FF.lib    scan shift timing model at FF               FF cell libraries, frltx.spef, shift SDC
frltx.spef            extracted parasitics, typical RC model      routed database, kit extraction rules
frltx.v               routed netlist with fill and tap cells      routed netlist, copied
frltx_func_SS.sdc     functional mode constraints at SS, plain    block constraints, routed block at SS
frltx_func_TT.sdc     functional mode constraints at TT, plain    block constraints, routed block at TT
frltx_func_FF.sdc     functional mode constraints at FF, plain    block constraints, routed block at FF
frltx_shift_SS.sdc    scan shift mode constraints at SS, plain    block constraints, routed block at SS
frltx_shift_TT.sdc    scan shift mode constraints at TT, plain    block constraints, routed block at TT
frltx_shift_FF.sdc    scan shift mode constraints at FF, plain    block constraints, routed block at FF
====================  ==========================================  ==========================================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Each timing model is written in a layout session of its own, in which only
the LVT and RVT libraries of its corner are loaded. With several corners in
one session, the fast model would take the slow clock-to-output and hide hold
misses at the top. The SRAMs have a single typical view, which every corner
uses. The model writer counts the driving cell of the clock ports into every
arc, so make filters the block constraints into ``build/flow/handoff/work``
without their ``set_driving_cell`` line, and the models are written from
those copies.

The least period of each clock in a model is the timer's own. The model
writer can give a clock a longer one than the period at which the timer
meets every path inside the block (scan_clk in shift at FF), so the
session writes the timer's figure over the writer's. The shift models give
scan_clk a least period of 1104.7 ps at SS, 791.9 ps at TT and 623.5 ps at
FF.

The functional models carry no arc on ``scan_clk``, ``test_mode``,
``scan_en`` or ``scan_out``, because functional mode holds them constant or
leaves them unused. The shift models have ``scan_clk`` as their only clock
pin. Sign-off holds ``scan_en`` at 1 in shift by case analysis, which would
leave it without arcs, and the timer passes no clock edge through a clock
gate whose test enable is held at 1. The shift sessions therefore remove
that case analysis, so that the models carry the setup and hold of
``scan_en`` at the scan flops and clock gates and time the gated registers
as well. ``test_mode`` stays at 1 and the functional clock inputs at 0.

The extraction rules of the kit hold a single RC model, the typical one, so one
SPEF serves all three corners. Sign-off also extracts with that model at every
corner. The views rest on the layout tool's own extraction. With it and the
block constraints, the layout tool gives a functional setup slack of 30.4 ps
at SS and a hold slack of 10.3 ps at FF, where sign-off gives 35.2 and
9.7 ps. Every timing session reads the SPEF back and stops if a driver with
a load has no parasitics. The 267 drivers without parasitics are 241 carry
outputs of full adder cells and 26 unused read bits of the two sequence table
SRAMs, which drive nothing.

The models are written under the derates of the block constraints, 0.95
early and 1.05 late on cells and nets and 0.90 and 1.10 on the SRAMs, with
which the block was signed off. The model writer puts them into the check
tables (setup, hold, recovery, least period and pulse width) and leaves the
delay tables (clock to output and clock insertion) without derate. The top
must therefore derate the delay arcs of the models as it derates its own
cells, 0.95 early and 1.05 late, and must not derate their check arcs
(``set_timing_derate -cell_check`` is not applied to ``frltx``). No output
path of the block passes an SRAM, so this gives every clock-to-output delay
exactly as the block times it under its own derates.

Each output arc has two tables. The one with an ``sdf_cond`` holds the early
delay for hold checks, and the other the late delay for setup checks. The
reset inputs carry setup arcs, which are the recovery checks of the first
synchronizer stages. These inputs are asynchronous, and the top bounds their
wires as the block does (Timing constraints, section 5).

6.2 Constraints
---------------

The hand-off SDC files are plain SDC, which a chip top reads without the
sign-off helper. There is one for each mode and corner, and the top must
time each corner with its own file. They hold the clocks, uncertainties,
case analysis, drivers, loads, derates, port delays and exceptions of the
block constraints, each exception with its reason, and say in their header
that they are generated and for which corner. A layout session for each
mode and corner reads the block constraints on the routed block at that
corner, evaluates them without the timer, and writes every command with its
objects as written and every port budget as a number against a block
clock. The block constraints count each budget from the register nearest the
mean arrival of its clock. The session adds that register's late arrival to
the maximum input delays and its early arrival to the minimum ones, and takes
the early arrival from the maximum output delays and the late one from the
minimum ones. The PHY outputs count from the phy_clk pin and keep their
budget as it is.

The arrivals in the files are given in the following table, early before
the slash.

==========  ===============  ===============  ===============  ===============================
Clock       SS (ps)          TT (ps)          FF (ps)          Ports
==========  ===============  ===============  ===============  ===============================
core_clk    263.7 / 314.1    194.8 / 233.0    157.4 / 187.0    scan chains 0 to 11
dma_clk     277.1 / 329.5    204.3 / 242.1    163.5 / 192.7    ``axis_*``
phy_clk     176.6 / 214.3    132.0 / 159.5    107.3 / 129.0    scan chain 14
bus_clk     228.6 / 275.7    170.7 / 204.7    139.0 / 165.3    ``cap_*``, scan chains 12, 13
reg_clk     137.0 / 167.2     99.3 / 120.4     77.9 /  94.2    ``csr_*``, scan chain 15
scan_clk    312.3 / 373.6    233.2 / 278.4    190.0 / 224.3    every data port in shift
==========  ===============  ===============  ===============  ===============================

The clocks arrive 38 to 149 ps earlier at TT and FF than at SS, so the
numbers of one corner do not fit another. Timed at FF, the functional file of
SS gives a worst setup slack of 59.1 ps and a worst hold slack of -95.4 ps,
where the block constraints give 186.3 and 10.3 ps. Its minimum output delays
are too negative at FF, which makes hold misses at outputs that meet hold,
and its minimum input delays too large, so that the hold slack of the inputs
comes out up to 114 ps too large and would hide a hold miss at the top.

``make handoff-check`` times the routed block at each corner once with the
block constraints and once with the plain file of that corner. The worst
setup and hold slacks are listed in the following table, and the slack of
every data input differs by 0.18 ps at most.

=====  ======  ======================  ======================  ==============================
Mode   Corner  Setup, block / plain    Hold, block / plain     Outputs, plain lower by
=====  ======  ======================  ======================  ==============================
func   SS      30.438 / 30.438 ps      45.357 / 45.357 ps      25.4 to 43.9 ps
func   TT      138.651 / 138.651 ps    27.483 / 27.483 ps      17.5 to 31.4 ps
func   FF      186.272 / 186.272 ps    10.260 / 10.260 ps      13.4 to 24.3 ps
shift  SS      310.345 / 310.345 ps    45.357 / 45.357 ps      11.1 to 61.2 ps
shift  TT      451.372 / 451.372 ps    24.588 / 24.587 ps      8.0 to 37.5 ps
shift  FF      528.619 / 528.619 ps    10.260 / 10.260 ps      6.1 to 34.2 ps
=====  ======  ======================  ======================  ==============================

The output slack is lower with the plain files. With the reference register,
the timer removes the pessimism of the clock path that this register shares
with the register that drives the output, up to 61.2 ps. The register that
takes the output at the top shares none of the block's tree, so the plain
files carry no such credit. With them the worst output slack in functional
mode is still 162.9 ps for setup and 64.7 ps for hold at SS, and 303.7 and
28.3 ps at FF. No output sets the worst setup or hold slack of a plain file
in either mode, and these equal the block's within 0.001 ps. The check allows
a lower worst slack with the plain files only at an output (section 6.5).

6.3 Interface timing
--------------------

The figures in this section are read from the timing models at an input
transition of 20 ps and a load of 5 fF. The clock-to-output and insertion
delays carry no derate, and the setup and hold times carry the block's own
(section 6.1). They count from the clock pin of the block and include its
clock insertion delay. Clock-to-output delays are given in the following
table as the latest over the ports of an interface and, after the slash, the
earliest.

=============  ============================  =========  =========  =========  =========
Interface      Outputs                       Clock      SS (ps)    TT (ps)    FF (ps)
=============  ============================  =========  =========  =========  =========
Table load     axis_tready                   dma_clk    491 / 455  351 / 328  272 / 255
Register port  csr_ack, csr_rdata            reg_clk    350 / 290  242 / 204  181 / 154
PHY            phy_tx_data, phy_tx_valid     phy_clk    385 / 317  271 / 228  207 / 177
Capture bus    cap_out_data, cap_out_ecc     bus_clk    452 / 347  322 / 256  248 / 205
=============  ============================  =========  =========  =========  =========

The input setup and hold times are given in the following table, each the
largest over the ports of an interface, setup before the slash.

=============  ============================  =========  =========  =========  =========
Interface      Inputs                        Clock      SS (ps)    TT (ps)    FF (ps)
=============  ============================  =========  =========  =========  =========
Table load     axis_tdata, tvalid, tlast     dma_clk    259 / 190  150 / 151  95 / 131
Register port  csr_req, write, addr, wdata   reg_clk    234 / 59   154 / 49   112 / 41
Capture bus    cap_in_data, cap_in_ecc       bus_clk    92 / 89    35 / 79    6 / 75
=============  ============================  =========  =========  =========  =========

The hold times are large because the paths from these inputs to their
registers are short against the clock insertion delay. The port budgets of the
block count from its mean clock arrival, so the top meets them when it clocks
its registers at these ports about as late as the block clocks its own. The
insertion delay of each clock is given in the following table, earliest and
latest. The core_clk figures include the SRAM clock pins, whose loads come from
the typical-only SRAM views, and are estimates.

==========  =========  =========  =========
Clock       SS (ps)    TT (ps)    FF (ps)
==========  =========  =========  =========
core_clk    242 / 318  179 / 234  144 / 187
dma_clk     288 / 337  214 / 242  168 / 191
phy_clk     168 / 205  126 / 151  102 / 122
bus_clk     210 / 254  159 / 192  128 / 159
reg_clk     118 / 149   86 / 110   68 / 87
==========  =========  =========  =========

In scan shift mode the ``frltx_shift`` models give the timing of the ports on
scan_clk, whose period is 5 ns with a budget of 2.5 ns on each side of every
data port. The figures are read in the same way and given in the following
table, clock-to-output as latest and earliest, setup and hold as the largest
over the ports, and the scan_clk insertion delay as earliest and latest.

=========================================  ===============  ===========  ===========  ===========
Ports                                      Figure           SS (ps)      TT (ps)      FF (ps)
=========================================  ===============  ===========  ===========  ===========
scan_out[15:0]                             clock to output  703 / 454    501 / 339    390 / 273
other outputs                              clock to output  556 / 445    402 / 333    315 / 265
scan_in[15:0]                              setup / hold     -71 / 237    -75 / 183    -75 / 153
scan_en                                    setup / hold     627 / 226    407 / 176    281 / 150
other data inputs                          setup / hold     238 / 259    129 / 201    72 / 164
scan_clk                                   insertion        303 / 383    224 / 282    181 / 232
=========================================  ===============  ===========  ===========  ===========

The other outputs are ``axis_tready``, ``csr_ack``, ``csr_rdata``,
``phy_tx_*`` and ``cap_out_*``, and the other data inputs ``axis_tdata``,
``axis_tvalid``, ``axis_tlast``, ``csr_req``, ``csr_write``, ``csr_addr``,
``csr_wdata`` and ``cap_in_*``. They carry arcs on scan_clk because the
output registers are on the chains and the shift constraints time every data
port with the same budget. ``scan_en`` reaches every scan flop and clock gate
through a buffer tree, so the top must settle it 0.63 ns before the scan_clk
edge at the block's pin.

6.4 Pins
--------

The abstract is 231.552 um by 144.720 um, the size of the die, and has one pin
for every port at the die edge. The edges and layers of the pins are listed in
the following table.

=====  ======  ===================================================================================
Edge   Layer   Ports
=====  ======  ===================================================================================
West   M6      ``axis_*``, ``csr_*``, ``scan_*``, test_mode, reg_clk, reg_rst_n
East   M6      ``phy_tx_data``, ``phy_tx_valid``, phy_clk, phy_rst_n
South  M7      ``cap_in_*``, bus_clk and bus_rst_n in the middle of the bus window
North  M7      ``cap_out_*``, core_clk, dma_clk, core_rst_n, dma_rst_n near the middle of the edge
=====  ======  ===================================================================================

VDD and VSS are eleven straps each on M9, 1.6 um wide, which run from
y = 2.151 um to y = 142.569 um. The VDD straps are centred at
x = 7.776 um + k x 21.6 um and ten VSS straps at x = 18.576 um + k x 21.6 um,
which places them symmetrically about the middle of the die. The eleventh VSS
strap is centred at x = 13.176 um (from x = 12.376 um to x = 13.976 um),
halfway between the first VDD and VSS straps, over the SRAMs at the west
edge. The block's M8 straps run across it at the same pitch, VDD from
y = 4.16 um and VSS from y = 14.96 um (centres), and are covered by the
obstructions. The top joins the M9 straps from above. M1 to M9 are blocked
over the whole die, so the top routes nothing across the block. The abstract
carries no antenna figures, as the kit's cell abstracts carry none. Section
1.1 gives the placement that the pins and straps allow.

6.5 Checks
----------

``make handoff-check`` applies the checks in the following table and fails on
any view or table that it cannot read. On views and tables that are up to
date it runs in about 15 seconds. The twelve timing sessions that it needs
first, six with the plain constraints and six for the boundary arcs, take
about 60 seconds on four threads.

===========  ====================================================================================
Check        Rule
===========  ====================================================================================
Outline      LEF size and GDS box equal the die of the routed layout and the ``die_box`` of the
             product's flow settings, GDS top cell frltx
Pins         LEF pin shapes equal the layout's, signal pins on M2 to M7 at one edge
Supplies     VDD and VSS on M9 only, M1 to M9 blocked
Ports        LEF, netlist, SPEF and each model have the same ports and directions
Constraints  each SDC holds only SDC commands and object queries, no variable, no reference pin,
             and says it is generated and for which corner; no SDC, LEF or Liberty view names a
             path out of the folder
Timing       plain against block constraints at each corner: worst setup and hold within 0.5 ps
             or lower only at an output, every data input within 0.5 ps, no output or clock
             input better, and none missed with the plain constraints alone
Arcs         every arc of every model within 5 ps or 2% of the block timed in place (section 6.6),
             and no arc in a model that the block lacks, or the reverse
Clocks       each functional model marks exactly the functional clocks, each shift model scan_clk
Corners      kit operating point and units of each model
Scan arcs    scan_in and scan_en setup and hold, scan_out clock-to-output, for every bit
Order        five functional and four shift arcs grow from FF to TT to SS
Edges        north and south pins on ``edge_pin_layer`` (M7), west and east pins on
             ``side_pin_layer`` (M6) of the flow settings
Straps       M9 straps of the LEF as in the layout; every strap on the grid of
             ``upper_strap_pitch`` has a strap of its net mirrored about the middle of the die
Placement    the abstract in MY and in R0 on the reference top of section 1.1, each at its first
             legal origin: every signal pin on a track, origin on the site and row grid with
             matching rows, M8 and M9 straps on the top's grid but the one extra VSS strap, clear
             of it, the capture bus straight from south to north, the PHY ports on the west edge
             in MY and the east edge in R0; MX and R180 reported, not allowed
===========  ====================================================================================

The ordered functional arcs are the clock-to-output of ``phy_tx_data[0]`` and
``cap_out_data[0]``, both early and late, the setup of ``cap_in_data[0]`` and
``axis_tdata[0]``, and the latest core_clk insertion. The ordered shift arcs
are the clock-to-output of ``scan_out[0]``, early and late, the hold of
``scan_in[0]``, the setup of ``scan_en`` and the latest scan_clk insertion.
The setup of ``scan_in`` is left out, because the clock insertion grows
about as fast as the path from the port. From FF to SS it falls on 12 of the
16 bits and grows on ``scan_in[0]``, ``scan_in[2]``, ``scan_in[3]`` and
``scan_in[4]``.

The placement check computes the placed coordinates of every pin shape,
strap and row of the abstract and the routed layout, and prints the legal
origins of every orientation. It places the west copy in MY at the first
legal origin at least 10 um from the top's origin, which is
(21.6 um, 43.2 um), and the east copy in R0 at the first legal origin east
of it, which is (259.2 um, 43.2 um), so both copies are held to one top grid.

``make handoff-negative`` builds a faulty view set for each case in
``tests/cases/handoff_check`` and expects the check to fail on it, on the
items that the case names. A case can also take one timing table from
another, and name items that must still pass. The cases are listed in the
following table. With the session that times the functional file of SS at
FF, they take about 90 seconds.

========================  ==================================================  ======================================
Case                      Edit                                                Fails on
========================  ==================================================  ======================================
fast_view_from_slow       FF models, functional and shift, are the SS ones    FF operating point and corner, order,
                                                                              FF arcs
sdc_sources_helper        ``frltx_func_SS.sdc`` and ``frltx_shift_FF.sdc``    plain constraints, outside path
                          run a command of the sign-off helper
pin_off_track             ``cap_in_data[1]`` half an M7 pitch (0.032 um)      R0 and MY placement, tracks and
                          west in LEF                                         capture bus, pin shapes
pin_on_m5_mirrored        ``core_rst_n`` moved from M7 to the nearest M5      edge pin layers, MY placement and
                          track in LEF                                        tracks, pin shapes, while R0
                                                                              placement and tracks pass
m9_strap_off_symmetry     the eastmost VDD strap moved one pitch west in      strap symmetry, straps against the
                          LEF, onto its neighbour                             layout, pin shapes, while R0 and MY
                                                                              straps pass
m9_strap_off_grid         the eastmost VDD strap moved 0.864 um west in LEF   strap symmetry, R0 and MY placement
                                                                              and straps
model_arc_off             setup of ``cap_in_data[5]`` 8 ps up in the          functional TT arcs
                          functional TT model
sdc_slow_numbers_at_fast  functional slack at FF from the SS file             functional FF worst, input and
                                                                              output slack
========================  ==================================================  ======================================

The following were not checked. The pin shapes in the GDS are not compared
with the abstract. The models are compared with the block arc by arc, and no
top that instantiates them is timed. The placement was computed, not drawn in
a layout session of a top. Flat timing of the block inside a chip, the supply
connection at the top and scan shift timing at the top have not been run.

6.6 Models against the block
----------------------------

For each mode and corner, a layout session of its own reads the constraints
of the model's session and times the boundary arcs of the routed block in
place. Each input is launched at the edge of the clock that captures it, so
that a setup or hold time holds the path from the pin, the setup or hold
time of the register and the insertion delay of the capturing clock, as a
model arc does. A clock-to-output arc is the earliest or latest arrival at
the output, an insertion delay the earliest or latest register clock pin,
and a least period or pulse width the timer's own check. The model writer
gives a pulse width no credit for the clock path that its two edges share,
so the pulse widths are timed without that credit too; the block's own
check, with it, asks less, and the session's log gives both figures. The
check arcs are timed under the derates of the block constraints and the
delay arcs without, as the models hold them (section 6.1).

Every arc is timed at two points. At the sign-off point each input has the
slews that the driving cell of the block constraints (``BUFx2_ASAP7_75t_R``)
gives it in a session at that corner, 5 to 49 ps, and each output the 5 fF
of the constraints. At the second point every input has 80 ps and every
output 40 fF. The model is read at the same slews and load, its load axis
counting the output pin's own capacitance, which is the block's wire to the
port. An arc fails the check where it differs from the block by more than
5 ps or 2% of the block's figure, whichever is larger.

The largest difference of a model arc from the block, model less block, is
given for each interface in the following table, in picoseconds, first at
the sign-off point and then at 80 ps and 40 fF.

=====  ===============  ======  ======  ======  ======  ======  ======
Mode   Interface        SS      TT      FF      SS      TT      FF
=====  ===============  ======  ======  ======  ======  ======  ======
func   ``cap_in_*``     +0.1    -0.1    0.0     -0.1    -0.1    -0.1
func   ``cap_out_*``    +0.5    +0.3    +0.3    +0.5    +0.4    +0.3
func   ``axis_*``       +0.7    +0.3    -0.3    +0.9    +0.3    +0.2
func   ``csr_*``        -0.5    -0.5    -0.5    +0.4    -0.3    -0.4
func   ``phy_tx_*``     +0.4    -0.3    +0.2    +0.4    +0.3    +0.2
func   ``scan_in``      -0.6    -0.4    -0.5    -0.4    -0.4    -0.4
func   resets           -0.2    -0.2    -0.2    -0.2    -0.2    -0.2
func   clocks           -2.6    -1.3    -0.6    0.0     0.0     0.0
shift  ``cap_in_*``     -0.1    -0.1    -0.1    -0.1    -0.1    -0.1
shift  ``cap_out_*``    -0.7    +0.4    +0.3    +0.9    +0.4    +0.5
shift  ``axis_*``       -0.7    -0.3    -0.4    +0.8    +0.4    +0.5
shift  ``csr_*``        -0.9    -0.5    -0.5    +0.9    +0.4    +0.5
shift  ``phy_tx_*``     -0.7    +0.3    +0.3    +0.9    +0.4    +0.5
shift  ``scan_in``      -0.6    -0.4    -0.5    -0.4    -0.4    -0.4
shift  ``scan_out``     -0.9    -0.4    -0.6    +0.9    +0.5    +0.6
shift  ``scan_en``      -0.4    -0.4    -0.4    -0.3    -0.3    -0.3
shift  resets           -0.3    -0.3    -0.3    -0.2    -0.2    -0.2
shift  clocks           -2.1    -1.3    -0.7    0.0     0.0     0.0
=====  ===============  ======  ======  ======  ======  ======  ======

The resets are ``core_rst_n``, ``dma_rst_n``, ``phy_rst_n``, ``bus_rst_n``
and ``reg_rst_n``, whose arcs are the recovery checks of the synchronizers.
The clocks row holds the insertion delays, least periods and pulse widths.
``test_mode`` has no arc in either model, since both modes hold it constant.
Every data arc is within 1 ps of the block. The pulse widths differ by up to
2.6 ps at the sign-off point, where the driving cell gives a clock pin
different rising and falling slews and the model has one transition axis.
The least periods, which the model sessions take from the timer, equal the
block's within 0.01 ps at both points.

7. Power
========

One copy of the block draws 82.2 mW on the workload of the testbench (its
sustained run with four lanes at 12 Gbit/s and a fault in every block,
core_clk at 1.35 GHz) at TT in the functional mode, so the pair draws
164.4 mW. The figure is the sign-off command's for release 1.2 and is made up
as the following table shows.

=============================================  ========
Part                                           Power mW
=============================================  ========
Standard cells, clock trees included               33.0
SRAMs, from their Liberty views                     9.2
SRAMs, 2 mW each as the limits count them          40.0
One copy                                           82.2
=============================================  ========

The SRAM parts rest on the kit's typical-only abstract views and on the
2 mW a macro that the limits add, and are estimates. The views charge
1.345 pJ on every clock edge of a macro, and the block clocks each macro
through a gate that its chip enable opens, so a macro that is read or
written more often than in the workload draws more: the re-encode buffers
are accessed in 17% of the cycles and draw 0.63 mW each at their clock
pins, and a macro accessed in every cycle would draw 3.63 mW there. The
power follows the workload's activity, and a top should count its own
traffic. Static IR drop within the block is 2.20% on VDD and 2.13% on VSS
with the M9 straps held at their nominal voltage.

8. Release 1.3 candidate
========================

The ECO of design revision 1 (``CONTROL.rearm``, specification section
5.5) changes the routed database of release 1.2 in place. Release 1.2 stays
the released design, because the ECO misses two of its own goals (cells
added and nets rerouted, see the README). What the ECO's views change for
the chip is given in the following table, from ``make eco-handoff`` and
``make eco-handoff-compare`` on the ECO's layout at release 1.3's commit.

==========================  =================================================================
View                        Change against release 1.2
==========================  =================================================================
LEF                         none: the abstract is byte for byte the same, every pin and
                            strap where release 1.2 has it
GDS, netlist, SPEF          new: 240 cells of the change and its repair, 768 spare cells,
                            43 start cells removed, no start cell moved
Liberty models              largest change of a functional arc +3.5 ps (phy_rst_n recovery
                            to phy_clk at SS); 18 of 73,680 functional arcs move by more
                            than 1 ps; scan_in[6] setup +32.5 ps at SS (shift and func)
Plain SDC                   regenerated, same commands
CONFIG[15:12]               reads 1 (revision 0 reads 0)
==========================  =================================================================

The block carries 64 groups of spare cells for later fixes in metal only,
spread over the core in proportion to the logic of each region and kept out
of the capture band. Each group holds two INVx2, two NAND2x1, two NOR2x1,
one AOI22x1, one OAI22x1, one AO22x1 (with an inverter, the library's 2:1
mux), one BUFx2 and one SDFHx1, all RVT, with their inputs tied low by one
TIELOx1 of the group. Spare flops have their clock tied low and are on no
scan chain. The groups are named ``spare_<region>_<n>`` and are given by
region in the following table.

==========  ======  =====  ==============================================
Region      Groups  Cells  Units
==========  ======  =====  ==============================================
rule_bank   27      324    the rule bank
lanes       17      204    lanes, assemblers and re-encode buffers
control     9       108    sequencer, loader, register file, fault log logic
phy         11      132    PHY FIFOs and the PHY start
==========  ======  =====  ==============================================

9. Release 1.4
==============

Design revision 2 (``STATUS.rearmed``, specification section 5.6) is made
in the metal and via layers of release 1.3, on eight of its spare cells. The
chip keeps release 1.3's base layers, and only the masks of the metal and
via layers given below are made again. What revision 2's views change for
the chip is given in the following table, from ``make rev2-handoff``,
``make rev2-handoff-compare`` and ``make rev2-masks`` on revision 2's
layout at release 1.4's commit. These targets left the head with the ECO
stages.

==========================  =================================================================
View                        Change against release 1.3
==========================  =================================================================
Masks                       M2 to M7 and V1 to V6 change. Every other layer of the GDS is the
                            same as release 1.3's, the cells' layers, M1, M8, M9, V7 and V8
                            included (``make rev2-masks``, which fails on a base layer
                            changed by one shape, ``make rev2-masks-negative``)
LEF                         none: the abstract is byte for byte release 1.3's
GDS, netlist, SPEF          23 nets routed again, 8 spare cells connected, no cell added,
                            removed, resized or moved
Liberty models              largest change of any arc 0.03 ps (``dma_rst_n`` setup to
                            scan_clk in shift at SS); every pin of the LEF the same
Plain SDC                   regenerated, same commands
CONFIG[15:12]               reads 2 (revision 1 reads 1, revision 0 reads 0)
STATUS[6]                   ``rearmed``, 0 after the core reset (revisions 0 and 1 read 0)
Scan chain 3                1,124 flops (1,123 in release 1.3), the new one after
                            ``u_table_loader.ack_q[3]`` and before ``u_sequencer.pipe_run_q``;
                            no other chain changes
==========================  =================================================================

The spare cells left for later fixes are given by region and kind in the
following table (the tie cells apart). Group ``control_5`` keeps its two
inverters, two NAND2, the AOI22 and the OAI22, and group ``control_6`` its
two inverters, two NAND2, the AOI22, the OAI22, the BUFx2 and the SDFHx1.

==========  ======  =====  =====  =====  =====  =====  =====  =====  ======  =====
Region      Groups  AO22   AOI22  BUFx2  INVx2  NAND2  NOR2   OAI22  SDFHx1  Total
==========  ======  =====  =====  =====  =====  =====  =====  =====  ======  =====
rule_bank   27      27     27     27     54     54     54     27     27      297
lanes       17      17     17     17     34     34     34     17     17      187
control     9       7      9      8      18     18     14     9      8       91
phy         11      11     11     11     22     22     22     11     11      121
total       64      62     64     63     128    128    124    64     63      696
==========  ======  =====  =====  =====  =====  =====  =====  =====  ======  =====

10. Speed grade 1500 (release 2.0)
==================================

Release 2.0 is design revision 2, the function of release 1.4, laid out
anew from synthesis with core_clk at 1.5 GHz (666.67 ps) and dma_clk at 750
MHz, core_clk divided by two at the source with aligned rising edges as
before. phy_clk, bus_clk, reg_clk and scan_clk do not change, nor does any
port budget in ns. The block takes the slot of releases 1.0 to 1.4: the same
die, every pin on the edge, layer and position of release 1.4's abstract,
the same M9 straps, and R0 and MY legal. Release 1.4 stays the 1.35 GHz
block, and a chip chooses one of the two by its clock.

What the grade's views change for the chip is given in the following table,
from ``make handoff-check``, ``make handoff-pins`` and
``scripts/handoff_compare.py`` against release run 1.4's views, on the
layout of run grade-1.

==========================  =================================================================
View                        Change against release 1.4
==========================  =================================================================
LEF                         every one of the 1,575 pins with the same name, direction, use,
                            layer and rectangle (``make handoff-pins``, which fails on one pin
                            moved by a track, ``make handoff-pins-negative``); same size and
                            obstructions
GDS, netlist, SPEF          a new implementation: every cell and wire is new
Liberty models              every arc is timed anew. Of 37,362 functional arcs 35,858 move by
                            more than 1 ps and 8,207 by more than 20 ps. The largest changes
                            at SS: the ``core_rst_n`` recovery arc to reg_clk falls by 238 ps
                            (229 to -8 ps), ``axis_tdata`` setup arcs to dma_clk rise by up to
                            202 ps (-37 to +165 ps, inside the 733 ps that the 600 ps budget
                            leaves), and in shift the ``scan_en`` setup arc rises by 301 ps
                            (633 to 934 ps, inside the 2.5 ns budget) and ``scan_out[14]``
                            comes 216 ps earlier
Plain SDC                   regenerated with the grade's periods and uncertainties
Scan chains                 16 chains as before, 15,530 flops: chains 0 to 2 of 1,123 flops,
                            3 to 11 of 1,122, 12 and 13 of 865, 14 of 248 and 15 of 85
Register map                none: ``CONFIG[15:12]`` reads 2 as in release 1.4
==========================  =================================================================

One copy draws 84.5 mW on the workload at TT with core_clk at 1.5 GHz,
against 82.3 mW for release 1.4 at 1.35 GHz. The SRAMs' 40 mW of the limits
do not follow the clock, and the lanes hold more of the time at the faster
clock, since the PHY rate does not change. Of the figure, 49.2 mW are the
SRAMs (their views and the 2 mW each of the limits), 9.9 mW the clock trees
and 2.7 mW leakage. Static IR drop within the block is 2.20% on VDD and
2.25% on VSS. These are the sign-off command's figures for run grade-1.

The grade carries 64 groups of spare cells of release 1.3's kinds and
naming, placed by the main flow after the scan stitch, none in the capture
band, as given in the following table. Every spare is RVT, since the kinds
are those of release 1.3, so a fix in metal alone on a path near zero slack
may not meet the grade's clock.

==========  ======  =====  ==============================================
Region      Groups  Cells  Units
==========  ======  =====  ==============================================
rule_bank   26      312    the rule bank
lanes       17      204    lanes, assemblers and re-encode buffers
control     9       108    sequencer, loader, register file, fault log logic
phy         12      144    PHY FIFOs and the PHY start
==========  ======  =====  ==============================================

11. Derivative LP (release 2.1)
===============================

Derivative LP is design revision 2 at speed grade 1500 with pattern tables
of 128-bit words, eight characters a word (specification, section 14). It
is built from the same sources with ``LONG_PATTERNS`` = 1 by ``make
PRODUCT=lp`` and is released with the base design as release 2.1. Its
hand-off views are made and checked as the base design's are (section 6),
with ``PRODUCT=lp``, into ``build/lp/handoff``. Every figure of this
section comes from LP's release run 2.1 unless another source is named.

11.1 Differences from release 2.0
---------------------------------

What differs for a chip is given in the following table.

==========================  =================================================================
Item                        LP against release 2.0
==========================  =================================================================
Outline                     die 248.832 x 155.520 um (38,698 um2), 17.28 um wider and
                            10.80 um taller, so LP does not take release 2.0's slot
Pins                        the same ports on the same edges and layers, in release 2.0's
                            order on every edge; west and south pins in place, the east edge
                            17.28 um east and the north edge 10.80 um north (section 11.3)
M9 straps                   symmetric about the middle of the wider die, 12 VDD and 11 VSS
                            straps on the 21.6 um grid from x = 5.616 um and one extra VSS
                            strap, so the top's M9 grid lies 2.16 um west of release 2.0's
Clock insertion             core_clk up to 331 ps at SS in the model (section 11.4)
Power                       86.7 mW a copy at TT, static IR drop 2.19% (section 11.5)
Spares                      64 groups in LVT, flops included (section 11.6)
Shift timing                ``scan_en`` to settle 1.27 ns before the scan_clk edge at SS,
                            0.63 ns on release 2.0 (section 11.7)
Register map                ``CONFIG[17:16]`` reads 1 (0 in release 2.0)
Table load                  one 128-bit pattern word a data beat of a pattern frame (two
                            64-bit words in release 2.0); packet and sequence frames as before
Clocks, resets, modes       unchanged, and so are the port budgets and the scan chains'
                            structure (16 chains, 577 more core_clk flops)
==========================  =================================================================

Software that serves both products reads ``CONFIG[17:16]`` before it loads
a pattern table, and sends one word a beat on LP and two on release 2.0.

11.2 Outline and placement
--------------------------

LP is a flat hard block of 248.832 um by 155.520 um (4,608 sites by 576
rows), with a core of 244.512 um by 151.200 um inside a 2.16 um margin. The
signal pins are on M7 at the north and south edges and on M6 at the west
and east edges, and the supply pins on M9, as for release 2.0. The block may
be placed in R0 and in MY, the east copy of the chip in R0 and the west copy
in MY, for the reasons given in section 1.1.

The reference top of LP continues LP's own grid in R0: M9 straps centred at
x = 5.616 um (VDD) and 16.416 um (VSS) and M8 straps at y = 4.16 um (VDD)
and 14.96 um (VSS), each modulo 21.6 um, with the tracks and rows of
section 1.1. The legal origins of the lower left corner, from ``make
handoff-check PRODUCT=lp``, are given in the following table.

===========  ==================  ================  ==================  ==================
Orientation  x, tracks           y, tracks         x, with straps      y, with straps
===========  ==================  ================  ==================  ==================
R0           0 mod 1.728 um      0 mod 8.64 um     0 mod 43.2 um       0 mod 43.2 um
MY           0.864 mod 1.728 um  0 mod 8.64 um     21.6 mod 43.2 um    0 mod 43.2 um
MX           0 mod 1.728 um      4.32 mod 8.64 um  0 mod 43.2 um       none
R180         0.864 mod 1.728 um  4.32 mod 8.64 um  21.6 mod 43.2 um    none
===========  ==================  ================  ==================  ==================

The check places the west copy in MY at (21.6 um, 43.2 um) and the east
copy in R0 at (302.4 um, 43.2 um) on one top. MX and R180 are not allowed,
as for release 2.0. The abstract carries no ``SYMMETRY`` statement, as
release 2.0's carries none: a placer that keeps to the LEF's symmetry must
be told that MY is allowed. A top whose M9 grid continues release 2.0's (VDD at
7.776 um modulo 21.6 um) takes LP at no origin in R0 or MY, because the
2.16 um by which the grids differ is not a multiple of the 1.728 um of the
tracks and sites. The chip's M9 grid must therefore be laid out for LP, or
moved by 2.16 um where LP replaces release 2.0.

11.3 Pins
---------

Every pin keeps its port, edge and layer. Against release 2.0's slot, with
both blocks at the same origin, the pins move as given in the following
table. A positive dx is east and a positive dy north.

=====  ======  ==============================================  =====  =========  ========
Edge   Layer   Ports                                           Pins   dx (um)    dy (um)
=====  ======  ==============================================  =====  =========  ========
West   M6      ``axis_*``, ``csr_*``, ``scan_*``, test_mode,   249    0          0
               reg_clk, reg_rst_n
South  M7      ``cap_in_*``, bus_clk, bus_rst_n                578    0          0
East   M6      ``phy_tx_*``, phy_clk, phy_rst_n                166    +17.280    0
North  M7      ``cap_out_*``                                   576    0          +10.800
North  M7      core_clk, dma_clk, core_rst_n, dma_rst_n        4      +8.640     +10.800
=====  ======  ==============================================  =====  =========  ========

The capture bus keeps its window from x = 32.192 um to x = 69.152 um, bit
for bit on the same tracks at both edges. The PHY pins, phy_clk and
phy_rst_n among them, keep their heights on the east edge, which LP's
settings hold (``east_clock_y``) where the middle of the taller edge would
lie 5.4 um higher. core_clk, dma_clk and their resets stand at the middle
of the wider north edge, 8.64 um east of their place in release 2.0, and
keep their order.

``make handoff-order PRODUCT=lp`` compares the order of the pins along each
edge with release 2.0's slot (``flow/slot_pins.txt``) and writes the move
of every pin to ``build/lp/handoff/work/pin_moves.txt``; every edge keeps
release 2.0's order. The position of every pin of LP is held to
``flow/lp_pins.txt``, generated from the abstract of run lp-2 (whose layout
LP's release run rebuilt), by ``make handoff-pins PRODUCT=lp``.

The M9 straps run from y = 2.151 um to y = 153.369 um. The VDD straps are
centred at x = 5.616 um + k x 21.6 um (k = 0 to 11) and the VSS straps at
x = 16.416 um + k x 21.6 um (k = 0 to 10), which places both symmetrically
about x = 124.416 um. One more VSS strap is centred at x = 11.016 um, halfway
between the first VDD and VSS straps over the SRAMs at the west edge. It is
clear of the top's straps in R0 and MY and is not reached by the top, as in
release 2.0. M1 to M9 are blocked over the whole die.

11.4 Clocks
-----------

The insertion delay of each clock in the timing models is given in the
following table, earliest and latest, for the rising clock edge on which
every arc of the models is timed, at an input transition of 20 ps and
without derate (section 6.3). The core_clk figures include the SRAM clock
pins, whose loads come from the typical-only SRAM views, and are estimates.

==========  =========  =========  =========
Clock       SS (ps)    TT (ps)    FF (ps)
==========  =========  =========  =========
core_clk    273 / 331  205 / 250  167 / 205
dma_clk     288 / 318  215 / 239  173 / 193
phy_clk     162 / 180  121 / 134  98 / 109
bus_clk     199 / 234  152 / 180  126 / 149
reg_clk     145 / 161  108 / 120  88 / 97
scan_clk    336 / 398  257 / 304  212 / 254
==========  =========  =========  =========

The chip's tree should deliver core_clk and dma_clk to the two pins with
aligned edges, since the block balances dma_clk to core_clk at the crossing
registers inside (section 2). The clock report of the layout (``make
check-clocks PRODUCT=lp``, extracted wires, the derates and the driving
cell of the block constraints) gives the core_clk registers 318.9 to
359.0 ps at SS, 236.5 to 269.1 ps at TT and 191.7 to 219.5 ps at FF, a skew
of 40.1 ps at SS, within the 380 ps and 60 ps of the specification, and
every SRAM clock pin inside the registers' spread at every corner.

11.5 Power and IR drop
----------------------

One copy draws 86.7 mW on the workload of the testbench at TT in the
functional mode, core_clk at 1.5 GHz, so a pair draws 173.3 mW. Of this,
48.8 mW are the SRAMs (their views and the 2 mW each of the limits), 10.6 mW
the clock trees and 2.7 mW leakage. Static IR drop within the block is
2.19% on VDD and 1.93% on VSS (15.4 mV and 13.5 mV) with
the M9 straps held at their nominal voltage. These are the sign-off
command's figures for LP's release run. The SRAM parts rest on typical-only
abstract views and are estimates, and the drop of the top's own grid adds
to the block's.

11.6 Spares
-----------

LP carries 64 groups of spare cells of release 1.3's kinds and naming, placed
by the main flow after the scan stitch, none in the capture band. Every
spare is LVT: two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1,
one AO22x1, one BUFx2 and one SDFHx1 a group, so a fix in metal alone on a
path near zero slack is no slower than the cells that repair left there.
Each group's inputs, the flop's clock among them, are tied low by its own
TIELOx1, and every spare is kept from repair. The groups are given by
region in the following table.

==========  ======  =====  ==============================================
Region      Groups  Cells  Units
==========  ======  =====  ==============================================
rule_bank   26      312    the rule bank
lanes       18      216    lanes, assemblers and re-encode buffers
control     9       108    sequencer, loader, register file, fault log logic
phy         11      132    PHY FIFOs and the PHY start
==========  ======  =====  ==============================================

A fix uses a group near the logic that it changes. The inputs that it needs
are taken off the group's tie net and the output is joined to the net that
it drives, in the metal and via layers only. A spare flop must also be
joined to its domain's clock tree and, if it is to be tested, to a chain.

11.7 Hand-off views and checks
------------------------------

``make handoff PRODUCT=lp`` builds the views of section 6.1 from LP's routed
database and GDS, in about 2 minutes on four threads. Each timing model is
written in a session of its own, with only the libraries of its corner, and
from the block constraints without their ``set_driving_cell`` line. The
targets of the following table check them, and ``make signoff PRODUCT=lp``
and ``make release PRODUCT=lp`` run all six; each passed in LP's release
run.

==================================  ===============================================================
Target (with ``PRODUCT=lp``)        Check
==================================  ===============================================================
``make handoff-check``              the checks of section 6.5, with LP's outline and pin layers from
                                    its flow settings and its reference top from its layout
``make handoff-negative``           every case of section 6.5 fails where it should on LP's views
``make handoff-pins``               every pin as in ``flow/lp_pins.txt``
``make handoff-pins-negative``      ``axis_tdata[0]`` moved by one M6 track is found
``make handoff-order``              each edge in the pin order of release 2.0's slot, and the move
                                    of every pin written
``make handoff-order-negative``     ``axis_tdata[0]`` and ``axis_tdata[1]`` exchanged is found on the
                                    west edge
==================================  ===============================================================

The timing of the plain constraints against the block constraints at every
corner is given in the following table, from the layout tool's extraction.
The slack of every data input differs by 0.19 ps at most.

=====  ======  ======================  ======================  ==============================
Mode   Corner  Setup, block / plain    Hold, block / plain     Outputs, plain lower by
=====  ======  ======================  ======================  ==============================
func   SS      30.387 / 30.387 ps      43.283 / 43.283 ps      24.7 to 43.3 ps
func   TT      117.697 / 117.698 ps    28.510 / 28.510 ps      17.3 to 31.2 ps
func   FF      157.748 / 157.749 ps    14.326 / 14.326 ps      13.5 to 29.6 ps
shift  SS      309.324 / 309.324 ps    43.283 / 43.283 ps      12.6 to 66.7 ps
shift  TT      416.618 / 416.618 ps    28.510 / 28.027 ps      9.5 to 35.9 ps
shift  FF      479.357 / 479.357 ps    12.129 / 12.129 ps      7.6 to 23.1 ps
=====  ======  ======================  ======================  ==============================

Every data, reset and scan arc of the six models lies within 1.0 ps of the
block timed in place, at the sign-off point and at 80 ps, and every clock
arc within 3.5 ps, but for the least period of scan_clk at FF, which the
shift model gives 10.1 ps below the block's (within 2% of it). Timed at a top that holds only the model, with
the plain constraints, some data arcs are pessimistic by more than that,
all on the safe side: the hold of ``axis_tvalid`` by 8.1 ps at func SS (6.0
at TT, 4.3 at FF), the setup of ``axis_tdata[0]`` and ``[1]`` by 7.6 ps at
SS, and every output by 2 to 4 ps in setup. The models' least pulse widths
are bounds, not the block's figures: at func SS the model asks 137.3 ps high
on bus_clk, where the block's worst pulse width check leaves 352.5 ps of
slack.

The interface figures of section 6.3 for LP are given in the following
tables, read from LP's models in the same way: at an input transition of
20 ps and a load of 5 fF, each table interpolated between its index points
(the load tables of ``scan_out[8]``, ``[10]`` and ``[11]`` in the shift
models start at 5.9 to 6.5 fF and are extrapolated; none of them sets a
figure).

Clock-to-output delays are given in the following table as the latest over
the ports of an interface and, after the slash, the earliest. The latest is
taken from the arcs without an ``sdf_cond`` and the earliest from those with
one, each over the rise and fall tables.

=============  ============================  =========  =========  =========  =========
Interface      Outputs                       Clock      SS (ps)    TT (ps)    FF (ps)
=============  ============================  =========  =========  =========  =========
Table load     axis_tready                   dma_clk    491 / 445  352 / 324  274 / 255
Register port  csr_ack, csr_rdata            reg_clk    360 / 294  250 / 209  189 / 160
PHY            phy_tx_data, phy_tx_valid     phy_clk    372 / 304  261 / 217  197 / 168
Capture bus    cap_out_data, cap_out_ecc     bus_clk    443 / 332  314 / 245  241 / 193
=============  ============================  =========  =========  =========  =========

The input setup and hold times are given in the following table, each the
largest over the ports of an interface and over rising and falling data,
setup before the slash. Both transitions (clock and data) are 20 ps.

=============  ============================  =========  =========  =========  =========
Interface      Inputs                        Clock      SS (ps)    TT (ps)    FF (ps)
=============  ============================  =========  =========  =========  =========
Table load     axis_tdata, tvalid, tlast     dma_clk    275 / 179  159 / 148  100 / 130
Register port  csr_req, write, addr, wdata   reg_clk    278 / 42   180 / 40   124 / 37
Capture bus    cap_in_data, cap_in_ecc       bus_clk    110 / 67   47 / 70    18 / 72
=============  ============================  =========  =========  =========  =========

In scan shift mode the ``frltx_shift`` models give the timing of the ports on
scan_clk. The figures are read in the same way and given in the following
table, clock-to-output as latest and earliest, setup and hold as the largest
over the ports, and the scan_clk insertion delay as earliest and latest.

=========================================  ===============  ===========  ===========  ===========
Ports                                      Figure           SS (ps)      TT (ps)      FF (ps)
=========================================  ===============  ===========  ===========  ===========
scan_out[15:0]                             clock to output  657 / 484    477 / 362    376 / 292
other outputs                              clock to output  598 / 479    437 / 357    346 / 285
scan_in[15:0]                              setup / hold     -66 / 269    -73 / 217    -79 / 191
scan_en                                    setup / hold     1270 / 261   848 / 203    618 / 171
other data inputs                          setup / hold     229 / 260    116 / 210    59 / 183
scan_clk                                   insertion        336 / 398    257 / 304    212 / 254
=========================================  ===============  ===========  ===========  ===========

The other outputs are ``axis_tready``, ``csr_ack``, ``csr_rdata``,
``phy_tx_*`` and ``cap_out_*``, and the other data inputs ``axis_tdata``,
``axis_tvalid``, ``axis_tlast``, ``csr_req``, ``csr_write``, ``csr_addr``,
``csr_wdata`` and ``cap_in_*``.

The least pulse widths and periods of the clocks are given in the following
table. They are check figures, so they carry the block's derates. The pulse
widths are read at a clock transition of 20 ps, and the periods are scalar.

==========  ======  =================  =========  =========  =========
Clock       Model   Least              SS (ps)    TT (ps)    FF (ps)
==========  ======  =================  =========  =========  =========
core_clk    func    high pulse width   156.7      106.8      80.7
core_clk    func    low pulse width    158.9      102.6      74.0
core_clk    func    period             636.3      454.2      387.3
dma_clk     func    high pulse width   132.8      96.3       74.6
dma_clk     func    low pulse width    126.5      82.0       60.7
dma_clk     func    period             730.0      500.3      375.1
phy_clk     func    high pulse width   113.5      79.7       61.9
phy_clk     func    low pulse width    81.5       54.1       39.7
phy_clk     func    period             1116.5     790.6      611.6
bus_clk     func    high pulse width   137.3      95.2       71.2
bus_clk     func    low pulse width    103.5      70.7       52.2
bus_clk     func    period             688.0      471.0      355.3
reg_clk     func    high pulse width   120.3      81.0       62.8
reg_clk     func    low pulse width    75.0       51.7       38.5
reg_clk     func    period             877.3      687.7      580.4
scan_clk    shift   high pulse width   157.9      108.7      84.0
scan_clk    shift   low pulse width    178.4      116.6      85.1
scan_clk    shift   period             1084.5     768.8      616.8
==========  ======  =================  =========  =========  =========

A top that uses these views should know the following.

- ``scan_en`` settles 1.27 ns at SS (0.85 ns at TT, 0.62 ns at FF) before the scan_clk edge at the block's pin,
  against 0.63 ns on release 2.0. The plain shift constraints hold it at 1,
  as the signed-off shift mode does, so a top that reads them does not time
  the enable: the top must constrain it itself.
- A stand-alone OpenSTA session that reads the plain shift constraints with
  the netlist and SPEF reports about 10,800 unconstrained endpoints, the
  SI inputs of 7,303 scan flops and nine scan ports among them, at every
  corner. The layout tool times them under the same files, and they pass
  in the flow's final report and in the hand-off check's sessions. A flat
  timing of the block in another timer should free ``scan_en`` in shift and
  give it a scan_clk input delay, which leaves no endpoint unconstrained.
- With the functional model and the functional plain constraints, a top
  sees 21 unconstrained endpoints: ``scan_out[15:0]``, which the
  constraints give an output delay and the functional model no arc (the
  block holds them low in the functional mode), and the five reset pins.
- The reset inputs' recovery arcs in the models count from the clock pin
  and include the clock insertion, while the block constraints bound each
  reset by ``set_max_delay 666 -ignore_clock_latency``. A top that times the
  resets against the models alone gains the insertion back (up to 279 ps
  at func SS); the top should keep the block's bound on its reset nets.
- The models give the cells' area, 24,364.52 um2; the block takes its die,
  38,698.35 um2.
- A timer that reads ``frltx.v`` reports the fill and tap cells, which have
  no timing view, as black boxes, and a SPEF read names about 980 drivers
  without parasitics, each without a load: spare cell outputs, full adder
  carries that synthesis left unused and unused SRAM read bits.

12. Release 2.1, base design
============================

Release 2.1's base design takes the slot of releases 1.0 to 2.0 with the
same outline, the same straps and every pin as release 1.4 has it (``make
handoff-pins``: 1,575 of 1,575). Its netlist is release 2.0's cell for cell
with other names inside the pattern table wrappers, and its layout is new:
the SRAM clock copies are chosen against SS and FF and trimmed on the
routed layout at SS, TT and FF, and the spare flops are held from repair.
Every view is therefore renewed, and the figures below replace those of
sections 6.3 and 10 for release 2.1. They come from the base design's
release run 2.1, read from its models as in section 6.3, at an input
transition of 20 ps and a load of 5 fF, each table interpolated between its
index points.

Clock-to-output delays are given in the following table as the latest over
the ports of an interface and, after the slash, the earliest. The latest is
taken from the arcs without an ``sdf_cond`` and the earliest from those with
one, each over the rise and fall tables.

=============  ============================  =========  =========  =========  =========
Interface      Outputs                       Clock      SS (ps)    TT (ps)    FF (ps)
=============  ============================  =========  =========  =========  =========
Table load     axis_tready                   dma_clk    466 / 427  333 / 309  258 / 241
Register port  csr_ack, csr_rdata            reg_clk    327 / 281  232 / 204  179 / 159
PHY            phy_tx_data, phy_tx_valid     phy_clk    380 / 306  270 / 221  208 / 173
Capture bus    cap_out_data, cap_out_ecc     bus_clk    432 / 345  305 / 252  233 / 199
=============  ============================  =========  =========  =========  =========

The input setup and hold times are given in the following table, each the
largest over the ports of an interface and over rising and falling data,
setup before the slash. Both transitions (clock and data) are 20 ps.

=============  ============================  =========  =========  =========  =========
Interface      Inputs                        Clock      SS (ps)    TT (ps)    FF (ps)
=============  ============================  =========  =========  =========  =========
Table load     axis_tdata, tvalid, tlast     dma_clk    292 / 148  173 / 124  111 / 110
Register port  csr_req, write, addr, wdata   reg_clk    251 / 42   158 / 42   107 / 42
Capture bus    cap_in_data, cap_in_ecc       bus_clk    72 / 84    25 / 76    4 / 75
=============  ============================  =========  =========  =========  =========

The insertion delay of each clock is given in the following table, earliest
and latest, for the rising clock edge on which every arc of the models is
timed. The core_clk figures include the SRAM clock pins and are estimates.

==========  =========  =========  =========
Clock       SS (ps)    TT (ps)    FF (ps)
==========  =========  =========  =========
core_clk    224 / 275  169 / 207  137 / 172
dma_clk     248 / 277  188 / 209  153 / 171
phy_clk     167 / 194  127 / 147  105 / 121
bus_clk     197 / 227  151 / 173  124 / 143
reg_clk     133 / 150  103 / 115  85 / 95
==========  =========  =========  =========

In scan shift mode the ``frltx_shift`` models give the timing of the ports on
scan_clk. The figures are read in the same way and given in the following
table, clock-to-output as latest and earliest, setup and hold as the largest
over the ports, and the scan_clk insertion delay as earliest and latest.

=========================================  ===============  ===========  ===========  ===========
Ports                                      Figure           SS (ps)      TT (ps)      FF (ps)
=========================================  ===============  ===========  ===========  ===========
scan_out[15:0]                             clock to output  525 / 440    387 / 326    309 / 262
other outputs                              clock to output  534 / 436    383 / 322    298 / 257
scan_in[15:0]                              setup / hold     -75 / 239    -78 / 183    -74 / 154
scan_en                                    setup / hold     656 / 186    409 / 148    272 / 134
other data inputs                          setup / hold     247 / 230    135 / 184    77 / 157
scan_clk                                   insertion        292 / 345    221 / 261    181 / 216
=========================================  ===============  ===========  ===========  ===========

``scan_en`` settles 0.66 ns before the scan_clk edge at SS (0.41 ns at TT,
0.27 ns at FF). The clock report of the layout gives the core_clk registers
268.3 to 299.2 ps at SS, 198.9 to 223.4 ps at TT and 160.8 to 183.6 ps at
FF, a skew of 30.9 ps at SS, with every SRAM clock pin inside the
registers' spread at every corner. One copy draws 83.7 mW on the workload
at TT, and the static IR drop within the block is 2.12% on VDD and 2.11%
on VSS. The points of section 11.7 that a top must know come from the
constraints and the model writer, which both products share, so they are
expected to hold for the base design's views too, with other figures; the
review of section 8 of the design review read LP's views only.

13. Core reset mend (after release 2.1)
=======================================

The head after release 2.1 mends two faults that a core reset alone caused
in both products (specification, section 2.2): a register read acknowledged
just after ``core_rst_n`` fell could return 0, and a frame whose last beat
the loader took in the first dma_clk cycle of its reset made it drop the
next frame. Pins, modes, constraints and the register map are unchanged,
and section 3 holds as written. Both products were laid out again (runs
grade-4 and lp-3), so every view is renewed. Their checks pass at every
corner; the base design keeps its 1,575 pins as release 1.4 has them, and
LP its pins of ``flow/lp_pins.txt`` in release 2.0's order. The other
figures of sections 11 and 12 are release 2.1's and were not read again from
the new views.

The insertion delays of the new models, read as in section 11.4, are given
in the following table, earliest and latest at SS, TT and FF. A top that
was balanced to release 2.1's views must be balanced again; the base
design's phy_clk moves most, by about 30 ps.

==========  =================  =================  =================  =================  =================  =================
Clock       Base, SS (ps)      Base, TT (ps)      Base, FF (ps)      LP, SS (ps)        LP, TT (ps)        LP, FF (ps)
==========  =================  =================  =================  =================  =================  =================
core_clk    228 / 286          173 / 215          141 / 176          261 / 330          197 / 250          161 / 207
dma_clk     258 / 284          195 / 214          158 / 174          287 / 314          215 / 236          174 / 191
phy_clk     201 / 219          153 / 168          126 / 139          157 / 174          119 / 132          97 / 108
bus_clk     194 / 221          148 / 169          122 / 139          203 / 237          154 / 183          127 / 152
reg_clk     126 / 141          94 / 106           75 / 86            135 / 154          104 / 120          86 / 101
scan_clk    305 / 365          231 / 276          188 / 226          320 / 391          243 / 297          199 / 245
==========  =================  =================  =================  =================  =================  =================

The clock report of the layouts gives the core_clk registers 271.2 to
310.7 ps at SS on the base design (a skew of 39.5 ps) and 303.8 to
357.8 ps on LP (54.0 ps), with every SRAM clock pin inside the registers'
spread at every corner. The models' pulse widths leave out the credit of
the clock path that both edges share (section 6.6), so they ask more than
the block: up to 5.3 ps on LP's dma_clk and 9.4 ps on its scan_clk at SS,
and 4.2 ps on the base design's scan_clk.
