.. ============================================================================
.. verification.rst - testbench and test plan
.. ============================================================================

============================
FRLTX: testbench and runs
============================

1. Testbench
============

The top-level testbench ``frltx_tb`` holds the block once, as ``dut``, with
its default parameters. It drives and observes the ports only. Every check
compares the ports with a reference that was written from the specification
and the interface description, not from the RTL. The reference was checked
word for word against the reference model's scenario before the RTL existed.

The files of the testbench are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/frltx_tb.sv``
     - clocks, resets, port drivers and monitors, the runs
   * - ``tb/frltx_tb_ref_pkg.sv``
     - shadow tables, loader frames, the lane stream of every lane (segments,
       markers, training, rules, scrambler, parity, 16b/18b, gearbox), fault
       log records and a two-error RS(255,251) decoder
   * - ``tb/frltx_tb_board_pkg.sv``
     - PHY word scoreboard and sink decode check
   * - ``tb/frltx_tb.f``
     - file list (RTL, SRAM models, testbench)

A run is chosen with ``+test=NAME``. ``+period_ns=P`` sets the core_clk
period, ``+seed=N`` changes the stimulus and ``+verbose`` reports every
super-block of a running swap. A run ends with ``BENCH PASS`` or with
``BENCH FAIL`` and the number of errors. A watchdog ends a run that hangs
with ``BENCH FAIL``.

2. Clocks and resets
====================

Every run toggles every clock at the period given in the following table.
dma_clk toggles on each core_clk rising edge, so its rising edges are aligned
with every second rising edge of core_clk.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period (ns)
     - Runs that change it
   * - core_clk
     - 0.74075
     - set by ``+period_ns``
   * - dma_clk
     - 1.4815
     - always twice core_clk
   * - phy_clk
     - 3.33334
     - ``three_lanes`` 13.33334, ``burst`` 3.33334 and 3.5 with a random
       stretch of each cycle, ``workload`` pauses it while it reads the
       counters
   * - bus_clk
     - 0.83334
     - none
   * - reg_clk
     - 10.0
     - none
   * - scan_clk
     - 5.0
     - ``scan`` pulses it by hand

Every run starts with all five resets low for 120 ns while every clock runs,
which is the specification's minimum length. Every later reset pulse is also
120 ns long. An edge of such a pulse that would fall on a clock edge is moved
7 ps later, so no edge of a reset falls on a clock edge. Inputs
change 0.1 ns after the rising edge of their clock, and outputs are sampled
at that time.

3. Reference and checks
=======================

3.1 Lane stream
---------------

The bench mirrors every table write that the loader accepts and every
register write that it issues. From these the reference builds each
super-block of all four lanes when the first PHY word of that super-block
arrives: the segments of the active sequence table, the marker, the rule
winner at each position with its kind check and the FEC_CORR limit, the
scrambler, the parity, the parity-side faults, the 16b/18b code and the 918
PHY words. It also gives the fault log records and the rule state (armed,
next occurrence, remaining count) after each super-block.

3.2 PHY scoreboard
------------------

Every valid PHY word of every active lane is compared with the reference. The
scoreboard also checks the following rules:

* all active lanes deliver a word in the same phy_clk cycles (R2);
* the data of a lane is 0 in a cycle without a word, and lane 3 never gives a
  word while ``CONTROL.four_lanes`` is clear;
* no word arrives while no sequence runs, and a stopped sequence has sent a
  whole number of super-blocks, exactly those that the reference built;
* after a running swap, each super-block is compared with both the old and the
  new table until the new one is seen, and the swap must be seen within four
  super-blocks;
* after ``phy_rst_n`` the stream resumes at a later word of the same stream,
  at most 16 words on, with no stale or repeated word (R7).

3.3 Sink view
-------------

Each complete super-block of each lane is also taken apart as a sink would
take it. The 16b/18b headers must be 01 or 10 and parity must be data. Each of
the four codewords of every block goes through the two-error decoder (R1). A
codeword hit by FEC_UNCORR must have syndromes S0 = S1 = S2 = 0 and S3 not 0
and must fail to decode. A codeword hit by FEC_CORR must be corrected, and any
other codeword must be clean. The corrected block is descrambled and compared
with the clean content, where only the positions changed by DATA, MARKER and
TRAINING rules may differ, by exactly their masks. The numbers of clean,
corrected and uncorrectable blocks and of wrong data, marker and training
characters are counted. In ``burst`` every lane must be hit at the same
positions.

3.4 Register and load ports
---------------------------

``csr_ack`` may rise only with ``csr_req`` set and may fall only after
``csr_req`` has been cleared, ``csr_rdata`` must be 0 after a write, and every
request must be acknowledged within 300 reg_clk cycles. A beat is held stable
until ``axis_tready`` takes it. From the fourth edge of a clock after a reset
falls until the third edge after it rises, ``axis_tready``, ``csr_ack`` and
``phy_tx_valid`` must be 0 where that reset is behind the port. Control
outputs must never be unknown after the first reset.

Every output is driven by a register on the rising edge of its clock, so in
functional mode no output may change at a falling edge. A request that is
still held when ``core_rst_n`` ends must be acknowledged again.

3.5 Fault log
-------------

The fault log is checked while the sequence is stopped. The bench swaps the
logs, checks STATUS, LOG_STATUS and LOG_DROPPED, and compares the records of
the new read side, read through the window, with the records that the
reference gave since the previous swap. A full log is read at every third
record. Both words of the record after the last one must read 0.

The reference does not follow a swap during traffic. The interface
description leaves open only the log of the block that the PHY is delivering
when ``csr_req`` of the swap write is set, and places every other block by
the time its words are delivered. The bench keeps the time of the phy_clk
edge that delivered each PHY word since the start and the time at which it
set ``csr_req``. After a swap in traffic the records of the logs together
must equal the records of the reference in order, and every change from one
log to the next must fall between two blocks. The last block on the read
side must have had its first PHY word delivered no later than the request,
and the first block in the filling log its last PHY word no earlier. The run
prints which log took the block that was being delivered, which is not
checked.

