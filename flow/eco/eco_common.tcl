# ============================================================================
# eco_common.tcl: procedures shared by the ECO sessions
# ============================================================================

# OpenSTA passes no rising edge through an ICG whose ENA is tied high, so
# the transmit regions would go untimed. Sign-off times them.
proc time_tied_clock_gates {block} {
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
