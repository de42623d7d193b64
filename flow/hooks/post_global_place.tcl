# ============================================================================
# post_global_place.tcl: scan chains stitched on the placed flops
# ============================================================================

source [file join [file dirname [info script]] .. scan stitch_chains.tcl]
source [file join [file dirname [info script]] .. scan port_buffers.tcl]

# The stitching edits the netlist after the placer's last parasitics
# estimate, and the resizer refuses to buffer until they are estimated again.
estimate_parasitics -placement
buffer_scan_ports
delay_data_outputs

# Spare cells
source [file join [file dirname [info script]] spare_cells.tcl]

# Timing-driven placement adds buffers without supply connections.
global_connect
