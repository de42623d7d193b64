# ============================================================================
# post_pdn.tcl: supply connectivity of the grid and the memories
# ============================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
