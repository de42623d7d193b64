# ============================================================================
# pre_detail_route.tcl: filler and decap cells ahead of the router
# ============================================================================

# Decap cells placed after routing can sit too close to its wires, so the
# rows are filled first. The fill step after routing then finds no gap.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
