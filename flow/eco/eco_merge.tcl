# ============================================================================
# eco_merge.tcl: the routed ECO block from its spliced DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_spliced.def

set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_common.tcl]

# ============================================================================
# End checks
# ============================================================================

set unrouted [unrouted_nets $block]
set violations 0
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
if {[file readable $report]} {
    set channel [open $report r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "Signal nets:                [signal_net_count $block]"
puts "Nets without a wire:        [llength $unrouted] [lrange $unrouted 0 4]"
puts "Router DRC violations:      $violations"
if {[llength $unrouted] > 0 || $violations > 0} {
    error "the ECO route left [llength $unrouted] nets without a wire and $violations DRC violations"
}

# The DEF carries no dont_touch, so the spare gates and their tie nets get
# it back by the spare-cell hook's rule.
source [file join [file dirname [info script]] .. hooks spare_marks.tcl]
set marked [mark_spare_cells $block]
puts "Spare gates, tie cells and tie nets marked dont_touch again: $marked"

check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
