# =============================================================================
# netlist_gate_open.sed - ties a resized re-encode buffer gate open
# =============================================================================

/^ *ICGx[2-8][A-Za-z0-9]*_ASAP7_75t_[A-Z]* \\u_reencode_buffer_2\.u_clock_gate\.u_icg /,/;$/s/\.ENA([^)]*)/.ENA(1'b1)/
