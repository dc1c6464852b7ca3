.. ============================================================================
.. interface.rst - ports, register map and access ordering
.. ============================================================================

=============================
FRLTX: interface description
=============================

1. Ports
========

The top module is ``frltx`` with the parameters ``RULE_COUNT`` (default 33, the
size at RTL freeze) and ``LONG_PATTERNS`` (default 0, the base design of
release 2.0; 1 builds derivative LP, with pattern tables of 128-bit words,
specification section 14). A simulation that cannot set a parameter defines
``FRLTX_LP`` to make 1 the default. Both products have the ports below. Every output is driven by a register. The ports are listed in the following table.

==================  ====  =====  =========  ====  ================================================
Port                Dir   Width  Clock      Edge  Function
==================  ====  =====  =========  ====  ================================================
core_clk            in    1      -          N     core clock, 1.5 GHz
dma_clk             in    1      -          N     table-load clock, core_clk / 2, edges aligned
phy_clk             in    1      -          E     PHY clock, 75 to 300 MHz
bus_clk             in    1      -          S     capture bus clock, 1.2 GHz
reg_clk             in    1      -          W     register port clock, 100 MHz
scan_clk            in    1      -          W     scan shift clock, 200 MHz
core_rst_n          in    1      async      N     core reset, active low
dma_rst_n           in    1      async      N     table-load reset, active low
phy_rst_n           in    1      async      E     PHY reset, active low
bus_rst_n           in    1      async      S     capture bus reset, active low
reg_rst_n           in    1      async      W     register port reset, active low
test_mode           in    1      static     W     selects scan_clk at every root mux
scan_en             in    1      scan_clk   W     scan shift enable, clock gate test enable
scan_in             in    16     scan_clk   W     scan chain inputs
scan_out            out   16     scan_clk   W     scan chain outputs, 0 while test_mode is 0
axis_tdata          in    128    dma_clk    W     table-load beat
axis_tvalid         in    1      dma_clk    W     beat valid
axis_tlast          in    1      dma_clk    W     last beat of a frame
axis_tready         out   1      dma_clk    W     beat accepted when set with axis_tvalid
csr_req             in    1      reg_clk    W     register request
csr_write           in    1      reg_clk    W     1 write, 0 read
csr_addr            in    14     reg_clk    W     word address
csr_wdata           in    32     reg_clk    W     write data
csr_ack             out   1      reg_clk    W     acknowledge
csr_rdata           out   32     reg_clk    W     read data, valid while csr_ack is set after a read
phy_tx_data         out   160    phy_clk    E     lane n in bits 40n+39 to 40n
phy_tx_valid        out   4      phy_clk    E     lane word valid
cap_in_data         in    512    bus_clk    S     capture bus data in
cap_in_ecc          in    64     bus_clk    S     capture bus check bits in
cap_out_data        out   512    bus_clk    N     capture bus data out
cap_out_ecc         out   64     bus_clk    N     capture bus check bits out
==================  ====  =====  =========  ====  ================================================

The timing budgets at the ports are given in the following table. They count
from the mean clock arrival at the port registers, except for the PHY
outputs, which count from the phy_clk pin, because the TX PHY samples them on
the clock that it sends.

===================  =========  =========================
Interface            Clock      Input and output delay
===================  =========  =========================
AXI4-Stream          dma_clk    600 ps
Register port        reg_clk    5 ns
PHY outputs          phy_clk    1.65 ns at the clock pin
Capture bus          bus_clk    375 ps on each side
===================  =========  =========================

2. Table load
=============

A beat is transferred in a dma_clk cycle in which ``axis_tvalid`` and
``axis_tready`` are both set. The sender must keep ``axis_tdata`` and ``axis_tlast``
stable while ``axis_tvalid`` is set and ``axis_tready`` is clear. ``axis_tready`` is
clear while the loader is in reset on either side, while its beat buffer is
full, and for the first data beat of a sequence-table frame while
``swap_pending`` is set. A sequence frame whose data has started is finished,
because the swap waits for it. After a core reset in mid-frame the loader
accepts and drops the remaining beats up to and including ``axis_tlast``, and
takes the next beat as a header. The frame
format is given in the specification, section 7. In LP a data beat of a
pattern frame holds one 128-bit pattern word (specification, section 14.3),
and other frames are as in the base design.

3. Register port
================

