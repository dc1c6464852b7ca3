# =============================================================================
# other_outline_lp.sed - moves the die of a placed LP layout off its outline
# =============================================================================

# One row height taller and one site wider than LP's outline
s/^DIEAREA ( 0 0 ) ( 248832 155520 ) ;/DIEAREA ( 0 0 ) ( 248886 155790 ) ;/
