.. ============================================================================
.. specification.rst - FRLTX block specification
.. ============================================================================

==========================================
Doldenhorn-FRLTX FRL source: specification
==========================================

1. Design
=========

Doldenhorn-FRLTX is the source engine of an HDMI 2.1 fixed-rate-link (FRL)
compliance source. A sequence table steps through pattern, packet, gap and
training segments. Four lanes build 16-bit FRL characters into character
blocks and super-blocks, scramble them, add Reed-Solomon parity, code them
16b/18b and pack them into 40-bit words for the transmit PHY. A bank of fault
rules corrupts characters, parity, markers or training patterns at exact lane
positions, so that a sink under test sees correctable or uncorrectable blocks
exactly as programmed. A 576-bit capture bus of the analyzer passes through
the block on its own clock.

The block is flat, with one sign-off level named ``frltx``. It is built on
ASAP7 in two speed grades of the same function: a 1.35 GHz core clock
(releases 1.0 to 1.4) and a 1.5 GHz core clock (speed grade 1500, release
2.0), which takes the same slot. Its size parameter is ``RULE_COUNT`` (12 to
56). Three or four lanes are active, chosen by register. The number of lanes
built is four.

Derivative LP (long patterns) is the same design at the 1.5 GHz grade with
pattern tables of 128-bit words, eight characters a word and 2,048
characters a lane, where the base design holds four characters in a 64-bit
word and 1,024 characters a lane. The top parameter ``LONG_PATTERNS``
chooses the product: 0 builds the base design, 1 builds LP. Both build
from one source tree, and everything else, every port, clock, reset and
mode included, is the same. Section 14 gives every difference. Release 2.1
releases both products; release 2.0 was the base design alone.

The RTL is frozen at commit baa3cf7. Any later change to it needs a reason
from a report, a review or a failing test, named in its commit message.
Derivative LP's RTL is frozen at commit cb7f61c under the same rule.

This specification describes design revision 2 (releases 1.4, 2.0 and 2.1), which reads 2
in ``CONFIG[15:12]``. Revision 1 (release 1.3) added ``CONTROL.rearm``, with
which every start arms each rule afresh (section 5.5). Revision 2 adds
``STATUS.rearmed`` (``STATUS[6]``), which shows whether the last start
re-armed the rules (section 5.6). Revision 0 (releases 1.0 to 1.2) reads 0 in
``CONFIG[15:12]``, has no ``rearm`` bit and never arms a rule at a start, so
software must write word 0 of each rule before each start. With ``rearm``
clear, revision 1 behaves as revision 0 cycle for cycle at every functional
port and in every register but ``CONFIG[15:12]``. Revision 2 behaves as
revision 1 cycle for cycle at every functional port and in every register
but ``CONFIG[15:12]`` and ``STATUS[6]``. STATUS therefore differs from
revision 1 after a re-armed start, also once the sequence has stopped, and
software must ignore reserved bits when it reads a register. The scan chains
of revision 1 hold its new flops (section 2.5), so they are longer than those
of revision 0, and revision 2 adds one flop to one chain.

The main figures are given in the following table.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Core clock                         1.5 GHz (666.67 ps); 1.35 GHz up to release 1.4
Lanes                              4 built, 3 or 4 active
Lane rate                          3 to 12 Gbit/s (phy_clk 75 to 300 MHz)
Characters per lane                one per core cycle, 27.0 Gbit/s coded
Fault rules                        ``RULE_COUNT``, 12 to 56
Pattern characters per lane        1,024; 2,048 in LP
Character block                    510 characters (502 message, 8 parity)
Super-block                        4 blocks, 2040 characters, 918 PHY words
SRAMs                              20 single-port macros, 9,340 um2; 12,149 um2 in LP
Capture bus                        576 bits, 3 bus_clk cycles
=================================  ==========================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has six clock inputs. Each functional clock enters its tree through
a root mux, which selects ``scan_clk`` while ``test_mode`` is high. The clocks
are listed in the following table.

==========  ==========  ===========  ===================================  ===================================================
Clock       Frequency   Period       Relation                             Logic clocked
==========  ==========  ===========  ===================================  ===================================================
core_clk    1.5 GHz     666.67 ps    main clock                           sequencer, assemblers, rule bank, lanes, PHY FIFO
                                                                          write side, register file, fault log, all SRAMs
dma_clk     750 MHz     1333.33 ps   core_clk divided by two at the       AXI4-Stream side of the table loader
                                     source, rising edges aligned
phy_clk     75-300 MHz  3333.33 ps   asynchronous                         PHY FIFO read side and output registers
bus_clk     1.2 GHz     833.33 ps    asynchronous                         capture bus ranks
reg_clk     100 MHz     10 ns        asynchronous                         register port handshake
scan_clk    200 MHz     5 ns         scan shift only                      every register through the root muxes
==========  ==========  ===========  ===================================  ===================================================

Releases 1.0 to 1.4 run core_clk at 1.35 GHz (740.74 ps) and dma_clk at
675 MHz. dma_clk is timed with core_clk in both directions. Every other pair of
functional clocks is asynchronous. Signals cross between them only through
the structures of section 2.4.

2.2 Resets
----------

Each clock domain has its own active-low reset input: ``core_rst_n``,
``dma_rst_n``, ``phy_rst_n``, ``bus_rst_n`` and ``reg_rst_n``. A reset input is
asserted asynchronously and is taken into its domain by a reset synchronizer
of two flops with asynchronous reset. Two further flops without asynchronous
reset follow it, and every synchronous reset and every clock gate enable of
the domain is taken from the last of them. Both edges of every internal reset
are therefore clocked, so a reset that falls just before a clock edge cannot
clear part of a register bank one cycle before the rest. Only the synchronizer
flops have an asynchronous reset. They are kept off the scan chains. While
``test_mode`` is high the synchronized resets are held inactive.

A structure that spans two domains takes the reset of each side into the
other side through a reset synchronizer of that side's clock. Both sides stay
idle until both are out of reset. The crossed resets are listed in the
following table.

