# axis_tdata[0] and axis_tdata[1] exchange places on the west edge
s/^\(  PIN\|  END\) axis_tdata\[0\]$/\1 axis_tdata_swap/
s/^\(  PIN\|  END\) axis_tdata\[1\]$/\1 axis_tdata[0]/
s/^\(  PIN\|  END\) axis_tdata_swap$/\1 axis_tdata[1]/
