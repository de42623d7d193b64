# ============================================================================
# final_timing.tcl: routed timing by corner and the layout picture
# ============================================================================

source [file join [file dirname [info script]] slack_table.tcl]

# The final report reads the SPEF once for both corners, which leaves
# fast-corner hold a few ps off. Each corner reads it again on its own.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

write_slack_table $::env(REPORTS_DIR)/6_timing.rpt "Slack after routing, extracted parasitics"

set paths $::env(REPORTS_DIR)/6_timing_paths.rpt
file delete -force $paths
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -path_delay $delay -scenes $corner -group_path_count 1 -fields {fanout cap slew} >> $paths
    }
}

# About 650 pixels across, for the README
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution 0.5 $::env(REPORTS_DIR)/6_layout.png
} false