To bring a swap close to the end of a block, the bench holds phy_clk when
the PHY has delivered all but 24 words of the block, so every lane stands
still shortly before its end. It lets phy_clk go a set number of core_clk
cycles after a reg_clk edge, and the swap request is taken on the fourth
reg_clk edge after it, 54 core cycles later. Each step of the delay thus
moves the end of the block by one core cycle against the swap. The twelve
delays of ``log`` were measured on the RTL to put the swap from seven core
cycles after the records of the block are posted to four cycles before.
Three of them fall while the records of the four lanes are still being
written in lane order. The PHY is still delivering that block when
``csr_req`` is set, so these swaps fall in the open case of the interface
description. The block stays on the read side with the first seven delays
and goes to the filling log with the last five. The last block on each read
side is read back at once, because the next swap clears that log.

3.6 Capture bus
---------------

Random data enters the capture bus in every bus_clk cycle, and
``cap_out_data`` and ``cap_out_ecc`` must equal the input of exactly three
cycles before. From the fourth edge after ``bus_rst_n`` falls they must be 0.
After the reset they must stay 0 until the delayed input appears, within 12
cycles, and never show a value from before the reset.

4. Runs
=======

The runs, what each one drives and checks, and the review findings that each
one covers are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 40 36 12

   * - Run
     - Drives
     - Checks
     - Findings
   * - ``workload``
     - Four lanes at 12 Gbit/s, a fault in every block of every lane (DATA,
       FEC_CORR, FEC_UNCORR, burst DATA, MARKER, TRAINING), at least five
       super-blocks
     - every PHY word, an applied rule in every lane block, rule state after
       the stop, counters read while phy_clk is paused, both figures of
       section 5
     - R3, R5
   * - ``model``
     - The beats and register writes of the reference model's scenario
     - the first 2000 words of every lane against the model's files, and the
       bench reference against the same files
     - R1, S4
   * - ``decode``
     - Every rule kind, kinds 0 and 6, a rule whose kind does not fit, a
       FEC_CORR burst past the two-byte limit, adjacent positions with
       different rules, period, repeat and first super-block, six one-pair
       segments back to back before the return to entry 0, a fault-log swap
       in traffic, a MARKER rule with period 1 whose first occurrence goes
       to a lower rule and which then takes the marker of every later
       super-block, a DATA rule with period 0 and a repeat count of 3
     - sink decode of every block, each outcome and each class of wrong
       character seen at least once, rule state, fault log records parted
       between the two logs at a block boundary and placed against the swap
       request, the marker in the first position after each occurrence, the
       one occurrence of the period-0 rule at the sink on its two lanes and
       its remaining count of 2 after it
     - R1, R5
   * - ``burst``
     - Burst rules of up to 31 positions on all lanes, two sequences with
       phy_clk at 3.33334 ns and 3.5 ns stretched at random in every cycle
     - lockstep, identical hit positions on every lane, sink decode
     - R2
   * - ``log``
     - Every rule on every lane in every block, with its own burst, mask and
       repeat count, half of the rules in every second super-block and every
       fifth one disarmed after three occurrences, 18 or more super-blocks,
       then a second sequence with twelve fault-log swaps timed against
       block ends (section 3.5)
     - full log with 256 records, LOG_STATUS, LOG_DROPPED, records through the
       window, both log swaps, rule state after the stop, no lost PHY word,
       the read side after each timed swap, no block split between two
       logs, and the log of every block but the one that is being delivered
       at the swap request
     - R10
   * - ``loads``
     - Loads with 40% tvalid gaps, swap while stopped, pattern, packet and
       sequence loads during traffic, a sequence frame right after a running
       swap, a second running swap
     - swap at once while stopped, no sequence data beat while
       ``swap_pending``, both swaps in the stream
     - R11, S4
   * - ``resets``
     - ``dma_rst_n`` in a frame, ``reg_rst_n`` in a read, ``bus_rst_n``,
       ``phy_rst_n`` and ``core_rst_n`` in a frame, each alone in traffic,
       with a register read, a frame and capture data in the first cycle
       after each
     - ports idle in reset, registers kept over ``reg_rst_n``, PHY resume
       point, discarded frame after ``core_rst_n`` and use of the next header,
       registers, counters and log cleared by ``core_rst_n``
     - R7, S2
   * - ``reset_min``
     - 120 ns resets swept over each reg_clk cycle of a register write,
       each phy_clk cycle of running traffic, the first PHY words, each
       dma_clk cycle of a table frame, and all five resets together, and
       ``core_rst_n`` during a read whose request is held on
     - outcome of the interrupted write, second acknowledge of the held
       read, PHY resume point, no table word written out of place, a clean
       sequence afterwards
     - R7, S1
   * - ``three_lanes``
     - Three lanes with phy_clk at 75 MHz, a fault-log swap before the start
     - lane 3 silent, LANE_CHARS, fault log without lane 3, written to and
       read from the second log SRAM
     - R2
   * - ``capture``
     - Random capture data and a ``bus_rst_n`` pulse
     - three-cycle latency, reset behaviour
     -
   * - ``registers``
     - Every register, unmapped addresses, every rule armed and then disarmed
       with a random word and its complement, words 1 to 3 rewritten after
       each, words 4 to 7 of rules 0, 1, 2, 17, the last two rules and rule
       63, a short sequence
     - reset values of every rule, every rule bit at both values, rule state
       kept over writes of words 1 to 3, every rule cleared by ``core_rst_n``,
       read-only and write-only behaviour, reserved bits, STATUS, SUPERBLOCK
       and counters, counter clear
     -
   * - ``scan``
     - ``test_mode`` with the functional clocks stopped, scan_clk pulses,
       ``scan_en``
     - capture bus moved by scan_clk alone, ``bus_rst_n`` held off, scan_out
       0, normal function after leaving test_mode
     - R9

