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

# The five regional gates
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [regexp {^u_gate_([a-z]+)\.} [$inst getName] -> region]} {
        dict set gates $region $inst
    }
}

# ============================================================================
# Clock cells to SLVT
# ============================================================================

# The builder and the trunk place LVT cells. Every cell that drives a clock
# net now takes its SLVT twin, which has the same footprint and pins. The
# SLVT clock cells are freed for the balancing below and barred again ahead
# of timing repair.
set slvt_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {[regexp {^(.*_ASAP7_75t)_[LR]$} [[$inst getMaster] getName] -> base]} {
        set twin [[ord::get_db] findMaster ${base}_SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr slvt_cells
        }
    }
}
puts "Clock cells moved to SLVT: $slvt_cells"
unset_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]

estimate_parasitics -placement

# ============================================================================
# Leaf gates
# ============================================================================

# Each memory gate goes beside its memory's clock pin and hangs on the net
# above the nearest leaf buffer of its region's tree, so that the memory is
# clocked with the registers around it. A memory pin on a leaf net (25 fF, as
# much as 55 register pins) slowed that leaf by 30 to 70 ps and gave its
# registers 90 ps slews.
proc tree_nets {net {through_gates 1}} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [input_iterms [lindex $nets $index]] {
            set master [[$iterm getInst] getMaster]
            if {[is_clock_sink $master] || (!$through_gates && [string match ICG* [$master getName]])} {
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

foreach entry $::memory_gates {
    lassign $entry gate_name memory_name net_name
    set gate   [$block findInst $gate_name]
    set memory [$block findInst $memory_name]
    set iterm  ""
    foreach load [input_iterms [[$gate findITerm GCLK] getNet]] {
        if {[$load getInst] eq $memory} {
            set iterm $load
        }
    }
    set box   [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best_leaf ""
    set best_dist 0
    # A leaf behind a register gate would stop the memory with that gate
    foreach net [tree_nets [$block findNet $net_name] 0] {
        set leaf 0
        foreach load [input_iterms $net] {
            set master [[$load getInst] getMaster]
            if {[is_clock_sink $master] && ![$master isBlock]} {
                set leaf 1
                break
            }
        }
        set driver [[output_iterm $net] getInst]
        if {!$leaf || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [cell_centre $driver] x y
        set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_leaf eq "" || $dist < $best_dist} {
            set best_leaf $driver
            set best_dist $dist
        }
    }
    set macro [$memory getBBox]
    if {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax])} {
        set x [expr {[$macro xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$macro xMax] + 3 * $dbu}]
    }
    move_cell $gate $x $pin_y
    [$gate findITerm CLK] connect [[$best_leaf findITerm A] getNet]
    puts [format "Memory %s gated beside %s, %.1f um away" $memory_name [$best_leaf getName] [expr {$best_dist / double($dbu)}]]
}

# The register gates of a region go beside its regional gate, where the
# builder's moves leave them at their registers' centre, and take the clock
# from one driver of their own there, so that the regional gate sees one
# more pin and each gate drives its own wire to its tree. Far from the
# gate, through one driver, the grouped registers came 40 to 50 ps after
# the rest of the region, and with the three gates straight on the regional
# gate's output its delay rose by 19 ps and the gate outputs spread by
# 27 ps (run route-06, first three trees).
dict for {region gate} $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set clocks    {}
    set emptied   {}
    foreach entry $::register_gates {
        lassign $entry gate_name net_name
        if {$net_name eq [$gated_net getName]} {
            set clock [[$block findInst $gate_name] findITerm CLK]
            lappend emptied [$clock getNet]
            lappend clocks $clock
        }
    }
    if {[llength $clocks] == 0} {
        continue
    }
    lassign [cell_centre $gate] x y
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set offset 1
    foreach clock $clocks {
        move_cell [$clock getInst] $x [expr {$y + $offset * $row}]
        incr offset
    }
    add_clock_buffer $block $::env(CLOCK_REGISTER_DRIVER) clk_leaf_$region core_leaf_$region \
        $gated_net $clocks $x [expr {$y - $row}]

    # A leaf buffer of the builder's that fed only a register gate is removed
    foreach leaf [lsort -unique $emptied] {
        if {[$leaf getName] ne [$gated_net getName] && [llength [input_iterms $leaf]] == 0} {
            set driver [[output_iterm $leaf] getInst]
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf
        }
    }
    puts [format "Register gates of %-6s clocked from clk_leaf_%s: %d" $region $region [llength $clocks]]
}