=====================  ==========  ===========================================
Reset                  Clock       Asserted while
=====================  ==========  ===========================================
loader core side       core_clk    ``core_rst_n`` or ``dma_rst_n`` is low
loader DMA side        dma_clk     ``dma_rst_n`` or ``core_rst_n`` is low
PHY FIFO write side    core_clk    ``core_rst_n`` or ``phy_rst_n`` is low
PHY FIFO read side     phy_clk     ``phy_rst_n`` or ``core_rst_n`` is low
register port, core    core_clk    ``core_rst_n`` or ``reg_rst_n`` is low
register port, reg     reg_clk     ``reg_rst_n`` or ``core_rst_n`` is low
=====================  ==========  ===========================================

The effect of each reset asserted alone is given in the following table. A
reset takes effect in its domain at most four cycles of that domain's clock
after it is asserted, because both of its edges pass the synchronizer and the
two plain flops, and an output register follows. From then on no port accepts
a transfer while the logic behind it is in reset.

============  ======================================================================================
Reset         Effect
============  ======================================================================================
core_rst_n    The sequencer stops and every core register returns to its reset value. Rules are
              disabled, counters and both fault logs are cleared, and the active sequence table is
              table 0. Table contents are kept. The PHY FIFOs are emptied and ``phy_tx_valid`` goes
              low. ``axis_tready`` goes low. A frame in progress is abandoned, and after the reset
              the loader discards the remaining beats of a frame in progress up to and including
              its ``axis_tlast`` before it looks for a header. ``csr_ack`` is never raised for a
              request that the core side did not complete, and goes low when the register port's
              reg_clk side enters reset. A request still held after the reset is served as a new
              request once both sides are out of reset.
dma_rst_n     The loader returns to idle on both sides and ``axis_tready`` goes low. Table words
              already written are kept. The sender must restart at a header beat.
phy_rst_n     The PHY FIFO read sides and output registers reset, and ``phy_tx_valid`` goes low.
              The FIFO write sides reset too, so the words in the FIFOs are discarded. While the
              write sides are in reset they report almost-full, so the lanes hold and no character
              is lost or repeated in the core. After the reset the PHY receives the stream from the
              first word that was not yet in a FIFO.
bus_rst_n     The three capture ranks are cleared, so ``cap_out_data`` and ``cap_out_ecc`` are 0
              until the first bus word arrives three cycles after the reset ends.
reg_rst_n     The register port returns to idle and ``csr_ack`` goes low. A request in progress is
              abandoned. A write that already reached the core is kept.
============  ======================================================================================

2.3 Minimum reset length
------------------------

Every reset input must be held low for at least 120 ns while every clock
runs. The slowest clock that any reset must reach is phy_clk at its lowest
frequency of 75 MHz (13.33 ns). A reset crossing into the phy_clk domain
passes a synchronizer (2 cycles) and two plain flops (2 cycles). Registers
behind a clock gate need one more cycle for the gate latch, and the PHY start
flag needs its own synchronizer (2 cycles) to clear. That is 7 cycles, or
93 ns, which 8 cycles (107 ns) covers with one cycle of margin for the phase
of the asynchronous reset edge. The register clock needs 8 cycles of 10 ns
(80 ns) for the same chain. 120 ns covers both with margin.

2.4 Clock-domain crossings
--------------------------

The crossings of the block are listed in the following table.

=====================================  =================  ==================================================
Crossing                               Clocks             Structure
=====================================  =================  ==================================================
register request and data              reg to core        request through a two-flop synchronizer, address
                                                          and data held by the requester (qualified)
register acknowledge and read data     core to reg        acknowledge through a two-flop synchronizer, read
                                                          data held by the core side (qualified)
PHY FIFO pointers                      core and phy       Gray-coded pointers through two-flop synchronizers
PHY start flag                         core to phy        one two-flop synchronizer for all four read sides
table loader                           dma and core       synchronous 2:1, timed both ways
reset crossings                        every pair above   reset synchronizers of the receiving clock
=====================================  =================  ==================================================

2.5 Modes
---------

Two modes are signed off. In ``func`` both ``test_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, and every register shifts on ``scan_clk`` through the
root muxes. Scan capture runs with ``test_mode`` and ``scan_en`` both 0, pulsing
the functional clock of one domain at a time (core_clk and dma_clk together),
with every clock stopped while ``test_mode`` or ``scan_en`` changes. Capture is
not a signed-off mode. Each capture stays inside one domain, because the paths
between domains are asynchronous in ``func``, and the integration notes give
the procedure.

Revision 1 adds 35 core_clk flops to the scan chains (the register of
``rearm``, its start pulse in the sequencer and the state strobe of each
rule), each beside a flop of its own unit, so the chains are longer than in
revision 0. Revision 2 adds the register of ``STATUS.rearmed`` to one chain,
between two core_clk flops of the sequencer, and no other chain changes. The
integration notes give the chain and its length.

3. Character stream
===================

3.1 Characters, blocks and super-blocks
---------------------------------------

A character is a 16-bit value with a control flag. Data characters (flag 0)
are pattern, packet and gap characters, and parity. Control characters
(flag 1) are the super-block marker and training characters.

A character block holds 510 characters at positions 0 to 509. Positions 0 to
501 are the 502 message characters, and positions 502 to 509 are the 8
parity characters. A super-block holds 4 blocks, with block index 0 to 3.
Position 0 of block 0 holds the super-block marker, and every other message
position holds the next stream character. Block 0 therefore carries 501
stream characters and blocks 1 to 3 carry 502 each.

Super-blocks are numbered from 0 at every start of the sequence. The marker
codes are given in the following table.

=========================  ===========  ==========================================
Marker                     Code         Used in super-block sb
=========================  ===========  ==========================================
Scrambler reset (SRM)      0xC3A5       sb mod 8 = 0
Start (SM)                 0x3C5A       every other super-block
=========================  ===========  ==========================================

3.2 Scrambler
-------------

Each lane scrambles with a 16-bit LFSR with the polynomial
x^16 + x^5 + x^4 + x^3 + 1. One step of the state S is
S <= {S[14:0], S[15] ^ S[4] ^ S[3] ^ S[2]}. The seeds are 0xFFFF, 0xFFFE,
0xFFFD and 0xFFFC for lanes 0 to 3. The state is loaded with the seed by reset
and at every start of the sequence.

