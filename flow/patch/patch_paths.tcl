# ============================================================================
# patch_paths.tcl: slack at the transmit gate enables, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. eco eco_common.tcl]
set block [open_eco_session $::env(MODE_SDC_FILE) $::env(SPEF_FILE)]

# The enable flops' D pins, and the crossing valid flops whose QN nets the
# patch taps
set channel [open $::env(FIGURES_FILE) w]
foreach pattern {u_gate_txa.enable* u_gate_txb.enable* u_cross_west.u_near.out_valid* u_cross_west.u_far.out_valid*
                 u_cross_east.u_near.out_valid* u_cross_east.u_far.out_valid*} {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set name [$inst getName]
        set pin  [get_pins $name/D]
        set line [format "%-44s setup %8.2f ps  hold %8.2f ps" $name/D \
            [expr {[get_property $pin slack_max] * 1.0}] [expr {[get_property $pin slack_min] * 1.0}]]
        puts $line
        puts $channel $line
        foreach path_delay {max min} {
            report_checks -path_delay $path_delay -to $pin -format full_clock_expanded -digits 1 \
                >> [file rootname $::env(FIGURES_FILE)].rpt
        }
    }
}
close $channel
