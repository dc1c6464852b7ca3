# The first setup line of the shift report loses its total
0,/^slack shift .* setup /s/ total .*$//