For every message position 0 to 501 of every block, in order:

1. If the position is the marker position of a super-block whose number is a
   multiple of 8, S is loaded with the seed. This depends on the position only,
   so a MARKER fault on the marker does not change it.
2. The key is S (key bit 15 is the first bit out). S then takes 16 steps.
3. A data character is sent as its value XOR the key. A control character is
   sent unchanged.

Parity positions neither use nor step the LFSR. For lane 0 the first keys
after an SRM are 0xFFFF for the marker position itself (unused) and the
values that the reference model lists for the following positions.

3.3 Reed-Solomon parity
-----------------------

The parity is that of four interleaved systematic RS(255,251) codewords over
GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and
alpha = 2. The generator is

   g(x) = (x + 1)(x + a)(x + a^2)(x + a^3) = x^4 + 0x0F x^3 + 0x36 x^2 + 0x78 x + 0x40

and the parity of a codeword is the remainder of m(x) x^4 divided by g(x).
Message character i (0 to 501) with the value v as sent puts v[15:8] into
codeword 2(i mod 2) and v[7:0] into codeword 2(i mod 2) + 1. Within a codeword
the message bytes follow character order, and the first byte is the
coefficient of x^254. Each codeword thus takes at most one byte a cycle, and
the encoder needs no look-ahead.

Parity character j (0 to 7) at position 502 + j holds parity byte k = j div 2
of codeword 2(j mod 2) in its high byte and of codeword 2(j mod 2) + 1 in its
low byte. Parity byte k is the coefficient of x^(3-k) of the parity
polynomial. The parity is computed over the characters as sent, after the
scrambler and after content faults, and before parity faults.

3.4 16b/18b code
----------------

Each character is sent as an 18-bit code word {header, payload}. The header is
bits 17:16 of the code word, so data (01) sets bit 16 and control (10) sets
bit 17. The code table is given below. The headers 00 and 11 never occur, and
a sink treats them as code errors.

================================  ========  ===================================
Character                         Header    Payload
================================  ========  ===================================
data, including parity            01        value as sent (scrambled)
control (marker, training)        10        value
================================  ========  ===================================

3.5 Gearbox
-----------

The code words are packed into one bit stream, least significant bit first.
Code word n occupies stream bits 18n to 18n + 17, with its header in bits
18n + 16 and 18n + 17. PHY word w holds stream bits 40w to 40w + 39, with
stream bit 40w in bit 0. A super-block of 2040 code words is 36,720 bits or
exactly 918 PHY words, so the gearbox is empty at every super-block boundary.

3.6 Training patterns
---------------------

A training segment sends one control character for each stream position.
The pattern depends on the training id, the lane l and the index n of the
character within the segment, as given in the following table.

========  =================================
Id        Character
========  =================================
0         0xFFFF
1         0x0000
2         0xAAAA
3         {l[1:0], n[13:0]}
========  =================================

4. Sequence and tables
======================

4.1 Sequence entries
--------------------

The sequence tables hold 128 entries of 64 bits each. The fields of an entry
are given in the following table.

=========  ======  ==============================================================
Bits       Field   Meaning
=========  ======  ==============================================================
[1:0]      kind    0 pattern, 1 packet, 2 gap, 3 training
[2]        last    after this segment the sequencer continues at entry 0
[23:8]     pairs   segment length in character pairs (0 acts as 1)
[31:24]    base    first table word of a pattern or packet segment (LP: 128-bit words)
[39:32]    words   number of table words in the loop (0 acts as 256)
[55:40]    value   gap character (gap), training id in [41:40] (training)
=========  ======  ==============================================================

Other bits are reserved and must be written 0.

4.2 Segments
------------

A pattern table word holds four characters (eight in LP, section 14) and a
packet table word two, with character c at bits [16c+15:16c]. A pattern or packet segment sends the
characters of words base, base + 1, up to base + words - 1 in order, then
starts again at base, with addresses modulo 256. A gap segment sends its value
repeatedly. A training segment sends the pattern of section 3.6. Every segment
starts at character 0 of its base word, and segments follow one another
without a gap across block and super-block boundaries.

The sequencer starts at entry 0 at every start of the sequence and after every
entry with ``last`` set. After entry 127 it continues at entry 0. Every lane
sends the same segment at the same time, each from its own tables.

4.3 Table swap
--------------

The sequencer reads the active sequence table while the loader writes only the
inactive one. A swap command sets ``swap_pending``. While the sequencer is
stopped the swap takes effect at once, unless a sequence-table frame is being
loaded, in which case it takes effect at the end of that frame. While it runs,
the swap takes effect at the next super-block boundary of the write pass at
which the loader is not inside a sequence-table frame, and the next
super-block starts at entry 0 of the new table. A swap that comes after the
write pass has ended its last super-block takes effect when the lanes have
stopped. ``swap_pending`` clears when the swap takes effect. While it is set
the loader holds ``axis_tready`` low before the first data beat of a
sequence-table frame, so a load sent right after a swap command waits for the
swap.

4.4 Start and stop
------------------

Setting ``CONTROL.run`` while the sequence is stopped starts it. Positions and
super-block numbers restart at 0, the sequencer starts at entry 0 of the
active table, and the scramblers load their seeds. Clearing ``CONTROL.run`` lets
the write pass finish its super-block. The read pass then sends that
super-block to its end, and the lanes stop one block slot later.
``STATUS.running`` stays set until the lanes have stopped. Rules keep their
state over a stop, and positions restart at the next start. With
``CONTROL.rearm`` clear, a rule must therefore be armed again (rule word 0
written) before each start. With ``rearm`` set, each start arms every rule
afresh by itself (section 5.5).