3.1 Handshake
-------------

A transfer has four phases:

1. The requester sets ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``
   stable.
2. The block sets ``csr_ack``. For a read, ``csr_rdata`` holds the data from
   this cycle on.
3. The requester clears ``csr_req``.
4. The block clears ``csr_ack``. A new request may start in the next cycle.

``csr_rdata`` keeps the value of the last read until the next read completes,
and is 0 after a write and after a reset of the register port (``reg_rst_n`` or
``core_rst_n``). A request takes about 10 reg_clk cycles. Unmapped
addresses read 0, ignore writes and are acknowledged.

3.2 Register map
----------------

The registers are listed in the following table. Addresses are word
addresses.

=======================  =================  ======  ==================================================================
Address                  Name               Access  Content
=======================  =================  ======  ==================================================================
0x0000                   ID                 RO      0x46524C54
0x0001                   CONFIG             RO      [7:0] RULE_COUNT, [11:8] lanes built (4), [15:12] design
                                                    revision (2), [17:16] pattern_word (0: four characters
                                                    in 64 bits; 1: eight characters in 128 bits, LP)
0x0002                   CONTROL            RW      [0] run (reset 0), [1] four_lanes (reset 1), [2] rearm
                                                    (reset 0)
0x0003                   COMMAND            WO      [0] sequence swap, [1] fault-log swap, [2] clear counters; reads 0
0x0004                   STATUS             RO      [0] running, [1] swap_pending, [2] active sequence table,
                                                    [3] filling fault log (reset 0), [4] filling log full,
                                                    [5] PHY started, [6] rearmed (the last start re-armed the
                                                    rules, reset 0)
0x0005                   SUPERBLOCK         RO      [15:0] super-block that the read pass sends, kept after a stop
0x0006                   ACTIVE_CYCLES      RO      core cycles in which the lanes advanced (wraps)
0x0007                   HELD_CYCLES        RO      core cycles in which the lanes ran but were held (wraps)
0x0008 to 0x000B         LANE_CHARS_0 to 3  RO      characters sent by lane n (wraps)
0x000C                   LOG_STATUS         RO      [8:0] records in the read-side log, [9] read-side log full,
                                                    [24:16] records in the filling log
0x000D                   LOG_DROPPED        RO      records dropped by the read-side log (saturates)
0x0800 + 8r + w          RULE r word w      RW/RO   w0 to w3 configuration (RW, reset 0), w4 [0] armed and [31:16]
                                                    next occurrence (RO, reset 0), w5 [15:0] remaining count (RO,
                                                    reset 0), w6 and w7 read 0
0x1000 + 2n + h          LOG_WINDOW         RO      record n (0 to 255) of the read-side log, h = 0 low word, 1 high
=======================  =================  ======  ==================================================================

Reserved bits read 0, and software must ignore them when it reads a register,
because a later revision can define them. Rule words of a rule number at or above ``RULE_COUNT``,
and rule words 4 to 7, ignore writes, and the former read 0.
Reserved bits must be written 0. ``CONTROL.four_lanes`` changes only while
``STATUS.running`` is clear. A write of CONTROL while running updates ``run``
and ``rearm`` and leaves ``four_lanes`` as it is. ``CONTROL.rearm`` has every
start arm each rule afresh (specification, section 5.5), and a write of it
applies from the next start, whether the sequence is stopped, running or
stopping. Software finds the re-arm in a block whose ``CONFIG[15:12]`` reads 1
or more. Revision 0 (releases 1.0 to 1.2) reads 0 there, ignores a write of
``CONTROL[2]`` and never re-arms, so software that must serve both writes word
0 of every rule before each start, which works on every revision.
``STATUS.rearmed`` is 1 from a start that re-armed the rules until the next
start, and 0 from a start that did not and after the core reset
(specification, section 5.6). It is found in a block whose ``CONFIG[15:12]``
reads 2 or more. Revisions 0 and 1 read 0 in ``STATUS[6]``, so ``STATUS[6]``
reads 1 on revision 2 with the block idle after a re-armed run.
``CONFIG[17:16]`` reads 1 in derivative LP and 0 in the base design and in
every release up to 2.0, so software that reads it tells the products apart
and learns the pattern word size: a pattern table holds 1024 <<
``pattern_word`` characters (specification, section 14.5).
``COMMAND[2]`` clears ACTIVE_CYCLES, HELD_CYCLES and the LANE_CHARS counters.
LOG_DROPPED is cleared by the core reset and when its log becomes the filling
one at a swap. The records of a block are posted in one core cycle but enter
the filling log one a core cycle in lane order, so a read of
``LOG_STATUS[24:16]`` can show part of a block. A window read of a record at
or above the read-side count returns 0. LANE_CHARS counts every position of every block that the lane
sends, parity included. The rule fields are defined in the specification,
section 5.