``reset_min`` is meant to run also from a random start state, which the
simulator gives (``+verilator+rand+reset+2`` in Verilator; tools/ names the
four-state simulator's option).

5. Figures
==========

``workload`` prints two figures, which sign-off reads as goals. The
measurement of each is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Measurement
   * - ``lane_chars_per_kcycle``
     - The counters are cleared in steady traffic. One super-block later
       phy_clk is paused, so every lane holds and the counters stand still,
       and LANE_CHARS_0 to 3 and ACTIVE_CYCLES are read. The figure is the
       smallest LANE_CHARS times 1000 divided by ACTIVE_CYCLES, rounded.
   * - ``phy_words_per_kcycle``
     - Valid words of each lane are counted in consecutive windows of 1000
       phy_clk cycles, from 200 words after the start until the third
       super-block. The figure is the smallest count.

6. Running
==========

The testbench runs in Verilator and in the four-state simulator, from the
root of the repository, one process per run::

   verilator --binary --timing --timescale 1ns/1ps --top-module frltx_tb -f tb/frltx_tb.f
   obj_dir/Vfrltx_tb +test=workload +period_ns=0.74075

The four-state simulator's command and the cell model of the clock gate are
described in tools/. The twelve runs take about 10 seconds together in
Verilator at its default optimization, and the build about one minute.

The four-state reset check (``make reset-x``) simulates the block through its
reset at the slowest and the fastest phy_clk. No control output may be
unknown after the reset. Every clock gate must pass the clock in the last
20 ns of the reset, except the SRAM gates, which have no reset override, and
must be closed with a known latch afterwards. A probe is bound into every
clock gate cell that the run compiles, whatever its drive and Vt, and the
check fails unless the probed gates are the clock gate wrappers of the RTL or
the clock gate instances of the netlist, one for one.

The targets of the reset check are given in the following table. Each run
takes a few seconds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Run
   * - ``reset-x``
     - RTL
   * - ``reset-x-negative``
     - RTL with the 256x34 SRAM gates held open, which must fail
   * - ``reset-x-gate``
     - routed netlist, on the kit's cell models with LVT and SLVT copies
   * - ``reset-x-gate-negative``
     - routed netlist with the resized gate of re-encode buffer 2 tied open,
       which must fail

7. Limits
=========

7.1 Behaviour not checked
-------------------------

The following behaviour is not checked:

* the word that a lane sends when a table write and a lane read of the same
  word meet, which the specification leaves free (``load_traffic`` writes the
  words being sent with their own contents, and other loads use other
  words);
* the scrambler reload when a MARKER rule changes an SRM in a super-block
  after the first, since every run stays below super-block 8 and the
  reference reloads by position;
* which of the two logs takes the block that the PHY is delivering when a
  fault-log swap is requested, which the interface description leaves open;
* scan chains, which exist only in the netlist;
* a swap command while a sequence frame is in progress (the swap waits for
  the end of a frame whose data has started, and holds a frame whose data has
  not).

7.2 Surviving mutants
---------------------

With the default draw of sign-off, the runs catch 28 of 30 mutants over all
modules and 17 of 20 in control logic. The survivors are listed in the
following table. None of them can change an output under any sequence of
port inputs that the interface description allows, but each is too deep in
the design for the equivalence proof to finish.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Reason it cannot be caught
   * - ``position_valid`` of rule group 0 stuck at 1 (frltx_rule_bank.sv)
     - The register is read only while the lanes are held, and it differs
       only in the first slot after a start, before the slot counter is
       valid. A compare may then match, but that slot carries no character
       into stage C, so nothing is merged or logged, and no occurrence ends
       because ``position_last`` stays 0.
   * - Seed of lane 1 with bit 9 inverted in the key at a reload
       (frltx_scrambler.sv)
     - The key is only taken at a reload on the marker position, which
       always holds a control character and is sent unscrambled. The state
       after the reload comes from the unchanged SEED_NEXT.
   * - ``run`` stuck at 1 in the return from STATE_STARTING to
       STATE_STOPPED (frltx_sequencer.sv)
     - The sequencer leaves STATE_STARTING four core cycles after the
       start. Clearing ``CONTROL.run`` takes a second register write, which
       reaches the core a full handshake, several reg_clk cycles, later.
   * - ``write_now`` inverted as the load enable of ``buf_wr_addr`` in lane
       assembler 2 (frltx_lane_assembler.sv)
     - Before a write cycle, stage S2 holds either the same odd position or
       the even position before it, so the register loaded one cycle earlier
       already holds the same word address when ``buf_wr_en`` is set.
   * - ``in_valid`` stuck at 1 in the gearbox output of lane 3
       (frltx_gearbox.sv)
     - Within a super-block the gearbox receives a code in every cycle in
       which it moves, and its fill level is 0 at every super-block boundary
       and after every reset, so a cycle without a code never finds 22 or
       more bits waiting.

The SRAM clock gates give mutants of the same kind: a gate held open clocks
its SRAM on cycles in which ``ce_in`` is low, where the SRAM does nothing, so
only the power changes. The default draw takes none of them, and its
survivors are the five above. ``make check-sram-gates`` finds such a gate on
the sign-off's workload instead, by comparing each gate's open share with
the duty of its chip enable.

A second draw (``--seed 2``) gives 30 of 30 and 18 of 20 on the RTL of
release 1.2, as on that of release 1.1. Both survivors hold a register clock
gate open, lane 1's and, through its reset override, that of rule 0, which
costs only power. On the RTL of release 1.1 two control mutants of this
draw were caught by one case each. The timed swaps of ``log`` caught
the one that moves the record of lane 3 to the new log when the swap comes
while the records of a block are still being written, and ``decode``
caught the one that disarms rule 15 in the compare for the first position
after one of its occurrences.

7.3 Code not reached
--------------------

All runs together reach 99% of the RTL lines and branches. The two branches
that no run reaches are given in the following table. Neither can be reached
from the ports, so sign-off lists them as exclusions.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Branch
     - Reason
   * - frltx_sequencer.sv, ``if (!run)`` in STATE_STARTING
     - The same case as the third surviving mutant above.
   * - frltx_sequencer.sv, ``else if (segment_step & segment_done)`` that
       clears ``segment_valid``
     - A segment ends with no entry waiting only if the prefetch falls
       behind. It fetches one entry every two cycles, and the shortest
       segment (one pair) takes two positions, so at least one entry is
       always waiting. ``decode`` sends six one-pair segments back to back.

8. Release 1.3
==============

Release 1.3 (design revision 1) adds ``CONTROL.rearm`` as an ECO. Its
testbench was kept as a patch to that of release 1.2, which make applied
with the RTL patch to a copy of the sources. From release 2.0 on, the
patches of releases 1.3 and 1.4 are part of ``tb/``. Every run of
release 1.2 is kept. Two of its checks change with the revision, as given in
the following table, and no check is removed or loosened.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - Release 1.2
     - Release 1.3
   * - every run, after the first reset
     - ``CONFIG[31:12]`` reads 0
     - ``CONFIG[31:16]`` reads 0 and ``CONFIG[15:12]`` reads 1
   * - ``registers``
     - ``CONTROL`` reads 0x0 after a write of 0xFFFF_FFFC
     - ``CONTROL`` reads 0x4, because bit 2 is now ``rearm``

The bench mirrors ``rearm`` in its reference. A start with ``rearm`` set
arms every rule below ``RULE_COUNT`` as a write of its word 0 does. The
scoreboard also follows a start made while the lanes stop. It takes the new
run at the first super-block boundary whose first PHY word matches the new
run and not the old one, and a word that matches both or neither is an
error.

8.1 Re-arm cases
----------------

After its own checks, ``registers`` pulses ``core_rst_n`` alone and runs the
re-arm cases in the same simulation, so that sign-off keeps its twelve runs.
``+test=rearm`` runs the same cases alone. Rule 0 is disarmed by its count
and rule 1 by a period of 0, rule 2 is disabled with words 1 and 2 changed
after its word 0, rule 3 stays armed, and the last rule starts in
super-block 1. Rules ``RULE_COUNT`` and 63 are written with all ones. The
cases and their checks are given in the following table. Throughout, every
PHY word and every decoded block is compared with the reference, and words 4
and 5 of the rules are read back after each case.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Checks
   * - ``rearm`` written while stopped
     - reads back, reset value 0
   * - start with ``rearm`` clear
     - words 4 and 5 as the last run left them, no fault of rules 0, 1
       and 3 in super-block 0
   * - ``rearm`` set while running
     - reads back, nothing changes in the run
   * - ``run`` and ``rearm`` set together
     - every rule armed afresh at once, rules 0, 1 and 3 fault super-block 0,
       the last rule super-block 1, the disabled rule nothing
   * - start while stopping, ``rearm`` set or clear
     - the new run re-armed, or not
   * - ``rearm`` cleared while a start waits for the lanes
     - no re-arm
   * - start taken back by a stop while stopping
     - no start, no PHY word, STATUS stopped, CONTROL 0x6, rules unchanged
   * - ``run`` cleared and set again with ``rearm`` set, early in a
       super-block of a run in which rule 0 has run out its count
     - no start: STATUS reads running and SUPERBLOCK counts on through the
       next super-block, words 4 and 5 of rules 0, 1, 2 and the last are
       unchanged, and the PHY stream goes on as one run
   * - ``phy_rst_n``, ``dma_rst_n``, ``bus_rst_n`` and ``reg_rst_n`` alone,
       with a start in the first cycle after
     - ``rearm`` kept and the start re-arms. In traffic, each of the last
       three is followed at once by a rule write, and CONTROL still reads 0x7
   * - ``core_rst_n`` alone, with a rule write in the first cycle after
     - CONTROL reads 0x2, every rule 0 but the written word
   * - rules ``RULE_COUNT`` and 63
     - all eight words read 0 between the cases

8.2 Rule writes at the re-arm edge
----------------------------------

``+test=rearm_edges`` places rule-word writes on the core_clk edges around
the re-arm edge, which the specification defines as the third edge after
the start edge. The run holds phy_clk 24 words before the end of a
one-super-block run and posts a start with ``rearm`` set, so that the start
waits for the lanes. It then lets phy_clk go a set number of core_clk edges
after a reg_clk edge that lies 0.3 ns after a core_clk edge, and sends the
rule write 42 reg_clk cycles after that edge. Each step of the delay thus
moves the start by one core cycle against the write. The delay at which the
new ``repeat`` is first taken is found from the ports alone by a binary
search over delays 1 to 64. Writes of words 0 to 3 follow at the delays
around it.

Which column of the specification's table applies to a trial is taken from
a probe (``tb/frltx_tb_probe.sv``) that is bound to three modules of the
design. It gives the edge that sets ``STATUS.running``, the address and data
that the rule bank samples with its write enable, and the write edge, at
which the configuration registers of a rule change. Each trial must see
exactly one start, one rule write of the expected word and one change of
configuration after it. The reference then applies the write before or
after the re-arm, and words 4 and 5 (words 0 to 2) or the first
super-block's mask (word 3) must agree with it. Each word 3 trial writes a
mask that differs from the last, so that its write edge shows. Every
outcome must also agree with the delay that the search found. The run fails
unless each of words 0 to 3 has been written on the edge before, on and
after the re-arm edge. Its results on the patched RTL are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Delay
     - Write edge
     - Word 1 and 2
     - Words 0 and 3
   * - 35
     - one before the re-arm edge
     - new value taken
     - as the reference
   * - 34
     - the re-arm edge
     - old value taken
     - as the reference
   * - 33
     - one after the re-arm edge
     - old value taken
     - as the reference

On the patched RTL a rule changes its configuration one edge after the bank
samples the write. The run prints this number of edges for each trial.

The probe reads internal signals, which the sign-off bench and a netlist do
not have, so ``rearm_edges`` is left out of the runs that sign-off lists
and fails at once where the probe is not compiled in. ``make
bench-edges`` runs it with the file list that names the probe. The internal signals only
choose the column of the table, and every expected value comes from the
reference. The start edge is taken from the register that drives
``STATUS.running``, so the column still rests on that register being the
one that the specification names.

8.3 Not covered
---------------

The following behaviour is not checked by the testbench of release 1.3.
The testbench of release 1.4 checks the first three items and the start in
the first cycle after ``core_rst_n`` (section 9.5).

* the new ``period`` and the counting of a new ``repeat`` after a write on or
  after the re-arm edge, which a one-super-block run does not show, and the
  new ``mask`` beyond super-block 0;
* a write of ``CONTROL.rearm`` that reaches the core on the start edge or
  the edge after it, since every such write in the runs comes many cycles
  away from a start;
* a stop cancelled late in the write pass's super-block, since the case
  sets ``run`` again within the first quarter of the super-block on the PHY;
* ``rearm_edges`` at another core_clk period, where the change of outcome can
  leave the delays searched;
* the rule state right after a start at a slower phy_clk, because it is read
  back within about 1.5 us of the start;
* rule numbers above ``RULE_COUNT`` other than ``RULE_COUNT`` and 63, and a
  start in the first cycle after ``core_rst_n``.

8.4 Sign-off figures
--------------------

The function group of the ECO's sign-off gives the figures in the following
table on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.2
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - lines and branches covered
     - 99.6% and 99.6%
     - 99% and 99%
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 17 of 20

The branches not reached are the two of section 7.3, and the five
surviving mutants are those of section 7.2. Two mutants of the draw act on
the re-arm. One holds the sequencer's re-arm pulse set and is caught by
``model``. The other holds at 1 a term of the branch in which one rule's
state strobe loads ``armed``, and is caught by ``registers``.

9. Release 1.4
==============

Release 1.4 (design revision 2) adds ``STATUS.rearmed`` as an ECO. Its
testbench was kept as a patch to that of release 1.3, which make applied
after the patches of release 1.3 to a copy of the sources. Every run of release 1.3 is kept. Two of its lines
change with the revision, as given in the following table, and no check is
removed or loosened.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - Release 1.3
     - Release 1.4
   * - every run, after the first reset
     - ``CONFIG[15:12]`` reads 1
     - ``CONFIG[15:12]`` reads 2
   * - ``registers`` (re-arm cases)
     - ``CONFIG`` reads revision 1, 4 lanes and ``RULE_COUNT``
     - ``CONFIG`` reads revision 2, 4 lanes and ``RULE_COUNT``

Three checks of release 1.3 compare the whole STATUS word, and expect bit 6
to be 0: the reset value in ``registers``, the value after each
``core_rst_n`` of ``reset_min``, and the value after a stop while stopping
in the re-arm cases. Revision 2 also reads 0 there, because the core reset
clears ``rearmed`` and the start before the stop while stopping does not
re-arm, so these lines stay as they are.

The scoreboard keeps the expected ``rearmed`` and checks bit 6 of every
STATUS read of every run, so each run that starts the sequence checks it
while running and once stopped. A start from the stopped state sets the
expected value at its CONTROL write, and every read requested after the
acknowledge of that write must give it. A start made while the lanes stop
sets it when the scoreboard takes the first PHY word of the new run, which
comes more than 510 core cycles after the start edge. A read requested
before then may give the value of the previous start, and also that of the
new one if it finds ``running`` set. A read that finds ``running`` clear must
give the previous value. ``core_rst_n`` clears the expected value, and no
other reset, stop, cancelled stop, swap or ``rearm`` write changes it.

Where a CONTROL write changes ``rearm`` while a start waits for the lanes,
the scoreboard builds the first super-block of the new run both with and
without the re-arm. Exactly one of them, or the old run, must match the first
PHY word, and the expected ``rearmed`` is then the value of the run that
matched. With one new run alone, this is the match of release 1.3.

9.1 Cases of rearmed
--------------------

After the re-arm cases, ``registers`` pulses ``core_rst_n`` alone and runs
the cases of ``rearmed`` in the same simulation. ``+test=rearmed`` runs the
same cases alone. Rule 0 (MARKER, period 0) takes the marker of super-block
0 once, so every re-arm shows in the first PHY word of a run. Rule 1 is
disabled and shows every re-arm in its words 4 and 5. Rules 2 to 5
(FEC_CORR, one byte a codeword) have their first occurrence in super-block
1. The cases and their checks are given in the following table. Throughout,
every PHY word and every decoded block is compared with the reference.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Checks
   * - ``core_rst_n`` alone
     - STATUS reads stopped with ``rearmed`` 0
   * - start with ``rearm`` clear
     - the first read after the write gives ``running`` 1 and ``rearmed`` 0
   * - stop cancelled late in the write pass's super-block, with ``rearm``
       set (section 9.2)
     - no start: ``rearmed`` stays 0, the lanes stand still over both
       writes, STATUS reads running and SUPERBLOCK counts on, the stream
       goes on as one run, words 4 and 5 of rules 0 and 1 are unchanged
   * - two stops with phy_clk held, a start between them, two swaps while
       stopped
     - each run ends in the super-block that section 9.2 gives, ``rearmed``
       stays 0
   * - start with ``rearm`` set, then words 1 to 3 of rules 2 to 5 written
       after the first PHY word (section 9.3)
     - the first read after the write gives 1, the rules fault as re-armed
       with the old ``first_sb`` and ``repeat`` and the new ``period``,
       ``repeat`` and ``mask``, words 4 and 5 of every rule after the stop
   * - ``rearm`` cleared while running, then ``phy_rst_n``, ``dma_rst_n``,
       ``bus_rst_n`` and ``reg_rst_n`` alone in traffic
     - ``rearmed`` 1, read in the first cycle after each reset
   * - stop, ``rearm`` cleared and set while stopped, the same four resets
       alone
     - ``rearmed`` 1, read in the first cycle after each reset
   * - 25 starts while the lanes stop, with a timed ``rearm`` write or
       STATUS read (section 9.4)
     - ``rearmed`` agrees with the first super-block and with words 4 and 5
       of rule 1, one change of outcome over the delays, the reads around
       the start
   * - ``core_rst_n`` alone after a re-armed run
     - ``rearmed`` 1 before, 0 in the first read after the reset
   * - ``core_rst_n`` alone, and a start with ``rearm`` set in the first
       cycle after it, from table 0, which the sequence was loaded into
       before the reset
     - ``rearmed`` 1 at once and after the stop

9.2 Stop cancelled late
-----------------------

The late stop is placed with phy_clk held, so every lane stands still while
``run`` is cleared and set again, which ACTIVE_CYCLES read before and after
the two writes confirms. The hold comes after PHY word 664 of super-block 1.
Two plain stops place it. A stop made with phy_clk held after word 664 of
super-block 3 must end the run with super-block 3, and one made after word
676 of super-block 1 of the next run must end it with super-block 2. At word
664 the write pass therefore stands in the last 12 PHY words (27 characters)
of its super-block. Further stops, made once outside the runs, put the end
of the write pass's super-block between words 672 and 673, so the two stops
of the run lie 8 words before it and 3 words after it.

9.3 Rule words after the re-arm
-------------------------------

A write of words 1 to 3 made long after the re-arm edge acts as one in the
column of the edge after it (specification, section 5.5). The run re-armed
in section 9.1 writes them once its first PHY word has arrived and checks
that the reference holds each outcome, which the scoreboard compares with
the stream. The rules and the super-blocks that show the outcome are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Rule
     - Write after the re-arm
     - Outcome checked
   * - 2
     - ``period`` 2 to 1, ``first_sb`` 1 to 3
     - faults in super-blocks 1 and 2, so the old ``first_sb`` and the new
       ``period`` apply
   * - 3
     - ``repeat`` 0 to 2
     - a fault in super-block 3, so the count loaded as 0 wraps and does not
       disarm the rule
   * - 4
     - ``repeat`` 3 to 0, after a run that disarmed the rule
     - a fault in super-block 4 and a remaining count of 3 after the stop
   * - 5
     - ``mask`` changed
     - the new mask from super-block 1 on

``rearm_edges`` also writes words 1 and 2 on the re-arm edge, as the probe
finds it, and lets each run go on for five super-blocks. The rule then has
an occurrence in every super-block from 1 on. After ``repeat`` 0 to 2, it
still faults super-block 3 and reads a remaining count of 65532. After
``period`` 2 to 1 and ``first_sb`` 1 to 3, it faults super-blocks 1 and 2.
This run stays outside sign-off, as in section 8.2, and ``make bench-edges``
starts it.

9.4 Starts while stopping
-------------------------

Each trial stops the run of the last trial in its first super-block, posts
a start while phy_clk holds the lanes 24 words before its end, and lets
phy_clk go a set number of core_clk edges after a reg_clk edge that lies
0.3 ns after a core_clk edge, as ``rearm_edges`` does. The timed request
follows 42 reg_clk cycles after that edge, so each step of the delay moves
the start one core cycle later against it. Rule 1 takes new words 1 and 2
before every trial. In the first kind of trial, the start is posted with one
value of ``rearm`` and the timed request is a CONTROL write of the other.
The delay from which the start takes the written value is found from the
ports by a binary search over delays 1 to 64 with ``rearm`` set by the
write. ``rearm`` is then cleared by the write at the two delays on either
side of it. In the second kind, the start is posted with the value that
``rearmed`` does not hold, and the timed request is a STATUS read, at the
delays from 4 below to 8 above the change.

In every trial the run taken at the PHY, words 4 and 5 of rule 1 and
``rearmed`` read after the first PHY word must agree. Each write trial must
take the written value from the delay found on, and the old one before it.
By rising delay each read comes one core cycle earlier against the start.
The reads must give the new value with ``running`` set, then exactly one
read with ``running`` set and the old value, which is served at the edge
after the start edge, then six reads with ``running`` clear and the old
value, and then ``running`` set with the old value while the lanes still
stop. The results on the patched RTL are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Delay
     - Timed ``rearm`` write
     - Timed STATUS read
   * - 1, 32
     - set, not taken
     - ``running`` 1, new ``rearmed`` (at 32)
   * - 31, 33
     - cleared, not taken (at 33)
     - ``running`` 1, new ``rearmed``
   * - 34
     - set and cleared, not taken
     - ``running`` 1, old ``rearmed``
   * - 35, 36
     - set and cleared, taken
     - ``running`` 0, old ``rearmed``
   * - 37 to 40
     - set, taken (at 40)
     - ``running`` 0, old ``rearmed``
   * - 41 to 43
     - not tried
     - ``running`` 1, old ``rearmed``
   * - 48, 64
     - set, taken
     - not tried

The read at delay 34 is served at edge 1 of the start and the one at 35 at
the start edge. The start takes ``rearm`` as it stands after the start edge
(specification, section 5.6), so a write that is taken from delay 35 on
takes effect on the edge at which a read of the same timing is served. The
write trials at delays 35 and 34 therefore reach the core on the start edge
and on the edge after it, and those at 36 and 33 one edge further out.

9.5 Not covered
---------------

The testbench of release 1.4 checks the new ``period``, the counting of a
new ``repeat`` and the new ``mask`` after a write on or after the re-arm
edge, a ``rearm`` write on each core_clk edge around a start, a stop
cancelled late in the write pass's super-block and a start in the first
cycle after ``core_rst_n``. The following behaviour is not checked:

* the remaining items of section 8.3;
* writes on the re-arm edge in runs of more than one super-block outside
  ``rearm_edges``, which sign-off does not run;
* the STATUS reads and ``rearm`` writes of section 9.4 at another core_clk
  period or phy_clk rate, where the change of outcome can leave the delays
  tried;
* a STATUS read in the core cycles around a start from the stopped state,
  which a read requested after the acknowledge of the start write cannot
  reach, so that only the values after it are checked.

9.6 Sign-off figures
--------------------

The function group of the revision 2 sign-off gives the figures in the
following table on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.3
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - lines and branches covered
     - 99.6% and 99.6%
     - 99.6% and 99.6%
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 17 of 20
   * - simulated time of ``registers``
     - 414 us
     - 254 us

The branches not reached are the two of section 7.3, and the five
surviving mutants are those of section 7.2. One mutant of the draw acts on
the new logic. It holds a term of the register of ``rearmed`` at 1 and is
caught by ``registers``. A second draw (``--seed 2``) gives 30 of 30 and 18
of 20, with the two survivors of section 7.2's second draw, which hold a
register clock gate open. In Verilator ``registers`` takes 9 s to 12 s,
against 5.8 s for release 1.3, and the twelve runs take 16.5 s to 26 s
together as the load of the machine varies, within the 40 s that the design
description allows.

10. Speed grade 1500
====================

Release 2.0 runs core_clk at 1.5 GHz and dma_clk at 750 MHz. The testbench
of release 1.4 is the sources' own from release 2.0 on. ``design.json``
gives the bench the grade's periods (0.66667 ns and 1.33334 ns), so the
sign-off runs every run of the bench at the grade's clocks. The testbench's
own default period stays 0.74075 ns (section 2).

10.1 Runs at the grade's clocks
-------------------------------

``make bench-grade`` runs the workload and the crossing runs with
``+period_ns=0.66667``, so that core_clk runs at 1.5 GHz and dma_clk at
750 MHz, and requires ``BENCH PASS`` of each. The runs, what each crosses
and their result are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Crossings and resets
     - Result at 0.66667 ns
   * - ``workload``
     - PHY FIFO with phy_clk paused and resumed, rate windows; register
       port
     - pass, 1000 lane characters and 1000 PHY words per kcycle
   * - ``resets``
     - each reset alone in traffic, ``reg_rst_n`` in a read
     - pass
   * - ``reset_min``
     - ``phy_rst_n`` at each eighth of a phy_clk cycle, ``core_rst_n``
       around the first PHY words, ``reg_rst_n`` and ``core_rst_n`` at
       each reg_clk cycle of a write, ``dma_rst_n`` at each dma_clk cycle
       of a frame, all five together
     - pass
   * - ``three_lanes``
     - PHY FIFO at a 13.33 ns phy_clk
     - pass
   * - ``capture``
     - capture bus, ``bus_rst_n``
     - pass
   * - ``registers``
     - every register, the timed races of section 9.4
     - pass
   * - ``reset_read``
     - ``core_rst_n`` across the round trip of a register read
     - pass
   * - ``reset_frame``
     - ``core_rst_n`` at each dma_clk cycle of the last beat of a frame
     - pass

The other six runs of the sign-off bench pass at 0.66667 ns as well, in the
simulator and in Verilator.

10.2 Windows of the timed starts
--------------------------------

The timed starts of section 9.4 and of ``rearm_edges`` (section 8.2) meet a
request that reg_clk times with a start that core_clk times. The request is
raised on the reg_clk edge after its 42 cycles have run and taken by the
register port on the next one, so it reaches the core (42 + 2) reg_clk
periods after the aligned edge, plus a synchronizer and a register stage of
about three core cycles. The start follows the release of phy_clk by a
number of core cycles that hardly depends on the grade: the characters of
the 24 words of the lead, the block slot at whose end the lanes stop and the
6 cycles before a start. The delay d at which the two meet is therefore
estimated as::

   d = floor(44 T_reg / T_core) + 3 - (floor(24 x 40 / 18) + 510 + 6)

with T_reg = 10 ns. Each sweep spans ceil(2 T_reg / T_core) delays on either
side of d, and starts at delay 1 at the least. Before, both windows were
delays 1 to 64, which were set for 1.35 GHz and missed the change at
1.5 GHz. The windows and the delays found are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - core_clk period
     - Estimate d
     - Delays swept
     - Change found
   * - 0.74075 ns
     - 28
     - 1 to 54
     - 35
   * - 0.66667 ns
     - 93
     - 63 to 123
     - 94

Every check of the two runs is kept, and both pass at both periods, on both
products. The estimate is 7 cycles short at 1.35 GHz and 1 at 1.5 GHz,
because the start's latency has a part that phy_clk times (564 core cycles
at 1.35 GHz, 571 at 1.5 GHz). ``make bench-edges`` runs ``rearm_edges`` at
both periods on the base design and at 0.66667 ns on LP.

