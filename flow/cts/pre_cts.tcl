# ============================================================================
# pre_cts.tcl: trunk, memory clock pins and tree settings
# ============================================================================

source [file join [file dirname [info script]] trunk.tcl]

# ============================================================================
# Leaf gates
# ============================================================================

# Every ICG behind a regional gate is a leaf gate: one in front of each
# memory's clock pin, and one in front of each group of receive registers
# that loads only on a pair or a result. Memory gates leave the gated net
# here and are hung on the tree once it is built. The builder takes a
# register gate as one more sink of its region and builds the gate's own
# tree below it, and the gate is clocked from the regional gate's output
# afterwards.
set ::memory_gates {}
set ::register_gates {}
dict for {region gate} $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [input_iterms $gated_net] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set leaf_net [[$inst findITerm GCLK] getNet]
        set memory ""
        foreach load [input_iterms $leaf_net] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set memory [$load getInst]
            }
        }
        $leaf_net setSigType CLOCK
        if {$memory ne ""} {
            $iterm disconnect
            lappend ::memory_gates [list [$inst getName] [$memory getName] [$gated_net getName]]
            replace_cell [$inst getName] $::env(CLOCK_MEMORY_GATE)
            continue
        }

        # A register gate goes beside its regional gate. The builder gave
        # the gate's tree the same first buffer with and without this move,
        # and post_cts.tcl puts the gate here again, so the move only shifts
        # the cells that legalization displaces. Without it the tree stage's
        # gate output spread was 10.7 ps for 7.3, and its latest core_clk
        # sink came at 350.7 ps for 343.2 (run cts-01, same placement), so it
        # stays until the layout changes for another reason.
        lassign [cell_centre $gate] x y
        set row [[[lindex [$block getRows] 0] getSite] getHeight]
        set offset [expr {[llength [lsearch -all -index 1 $::register_gates [$gated_net getName]]] + 1}]
        move_cell $inst $x [expr {$y + $offset * $row}]
        replace_cell [$inst getName] $::env(CLOCK_REGISTER_GATE)
        lappend ::register_gates [list [$inst getName] [$gated_net getName]]
        puts [format "Register gate %s beside u_gate_%s, %d registers" [$inst getName] $region \
            [llength [input_iterms $leaf_net]]]
    }
}
puts "Memory gates held back from the tree builder: [llength $::memory_gates]"
puts "Register gates: [llength $::register_gates]"
detailed_placement

# ============================================================================
# Tree settings
# ============================================================================

# The platform's clock wire estimate (51 ohm/um) is nearly three times M5's.
set_wire_rc -clock -layer M5

# Only the gated nets, the ungated nets and the other clocks' roots get trees.
# Left off the list, a net would be rebuilt from core_root through the trunk.
set tree_nets {}
dict for {region gate} $gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    if {[$block findNet core_free_$region] ne "NULL"} {
        lappend tree_nets core_free_$region
    }
}
foreach entry $::register_gates {
    lappend tree_nets [[[[$block findInst [lindex $entry 0]] findITerm GCLK] getNet] getName]
}
foreach port {rxa_clk rxb_clk tx_clk} {
    lappend tree_nets [[[output_iterm [dict get $roots $port]] getNet] getName]
}

set ::env(CTS_ARGS) [list \
    -clk_nets                     $tree_nets \
    -buf_list                     $::env(CTS_BUF_LIST) \
    -root_buf                     BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets]
puts "Tree nets: $tree_nets"