4. PHY outputs
==============

``phy_tx_data`` and ``phy_tx_valid`` change on the rising edge of phy_clk. In every
cycle with ``phy_tx_valid[n]`` set, lane n delivers its next 40-bit word. The
data of a lane is 0 in a cycle without a word. After the start the four lanes
deliver their words in the same phy_clk cycles.

5. Capture bus
==============

``cap_out_data`` and ``cap_out_ecc`` show the values that ``cap_in_data`` and
``cap_in_ecc`` held three bus_clk cycles earlier. They are 0 while ``bus_rst_n``
is in effect and until the first word after it arrives.

6. Requests that meet
=====================

Requests from different ports can reach the same word or resource. The
outcome, or the fact that the order is free, is given in the following table.

==============================================  ==============================================================
Requests                                        Outcome
==============================================  ==============================================================
table write and lane read of the same pattern   Order free. The lane sends either the old or the new word.
or packet word while the sequence runs          Writes never stall the lane.
sequence-table swap and a sequence load         Data beats of a sequence frame wait while ``swap_pending`` is
                                                set. A swap waits for the end of a sequence frame in progress.
                                                A load always writes the inactive table.
swap command while stopped                      Takes effect at once, or at the end of a sequence frame in
                                                progress; ``swap_pending`` clears.
fault-log swap and a register read of the       Cannot meet, because register requests are served one at a time.
log window                                      A read after the swap reads the new read-side log.
fault-log swap and a block end in traffic       A block whose last PHY word (the last word that carries its
                                                characters) was delivered before ``csr_req`` of the swap write
                                                was set is logged in the log that was filling, which becomes
                                                the read side. A block whose first PHY word is delivered after
                                                ``csr_req`` was set is logged in the new filling log. The
                                                block that the PHY is delivering when ``csr_req`` is set may
                                                go to either log, because the request and the end of the block
                                                reach the log through asynchronous crossings. The records of a
                                                block are never split between the logs.
register write and a running rule               The new value applies from the next position compared. Writing
                                                word 0 arms the rule afresh. To change a rule consistently,
                                                disable it (word 0), write words 1 to 3, then enable it.
register write to CONTROL.run and a stop        Setting ``run`` before the write pass ends its super-block
in progress                                     cancels the stop, with no start. Setting it later makes a
                                                start 6 core cycles after ``STATUS.running`` clears.
                                                Clearing ``run`` again before that start cancels it.
rule word 0 write and a re-arming start         Order free, with one outcome: the rule is armed from the
                                                written word 0.
rule word 1, 2 or 3 write and a re-arming       Order free. The start re-arms the rule with either the old or
start                                           the new ``repeat`` and ``first_sb``. ``mask``, ``burst`` and
                                                ``period`` apply from the next position compared. A write that
                                                completes before the CONTROL write that sets ``run``, made
                                                while ``STATUS.running`` reads 0, is always taken by the
                                                start. The specification, section 5.5, gives the cycles.
write of ``rearm`` and a start waiting for a    Order free. The start re-arms the rules or not by either the
stop                                            old or the new value. ``STATUS.rearmed`` shows which once the
                                                start has taken place (specification, section 5.6).
STATUS read and a start                         A read served at the start edge or before it returns
                                                ``rearmed`` of the previous start, and so does a read served
                                                at the edge after it, which returns ``running`` set. A later
                                                read returns ``rearmed`` of this start. A read requested
                                                after the acknowledge of a CONTROL write that starts the
                                                sequence from the stopped state returns the start's value. A
                                                start that waits for a stop does not show in STATUS, because
                                                ``running`` stays set (specification, section 5.6).
AXI4-Stream back-pressure                       A beat is held by the sender until accepted. Packet frames, and
                                                pattern frames of the base design with two words a beat, are
                                                limited by the table write rate and see back-pressure.
==============================================  ==============================================================
