# =============================================================================
# open_gate.sed - runs one SRAM's gated clock at the full rate
# =============================================================================

s/^\(set "::so::activity(u_reencode_buffer_0\.u_clock_gate\.u_icg\.GCLK)" \){[^}]*}/\1{2.70266e+09 0.5}/
s/^\(set "::so::activity(u_reencode_buffer_0\.u_macro\.clk)" \){[^}]*}/\1{2.70266e+09 0.5}/
