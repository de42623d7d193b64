# ============================================================================
# eco_timing.tcl: figures of one corner and mode for the ECO table
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set block [open_eco_session $::env(MODE_SDC_FILE) $::env(SPEF_FILE)]

# ============================================================================
# Figures
# ============================================================================

# Slack in ps, counts of endpoints and pins. Only one corner is loaded, so
# each figure is that corner's.
set figures [dict create]
dict set figures setup_wns_ps  [format %.2f [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
dict set figures setup_ws_ps   [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]
dict set figures setup_tns_ps  [format %.2f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
dict set figures setup_failing [sta::endpoint_violation_count max]
dict set figures hold_ws_ps    [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]
dict set figures hold_tns_ps   [format %.2f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
dict set figures hold_failing  [sta::endpoint_violation_count min]
dict set figures slew_pins     [sta::max_slew_violation_count]
dict set figures cap_pins      [sta::max_capacitance_violation_count]
dict set figures signal_nets   [signal_net_count $block]
dict set figures unrouted_nets [llength [unrouted_nets $block]]
dict set figures instances     [llength [$block getInsts]]
dict set figures logic_cells   [logic_cell_count $block]

set channel [open $::env(FIGURES_FILE) w]
dict for {key value} $figures {
    puts $channel [format "%-14s %s" $key $value]
    puts [format "%-14s %s" $key $value]
}
close $channel

set stem [file rootname $::env(FIGURES_FILE)]
report_checks -path_delay max -format full_clock_expanded -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > ${stem}_hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > ${stem}_electrical.rpt
