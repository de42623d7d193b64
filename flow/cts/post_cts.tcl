# ============================================================================
# post_cts.tcl: memory clocks, tree balance and timing repair
# ============================================================================

source [file join [file dirname [info script]] clock_edit.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints on the built tree
# ============================================================================

# The port budgets count from the mean arrival at the port registers, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# OpenSTA passes no rising edge through the kit's ICG while its ENA is held
# at 1, which leaves the transmit regions (whose gates never close) unclocked.
# Their tied enables are set to don't-care for the flow's own timing.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [regexp {^u_gate_([a-z]+)\.} [$inst getName] -> region]} {
        dict set gates $region $inst
    }
}
dict for {region gate} $gates {
    set driver [[output_iterm [[$gate findITerm ENA] getNet]] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
        set_logic_dc [get_pins [$gate getName]/ENA]
        puts "Gate $region: ENA tied by [$driver getName], set to don't-care"
    }
}

estimate_parasitics -placement

# ============================================================================
# Memory clock pins
# ============================================================================

# Each memory joins the leaf net, in its own region's tree, whose driver is
# nearest its clock pin.
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [input_iterms [lindex $nets $index]] {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                continue
            }
            set output [output_iterm [$iterm getInst]]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $nets
}

foreach entry $::memory_clocks {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box   [$iterm getBBox]
    set best_net  ""
    set best_dist 0
    foreach net [tree_nets [$block findNet $net_name]] {
        set leaf 0
        foreach load [input_iterms $net] {
            if {[[[$load getInst] getMaster] isSequential]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            continue
        }
        lassign [cell_centre [[output_iterm $net] getInst]] x y
        set dist [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$best_net eq "" || $dist < $best_dist} {
            set best_net  $net
            set best_dist $dist
        }
    }
    $iterm connect $best_net
    puts [format "Memory %s clocked from %s, %.1f um away" $inst_name [$best_net getName] [expr {$best_dist / double($dbu)}]]
}

estimate_parasitics -placement

# ============================================================================
# Tree balance
# ============================================================================

# Arrivals are rising edges at the slow corner, the later of the two, in ps.
# Pads are CLOCK_PAD_CELL buffers, put in front of a group's entry pins beside
# the cell that owns them.
proc sta_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc sink_pins {net} {
    set pins {}
    foreach tree_net [tree_nets $net] {
        foreach iterm [input_iterms $tree_net] {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend pins [sta_pin $iterm]
            }
        }
    }
    return $pins
}

proc arrival_range {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc midpoint {pins} {
    lassign [arrival_range $pins] low high
    return [expr {($low + $high) / 2.0}]
}

# Returns the name of the last pad, the one that now drives the entry pins.
proc add_pads {entry count name} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [cell_centre [[sta::sta_to_db_pin [lindex $entry 0]] getInst]] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set pad 0} {$pad < $count} {incr pad} {
        insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins $entry \
            -location $location -buffer_name $name -net_name $name
    }
    return [[[output_iterm [[sta::sta_to_db_pin [lindex $entry 0]] getNet]] getInst] getName]
}

# Each group is {entry_pins measured_pins reference_pin}, and its value is
# the midpoint of the measured arrivals, less the reference's arrival if one
# is given. Every group is raised to the target, or to the largest value when
# none is given, one pad at a time. A pad that leaves the group further from
# the target than before is taken out again. The first pad of a chain can
# cost three times what the later ones do, so no fixed delay per pad holds.
proc group_value {group} {
    lassign $group entry measured reference
    set value [midpoint $measured]
    if {$reference ne ""} {
        set value [expr {$value - [get_property $reference arrival_max_rise]}]
    }
    return $value
}

proc align_groups {groups label {target ""}} {
    set values {}
    dict for {name group} $groups {
        dict set values $name [group_value $group]
    }
    set goal [expr {$target eq "" ? [tcl::mathfunc::max {*}[dict values $values]] : $target}]
    dict for {name group} $groups {
        set value [dict get $values $name]
        set count 0
        while {$goal - $value > 0 && $count < 40} {
            set pad  [add_pads [lindex $group 0] 1 clk_pad_${label}_$name]
            set next [group_value $group]
            # remove_buffers with an empty or unknown name strips every
            # buffer in the design, the clock trees included.
            if {abs($next - $goal) >= $goal - $value} {
                if {[string match clk_pad_* $pad]} {
                    remove_buffers $pad
                }
                break
            }
            set value $next
            incr count
        }
        puts [format "Balance %-7s %-6s %6.1f ps short, %2d pads, %5.1f ps off" $label $name \
            [expr {$goal - [dict get $values $name]}] $count [expr {$value - $goal}]]
    }
}