10.3 Not covered
----------------

* Gate-level runs with delays: the sign-off's gate runs take the netlists
  at the grade's clocks, and no run has delays.
* The timed starts at a core_clk period far from both grades, where the
  estimate of section 10.2 can miss by more than the span of the window.

11. Derivative LP
=================

The testbench serves both products. Its reference package sets
``LONG_PATTERNS`` from the define ``FRLTX_LP``, which also makes LP the
design's default, so the bench never sets a parameter of ``dut``. From it
follow the width of a pattern word in the shadow tables (64 or 128 bits),
the characters of a word (4 or 8), the pattern words of a data beat (2 or 1)
and the value of ``CONFIG[17:16]`` (0 or 1) that every run checks at its
start. The reference sends character c of a word from its bits
[16c+15:16c] and counts ``base`` and ``words`` in the product's words. Every
pattern frame of a run writes the same number of words on both products,
one beat a word on LP. On LP the ``model`` run reads the scenario in
``tests/cases/model_scenario_lp``, which the reference model writes for LP
(``make_scenario.py --long-patterns``), and the bench's reference agrees
with it word for word.

11.1 Runs of the pattern tables
-------------------------------

Five runs cover the changes of the specification's section 14 on both
products, at the base design's sizes where LP's do not apply. Each compares
every PHY word with the reference, as every run does. Each also walks the
table word by word, the address going from 255 to 0, and compares the
reference's clean characters of the segment with it. The runs are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Drives
     - Checks
   * - ``table_wrap``
     - One frame a lane from word 224 on, 64 words, so the loader wraps to
       word 0; a segment of words 240 to 255 and 0 to 23, and one of words
       255 and 0; faults on the characters on either side of the wrap
     - the walk of both segments, with at least two wraps in the first and
       one in the second, rule state after the stop
   * - ``table_loop``
     - All 256 words of every lane, a segment with ``words`` = 0 from word
       96, of two loops and 200 characters (4,296 characters on LP, 2,248 on
       the base design)
     - the walk, with two loops of 2,048 (1,024) characters and two wraps,
       rule state after the stop
   * - ``load_traffic``
     - Words 0 to 15 sent from the start, words 64 to 79 from super-block 2,
       block 1, position 249; the words being sent rewritten with their own
       contents about 33 times over a window of 1,000 phy_clk cycles; words 64 to
       79 written with new contents in the last 90 PHY words of
       super-block 1
     - 1,000 PHY words in the window, LANE_CHARS against ACTIVE_CYCLES over
       the loads, the new words sent from their first character, the walk
       of both segments
   * - ``fault_every``
     - Pattern segments of 1 to 32 words, one of them wrapping, and a short
       training segment, with a fault in every block of every lane at
       12 Gbit/s
     - every PHY word and sink decode, a record for every lane and block in
       the fault log, both figures of section 5 at least 1000
   * - ``product_field``
     - CONFIG read, written, and read in the first cycle after
       ``core_rst_n``; a one-word and a two-word segment
     - CONFIG with ``pattern_word`` of the product and the rest as in
       release 2.0, the walk with the word size that the field gives,
       three loops of the one-word segment

