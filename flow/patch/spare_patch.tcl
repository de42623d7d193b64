# ============================================================================
# spare_patch.tcl: release 1.2 gate-enable change on placed spare cells
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. eco eco_common.tcl]
set block [open_eco_session $::env(FUNC_SDC_FILE) [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)]]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/spare_patch.txt w]

proc say {text} {
    puts $text
    puts $::report $text
}

# ============================================================================
# Changed cones
# ============================================================================

# Each transmit gate's enable flop gains the term block coming of the
# crossing that feeds its region:
#
#   enable D = D before | (middle valid & !output valid)
#
# Every flop of the netlist is a DFFHQN or SDFH, whose QN carries the
# complement of the register. The crossing sits 110 to 140 um from the
# enable flop, so the term is built beside it, as NOR2(QN of middle valid,
# INV(QN of output valid)), and a BUF drives it to an AO22 beside the gate
# that ORs it into the least critical input of the OR cell that drives the
# enable flop. In a what-if on the placed block an x1 gate at the crossing
# end driving the flop failed setup by 170 to 185 ps, and one at the flop
# end loaded the crossing's QN nets past the slew limit.
set cones {
    txa u_gate_txa.enable u_cross_west.u_near.out_valid u_cross_west.u_far.out_valid
    txb u_gate_txb.enable u_cross_east.u_near.out_valid u_cross_east.u_far.out_valid
}

proc register_flop {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "$pattern*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "spare_patch: [llength $found] flops match $pattern, not one"
    }
    set inst [lindex $found 0]
    if {[$inst findITerm QN] eq "NULL" || [$inst findITerm D] eq "NULL"} {
        error "spare_patch: [$inst getName] ([[$inst getMaster] getName]) has no D and QN pins"
    }
    return $inst
}

proc cell_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ============================================================================
# Spare groups
# ============================================================================

# A group can serve only if its inverter and AO22 are still as placed:
# every input on the group's tie nets and the output open.
proc unused_spare {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare_patch: spare $name is not in the database"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^spare_.*_(low|high)$} [$net getName]]} {
                return ""
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return ""
        }
    }
    return $inst
}

set groups {}
set channel [open $::env(SPARE_TABLE) r]
gets $channel header
if {[lrange [split $header "\t"] 0 4] ne {instance cell function region group}} {
    error "spare_patch: unexpected spare table header '$header'"
}
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name cell function region group
    if {$function in {inv buf nor2 mux2} && [regexp {^(.*)_[a-z0-9]+$} $name -> prefix]} {
        dict set groups $prefix $function $name
    }
}
close $channel
say "Spare groups in the table: [dict size $groups]"

# ============================================================================
# Mapping
# ============================================================================

# Spares by function, nearest first to a list of cells, each taken once
proc nearest_spares {block groups used functions cells count} {
    set ranked {}
    dict for {prefix members} $groups {
        set found {}
        foreach function $functions {
            if {![dict exists $members $function]} {
                break
            }
            set name [dict get $members $function]
            if {[dict exists $used $name]} {
                break
            }
            set inst [unused_spare $block $name]
            if {$inst eq ""} {
                break
            }
            lappend found $inst
        }
        if {[llength $found] != [llength $functions]} {
            continue
        }
        set cost 0
        foreach cell $cells {
            incr cost [distance [cell_point [lindex $found 0]] [cell_point $cell]]
        }
        lappend ranked [list $cost $prefix $found]
    }
    lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]
}

proc choose {label ranked} {
    global dbu
    if {[llength $ranked] == 0} {
        error "spare_patch: no unused spare group for $label"
    }
    foreach entry $ranked {
        lassign $entry cost prefix
        say [format "  %-14s candidate %-18s %8.2f um" $label $prefix [expr {double($cost) / $dbu}]]
    }
    lassign [lindex $ranked 0] cost prefix found
    say "  $label chosen: [join [lmap inst $found {list [$inst getName] [[$inst getMaster] getName]}] {, }]"
    return [list $prefix $found]
}

# The OR cell that drives the enable flop, and its input with the most setup
# slack
proc or_input {enable_d} {
    set driver ""
    foreach iterm [[$enable_d getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^OR[2-5]x} [[$driver getMaster] getName]]} {
        error "spare_patch: [[$enable_d getInst] getName] is not driven by an OR cell"
    }
    set best ""
    set best_slack ""
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin_name [$driver getName]/[[$iterm getMTerm] getName]
        set slack [get_property [get_pins $pin_name] slack_max]
        say [format "  %-40s setup slack %s" $pin_name $slack]
        if {$best eq "" || $slack > $best_slack} {
            set best $iterm
            set best_slack $slack
        }
    }
    return $best
}