The start of a run is the core_clk edge that sets ``STATUS.running`` (the
start edge). A stop takes effect at the end of the write pass's super-block.
Setting ``run`` again before that edge cancels the stop: the run goes on, the
positions do not restart, and no start takes place. Setting ``run`` after it,
while the lanes still stop, makes a start 6 core cycles after
``STATUS.running`` clears (7 with a sequence swap pending), which is too soon
for a register read to see ``running`` clear. Clearing ``run`` again while the
lanes stop (a stop while stopping) changes nothing but the ``run`` bit.
Software that restarts the sequence therefore waits until ``STATUS.running``
reads 0 before it sets ``run`` again. A sequence swap while running is not a
start.

From the stopped state, the start edge follows the edge at which a CONTROL
write sets ``run`` within a few core cycles, far less than one register
request takes. A register read requested after the acknowledge of that
write therefore returns ``STATUS.running`` set and the start's
``STATUS.rearmed``.

5. Fault rules
==============

5.1 Fields
----------

The block holds ``RULE_COUNT`` rules. The fields of rule r are given in the
following table. The register words are listed in the interface description.

============  =========  ========================================================================
Field         Bits       Meaning
============  =========  ========================================================================
enable        w0[0]      the rule may fire
kind          w0[3:1]    1 DATA, 2 MARKER, 3 TRAINING, 4 FEC_CORR, 5 FEC_UNCORR; 0, 6, 7 never fire
lane_mask     w0[7:4]    lanes the rule applies to
block         w0[9:8]    block index within the super-block
first_char    w0[24:16]  first position of the window (0 to 509)
burst         w1[4:0]    positions in the window (0 acts as 1)
repeat        w1[31:16]  occurrences (0 means no limit)
first_sb      w2[15:0]   super-block of the first occurrence
period        w2[31:16]  super-blocks between occurrences (0 means one occurrence)
mask          w3[15:0]   XOR word; FEC_UNCORR: value v in [7:0] (0 acts as 1), codeword mask
                         in [11:8] (0 acts as 0001)
============  =========  ========================================================================

Writing word 0 arms the rule afresh: it is armed if enabled, its next
occurrence is ``first_sb`` and its remaining count is ``repeat``. Writes to words
1 to 3 take effect from the next position compared and do not arm the rule.
A start with ``CONTROL.rearm`` set also arms the rule afresh (section 5.5).

5.2 Occurrences
---------------

An armed rule has an occurrence in the read-pass super-block whose number
equals its next occurrence. In that super-block it matches the positions of
block ``block`` from ``first_char`` to ``first_char + burst - 1`` (up to 509). A
FEC_UNCORR rule always matches positions 502 to 509 of its block. At the end
of a super-block with an occurrence, its next occurrence moves on by
``period`` (modulo 2^16), and a rule with ``period`` 0 is disarmed. If ``repeat``
is not 0 the remaining count decreases, also with ``period`` 0, and the rule is
disarmed when the count goes from 1 to 0. This happens whether or not a
character was changed.

5.3 Winner and kinds
--------------------

Each position is compared with every rule in the cycle before the character
is merged. For each lane the winner is the lowest-numbered rule that matches
the position, has the lane's mask bit set and has a kind from 1 to 5. The
winner's kind decides what happens. If the kind does not fit the character
at that position, the character is not changed and the rule is not logged, and
a higher-numbered rule is not tried. A rule whose kind fits is applied and
logged even when its mask is 0. The kinds and the outcome that the sink
sees are given in the following table.

============  =======================  =================================================  ==========================================
Kind          Applies to               Change                                             Outcome at the sink
============  =======================  =================================================  ==========================================
DATA          data character, 0-501    value XOR mask before scrambling                   block decodes clean, data character wrong
MARKER        marker (block 0, pos 0)  value XOR mask, stays a control character          block decodes clean, marker wrong or unknown
TRAINING      training character       value XOR mask, stays a control character          block decodes clean, training character wrong
FEC_CORR      any position 0-509       value as sent XOR mask, after the parity tap       decoder corrects, content is the clean one
FEC_UNCORR    parity 502-509           parity bytes of each selected codeword XOR v e_k   block uncorrectable, always detected
============  =======================  =================================================  ==========================================

For FEC_UNCORR, parity byte k of each codeword in the codeword mask is XORed
with v times e_k, where (e_0, e_1, e_2, e_3) = (0x01, 0x07, 0x0E, 0x08) are the
coefficients of (x + 1)(x + a)(x + a^2), from x^3 down. The error polynomial of
that codeword is then v (x + 1)(x + a)(x + a^2), whose syndromes S0, S1 and S2
are 0 and whose S3 is not. No error of one or two bytes has these syndromes,
because one error gives S0 = v and two errors with S0 = 0 need equal
locations. A two-error decoder therefore always detects the block. The
outcome holds where the FEC_UNCORR rule wins all eight parity positions of its
lane; a lower-numbered rule that matches a parity position leaves the block
with no guaranteed outcome.

FEC_CORR changes are limited so that the outcome is always a correction. In
each lane and block at most two bytes of each codeword are changed by
FEC_CORR. A FEC_CORR change that would take any codeword past two changed
bytes is not applied and not logged. A zero byte of the mask changes nothing
and does not count. Three changed bytes in one codeword are decoded wrongly
about half of the time, which is why the limit is needed. A block in which
FEC_UNCORR and FEC_CORR both change the same codeword has no guaranteed
outcome.

5.4 Fault log
-------------

The fault log writes one 64-bit record for each lane and block in which at
least one rule was applied. The record fields are given in the following
table.

================================  ==============================================================
Bits                              Field
================================  ==============================================================
[1:0]                             lane
[RULE_COUNT+1:2]                  mask of the rules applied in the block (bit r for rule r)
[63:RULE_COUNT+2]                 low bits of the block number (4 sb + block)
================================  ==============================================================

At ``RULE_COUNT`` = 48 the block number field has 14 bits. The records of one
block are written in lane order. Four lanes give at most four records in 510
cycles. Two SRAMs of 256 records are used alternately. One fills while the
other is read through the register window, and a register command swaps them.
The lanes post their records of a block in the same core cycle, and a swap
takes effect in one core cycle, so the records of a block are never split
between the logs. Which log takes a block that ends close to a swap is given
in the interface description. A full log keeps its first 256 records, sets
its full flag and counts the records dropped. The log never holds a lane.

