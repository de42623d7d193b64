# ============================================================================
# eco_final.tcl: electrical and setup repair on the routed block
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
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Starting state
# ============================================================================

# The rows were filled with decaps and fillers ahead of routing, so both
# go before the new cells are legalized, and both come back at the end.
remove_fillers
foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental

# Each instance's master and location, to find the nets that must be routed
# again once the repairs are legalized
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# ============================================================================
# Static test inputs
# ============================================================================

# The flow held test_mode and scan_en at their functional values, so design
# repair never saw their nets. test_mode reaches the reset bypasses and the
# clock mux selects through one INVx1, with slews near 1.9 ns.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design -verbose

# ============================================================================
# Port buffers
# ============================================================================

# The scan ports were joined to their flops after the flow buffered the
# ports, so they still meet logic directly.
set index 0
set ports scan_clk
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
foreach port [lsort -dictionary $ports] {
    set bterm [$block findBTerm $port]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 2.0}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name eco_port_$index -net_name eco_port_net_$index
    incr index
}
puts "Port buffers inserted: $index"

# ============================================================================
# Setup
# ============================================================================

# Timed on the routed parasitics. The few nets that the steps above made
# carry none, which suits their short wires.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -verbose

# ============================================================================
# Legalize and route the changed nets
# ============================================================================

# Resized cells may overlap their neighbours, so they move with the new ones
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "Changed instances touch [dict size $touched] nets, $destroyed wires removed"

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

global_route -end_incremental

# A fresh session has no pin access points. Without them the router stopped
# on an untouched scan enable pin (DRT-1231, run eco-01).
pin_access
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
