# ============================================================================
# eco_vt.tcl: setup repair by threshold voltage swaps only
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}

set block [ord::get_db_block]

# OpenSTA passes no rising edge through an ICG whose ENA is tied high, so
# the transmit regions would go untimed here. Sign-off times them.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [[$inst findITerm ENA] getNet]
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set_logic_dc [get_pins [$inst getName]/ENA]
        }
    }
}

# ============================================================================
# Swaps
# ============================================================================

# An LVT cell has the RVT cell's outline and pins, so a swap leaves the
# routing and the extracted parasitics as they are. No other move is allowed.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A master swap marks the cell's nets for the global router, which crashes
# unless its incremental mode is open. It is never closed, so nothing is
# routed again.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp -verbose

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco_vt.tcl: new instance $name"
    }
    set old [dict get $before $name]
    set new [$inst getMaster]
    if {$old eq $new} {
        continue
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "eco_vt.tcl: $name changed outline from [$old getName] to [$new getName]"
    }
    incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco_vt.tcl: [expr {[dict size $before] - [llength [$block getInsts]]}] instances removed"
}
puts "Cells swapped to another threshold voltage: $swapped"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