The design description allows twelve runs, and both list twelve, so the
five runs and the two of section 12 form an extra bench of each sign-off
configuration, which counts for coverage and mutants but not for the bench
check. ``make bench-lp`` runs all nineteen runs on LP with the simulator,
``make bench-base`` on the base design, and ``make bench-all`` both. Each
fails on any run whose last line is not ``BENCH PASS``.

11.2 Results
------------

Every run passes on both products at 0.66667 ns, in the simulator and in
Verilator, and ``rearm_edges`` passes on LP too. The simulated time of each
run in Verilator is given in the following table. It is the same on both
products.

.. list-table::
   :header-rows: 1
   :widths: 25 15 25 15

   * - Run
     - Time (us)
     - Run
     - Time (us)
   * - ``workload``
     - 22
     - ``three_lanes``
     - 17
   * - ``model``
     - 15
     - ``capture``
     - 2
   * - ``decode``
     - 34
     - ``registers``
     - 409
   * - ``burst``
     - 33
     - ``scan``
     - 0.9
   * - ``log``
     - 126
     - ``table_wrap``
     - 12
   * - ``loads``
     - 18
     - ``table_loop``
     - 13
   * - ``resets``
     - 19
     - ``load_traffic``
     - 16
   * - ``reset_min``
     - 47
     - ``fault_every``
     - 31
   * - ``product_field``
     - 9
     -
     -

