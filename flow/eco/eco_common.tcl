# ============================================================================
# eco_common.tcl: procedures shared by the ECO sessions
# ============================================================================

# Database, constraints and parasitics of a session. SPEF is one file, or
# corner and file pairs when both corners are loaded.
proc open_eco_session {sdc spef} {
    read_db $::env(ODB_FILE)
    set ::clock_tree_built 1
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[llength $spef] == 1} {
        read_spef [lindex $spef 0]
    } else {
        foreach {corner file} $spef {
            read_spef -corner $corner $file
        }
    }
    return [ord::get_db_block]
}

proc signal_nets {block} {
    lmap net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set net
    }
}

proc signal_net_count {block} {
    llength [signal_nets $block]
}

# A net with two or more pins must carry a wire
proc unrouted_nets {block} {
    lmap net [signal_nets $block] {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2 || [$net getWire] ne "NULL"} continue
        $net getName
    }
}

proc logic_cell_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            incr count
        }
    }
    return $count
}
