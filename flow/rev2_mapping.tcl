# =============================================================================
# rev2_mapping.tcl - revision 2 logic mapped onto release 1.3's spares
# =============================================================================

# Each row connects one pin: instance, pin and the net that it joins. A net
# named rev2_* is new. The pins of a spare leave its group's tie net, and a
# start pin leaves the net that it had. The integration notes derive each
# gate from the revision 2 RTL.

# -----------------------------------------------------------------------------
# STATUS.rearmed register, spare group control 5 beside the sequencer
# -----------------------------------------------------------------------------

# rearmed_d = ~rst & (rearm_start_d | rearmed & ~start), with
# start = pipe_run & ~pipe_run_q. The flop's QN carries ~rearmed, and the
# group's buffer drives it some 100 um to the register file.
set rev2_rearmed_flop spare_control_5_sdfhx1_0

set rev2_connections {
    spare_control_5_nor2x1_0  A    _2234_
    spare_control_5_nor2x1_0  B    net3241
    spare_control_5_nor2x1_0  Y    rev2_start

    spare_control_5_nor2x1_1  A    rev2_rearmed_n
    spare_control_5_nor2x1_1  B    rev2_start
    spare_control_5_nor2x1_1  Y    rev2_rearmed_kept

    spare_control_5_ao22x1_0  A1   net4751
    spare_control_5_ao22x1_0  A2   eco_net15607
    spare_control_5_ao22x1_0  B1   net4751
    spare_control_5_ao22x1_0  B2   rev2_rearmed_kept
    spare_control_5_ao22x1_0  Y    rev2_rearmed_d

    spare_control_5_sdfhx1_0  D    rev2_rearmed_d
    spare_control_5_sdfhx1_0  CLK  clknet_leaf_43__3212_
    spare_control_5_sdfhx1_0  SE   net6736
    spare_control_5_sdfhx1_0  SI   net11895
    spare_control_5_sdfhx1_0  QN   rev2_rearmed_n

    u_sequencer.pipe_run_q$_DFF_P_  SI  rev2_rearmed_n

    spare_control_5_bufx2_0   A    rev2_rearmed_n
    spare_control_5_bufx2_0   Y    rev2_rearmed_far
}

# -----------------------------------------------------------------------------
# Read data, spare group control 6 beside the register file's read mux
# -----------------------------------------------------------------------------

# Bit 6 of the local read data is low at the AND5 of its terms. Its last
# input, ~select[0] (ID bit 6), becomes ~(select[0] | select[4] & rearmed).
# CONFIG bit 12 leaves its AND4 by a second pin on the net of input C, and
# bit 13 takes ~select[1] into the AND of its terms through an AO22 whose
# second half stays on the tie net.
lappend rev2_connections {*}{
    spare_control_6_nor2x1_0  A    u_csr_regs._0001_
    spare_control_6_nor2x1_0  B    rev2_rearmed_far
    spare_control_6_nor2x1_0  Y    rev2_status_rearmed

    spare_control_6_nor2x1_1  A    u_csr_regs._0655_
    spare_control_6_nor2x1_1  B    rev2_status_rearmed
    spare_control_6_nor2x1_1  Y    rev2_local6_n

    u_csr_regs._1453_         E    rev2_local6_n

    u_csr_regs._1501__eco16103  D  u_csr_regs._0343_

    spare_control_6_ao22x1_0  A1   u_csr_regs._0351_
    spare_control_6_ao22x1_0  A2   u_csr_regs._0044_
    spare_control_6_ao22x1_0  Y    rev2_local13_n

    u_csr_regs._1506_         A3   rev2_local13_n
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The flop joins chain 3 between ack_q[3] of the table loader and pipe_run_q
# of the sequencer, behind the start's hold buffer of that hop. Its clock is
# the leaf of pipe_run_q.
set rev2_chain       3
set rev2_chain_after {u_table_loader.ack_q\[3\]$_DFF_P_}