estimate_parasitics -placement

# ============================================================================
# Clock pin slew
# ============================================================================

# Sign-off holds clock pins to 60 ps at the typical corner. The builder's
# clusters stretch up to 92 um along the transmit rows, and a lone far sink
# can share a net with three near ones, which gave 100 ps there (this tree
# before the step, and run route-03). The slow corner reads 5 to 20% above
# typical. A net whose sinks see more than CLOCK_SINK_SLEW (ps, slow corner)
# is split across its longer side, and the far half gets a copy of the
# driver beside it, fed from the driver's input. Balancing follows.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [input_iterms $net] {
        set master [[$iterm getInst] getMaster]
        if {[is_clock_sink $master]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc worst_sink_slew {sinks} {
    set worst 0.0
    foreach iterm $sinks {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc split_clock_net {net index} {
    set block  [ord::get_db_block]
    set driver [[output_iterm $net] getInst]
    set sinks  {}
    foreach iterm [clock_sinks $net] {
        set box [$iterm getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half  [expr {[llength $sinks] / 2}]
    set low   [lrange $sinks 0 [expr {$half - 1}]]
    set high  [lrange $sinks $half end]

    # The driver keeps the half nearer to it
    set here [lindex [cell_centre $driver] [expr {$axis - 1}]]
    set low_mean  [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
    set far [expr {abs($low_mean - $here) > abs($high_mean - $here) ? $low : $high}]

    set x [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double([llength $far]))}]
    add_clock_buffer $block [[$driver getMaster] getName] clk_split_$index clknet_split_$index \
        [[$driver findITerm A] getNet] [lmap sink $far {lindex $sink 0}] $x $y
}

set split_index 0
for {set round 0} {$round < 3} {incr round} {
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [output_iterm $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks [clock_sinks $net]
        if {[llength $sinks] >= 2 && [worst_sink_slew $sinks] > $::env(CLOCK_SINK_SLEW)} {
            lappend slow_nets $net
        }
    }
    if {[llength $slow_nets] == 0} {
        break
    }
    foreach net $slow_nets {
        split_clock_net $net $split_index
        incr split_index
    }
    estimate_parasitics -placement
    puts "Clock pin slew round $round: split [llength $slow_nets] nets"
}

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
            if {[is_clock_sink $master]} {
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
                if {[is_clock_sink $master]} {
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

# Leaf buffers whose latest sink lies within the window of the domain's
# latest arrival take the next cell of CLOCK_LEAF_CELLS, a round at a time,
# as long as the latest arrival falls. The builder sizes leaves for their
# own load and leaves the far clusters 20 to 30 ps behind the rest.
proc leaf_drivers {roots} {
    set leaves {}
    foreach root $roots {
        foreach net [tree_nets $root] {
            set pins {}
            foreach iterm [input_iterms $net] {
                set master [[$iterm getInst] getMaster]
                if {[is_clock_sink $master]} {
                    lappend pins [sta_pin $iterm]
                }
            }
            set driver [[output_iterm $net] getInst]
            if {[llength $pins] == 0 || $net eq $root || ![string match BUF* [[$driver getMaster] getName]]} {
                continue
            }
            lappend leaves [list $driver [lindex [arrival_range $pins] 1]]
        }
    }
    return $leaves
}

proc latest_arrival {leaves} {
    return [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
}

proc speed_up_leaves {roots window label} {
    set cells  $::env(CLOCK_LEAF_CELLS)
    set leaves [leaf_drivers $roots]
    set start  [latest_arrival $leaves]
    set latest $start
    set sized  0
    for {set round 0} {$round < 6} {incr round} {
        set changed {}
        foreach leaf $leaves {
            lassign $leaf driver high
            set step [lsearch -exact $cells [[$driver getMaster] getName]]
            if {$high > $latest - $window && $step >= 0 && $step < [llength $cells] - 1} {
                lappend changed [list [$driver getName] [[$driver getMaster] getName]]
                replace_cell [$driver getName] [lindex $cells [expr {$step + 1}]]
            }
        }
        if {[llength $changed] == 0} {
            break
        }
        estimate_parasitics -placement
        set leaves [leaf_drivers $roots]
        set next   [latest_arrival $leaves]
        if {$next > $latest - 0.5} {
            foreach change $changed {
                replace_cell {*}$change
            }
            estimate_parasitics -placement
            set leaves [leaf_drivers $roots]
            break
        }
        set latest $next
        incr sized [llength $changed]
    }
    puts [format "Leaves %-8s latest %6.1f ps, %6.1f after %d larger leaf cells" $label $start $latest $sized]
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
    if {$free_net ne "NULL"} {
        dict set free_groups $region [list [lmap iterm [input_iterms $free_net] {sta_pin $iterm}] \
                                           [sink_pins $free_net]]
        lappend core_roots $free_net
    }
    dict set gate_groups $region [list {} [list $gclk]]
    dict set region_groups $region [list [lmap iterm [input_iterms $gated_net] {sta_pin $iterm}] \
                                         [sink_pins $gated_net] $gclk]
    lappend core_roots $gated_net
}

speed_up_leaves $core_roots $::env(CLOCK_LEAF_WINDOW) core_clk

# The gate outputs are kept within CLOCK_GATE_SPREAD of each other by the
# size of each gate's trunk driver. A pad ahead of a gate costs about 45 ps
# and the RVT gate about 11 ps, both far coarser than the 20 ps that the gate
# outputs may spread. Each size is timed on all five drivers at once, which
# gives every gate's delay from the mux output for that size and the mux
# arrival under five such loads. The mux arrival is then taken as linear in
# its load, and every combination of sizes is scored by its latest gate
# output. Sizing one gate at a time fails here, because each driver loads the
# mux and so moves every gate.
proc gate_output {gate_groups region} {
    return [get_property [lindex [dict get $gate_groups $region] 1 0] arrival_max_rise]
}

proc size_trunk {regions cells delays mux_arrivals chosen} {
    if {[llength $chosen] == [llength $regions]} {
        set values {}
        set mux    0.0
        foreach region $regions cell $chosen {
            lappend values [dict get $delays $region $cell]
            set mux [expr {$mux + [dict get $mux_arrivals $cell] / [llength $regions]}]
        }
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set cost   [expr {[tcl::mathfunc::max {*}$values] + $mux}]
        if {$spread > $::env(CLOCK_GATE_SPREAD)} {
            set cost [expr {$cost + 1000.0 + $spread}]
        }
        return [list $cost $chosen]
    }
    set best ""
    foreach cell $cells {
        set result [size_trunk $regions $cells $delays $mux_arrivals [concat $chosen [list $cell]]]
        if {$best eq "" || [lindex $result 0] < [lindex $best 0]} {
            set best $result
        }
    }
    return $best
}

set core_mux     [[lindex [input_iterms [[$block findBTerm core_clk] getNet]] 0] getInst]
set mux_output   [sta_pin [output_iterm $core_mux]]
set trunk_cells  $::env(CLOCK_TRUNK_CELLS)
set delays       {}
set mux_arrivals {}
foreach cell $trunk_cells {
    dict for {region gate} $gates {
        replace_cell clk_trunk_$region $cell
    }
    estimate_parasitics -placement
    dict set mux_arrivals $cell [get_property $mux_output arrival_max_rise]
    dict for {region gate} $gates {
        dict set delays $region $cell [expr {[gate_output $gate_groups $region] - [dict get $mux_arrivals $cell]}]
    }
}
lassign [size_trunk [dict keys $gates] $trunk_cells $delays $mux_arrivals {}] cost sizes
foreach region [dict keys $gates] cell $sizes {
    replace_cell clk_trunk_$region $cell
}
estimate_parasitics -placement
dict for {region gate} $gates {
    puts [format "Balance gate    %-6s %-20s %6.1f ps" $region \
        [[[$block findInst clk_trunk_$region] getMaster] getName] [gate_output $gate_groups $region]]
}

# The gated leaves are then lined up, with pads after each gate, and the
# ungated trees are raised to the middle of the gated leaves.
set leaf_groups {}
dict for {region group} $region_groups {
    dict set leaf_groups $region [lrange $group 0 1]
}
align_groups $leaf_groups region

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

set_dont_use $::env(DONT_USE_CELLS)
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
