.. ============================================================================
.. integration.rst - notes for the chip integrator
.. ============================================================================

========================
FRLTX: integration notes
========================

1. Placement in the chip
========================

The chip carries two ``frltx`` blocks, one per output connector. Each is a flat
hard block with its supply pins on M9 and its signal pins on M2 to M7 at the
edges given in the interface description. The PHY ports face the transmit
PHY on the east edge. The capture bus passes from the south edge to the north
edge at the same x for every bit, so the analyzer and the memory controller
can abut the block without a jog.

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
low for at least 120 ns. After ``core_rst_n`` or ``dma_rst_n`` the DMA engine must
start its next transfer with a header beat. After any reset the register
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
``build/flow/handoff``, in about 45 seconds, from the routed database and GDS
that ``make gds`` leaves. ``make handoff-check`` holds the views to each other
and to the routed layout. No view is kept in the repository.

6.1 Views
---------

The views and the way each one is made are listed in the following table.

===============  ==========================================  ==========================================
File             Content                                     Made from
===============  ==========================================  ==========================================
frltx.gds        merged layout, SRAMs as empty cells         routed GDS, copied
frltx.lef        abstract with pins and obstructions         routed database
frltx_SS.lib     timing model at SS, 0.63 V, 100 C           SS cell libraries, frltx.spef, func SDC
frltx_TT.lib     timing model at TT, 0.70 V, 25 C            TT cell libraries, frltx.spef, func SDC
frltx_FF.lib     timing model at FF, 0.77 V, 0 C             FF cell libraries, frltx.spef, func SDC
frltx.spef       extracted parasitics, typical RC model      routed database, kit extraction rules
frltx.v          routed netlist with fill and tap cells      routed netlist, copied
frltx_func.sdc   functional mode constraints                 block constraints, copied
frltx_shift.sdc  scan shift mode constraints                 block constraints, copied
===============  ==========================================  ==========================================

Each timing model is written in a layout session of its own, in which only the
LVT and RVT libraries of its corner are loaded. With several corners in one
session, the fast model would take the slow clock-to-output and hide hold
misses at the top. The SRAMs have a single typical view, which every corner
uses. The model writer counts the driving cell of the clock ports into every
arc, so make filters the functional SDC into ``build/flow/handoff/work``
without its ``set_driving_cell`` line, and the models are written from that
copy. Scan shift has no timing model. ``scan_clk``, ``test_mode`` and
``scan_en`` are plain pins of the models and ``scan_out`` has no arc, because
functional mode holds them constant.

The extraction rules of the kit hold a single RC model, the typical one, so one
SPEF serves all three corners. Sign-off also extracts with that model at every
corner. The views rest on the layout tool's own extraction. Timed in the same
session, it gives a functional setup slack of 24.8 ps at SS and a hold slack of
14.4 ps at FF, where the sign-off extraction gives 24.4 and 14.4 ps. Every timing
session reads the SPEF back and stops if a driver with a load has no
parasitics. The 310 drivers without parasitics are unused SRAM read bits and
carry outputs of adder cells, which drive nothing.

The arcs of the models carry no on-chip variation derate. The block was signed
off with 0.95 early and 1.05 late on cells and nets (0.90 and 1.10 on the
SRAMs), and the top must derate the models as it derates its own cells. Each
output arc has two tables. The one with an ``sdf_cond`` holds the early delay
for hold checks, and the other the late delay for setup checks. The reset
inputs carry setup arcs, which are the recovery checks of the first
synchronizer stages. These inputs are asynchronous, and the top bounds their
wires as the block does (Timing constraints, section 5).

Both SDC files source the sign-off helper that sets the port budgets from the
mean clock arrival (Timing constraints, section 1), so the top needs it as
well when it reads them.

6.2 Interface timing
--------------------

The figures in this section are read from the timing models at an input
transition of 20 ps and a load of 5 fF, without derate. They count from the
clock pin of the block and include its clock insertion delay. Clock-to-output
delays are given in the following table as the latest over the ports of an
interface and, after the slash, the earliest.