The twelve runs of the design description take 20.6 s together in Verilator
on LP and 22.1 s on the base design, and the five others about 2.4 s.

The function group of LP's sign-off gives the figures in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - LP
   * - runs passed
     - 12 of 12, and 5 of 5 in the extra bench
   * - lines and branches covered
     - 99.6% and 99.6%
   * - mutants caught, all modules
     - 28 of 30
   * - mutants caught, control logic
     - 17 of 20

The lines and branches not reached are those of section 7.3, and the five
survivors are those of section 7.2. ``load_traffic`` was seen to fail on an
RTL copy whose table writes take the SRAM in a cycle of a lane read (the
words of super-block 1 wrong on both products).

11.3 Not covered
----------------

* The word that a lane sends when a table write with new contents meets a
  lane read of the same word, which the interface description leaves free.
* How soon a table write reaches a lane read of the same word, closer than
  the reference's super-block: the new words of ``load_traffic`` are written
  about 150 PHY words before the lanes first read them.

11.3 Known gaps
---------------

The testbench was locked again as it stood at LP's first full pass, and the
closure and release 2.1 changed nothing in it. Section 12 adds two runs. Two
gaps stay open:

* ``load_traffic`` loads words while a lane sends them, but writes each word
  with the contents that it already holds, so no run checks a write of new
  contents meeting a lane's read of the same word. The specification leaves
  the order of the two free, and a check would have to accept either word.
