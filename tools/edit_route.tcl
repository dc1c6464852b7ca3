# =============================================================================
# edit_route.tcl - laypnr's placement and routing of small edits on a routed
# layout, for the SRAM clock trim
# =============================================================================

# follow_edits places the changed cells and routes their nets with the
# router's incremental session, which its first call opens and
# global_route -end_incremental closes. With -detailed it also routes in
# detail and extracts.
proc edits_open {} {
    follow_edits
}

proc edits_route {bottom top rules} {
    return [follow_edits -detailed -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top] \
        -extract_args [list -ext_model_file $rules]]
}

proc edits_close {} {
    global_route -end_incremental
}
