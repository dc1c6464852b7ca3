# =============================================================================
# dead_reg_clock.sed - reg_clk held low behind its port buffer
# =============================================================================

# The port buffer becomes an AND gate with one input tied low, so the reg_clk
# tree still traces to its port but never pulses
s/BUFx12f_ASAP7_75t_L \(reg_clk_buffer[0-9]*\) (\.A(reg_clk),/AND2x2_ASAP7_75t_R \1 (.A(reg_clk), .B(1'b0),/