* The windows of the timed starts in ``registers`` and ``rearm_edges`` come
  from the core_clk and reg_clk periods (section 10.2), and assume the
  runs' phy_clk rate: at another phy_clk rate the start's latency moves and
  the window can miss the change of outcome.

12. Core reset at the crossings
===============================

Two runs place ``core_rst_n`` alone, for 120 ns, against a transfer that
crosses into core_clk: a register read in ``reset_read`` and the last beat of
a table frame in ``reset_frame``. Both run on both products and belong to the
extra bench of each sign-off configuration, with the runs of section 11.1.

12.1 Runs
---------

The runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Drives
     - Checks
   * - ``reset_read``
     - Reads of ID and CONFIG, with the fall of ``core_rst_n`` from 5.25 ns
       before ``csr_req`` rises to 84.75 ns after it, in steps of 0.5 ns (181
       steps a register, 362 trials). ``csr_ack`` rises 40 ns after the
       request and falls about 80 ns after it. The requester alternates from
       step to step between clearing ``csr_req`` at the acknowledge and
       holding it 6 cycles past it, in opposite order for the two registers,
       so each step is tried with both.
     - ``csr_rdata`` equals ID, or CONFIG of the product, in every reg_clk
       cycle with ``csr_ack`` set. Every read is acknowledged, and a request
       still held when ``core_rst_n`` rises is acknowledged again after it.
   * - ``reset_frame``
     - A packet frame for all lanes whose header is taken, then its last beat
       offered so that it can be taken on each dma_clk edge from 3 before to
       5 after the edge that precedes the fall of ``core_rst_n``, with the
       fall 0.3 ns and 1.0 ns after that edge (18 trials). A beat that is not
       taken is held over the reset. After the reset a new frame writes 8
       words of every packet table, and the sequence of table 1 sends them
       for one super-block.
     - Every PHY word against the reference, whose tables hold the new
       words. The first 16 characters of the reference's super-block are
       those of the new words, and the new words differ from the ones that
       they replace.