=============  ============================  =========  =========  =========  =========
Interface      Outputs                       Clock      SS (ps)    TT (ps)    FF (ps)
=============  ============================  =========  =========  =========  =========
Table load     axis_tready                   dma_clk    490 / 460  347 / 328  266 / 252
Register port  csr_ack, csr_rdata            reg_clk    340 / 277  240 / 200  184 / 156
PHY            phy_tx_data, phy_tx_valid     phy_clk    375 / 296  260 / 210  194 / 161
Capture bus    cap_out_data, cap_out_ecc     bus_clk    453 / 356  319 / 259  243 / 203
=============  ============================  =========  =========  =========  =========

The input setup and hold times are given in the following table, each the
largest over the ports of an interface, setup before the slash.

=============  ============================  =========  =========  =========  =========
Interface      Inputs                        Clock      SS (ps)    TT (ps)    FF (ps)
=============  ============================  =========  =========  =========  =========
Table load     axis_tdata, tvalid, tlast     dma_clk    261 / 162  156 / 130  101 / 114
Register port  csr_req, write, addr, wdata   reg_clk    270 / 46   173 / 44   119 / 41
Capture bus    cap_in_data, cap_in_ecc       bus_clk    60 / 98    18 / 84    -2 / 77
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
core_clk    231 / 313  174 / 235  139 / 195
dma_clk     263 / 306  193 / 222  152 / 175
phy_clk     139 / 167  101 / 122   80 / 98
bus_clk     196 / 235  146 / 175  119 / 144
reg_clk     137 / 166  102 / 123   82 / 101
==========  =========  =========  =========

6.3 Pins
--------

The abstract is 231.552 um by 144.720 um, the size of the die, and has one pin
for every port at the die edge. The edges and layers of the pins are listed in
the following table.

=====  ======  ==========================================================================
Edge   Layer   Ports
=====  ======  ==========================================================================
West   M6      ``axis_*``, ``csr_*``, ``scan_*``, test_mode, reg_clk, reg_rst_n
East   M6      ``phy_tx_data``, ``phy_tx_valid``, phy_clk, phy_rst_n
South  M5, M7  ``cap_in_*`` (bits alternate), bus_clk (M7), bus_rst_n (M5)
North  M5, M7  ``cap_out_*`` (bits alternate), core_clk, dma_clk (M7), core_rst_n, dma_rst_n (M5)
=====  ======  ==========================================================================

Each bit of the capture bus leaves on the same layer and at the same x as it
enters. VDD and VSS are eleven straps each on M9, 1.6 um wide, which run from
y = 2.151 um to y = 142.569 um. The VDD straps are 21.6 um apart and start at
x = 3.36 um. Ten VSS straps are placed at the same pitch from x = 14.16 um. The
eleventh starts at x = 8.76 um (centre 9.56 um), halfway between the first VDD
and VSS straps, over the SRAMs at the west edge. The top joins them from above.
M1 to M9 are blocked over the whole die, so the top routes nothing across the
block. The abstract carries no antenna figures, as the kit's cell abstracts
carry none.

6.4 Checks
----------

``make handoff-check`` applies the checks in the following table and fails on
any view that it cannot read.

========  =========================================================================
Check     Rule
========  =========================================================================
Outline   LEF size and GDS box equal the die of the routed layout, GDS top cell frltx
Pins      LEF pin shapes equal the layout's, signal pins on M2 to M7 at one edge
Supplies  VDD and VSS on M9 only, M1 to M9 blocked
Ports     LEF, netlist, SPEF and each model have the same ports and directions
Clocks    each model marks exactly the clocks of the functional SDC as clock pins
Corners   kit operating point and units of each model
Order     five arcs grow from FF to TT to SS
========  =========================================================================

The ordered arcs are the clock-to-output of ``phy_tx_data[0]`` and
``cap_out_data[0]``, both early and late, the setup of ``cap_in_data[0]`` and
``axis_tdata[0]``, and the latest core_clk insertion. ``make handoff-negative``
builds a view set whose FF model is the SS one, as named in
``tests/cases/handoff_check``, and expects the check to fail on it. It fails on
the FF operating point and on the order of all five arcs.

The following were not checked. The pin shapes in the GDS are not compared
with the abstract. The models were compared with in-context timing on one arc
only: the late clock-to-output of ``phy_tx_data[0]`` at SS, with no input
transition and 5 fF, is 340.5 ps in the model and 341.5 ps in the timer
without derate. Flat timing of the block inside a chip, the supply connection
at the top and scan shift timing at the top have not been run.
