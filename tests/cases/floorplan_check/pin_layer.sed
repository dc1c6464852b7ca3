# =============================================================================
# pin_layer.sed - one north-edge pin of a placed layout on M5
# =============================================================================

# A capture-bus output on another vertical layer than the rest of its edge
/^    - cap_out_data\[6\] /,/FIXED/s/+ LAYER M7 (/+ LAYER M5 (/
