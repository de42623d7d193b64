# ============================================================================
# port_buffers.tcl: scan port buffers and test-mode hold delays
# ============================================================================

proc sole_load {net} {
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $loads] != 1} {
        error "[$net getName] has [llength $loads] loads, expected one"
    }
    return [lindex $loads 0]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ============================================================================
# Scan ports
# ============================================================================

# The chains join the scan ports after the flow has buffered its ports, so
# scan_clk and every scan_in get a buffer here. Design repair never sees
# scan_clk, which the functional constraints hold at 0, so its buffer is an
# LVT BUFx12f sized for the four clock muxes across the die (a BUFx4 left
# 362 ps at the far mux in route-03). In shift the first flop of a
# chain clocks up to 96 ps (slow) and 66 ps (fast) after the tester's strobe
# (run route-01), so three HB4xp67, about 110 ps at the fast corner, go
# ahead of its SI pin.
proc buffer_scan_ports {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set ports scan_clk
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }

    set index 0
    foreach port [lsort -dictionary $ports] {
        set bterm [$block findBTerm $port]
        set box   [[lindex [$bterm getBPins] 0] getBBox]
        set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 2.0}]
        set cell BUFx4_ASAP7_75t_R
        if {$port eq "scan_clk"} {
            set cell BUFx12f_ASAP7_75t_L
        }
        insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] \
            -location [list $x $y] -buffer_name scan_port_$index -net_name scan_port_net_$index
        if {$port ne "scan_clk"} {
            set scan_input [sole_load [[[[sole_load [$bterm getNet]] getInst] findITerm Y] getNet]]
            set scan_pin   [get_pins [[$scan_input getInst] getName]/[[$scan_input getMTerm] getName]]
            lassign [pin_location $scan_input] x y
            foreach stage {0 1 2} {
                insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R \
                    -net [get_nets [[$scan_input getNet] getName]] \
                    -load_pins $scan_pin -location [list $x $y] \
                    -buffer_name scan_hold_${index}_$stage -net_name scan_hold_net_${index}_$stage
            }
        }
        incr index
    }
    puts "Scan ports buffered: $index"
}

# ============================================================================
# Transmit data outputs
# ============================================================================

# In shift the transmit data outputs missed hold at the tester by up to
# 13.5 ps at the fast corner (run route-01). One HB4xp67 ahead of each port
# buffer adds about 36 ps there, while functional setup keeps over 1 ns.
proc delay_data_outputs {} {
    set block [ord::get_db_block]
    set index 0
    foreach bterm [$block getBTerms] {
        if {![string match tx?_data* [$bterm getName]]} {
            continue
        }
        set driver [[[$bterm getNet] getFirstOutput] getInst]
        set inputs [lmap iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {set iterm} else continue
        }]
        if {[llength $inputs] != 1} {
            error "[$bterm getName] is driven by [$driver getName], expected a port buffer"
        }
        set load [lindex $inputs 0]
        lassign [pin_location $load] x y
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_nets [[$load getNet] getName]] \
            -load_pins [get_pins [$driver getName]/[[$load getMTerm] getName]] \
            -location [list $x $y] -buffer_name data_hold_$index -net_name data_hold_net_$index
        incr index
    }
    puts "Data output hold buffers inserted: $index"
}