The interrupted frame of ``reset_frame`` writes packet words 200 to 203,
which no sequence sends, because a beat taken in the first edges after the
fall may or may not reach the tables.

12.2 Reach of the sweeps
------------------------

Each run fails unless its sweep reached the case that it was written for, as
seen at the ports. In ``reset_read`` each register must see ``csr_ack`` rise
while ``core_rst_n`` is low with each requester, and each requester must have
a request held over the reset and acknowledged after it. In ``reset_frame``
the last beat must be taken on each of the first three dma_clk edges after
the fall, on one of them with ``axis_tready`` falling on that edge, and at
least one last beat must be held over the reset. The third edge is the last
on which the specification lets the port take a beat. With the fall 0.3 ns
after a dma_clk edge, ``axis_tready`` already falls on the second edge.

12.3 Results
------------

Both runs pass on both products at 0.66667 ns, in the simulator and in
Verilator. The cases reached, which are the same on both products, are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - ``reset_read``
     - ``reset_frame``
   * - ``csr_ack`` rose in the reset, ID and CONFIG
     - 40 and 40 trials
     -
   * - request held over the reset and acknowledged after it, requester
       clearing at the acknowledge and holding on
     - 51 and 171 trials
     -
   * - last beat taken on edge 1, 2 and 3 after the fall
     -
     - 2, 2 and 1 trials
   * - last beat taken as ``axis_tready`` fell
     -
     - 2 trials
   * - last beat held over the reset
     -
     - 5 trials
   * - simulated time
     - 137 us
     - 76 us
   * - time in Verilator
     - 3.9 s
     - 2.2 s

12.4 Not covered
----------------

* Whether the data of a beat taken after ``core_rst_n`` falls reaches the
  tables, since the interrupted frame writes words that are not sent.
* The fall of ``core_rst_n`` against a chosen core_clk edge in
  ``reset_read``: the phase of core_clk against reg_clk drifts from trial to
  trial and is not swept.
* Writes across the reset, which ``reset_min`` places at each reg_clk cycle
  only, and a fall of ``core_rst_n`` within the 7 ps by which the bench
  moves a reset edge off a clock edge.
