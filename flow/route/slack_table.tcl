# ============================================================================
# slack_table.tcl: worst and total negative slack by corner and clock
# ============================================================================

proc write_slack_table {file_name title} {
    set report [open $file_name w]
    puts $report "$title (ps)"
    puts $report [format "  %-6s %-10s %10s %10s %10s %10s" corner clock setup_wns setup_tns hold_wns hold_tns]
    foreach corner {slow fast} {
        foreach clock {core_clk rxa_clk rxb_clk tx_clk} {
            set row [list $corner $clock]
            foreach delay {max min} {
                set worst ""
                set total 0.0
                foreach path [find_timing_paths -path_delay $delay -scenes $corner -path_group $clock \
                                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
                    set slack [get_property $path slack]
                    set total [expr {$total + $slack}]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                if {$worst eq ""} {
                    foreach path [find_timing_paths -path_delay $delay -scenes $corner -path_group $clock] {
                        set worst [get_property $path slack]
                    }
                }
                lappend row [format %.1f $worst] [format %.1f $total]
            }
            puts $report [format "  %-6s %-10s %10s %10s %10s %10s" {*}$row]
        }
    }
    close $report
}
