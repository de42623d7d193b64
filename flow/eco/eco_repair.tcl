# ============================================================================
# eco_repair.tcl: slew and hold repair with new cells, placed for routing
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] .. cts clock_edit.tcl]
set block [open_eco_session $::env(FUNC_SDC_FILE) [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)]]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Starting state
# ============================================================================

# Each instance's master, location and pin connections. Buffering moves
# loads to new nets without moving the load cells, so connections count too.
proc instance_state {inst} {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $state
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
}

proc fill_cell {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

global_route -start_incremental

# ============================================================================
# Slew and capacitance
# ============================================================================

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# The resizer leaves nets that reach a clock pin alone. scan_clk runs from
# its pin buffer on the south edge to the four clock multiplexers, and the
# receive multiplexers at the west and east edges saw 335 and 399 ps there
# against the 320 ps limit (run release-1.1, first pass). A pin still over
# its limit gets a buffer halfway between its net's driver and itself
# (buffer_halfway in flow/cts/clock_edit.tcl, which the trunk uses too).
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_index 0
set slew_pins  {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name] ||
        [dict exists $slew_pins $pin_name]} {
        continue
    }
    dict set slew_pins $pin_name 1
    if {![buffer_halfway $pin_name $::env(ECO_SLEW_CELL) eco_slew_$slew_index eco_slew_net_$slew_index]} {
        continue
    }
    incr slew_index
}

# ============================================================================
# Hold
# ============================================================================

# Only endpoints under the ECO margin are repaired. The flow's 15 ps margin
# would buffer hundreds of met endpoints and reroute their nets.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Worst hold slack before repair: %.1f ps" $hold_worst]
if {$hold_worst < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -verbose
}

# ============================================================================
# Changed instances
# ============================================================================

# Cells that only gained or lost a net stay where they are. New and resized
# cells are the ones legalized.
set changed {}
set movable {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        lappend movable $inst
    } elseif {[dict get $before $name] ne [instance_state $inst]} {
        lappend changed $inst
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend movable $inst
        }
    }
}
puts "Instances changed: [llength $changed], of which new or resized: [llength $movable]"

if {[llength $changed] == 0} {
    puts "No repair needed a new or resized cell, so nothing is routed again"
    close [open $::env(RESULTS_DIR)/eco_nets.txt w]
    write_db $::env(RESULTS_DIR)/eco_placed.odb
    exit
}

# ============================================================================
# Legalize the new and resized cells
# ============================================================================

# Fill and decap cells are removed only in a window round each changed cell,
# so that every other row keeps its cells as routed.
set reach_x [expr {round($::env(ECO_CLEAR_X) * $dbu)}]
set reach_y [expr {round($::env(ECO_CLEAR_Y) * $dbu)}]
set windows {}
foreach inst $movable {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                          [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set cleared 0
foreach inst [$block getInsts] {
    if {![fill_cell $inst]} {
        continue
    }
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr cleared
            break
        }
    }
}
puts "Fill and decap cells removed round the changes: $cleared"

set status {}
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $movable {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}

# Decaps sit too close to routed wires when placed after routing, so the
# cleared windows get plain fillers only.
filler_placement [lsearch -all -inline -not $::env(FILL_CELLS) DECAP*]
global_connect
check_placement -verbose

# ============================================================================
# Wires of the changed nets
# ============================================================================

# A new, resized or moved cell's nets are all routed again. A cell that
# only changed a pin's net gives just the old and the new net of that pin.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[fill_cell $inst]} {
        continue
    }
    set state [instance_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    set whole [expr {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]}]
    set index 3
    foreach iterm [$inst getITerms] {
        set new [lindex $state $index]
        set old [expr {[dict exists $before $name] ? [lindex [dict get $before $name] $index] : ""}]
        if {$whole || $new ne $old} {
            foreach net_name [list $new $old] {
                set net [$block findNet $net_name]
                if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
                    dict set touched $net_name $net
                }
            }
        }
        incr index
    }
}
dict for {name state} $before {
    if {[$block findInst $name] ne "NULL" || [regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
        continue
    }
    foreach old [lrange $state 3 end] {
        set net [$block findNet $old]
        if {$old ne "" && $net ne "NULL" && ![$net isSpecial]} {
            dict set touched $old $net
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

global_route -end_incremental
write_guides $::env(RESULTS_DIR)/eco_route.guide

set channel [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

write_db $::env(RESULTS_DIR)/eco_placed.odb
write_def $::env(RESULTS_DIR)/eco_placed.def