5.5 Re-arming at a start
------------------------

With ``CONTROL.rearm`` set, every start arms each rule afresh exactly as a
write of its word 0 with the value that word holds does. The rule is armed if
``enable`` is set, its next occurrence is ``first_sb`` and its remaining count
is ``repeat``, whatever its lane mask and the number of active lanes. A rule
that its count or a ``period`` of 0 has disarmed is therefore armed again. A
disabled rule stays disarmed, but its next occurrence and remaining count are
loaded as well, as words 4 and 5 show. Rule numbers at or above
``RULE_COUNT`` hold no rule and are not affected. With ``rearm`` clear, a
start leaves every rule as the last run left it, as in revision 0.

The sequencer takes ``rearm`` as it stands in the cycle after the start edge
and sends a one-cycle pulse to the rule bank. Each rule loads its state on
the third core_clk edge after the start edge (the re-arm edge), whether or
not the lanes are held, by the same strobe that a word 0 write gives its
state, and its clock gate opens for that edge. No position is compared and
no occurrence ends in the first 510 cycles after the start edge, so the
first super-block of the run sees the re-armed rules. A write of CONTROL
updates ``rearm`` at any time, and the new value applies from the next start.
A write while the sequence runs therefore changes nothing in the run, and a
write that sets ``run`` and ``rearm`` together re-arms the rules at the start
that it makes.

A rule-word write takes effect on one core_clk edge at the rule bank (the
write edge). A write whose edge falls close to the re-arm edge has the
outcome given in the following table. Earlier and later writes behave as the
columns of the edge before and the edge after. When both fall on one edge, a
word 0 write wins over the re-arm, and the re-arm wins over the end of an
occurrence.

=========  ==============================  ==============================  ==============================
Word       Write edge before re-arm edge   Write edge is the re-arm edge   Write edge after re-arm edge
=========  ==============================  ==============================  ==============================
0          armed from the written word 0   armed from the written word 0   armed from the written word 0
1          re-armed with the new           re-armed with the old           re-armed with the old
           ``repeat``                      ``repeat``, new one counts      ``repeat``, new one counts
2          re-armed with the new           re-armed with the old           re-armed with the old
           ``first_sb`` and ``period``     ``first_sb``, new ``period``    ``first_sb``, new ``period``
3          new ``mask``                    new ``mask``                    new ``mask``
=========  ==============================  ==============================  ==============================

A word 0 write and a re-arm give the same state, so their order does not
matter. A write of words 1 to 3 on the re-arm edge acts as one after it: the
re-arm takes the values that the rule held before the edge, and the new
values apply from the next position compared, as in section 5.1. A new
``repeat`` written on or after the re-arm edge does not change the remaining
count that the re-arm loaded. If the old ``repeat`` was 0, that count is 0 and
wraps to 65535 at the first occurrence (section 6.2), so the rule does not
stop after the new ``repeat`` occurrences. If the new ``repeat`` is 0, the
count no longer disarms the rule. A new ``first_sb`` written on or after the
re-arm edge applies from the next write of word 0 or the next start, and a new
``period`` from the next occurrence end.

Software that finishes its rule writes before it writes ``CONTROL.run``, after
``STATUS.running`` reads 0, never meets these cases. A write sent while a
start waits for the lanes to stop can meet any of them. The same holds for a
write of ``rearm`` alone in that time: the start re-arms or not by the value
that ``rearm`` holds in the cycle after the start edge, and ``STATUS.rearmed``
shows which (section 5.6).

Every re-armed run numbers its super-blocks from 0, so the fault log records
of successive runs are alike. Software that keeps the records of each run
apart swaps the fault log between runs, after ``STATUS[5]`` (PHY started)
reads 0. A re-arm opens the clock gate of each rule once a start, as the
word 0 writes that it replaces did.

5.6 Re-arm status
-----------------

``STATUS.rearmed`` (``STATUS[6]``) is the value that the last start took from
``rearm``. It is 1 from a start that re-armed the rules until the next start,
and 0 from a start that did not. It reads 0 after the core reset until the
first start. Its register is in the sequencer and is cleared by the core
reset alone, so the register port's resets (``reg_rst_n``) and every other
reset leave it. A cancelled stop is not a start and leaves it as it is, and
so do a stop, a sequence swap and writes of ``rearm`` between starts. While
the sequence is stopped, ``rearmed`` therefore still shows whether the last
run was re-armed. It says nothing of rule words written near the start,
which section 5.5 covers.

A register read returns the values that the core registers hold in the core
cycle before the core_clk edge that loads its read data (the serving edge),
so every bit of one STATUS read comes from the same cycle. The edges of a
start, counted from the start edge, are given in the following table. They
are the same for every start, from the stopped state, after a stop and with a
sequence swap pending.

======  ===================================================================
Edge    Event
======  ===================================================================
0       start edge: ``STATUS.running`` set
1       ``rearm`` taken as it stands after edge 0, ``STATUS.rearmed`` updated,
        the sequencer's re-arm pulse set
2       the state strobe of each rule set
3       re-arm edge: each rule loads its state
======  ===================================================================

A read served at edge 1 therefore returns ``running`` set and ``rearmed`` of
the previous start, and a read served at a later edge returns ``rearmed`` of
this start. ``rearmed`` rises two edges before the rules load.

A start from the stopped state can be seen in STATUS, and a read requested
after the acknowledge of the CONTROL write that makes it returns the start's
value (section 4.4). A start that waits for a stop cannot be seen in STATUS,
because ``running`` reads 1 until the stop ends and the start follows 6 core
cycles later, and if the stop is cancelled no start takes place. For such a
start, ``rearmed`` shows which value the start took once software knows by
other means that the start has taken place, for example from the sink, which
sees the positions restart. Software that must know the value from the
registers alone writes ``rearm`` only while ``STATUS.running`` reads 0. It
clears ``run``, waits for ``running`` to read 0 and then sets ``run`` and
``rearm`` in one CONTROL write.

6. Lanes
========

6.1 Block slots and lockstep
----------------------------

