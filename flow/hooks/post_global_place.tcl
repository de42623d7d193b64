# ============================================================================
# post_global_place.tcl: scan chains stitched on the placed flops
# ============================================================================

source [file join [file dirname [info script]] .. scan stitch_chains.tcl]

# Timing-driven placement adds buffers without supply connections.
global_connect
