# =============================================================================
# other_outline.sed - moves the die of a placed layout off the frozen outline
# =============================================================================

# One row height taller and one site wider than the outline of RTL freeze
s/^DIEAREA ( 0 0 ) ( 231552 144720 ) ;/DIEAREA ( 0 0 ) ( 231606 144990 ) ;/
