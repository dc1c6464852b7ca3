# axis_tdata[0] one M6 track further north
/^  PIN axis_tdata\[0\]$/,/^  END axis_tdata\[0\]$/s/RECT  0 64.256 0.069 64.288/RECT  0 64.32 0.069 64.352/
