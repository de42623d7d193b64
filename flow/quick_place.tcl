# ============================================================================
# quick_place.tcl: wirelength-driven global placement for the CI checks
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# No path is timed here, so only the slow corner's Liberty is read. Both
# corners gave the same database (run ci-02).
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(FLOORPLAN_ODB)
read_sdc $::env(FLOORPLAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Netlist as the flow's global placement takes it
set_dont_use $::env(DONT_USE_CELLS)
log_cmd remove_buffers
buffer_ports

# Placement
# Neither timing- nor routability-driven, so design repair adds no buffers
# and the placer makes no congestion passes. The density penalty may grow
# by 10% an iteration against the flow's 5%, which halves the iterations to
# the same 10% overflow for about 10% more wirelength (run ci-02). At 20% the
# placer diverged. The flow's first parasitics estimate is left out, since
# the hook below makes its own after stitching.
log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -force_center_initial_place \
    -min_phi_coef $::env(MIN_PLACE_STEP_COEF) \
    -max_phi_coef 1.1

# Scan chains and port buffers
log_cmd source $::env(POST_GLOBAL_PLACE_TCL)

log_cmd write_db $::env(PLACED_ODB)