All active lanes advance together. A slot counter with the write super-block,
block and position advances one position in every core cycle in which the
lanes are running and not held. In the slot of block b the assembler of each
lane writes block b into one of the lane's two re-encode buffers, while the
lane reads block b - 1 from the other buffer and sends it. The first slot after
a start sends nothing.

The lanes are held by one registered OR of the four PHY FIFOs' almost-full
flags. Every unit that follows the slot counter keeps its own registered copy
of that OR and of the run flag, so all copies move in the same cycle. The
lanes therefore share one character position, which is broadcast to the rule
bank.

6.2 Lane pipeline
-----------------

The read pass of a lane reads one buffer word (two characters) every second
position and registers the SRAM output at once. The rule bank works on the
same positions one cycle ahead. Each rule registers whether it matches the
position that the character will hold in the next cycle, from the rule's
contents as they will be after that clock edge, so register writes and
occurrence updates are seen from the next position compared. In the next
cycle the bank selects the lowest-numbered matching rule for each lane, in
groups of 12 and then across groups, and registers the winner beside the
lane. In the cycle after that the lane merges the winner's change into the
character. The lane then scrambles the character, computes the parity,
applies parity faults, codes the character 16b/18b and packs it into PHY
words.

With ``repeat`` not 0, the remaining count of a rule drops at the end of every
occurrence and the rule disarms when it goes from 1 to 0. A count that is
already 0 because ``repeat`` was written without arming the rule again wraps to
65535 and does not disarm the rule.

6.3 Throughput
--------------

Each lane sends one character per core cycle, or 1.5 G characters per second
(1.35 G at the 1.35 GHz grade). After 16b/18b coding this is 27.0 Gbit/s,
2.25 times the 12 Gbit/s of the fastest lane rate. The PHY FIFO therefore
fills, and the almost-full hold stops the lanes more than half of the time at
12 Gbit/s. A fault in every block costs no
cycle, because every position is compared in its own cycle.

6.4 PHY FIFO
------------

Each lane has a PHY FIFO of 16 words of 40 bits, written on core_clk and read
on phy_clk with Gray-coded pointers. The write side flags almost-full at 12
words. The flag reaches the lanes two cycles later, in which two more words
can be written, so 14 words is the most that a FIFO holds. The read side is
never starved at 12 Gbit/s, because the lanes refill a word in about 2.2 core
cycles while the PHY takes one every 5 (4.5 at the 1.35 GHz grade).

The four read sides start together. The core side sets a start flag when every
active FIFO holds at least 8 words, and one synchronizer takes it to phy_clk.
From then on each read side delivers one word in every phy_clk cycle in which
it has one, with ``phy_tx_valid`` set. Data is 0 in a cycle without a word. The
start flag clears when the lanes have stopped and every FIFO is empty.

With ``CONTROL.four_lanes`` clear, lane 3 is inactive. Its FIFO is not written,
it is left out of the hold, its clock gate is closed, and ``phy_tx_valid[3]``
stays 0. Three active lanes serve the 3 and 6 Gbit/s rates.

7. Table loader
===============

Tables are loaded over AXI4-Stream on dma_clk. A frame is a header beat
followed by data beats, with ``axis_tlast`` on the last beat. The header fields
are given in the following table.

=========  ===================================================================
Bits       Field
=========  ===================================================================
[1:0]      table: 0 pattern, 1 packet, 2 sequence, 3 reserved (frame discarded)
[3:2]      lane (pattern and packet)
[4]        all lanes (pattern and packet)
[15:8]     first word address (sequence: [14:8])
=========  ===================================================================

Other bits, bit 15 of a sequence header included, are ignored. A data beat
holds two pattern words (word n in [63:0]; in LP one pattern word of 128
bits), four packet words (word n in [31:0]) or two sequence entries (entry n
in [63:0]). Addresses wrap within the table. A header with ``axis_tlast`` set
is an empty frame.

Pattern and packet table writes use cycles in which the lane does not read
that table, so a load never stalls a lane. The order of a table write and a
lane read of the same word during a running sequence is free. Sequence frames
always write the inactive table. A packet frame delivers four words a dma_clk
cycle into one single-port SRAM, so the loader then applies back-pressure.

8. Register port
================

The register port is a four-phase request and acknowledge handshake on
reg_clk with a 14-bit word address and 32-bit data. The requester holds the
request, direction, address and write data until ``csr_ack`` rises. Requests are
served one at a time. The register map is given in the interface description.

9. Capture bus
==============

The capture bus passes through three ranks of 576 bus_clk registers: one at
the south edge, one at mid-height in the capture band and one at the north
edge. ``cap_out_data`` and ``cap_out_ecc`` show the values of ``cap_in_data`` and
``cap_in_ecc`` three bus_clk cycles later, which meets the bound of four cycles.

10. Memories
============

The block uses 20 single-port ASAP7 SRAM macros, all on core_clk, as listed in
the following table.

====================  =============================  ================  ============  =================================
Use                   Instances                      Macro             Size (um)     Access
====================  =============================  ================  ============  =================================
Pattern tables        u_pattern_table_0 to 3         fakeram_256x64    16.72 x 42.0  one read in four cycles per lane
Packet tables         u_packet_table_0 to 3          fakeram7_256x32   8.36 x 42.0   one read in two cycles
Sequence tables       u_sequence_table_0, 1          fakeram7_128x64   16.72 x 21.6  one entry a segment
Re-encode buffers     u_reencode_buffer_0 to 7       fakeram7_256x34   8.93 x 42.0   one access in two cycles
Fault log             u_fault_log_0, 1               fakeram_256x64    16.72 x 42.0  one record a lane and block
====================  =============================  ================  ============  =================================

In LP each pattern table is one ``fakeram_256x128`` macro of 16.72 x 84.0 um
under the same instance name, read once in eight cycles per lane, and the 20
macros cover 12,149 um2.

The kit's Liberty view of these macros is typical only (218 ps clock to
output, 50 ps setup and hold), so it is derated by 10% at every corner, and
timing figures that rest on it are estimates. The project's own behavioural
model of each macro overwrites the word on a write, returns the old word on
the read port in a write cycle, and holds its output in a cycle with no
access. It is used in every RTL and netlist simulation.

