# ============================================================================
# eco_vt_pick.tcl: choose threshold voltage swaps at the slow corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set block [open_eco_session $::env(FUNC_SDC_FILE) $::env(SPEF_FILE)]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

report_worst_slack -max -digits 1
report_tns -digits 1

# This session only chooses. Its database is never written, so the global
# router's incremental mode, which the swaps' callbacks need, is left open.
global_route -start_incremental

# ============================================================================
# Slew
# ============================================================================

# A pin over its slew limit gets its driver's LVT twin where the driver is
# RVT. Nets that stay over go to the buffering step.

proc over_slew_pins {} {
    set report $::env(REPORTS_DIR)/eco_vt_slew.rpt
    report_check_types -max_slew -violators -digits 1 > $report
    set channel [open $report r]
    set pins {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}

set slew_swaps 0
foreach name [over_slew_pins] {
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {![regsub {_R$} $master _L twin] || [get_lib_cells -quiet */$twin] eq ""} {
            continue
        }
        replace_cell [$inst getName] $twin
        puts "Slew at $name: [$inst getName] from $master to $twin"
        incr slew_swaps
    }
}
puts "Drivers swapped for slew: $slew_swaps"
puts "Pins over their slew limit after the swaps: [llength [over_slew_pins]]"

# ============================================================================
# Setup
# ============================================================================

repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose

report_worst_slack -max -digits 1
report_tns -digits 1

# ============================================================================
# Swap list
# ============================================================================

set channel [open $::env(SWAP_FILE) w]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "new instance $name in a swap-only step"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
        puts $channel "$name\t$old\t$new"
        incr swapped
    }
}
close $channel
if {[llength [$block getInsts]] != [dict size $before]} {
    error "instances removed in a swap-only step"
}
puts "Swaps chosen: $swapped"
