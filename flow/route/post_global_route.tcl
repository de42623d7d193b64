# ============================================================================
# post_global_route.tcl: timing and congestion picture at global route
# ============================================================================

source [file join [file dirname [info script]] slack_table.tcl]

write_slack_table $::env(REPORTS_DIR)/5_1_grt_timing.rpt "Slack at global route"

gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution 0.4 $::env(REPORTS_DIR)/5_1_grt_congestion.png
} false