Each wrapper clocks its macro through a clock gate of its own, opened by the
macro's chip enable. The Liberty view charges 1.345 pJ on every clock edge
whatever ``ce_in`` is, which is 4.04 mW a macro at core_clk (3.63 mW at 1.35 GHz) and about half the
power of the block when every macro clock runs free. Behind the gate a macro
is clocked only in the cycles that access it. ``ce_in`` stays connected, so a
closed gate changes nothing that the macro does, since with ``ce_in`` low it
holds its output and contents. These gates have no reset override, because a
macro has no reset, and their test enable is tied low. The clock energy comes
from the kit's abstract view and is an estimate, like the 2 mW that the limits
add for each macro. A compiled SRAM that stops its own clock while the chip enable is
low would show little of this saving.

11. Floorplan and clocking
==========================

11.1 Regions
------------

The floorplan follows the data flow from west to east. The outline is a 1.6:1
rectangle with the long edges north and south, sized at RTL freeze for a
starting utilization of 62%. The regions are listed in the following table.

==================  ==========  =========================================================================
Region              Width       Contents
==================  ==========  =========================================================================
Control column      about 40    register port, register file, loader, sequencer, fault log logic;
                                sequence tables south-west, fault log SRAMs north-west
Capture band        about 35    the three capture ranks and the bus_clk spine
Lane array          about 131   lanes 0 and 1 with their SRAMs on the south edge, lanes 2 and 3 on the
                                north edge, rule bank between the rows
PHY strip           about 22    PHY FIFO storage, read sides and output registers
==================  ==========  =========================================================================

Each lane's four SRAMs stand as two facing pairs, one mirrored, so that the
pins of each pair face a shared channel of about 11 um that holds the
registers which drive and capture them. The SRAMs touch the core edge. The
channels are too short for the placer's automatic taps, so taps are placed in
every row segment of the channels and of the control column before
placement.

11.2 Pins
---------

The AXI4-Stream, register and test ports stand on the west edge, with
``reg_clk`` and ``scan_clk``. The PHY ports and ``phy_clk`` stand on the east edge.
Each of these interface pins keeps the place that it has in release 1.1, so
that a top built on that abstract fits every later layout.
``core_clk`` and ``dma_clk`` enter side by side at the middle of the north edge.
The capture bus enters on the south edge and leaves on the north edge in one
window, each bit at the same x at both edges. Every pin of the north and
south edges is on M7, so that a copy mirrored in x keeps every pin on the
top's tracks. The capture bus takes 578 consecutive M7 tracks (37 um) with
``bus_clk`` and ``bus_rst_n`` in the middle. Each reset pin stands beside its
clock.

11.3 Clock trees
----------------

Every functional tree must have at most 60 ps of skew and at most 380 ps of
insertion delay at SS. core_clk enters at the middle of the north edge. A
buffer at the pin drives a 70 um trunk on M7 to the root mux, which stands at
the centre of the core_clk sinks, and the tree is built from there as an
H-tree. The trunk and every upper net of the tree that spans 40 um or more
route on M6 and M7 with the non-default rule ``clock_trunk``, which doubles
the spacing. The kit allows no double width on these layers (0.032 um, then
0.16 um). From the centre the farthest sink is about 185 um away, which gives
about 325 ps. Each SRAM clock gate stands at its SRAM's clock pin and is
clocked from a copy of the nearest register leaf buffer, sized so that the
SRAM pin is clocked inside the spread of the core_clk registers. dma_clk is padded at its root so that its latency at the
crossing registers is within 20 ps of core_clk's. The bus_clk spine runs up the
capture band from the south pin.

11.4 Power grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps and M8 and M9 straps over the
whole block, with the supply pins on M9. The M9 straps lie symmetric about
the middle of the die, the first VDD strap 7.776 um from the west edge, so
that a mirrored copy meets the same top grid. The first VSS strap lies
18.576 um in, so one more VSS strap stands over the SRAMs at the west edge,
which would otherwise draw their ground current through a single column of
via stacks. Each SRAM's M4 supply pins are strapped by a macro
grid. The static drop must stay within 3% on each rail with
2 mW on every SRAM.

12. Test
========

The block has full scan with sixteen chains between ``scan_in[15:0]`` and
``scan_out[15:0]``. Each chain stays inside one functional domain. Chains 0 to 11
serve core_clk and dma_clk, with a lockup latch where a chain passes between
those two trees. Chains 12 and 13 serve bus_clk, chain 14 phy_clk and chain 15
reg_clk. Flip-flops become scan flops after the floorplan and are stitched by
location after the first global placement. The reset synchronizer flops are
the only registers left off the chains, and no chain ends on the first stage
of a synchronizer. Until the chains are stitched, ``scan_out`` is tied low.
The clock gates of registers take ``scan_en`` as their test enable. The SRAM
clock gates tie it low, so in shift an SRAM is clocked only when its chip
enable is high, as in functional mode.

13. Sizes and margins
=====================

13.1 Rule count and outline
---------------------------

The rule bank costs about 860 synthesized cells a rule, and the rest of the
block about 40,190 cells. Taps add 3.5% of the synthesized cells on this
floorplan, and the plan counts about 3,000 tree and repair cells and 6,000
hold cells. The placed instance count is therefore about
1.035 (40,190 + 860 ``RULE_COUNT``) + 9,000, which comes nearest 80,000 at
``RULE_COUNT`` = 33. At that size synthesis gives 68,583 cells with 15,511
registers.

The outline is sized for a starting utilization of 62%: the synthesized cells
after the scan swap, the taps and the 20 SRAMs (9,340 um2) over the core
area. Dies are whole numbers of eight rows high, and the outline is the one
whose utilization lies nearest 62% without going under it. At 33 rules this gives a core of 227.232 x 140.400 um (31,903 um2) in a
die of 231.552 x 144.720 um (33,510 um2), a 1.6:1 rectangle with the long
edges north and south. This is the outline of the frozen RTL. The floorplan
settings hold its die and core boxes as fixed numbers, so that a change of
synthesis, scan or tools cannot move it, and the floorplan reports the
utilization that results (62.9% at RTL freeze). The floorplan check fails on
any other outline, and the sign-off limits bound the die area to 33,511 um2.