# Leaf buffers whose earliest sink lies more than the window below the
# domain's latest arrival get pads at their input, counted at
# CLOCK_PAD_DELAY each.
proc trim_leaves {roots window label} {
    set leaves {}
    set latest 0.0
    foreach root $roots {
        foreach net [tree_nets $root] {
            set pins {}
            foreach iterm [input_iterms $net] {
                set master [[$iterm getInst] getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    lappend pins [sta_pin $iterm]
                }
            }
            if {[llength $pins] == 0} {
                continue
            }
            lassign [arrival_range $pins] low high
            set latest [expr {max($latest, $high)}]
            set driver [[output_iterm $net] getInst]
            if {$net eq $root || ![string match BUF* [[$driver getMaster] getName]]} {
                continue
            }
            lappend leaves [list [sta_pin [$driver findITerm A]] $low]
        }
    }
    set pads 0
    foreach leaf $leaves {
        lassign $leaf entry low
        set count [expr {int(ceil(($latest - $window - $low) / $::env(CLOCK_PAD_DELAY)))}]
        if {$count > 0} {
            add_pads [list $entry] $count clk_trim_$label
            incr pads $count
        }
    }
    puts [format "Trim %-8s latest %6.1f ps, %d leaves, %d pads" $label $latest [llength $leaves] $pads]
}

set gate_groups   {}
set region_groups {}
set free_groups   {}
set core_roots    {}
dict for {region gate} $gates {
    set name      [$gate getName]
    set gclk      [sta::find_pin $name/GCLK]
    set gated_net [[$gate findITerm GCLK] getNet]
    set free_net  [$block findNet core_free_$region]
    set entry     [list [sta::find_pin $name/CLK]]
    if {$free_net ne "NULL"} {
        lappend entry [sta::find_pin clk_free_$region/A]
        dict set free_groups $region [list [lmap iterm [input_iterms $free_net] {sta_pin $iterm}] \
                                           [sink_pins $free_net]]
        lappend core_roots $free_net
    }
    dict set gate_groups $region [list $entry [list $gclk]]
    dict set region_groups $region [list [lmap iterm [input_iterms $gated_net] {sta_pin $iterm}] \
                                         [sink_pins $gated_net] $gclk]
    lappend core_roots $gated_net
}

# The gated trees are first made equally deep, with pads after each gate.
# Pads ahead of a gate and its ungated root then line up the gate outputs,
# and with them the gated leaves. The ungated trees are raised last, to the
# middle of the gated leaves.
align_groups $region_groups region
align_groups $gate_groups   gate

# The first pad ahead of a gate costs about 45 ps, far more than the gate
# output spread allows. A gate that is still short takes the RVT variant of
# its cell, about 11 ps slower, where that brings it closer. A cell swap
# leaves the nets around it without parasitics until they are estimated
# again.
set outputs {}
dict for {region group} $gate_groups {
    dict set outputs $region [group_value $group]
}
set goal [tcl::mathfunc::max {*}[dict values $outputs]]
set swapped {}
dict for {region gate} $gates {
    if {$goal - [dict get $outputs $region] > 0} {
        replace_cell [$gate getName] [string map {_75t_L _75t_R} [[$gate getMaster] getName]]
        lappend swapped $region
    }
}
estimate_parasitics -placement
set reverted 0
foreach region $swapped {
    set gate   [dict get $gates $region]
    set before [dict get $outputs $region]
    if {abs([group_value [dict get $gate_groups $region]] - $goal) >= $goal - $before} {
        replace_cell [$gate getName] [string map {_75t_R _75t_L} [[$gate getMaster] getName]]
        incr reverted
    }
}
if {$reverted > 0} {
    estimate_parasitics -placement
}
foreach region $swapped {
    puts [format "Balance gate    %-6s %6.1f ps short, %s, %5.1f ps off" $region \
        [expr {$goal - [dict get $outputs $region]}] [[[dict get $gates $region] getMaster] getName] \
        [expr {[group_value [dict get $gate_groups $region]] - $goal}]]
}

set gated_pins {}
dict for {region group} $region_groups {
    lappend gated_pins {*}[lindex $group 1]
}
align_groups $free_groups free [midpoint $gated_pins]

trim_leaves $core_roots $::env(CLOCK_SKEW_WINDOW) core_clk
foreach port {rxa_clk rxb_clk tx_clk} {
    set mux [[lindex [input_iterms [[$block findBTerm $port] getNet]] 0] getInst]
    trim_leaves [list [[output_iterm $mux] getNet]] $::env(CLOCK_SKEW_WINDOW) $port
}

# ============================================================================
# Balance report
# ============================================================================

set all_pins {}
set gate_arrivals {}
dict for {region group} $gate_groups {
    set gate_arrival [get_property [lindex $group 1 0] arrival_max_rise]
    lappend gate_arrivals $gate_arrival
    lassign [arrival_range [lindex [dict get $region_groups $region] 1]] low high
    set line [format "Region %-6s gate output %6.1f ps, gated leaves %6.1f to %6.1f" $region $gate_arrival $low $high]
    lappend all_pins {*}[lindex [dict get $region_groups $region] 1]
    if {[dict exists $free_groups $region]} {
        lassign [arrival_range [lindex [dict get $free_groups $region] 1]] low high
        append line [format ", ungated %6.1f to %6.1f" $low $high]
        lappend all_pins {*}[lindex [dict get $free_groups $region] 1]
    }
    puts $line
}
lassign [arrival_range $all_pins] low high
puts [format "Gate output spread %5.1f ps, core_clk sinks %6.1f to %6.1f ps, skew %5.1f ps" \
    [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}] \
    $low $high [expr {$high - $low}]]

# ============================================================================
# Timing repair
# ============================================================================

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
