.. ============================================================================
.. signoff_first_pass.rst - first whole sign-off run on the routed design
.. ============================================================================

==========================================
FRLTX run: first whole sign-off, both modes
==========================================

The first whole run of the sign-off command read the routed design that
``make flow`` builds at commit d5a9e12 (``RULE_COUNT`` 33, frozen RTL of
baa3cf7), in ``func`` and ``shift`` at SS, TT and FF. It took 29 minutes on
8 cores. 25 checks passed and three failed::

    FAIL  ir        fail drop/VDD: 3.0071 % (at most 3), 21 mV at output6130 (66.96, 141.75)
    FAIL  drc       fail rule/M7.W.2: 68 of 'Max. horizontal width of M7 : 640nm'
                    fail rule/V6.S.1-2-3: 776 of 'Min. spacing between V6 : 45nm'
    FAIL  gatesim   fail final/test=scan: fails from seed2, ones: BENCH FAIL 5 errors,
                    after: ERROR 394.790 ns: PHY word (valid 1111) while no sequence runs

The main figures are given in the following table.

==================================  =====================
Figure                              Value
==================================  =====================
Setup slack, func, SS               +45.2 ps
Hold slack, worst mode and corner   +15.6 ps
Setup slack, shift, SS              +398.4 ps
core_clk insertion delay, SS        323 to 376 ps
core_clk skew, SS                   53.0 ps
Clock-pin slew, TT                  32.8 ps
Power, workload at TT               147.7 mW
Static drop, VDD and VSS            3.01 %, 2.60 %
Die area                            33,510 um2
Standard-cell area                  11,928 um2
Hold-fix cell share                 3.8 %
SLVT share                          0 %
==================================  =====================

Causes and fixes:

* The gate-level run of ``test=scan`` failed because shifting fills the PHY
  read-side flops of the netlist with chain data, so ``phy_tx_valid`` rose
  before the reset that must follow test mode. The RTL, which has no chains,
  cannot show this. The testbench now ignores the outputs from test mode
  until that reset, and the integration notes require the reset.
* Both DRC rules fire in the power grid's M6 to M9 via stacks, where a 0.288
  um M6 strap crosses a 1.6 um M9 strap. The stack's M7 landing is 1.576 um
  wide against a maximum of 0.64 um, and its V6 array is too dense.
* The drop on VDD peaks at the north edge over the capture band, where the
  M5 straps run at twice the normal pitch to leave tracks for the bus.
