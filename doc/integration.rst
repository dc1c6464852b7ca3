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

``make handoff`` builds the views for chip integration: the GDS, the LEF
abstract, Liberty timing views for each corner (each written in a session of
its own, from an SDC without the driving cells of the slow library), the
netlist, the SPEF and the SDC of both modes.