proc connect_pins {edits} {
    global touched
    foreach {inst pin net} $edits {
        set iterm [$inst findITerm $pin]
        set old   [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] $old
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched [$net getName] $net
        say [format "  %-30s %-3s %s" [$inst getName] $pin [$net getName]]
    }
}

proc release_group {block prefix insts} {
    set low [$block findNet ${prefix}_low]
    if {$low eq "NULL"} {
        error "spare_patch: group $prefix has no tie-low net"
    }
    foreach object [list {*}$insts $low] {
        $object setDoNotTouch 0
    }
}

# The patch's nets stay below the power grid's M5 straps and the M7 trunk.
# The global router's grid reaches the top of the clock range too, which the
# database keeps at M7, so both ranges are set. It routes only the nets
# left without a wire.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set top_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set touched {}
set used {}
foreach {region enable_pattern middle_pattern output_pattern} $cones {
    set enable    [register_flop $block $enable_pattern]
    set middle    [register_flop $block $middle_pattern]
    set output    [register_flop $block $output_pattern]
    set enable_d  [$enable findITerm D]
    set middle_qn [[$middle findITerm QN] getNet]
    set output_qn [[$output findITerm QN] getNet]
    say "\nCone $region: [$enable getName] D gains !([$middle_qn getName]) & [$output_qn getName]"

    set or_pin  [or_input $enable_d]
    set or_cell [$or_pin getInst]
    set or_net  [$or_pin getNet]
    say "  OR input taken: [$or_cell getName]/[[$or_pin getMTerm] getName] ([$or_net getName])"

    lassign [choose "term" [nearest_spares $block $groups $used {nor2 inv buf} [list $middle $output] 3]] \
        term_group term_cells
    lassign $term_cells nor2 inv buf
    foreach inst $term_cells {
        dict set used [$inst getName] 1
    }
    lassign [choose "OR" [nearest_spares $block $groups $used {mux2} [list $or_cell] 3]] or_group or_cells
    set ao22 [lindex $or_cells 0]
    dict set used [$ao22 getName] 1

    release_group $block $term_group $term_cells
    release_group $block $or_group $or_cells
    set output_valid [odb::dbNet_create $block patch_${region}_output_valid]
    set term         [odb::dbNet_create $block patch_${region}_coming]
    set term_far     [odb::dbNet_create $block patch_${region}_coming_buffered]
    set or_next      [odb::dbNet_create $block patch_${region}_enable_term]
    connect_pins [list \
        $inv  A  $output_qn \
        $inv  Y  $output_valid \
        $nor2 A  $middle_qn \
        $nor2 B  $output_valid \
        $nor2 Y  $term \
        $buf  A  $term \
        $buf  Y  $term_far \
        $ao22 A1 $term_far \
        $ao22 A2 $term_far \
        $ao22 B1 $or_net \
        $ao22 B2 $or_net \
        $ao22 Y  $or_next]
    dict set touched [$or_net getName] $or_net
    $or_pin disconnect
    $or_pin connect $or_next
    say [format "  %-30s %-3s %s" [$or_cell getName] [[$or_pin getMTerm] getName] [$or_next getName]]
}

# ============================================================================
# Nets to route
# ============================================================================

set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
global_route -allow_congestion -congestion_iterations 5
write_guides $::env(RESULTS_DIR)/eco_route.guide

# Every guide of a touched net must lie within the patch's layers
set allowed {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_layer} {
        lappend allowed [$layer getName]
    }
}
set channel [open $::env(RESULTS_DIR)/eco_route.guide r]
set net ""
while {[gets $channel line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
        set net $line
    } elseif {[llength $line] == 5 && [dict exists $touched $net] && [lindex $line 4] ni $allowed} {
        error "spare_patch: the global route of $net uses [lindex $line 4], above $::env(MAX_ROUTING_LAYER)"
    }
}
close $channel
say "\nNets touched: [dict size $touched], wires removed: $destroyed"

set channel [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
set channel [open $::env(RESULTS_DIR)/spares_used.txt w]
puts $channel [join [lsort [dict keys $used]] "\n"]
close $channel
close $report

write_db $::env(RESULTS_DIR)/eco_placed.odb
write_def $::env(RESULTS_DIR)/eco_placed.def
