# ============================================================================
# clock_edit.tcl: database helpers for the trunk and its balancing
# ============================================================================

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_cell {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] \
        [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

proc input_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The output pin of an instance, or the driving pin of a net
proc output_iterm {object} {
    foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Buffer the given loads of a net with a new cell at (x, y), in DBU.
proc add_clock_buffer {block master_name name net_name input_net loads x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst   [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    move_cell $inst $x $y
    return $net
}

# A register or a memory ends a clock path. A clock gate passes it on.
proc is_clock_sink {master} {
    if {[$master isBlock]} {
        return 1
    }
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}
