# ============================================================================
# report_place.tcl: slow-corner slack by unit and a placement picture
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc [file join [file dirname [info script]] constraints func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT_DIR)/place_slack.txt w]

# ============================================================================
# Slack by clock
# ============================================================================

puts $report "Worst setup slack at the slow corner, by capture clock (ps)"
foreach clock {core_clk rxa_clk rxb_clk tx_clk} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -path_group $clock] {
        set worst [format %.1f [get_property $path slack]]
    }
    puts $report [format "  %-10s %10s" $clock $worst]
}

# ============================================================================
# Failing endpoints by unit
# ============================================================================

# A unit is the first two levels of the endpoint's instance name, for
# example u_rx_path_a.u_correction. Flops that synthesis renamed count as top.
set units {}
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max 0.0]
foreach path $ends {
    set pin   [get_property $path endpoint]
    set name  [get_full_name $pin]
    set unit  [join [lrange [split [file dirname $name] .] 0 1] .]
    if {![string match u_* $unit]} {
        set unit [expr {[string first / $name] < 0 ? "(ports)" : "(top)"}]
    }
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack 0 0.0 [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
    }
    lassign [dict get $units $unit] worst count total start end
    if {$slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name $pin]
    }
    dict set units $unit [list $worst [expr {$count + 1}] [expr {$total + $slack}] $start $end]
}

puts $report ""
puts $report "Failing setup endpoints at the slow corner, by unit"
puts $report [format "  %-36s %9s %7s %11s" unit worst_ps count tns_ps]
set rows {}
dict for {unit values} $units {
    lappend rows [list $unit {*}$values]
}
foreach row [lsort -real -index 1 $rows] {
    lassign $row unit worst count total start end
    puts $report [format "  %-36s %9.1f %7d %11.1f" $unit $worst $count $total]
    puts $report "      from $start"
    puts $report "      to   $end"
}

puts $report ""
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} > $::env(REPORT_DIR)/place_paths.txt
close $report

# ============================================================================
# Picture
# ============================================================================

# Cells and memories only, at about 12 pixels a micron
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution 0.08 $::env(REPORT_DIR)/place.png
} false
