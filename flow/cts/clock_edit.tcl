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

# Buffer one load pin (a name that get_pins takes) with a new cell halfway
# between the centres of its net's driver and its own instance. Returns 0 if
# the net has no driving instance.
proc buffer_halfway {pin_name cell buffer_name net_name} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set load   [sta::sta_to_db_pin [get_pins $pin_name]]
    set driver [output_iterm [$load getNet]]
    if {$driver eq ""} {
        return 0
    }
    lassign [cell_centre [$driver getInst]] driver_x driver_y
    lassign [cell_centre [$load getInst]] load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -location [list $x $y] \
        -buffer_name $buffer_name -net_name $net_name
    puts [format "Buffer %s for %s at (%.1f, %.1f) um" $buffer_name $pin_name $x $y]
    return 1
}

# A register or a memory ends a clock path. A clock gate passes it on.
proc is_clock_sink {master} {
    if {[$master isBlock]} {
        return 1
    }
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}