13.2 Regions
------------

The region widths follow the unit areas. The placed design at 33 rules fills
the regions as the following table shows, before clock tree, repair and hold
cells. Every region must stay under 65%.

==================  ==========  =========
Region              Width (um)  Density
==================  ==========  =========
Control column      31.0        57%
Capture band        35.0        17%
Lane array          139.2       61%
PHY strip           22.0        63%
==================  ==========  =========

The capture band holds only the three ranks of 576 registers and the bus_clk
spine. Its vertical tracks on M3, M5 and M7 carry the 576 bus wires, which
leaves the lane array's tracks to the rule bank's broadcast and merge.

13.3 Rule compare timing
------------------------

A core_clk path has 666.7 ps, less 20.0 ps of setup uncertainty, about
60 ps of skew and 5% derate on data and clock, which leaves about 555 ps of
logic and wire (620 ps at the 1.35 GHz grade). The rule path is split over two cycles so that each half fits
with margin. The first registers each rule's match: a 16-bit comparison of the
next super-block number, a 9-bit window comparison and the lane mask, about
350 ps. The second selects the winner: a four-level priority tree over twelve
rules, a two-level tree over the groups and the wire to the lane, about
450 ps. The merge in the lane is then a 16-bit XOR after a kind decode.

13.4 Lane hold
--------------

A PHY FIFO of 16 words flags almost-full at 12. The flag is a register, and
each consumer registers the OR of the flags again, so two more words can be
written before the lanes stop. Each lane writes at most 0.45 words a core
cycle, so the FIFO never holds more than 14 words and never overflows. The
read side takes one word in 5 core cycles at 300 MHz, so 12 words cover
60 core cycles, far more than the few cycles that the lanes need to restart.

14. Derivative LP
=================

14.1 Selection
--------------

The top parameter ``LONG_PATTERNS`` (a bit, default 0) selects the product.
Synthesis and layout set it. A simulation that cannot set a parameter of the
top defines ``FRLTX_LP``, which makes 1 the default. With
``LONG_PATTERNS`` = 0 the design is that of release 2.0, cycle for cycle and
register for register. Both products have the same ports, clocks, resets,
modes, scan structure and register map but for the field of section 14.5.

14.2 Pattern tables
-------------------

Each lane's pattern table is one SRAM of 256 words of 128 bits. A word holds
eight characters, character c at bits [16c+15:16c], so a lane holds 2,048
pattern characters. A pattern segment's ``base`` and ``words`` count
128-bit words, with addresses modulo 256 (``words`` = 0 acts as 256). The
segment sends characters 0 to 7 of word base, then of base + 1, up to
base + words - 1, then starts again at character 0 of word base. A segment
that starts at word w with words = n wraps from word 255 to word 0 when
w + n > 256. The lane reads its pattern table once in eight cycles while it
sends a pattern segment, and a table write takes any cycle without a read,
so a load never stalls a lane. Packet tables, sequence tables, fault rules,
the fault log and the capture bus are those of the base design.

14.3 Table loader
-----------------

A data beat of a pattern frame holds one pattern word, ``axis_tdata[127:0]``,
which is written at the header's first word address plus the number of data
beats before it, modulo 256. A pattern frame of n data beats therefore
writes n words. The header, packet frames and sequence frames are those of
section 7.

14.4 Throughput
---------------

Each lane sends one character per core cycle, with or without a fault in
every block, as in the base design. Both throughput figures, characters per
lane and PHY words per lane per thousand cycles, stay at 1000 or more.

14.5 Product field
------------------

``CONFIG[17:16]`` (``pattern_word``) gives the pattern word size: 0 for
64-bit words of four characters (the base design, and every release up to
2.0, which read 0 there), 1 for 128-bit words of eight characters (LP).
Values 2 and 3 are not used. A pattern table holds 1024 << ``pattern_word``
characters, so software that reads the field learns both the product and
the segment size of a pattern word.

14.6 Memories and outline
-------------------------

LP's pattern tables are ``fakeram_256x128`` macros of 16.72 x 84.0 um,
twice as tall as the base design's ``fakeram_256x64``, so that the 20
macros cover 12,149 um2 against 9,340. A pattern table wrapper holds the
macro of either product. LP has an outline of its own, sized by the rule of
section 13.1 from LP's synthesis: a die of 248.832 x 155.520 um
(38,698 um2) with a core of 244.512 x 151.200 um, which starts at 63.0%
with the taps. The floorplan settings hold both boxes as fixed numbers from
LP's RTL freeze, and the floorplan check fails on any other outline.

14.7 Floorplan
--------------

LP keeps the regions, their order and the widths of the control column
(31 um), the capture band (35 um) and the PHY strip (22 um). The lane array
takes the rest, 156.5 um. Each tall pattern table stands on the core edge
across the middle from a short SRAM, which leaves a passage of 25.2 um
between them: lane 0 in release 2.0's order, lane 2 with its re-encode
buffers west of its tables, lane 3 with its packet table west of its
pattern table, and lane 1 with its buffers west of its packet and pattern
tables. Lanes 1 and 3 keep release 2.0's x. East-west wires that do not fit
the passages on M2 and M4 cross the tall tables on M6, since a macro blocks
M1 to M4 only.

Every pin keeps its edge, layer and order. The west pins and reg_clk,
reg_rst_n and scan_clk keep their heights, the east pins keep theirs on the
wider die, core_clk and dma_clk stand at the middle of the north edge, and
the capture bus keeps one M7 window in the middle of the band. The M9 straps
follow the rule of section 11.4 on the wider die, the first VDD strap
5.616 um and the first VSS strap 16.416 um from the west edge, with the
extra VSS strap at 11.016 um. From the centre of the core_clk sinks the
farthest sink lies about 198 um away, against 185 um in the base design.
The spare cells are LVT, so that a gate patched in metal alone near zero
slack is no slower than the cells that repair leaves there. The run record
of LP gives the outline and the plan.
